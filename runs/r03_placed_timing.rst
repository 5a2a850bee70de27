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

Not run: clock tree, routing, extraction and every sign-off check that needs
them. Placement intents that the flow does not yet enforce: the ingress is not
held to the west strip, the BIST controller not to the south band, and the
stages not to west-to-east order; regions for them cost 58 ps of post-tree
setup in a trial and were dropped.
