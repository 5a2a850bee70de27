R03: placement after the two path fixes
=======================================

RTL of commit ``95c97fa`` (after the fixes of R02), K = 8: 122,913 cells,
31,802 flops, SLVT 16.8%, synthesis estimate met.

=============================  =========  =========
Figure                         R02        R03
=============================  =========  =========
worst setup slack, repaired    -48.0 ps   +14.5 ps
total negative slack           -4.3 ns    0.0 ns
list merge loop slack          (n/a)      +17.8 ps
worst slack before repair      -327.7 ps  -423.6 ps
utilization                    66.8%      66.7%
=============================  =========  =========

The ten worst setup endpoints of the repaired placement (``func``, slow
corner; required, arrival and slack in ps)::

  stage[5].u_stage.lane[0].u_lane.child_score[116]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  657.50  643.05   14.46 (MET)
  stage[5].u_stage.lane[0].u_lane.child_score[119]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  659.20  643.34   15.86 (MET)
  stage[5].u_stage.lane[0].u_lane.child_score[126]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  669.99  653.43   16.56 (MET)
  stage[2].u_stage.lane[0].u_lane.child_score[123]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  669.21  651.41   17.79 (MET)
  stage[4].u_stage.u_list_merge.list_tag[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  650.93  633.09   17.84 (MET)
  stage[2].u_stage.lane[0].u_lane.child_score[86]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  664.60  646.40   18.20 (MET)
  stage[5].u_stage.lane[0].u_lane.child_score[112]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  656.14  637.69   18.46 (MET)
  stage[6].u_stage.decided.cancel.u_interference.base[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  670.25  651.79   18.47 (MET)
  stage[5].u_stage.lane[0].u_lane.child_score[125]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  662.53  643.93   18.60 (MET)
  stage[2].u_stage.lane[0].u_lane.child_score[88]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  664.94  646.32   18.62 (MET)

The worst paths are now the lanes' score additions (``child_score``, +14.5 ps)
and the list merge of stage 4 (``list_score`` to ``list_tag``, +17.8 ps, 15
cells deep). The merge loop meets with the margin that DR-07 asked for.

Before timing repair the placement is worse than in R02 (-423.6 ps). That
figure is taken straight after detailed placement, before any buffering of
wide nets, and moves by tens of picoseconds with any change of the netlist, so
it is recorded but decides nothing; the repaired figure is the one held to the
-36 ps target.

The floorplan check passed all ten items: 34 macros in their columns and
orientations, 618 ports on their planned edges, 24 chains of 1,325 to 1,326
flops, every scan-enable load an SE pin, routing settings M2 to M7.

The power grid generator ripped up 26 vias between M2 and M5 and the M8
straps are 0.8 um wide; the grid's drop has not been analysed.

Not run: clock tree, routing, extraction and every sign-off check that needs
them. Placement intents that the flow does not yet enforce: the ingress is not
held to the west strip, the BIST controller not to the south band, and the
stages not to west-to-east order; regions for them cost 58 ps of post-tree
setup in a trial and were dropped.
