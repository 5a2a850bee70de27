# Timing after the clock tree

# The port budgets count from the mean clock arrival at the registers, which the SDC finds only once
# the tree is built; so the SDC is read again here and the repair that the flow skipped runs now.
set ::clock_tree_built 1
read_sdc $::env(TSD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
