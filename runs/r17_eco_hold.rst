R17: the ECO stage repairs only the hold ends that miss
======================================================

Run R13 showed that the ECO stage (``flow/eco.tcl``) padded far more than the
planted misses: 29 hold ends under its 10 ps margin took 2,825 buffers. This
run finds the cause, changes the stage, and repeats R13's planted case on a
scratch copy of release 1.1's routed design (``5_2_route.odb`` and
``5_1_grt.sdc`` of R15, whose layout equals release 1.0's). The margins are
again ``TSD_ECO_SETUP_MARGIN=10`` and ``TSD_ECO_HOLD_MARGIN=10``. The
repaired layout is scratch, like R13's, and was neither finished nor signed
off.

Cause
-----

The stage reads one extracted SPEF into both corners and the flow SDC, and
its repair sees the same ends as its check. The router's log names 29 hold
ends, all at the fast corner (27 scan hops on ``SI`` and 2 ``D`` pins)::

  [INFO RSZ-0046] Found 29 endpoints with hold violations.
      final |     285 |    2824 |            0 |    +0.5% |  12.042 |   0.000 | ...
  [INFO RSZ-0032] Inserted 2824 hold buffers.

So the count of misses was right, and the extra buffers went to ends that
met the margin. Beside the 29 misses, 378 ends lay between 10 and 12 ps and
4,544 between 12 and 20 ps. The router's own hold repair keeps slack in hand
at ends that meet the margin narrowly, unless it is told to leave them. In the
layout that R13's stage repaired (run again here, see Fix), 2,098 flop pins
are fed directly by a new buffer, and their fast-corner hold slack before the
repair was:

============  ==========
Hold slack    Flop pins
============  ==========
5 to 10 ps    28
10 to 15 ps   574
15 to 20 ps   817
20 to 25 ps   679
============  ==========

Every one of the 378 ends between 10 and 12 ps ended at 12 ps or more. The
stage's margin is not the cause on its own. With a margin of 9.5 ps, R13
found 2 misses and still took 2,672 buffers.

Fix
---

The stage now runs its hold repair from a hook where the flow names one
(``TSD_ECO_HOLD_TCL``). The flow runner passes ``tools/eco_hold.tcl``, which
repairs only the ends under the margin and aims them at the margin, or at
2 ps where that is higher, as before. The route stage's stamp includes the
hook. Without the variable, the stage repairs hold as it did in R13. The
setup repair is unchanged.

The fill step ran as in R13 (``make -f $FLOW_HOME/Makefile ...
do-5_3_fillcell`` with the variables of ``tools/orfs.py``), at 3 threads,
once with the stage as R13 left it and once as changed. The first run gave
R13's report line for line (2,825 new cells, 212 resized, 5,879 nets). The
changed stage's report::

  before: setup 7.2 ps, hold 9.4 ps, setup violations 0, hold violations 0, setup under 10 ps 3, hold under 10 ps 29
  new cells: 29
    BUFx2_ASAP7_75t_R 29
  resized cells: 8
  moved cells: 0
  removed cells: 0
  nets routed again: 92
  after: setup 10.5 ps, hold 10.0 ps, setup violations 0, hold violations 0, setup under 10 ps 0, hold under 10 ps 0

Of the 29 buffers, 28 came from the hold repair and one from the setup
repair, which found one hold end under the margin after its own changes. Of
the 8 resized cells, 2 came from the hold repair and 6 from the setup
repair, as many as in R13. The detailed router began with 14 violations and
ended with none after four passes.

With neither margin set, the changed stage leaves the layout alone and writes
a ``5_3_fillcell.odb`` equal to R15's (sha1 ``7ff3d099``). So did a whole
layout from synthesis at 8 threads with the changed stage (``make ci-layout``),
whose final DEF and routed report also equal R15's. With the hold margin
at 9.5 ps alone, the changed stage found R13's 2 misses and took 2 buffers, resized
one cell and routed 6 nets again (hold +9.6 ps after).

Result
------

The routed report (``tools/route_report.tcl`` for each mode at both corners,
as ``make route`` runs it) on each scratch ``5_3_fillcell.odb``, against
release 1.1's routed design without ECO. The slow- and fast-corner figures
hold for ``func`` and ``bist``. The hold figures hold for all three modes.

===================================  ==============  ==============  ==============
Figure                               Release 1.1     R13's stage     Changed stage
===================================  ==============  ==============  ==============
setup, SS                            +6.1 ps         +10.0 ps        +10.0 ps
hold, SS                             +24.5 ps        +28.6 ps        +24.5 ps
setup, FF                            +153.7 ps       +154.1 ps       +154.2 ps
hold, FF                             +9.4 ps         +12.0 ps        +10.1 ps
setup, shift, SS and FF              +316.2, +359.7  +316.2, +359.7  +316.2, +359.7
new cells                            (none)          2,825           29
resized cells                        (none)          212             8
nets routed again                    (none)          5,879           92
ends under 20 ps of FF hold that     (none)          1,830           32
gained 0.5 ps or more
logic cells, routed                  136,932         139,757         136,961
logic cell area                      22,500 um2      22,714 um2      22,502 um2
utilization                          64.8%           65.1%           64.8%
wire length (router)                 1,102,353 um    1,104,566 um    1,102,376 um
router DRC                           0               0               0
===================================  ==============  ==============  ==============

The worst FF hold end reads +10.1 ps under ``func.sdc`` against +10.0 ps in
the stage's own timing. The routed gate (``scripts/routed_gate.py``) passed
on the changed stage's report with the route's and the ECO's DRC reports,
20 items. The fill step took 58 s at 3 threads, of which the stage took 55 s
(6.5 s of detailed routing, against 12.7 s with R13's stage).

Not checked
-----------

The clock, layout and antenna checks, the final step, GDS, equivalence and
sign-off were not run on the scratch layout, and release 1.1 is unchanged.
As in R13, no run removed a cell, and the margins are read from the
environment only, so a change of margin does not rerun the stage.

The repairs after the clock tree (``flow/post_cts.tcl``) and after global
routing run the same hold repair through the flow's ``repair_timing_helper``
with ``HOLD_SLACK_MARGIN = 10`` and without the hook, so they may pad ends
that meet their margin too. The 6,705 hold buffers of release 1.1 were not
examined for that here.
