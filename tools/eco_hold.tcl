# Hold repair of the ECO stage

# Repair only the ends under the stage's hold margin, aiming them at the margin or at 2 ps where that is higher
# Without -hold_missed_only, laypnr also pads ends that meet the margin by up to some 15 ps: on the planted case
# of R13 that took 2,825 buffers for 29 misses, 29 with it.
repair_timing -hold -hold_margin $::eco_hold_margin -hold_beyond [expr {max(0, 2 - $::eco_hold_margin)}] \
  -hold_missed_only -setup_margin 0
