tb/models/tsd_fault_pkg.sv
tb/tsd_check_pkg.sv
rtl/tsd_pkg.sv
rtl/tsd_stage_pkg.sv
rtl/tsd_control_pkg.sv
rtl/tallapoosa_sd.sv
rtl/tsd_batch_sorter.sv
rtl/tsd_bist_ctrl.sv
rtl/tsd_child_sorter.sv
rtl/tsd_child_terms.sv
rtl/tsd_clock_gate.sv
rtl/tsd_expansion_lane.sv
rtl/tsd_group_merge.sv
rtl/tsd_head.sv
rtl/tsd_ingress.sv
rtl/tsd_interference.sv
rtl/tsd_level_stage.sv
rtl/tsd_list_merge.sv
rtl/tsd_llr_unit.sv
rtl/tsd_output_queue.sv
rtl/tsd_prior_buffer.sv
rtl/tsd_prior_ingress.sv
rtl/tsd_rmatrix_buffer.sv
rtl/tsd_skid_buffer.sv
rtl/tsd_sram_128x64.sv
rtl/tsd_sram_256x64.sv
rtl/tsd_sync.sv
rtl/tsd_vector_buffer.sv
rtl/tsd_window_ctrl.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram_256x64.sv
tb/tsd_stream_monitor.sv
tb/tsd_macro_pin_check.sv
tb/tsd_macro_enable_check.sv
tb/tsd_prior_port_check.sv
tb/tsd_prior_read_check.sv
tb/tsd_bench_binds.sv
tb/tallapoosa_sd_tb.sv
