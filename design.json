{
 "top": "tallapoosa_sd",
 "files": [
  "rtl/tsd_pkg.sv",
  "rtl/tsd_stage_pkg.sv",
  "rtl/tsd_control_pkg.sv",
  "rtl/tallapoosa_sd.sv",
  "rtl/tsd_batch_sorter.sv",
  "rtl/tsd_bist_ctrl.sv",
  "rtl/tsd_child_sorter.sv",
  "rtl/tsd_child_terms.sv",
  "rtl/tsd_clock_gate.sv",
  "rtl/tsd_expansion_lane.sv",
  "rtl/tsd_group_merge.sv",
  "rtl/tsd_head.sv",
  "rtl/tsd_ingress.sv",
  "rtl/tsd_interference.sv",
  "rtl/tsd_level_stage.sv",
  "rtl/tsd_list_merge.sv",
  "rtl/tsd_llr_unit.sv",
  "rtl/tsd_output_queue.sv",
  "rtl/tsd_prior_buffer.sv",
  "rtl/tsd_prior_ingress.sv",
  "rtl/tsd_rmatrix_buffer.sv",
  "rtl/tsd_skid_buffer.sv",
  "rtl/tsd_sram_128x64.sv",
  "rtl/tsd_sram_256x64.sv",
  "rtl/tsd_sync.sv",
  "rtl/tsd_vector_buffer.sv",
  "rtl/tsd_window_ctrl.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "tallapoosa_sd_tb",
  "files": [
   "tb/models/tsd_fault_pkg.sv",
   "tb/tsd_check_pkg.sv",
   "tb/tsd_stream_monitor.sv",
   "tb/tsd_macro_pin_check.sv",
   "tb/tallapoosa_sd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=windows",
   "+test=framing",
   "+test=saturate",
   "+test=single",
   "+test=reset_traffic",
   "+test=reset_repeat",
   "+test=backpressure",
   "+test=bist_pass",
   "+test=bist_fail",
   "+test=close_children",
   "+test=prior_ahead"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tsd_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_vector",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
