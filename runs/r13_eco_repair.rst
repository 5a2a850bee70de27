R13: the ECO stage repairs planted hold and setup misses
========================================================

Every routed design up to R12 met setup and hold when it reached the ECO
stage (``flow/eco.tcl``), so the stage had always stopped at its first check
and its repair had never run on a layout. This run plants misses in the
stage's own check and runs the stage once on the routed design of release 1.0
(R12). It is a scratch run. The planted margins are not limits of the
project, and the repaired layout was neither finished nor signed off.

Planted misses
--------------

The stage now reads two margins from the environment. An end whose slack in
the stage's own timing (flow SDC, extracted wires, both corners) lies under a
margin counts as a miss, and the repair aims at the margin, or at 2 ps where
that is higher.

==========================  =======  ============================================
Variable                    Default  Check
==========================  =======  ============================================
``TSD_ECO_SETUP_MARGIN``    0        setup slack in ps under which an end misses
``TSD_ECO_HOLD_MARGIN``     0        hold slack in ps under which an end misses
==========================  =======  ============================================

The constraints, the locked limits and the design are untouched. With both
margins at 0 the stage checks for slack under 0 and repairs to 2 ps as
before, and ``5_3_eco.rpt`` has the same lines. Where a margin is set, each
timing line of the report also counts the ends under it.

The stage ran as the flow's fill step, which sources it (``make -f
$FLOW_HOME/Makefile ... do-5_3_fillcell`` with the variables that
``tools/orfs.py`` passes, 8 threads), in a scratch work folder holding copies
of R12's ``5_2_route.odb`` and ``5_1_grt.sdc``. With neither margin set, the
step wrote a ``5_3_fillcell.odb`` identical to R12's (sha1 ``7ff3d099``) and
the same report, so the stage is unchanged on a clean layout.

R12's routed design has 3 ends under 10 ps of setup and 29 under 10 ps of
hold in the stage's timing, with the worst at +7.2 and +9.4 ps. Both margins
were set to 10 ps.

Result
------

The stage's report (``5_3_eco.rpt``)::

  before: setup 7.2 ps, hold 9.4 ps, setup violations 0, hold violations 0, setup under 10 ps 3, hold under 10 ps 29
  new cells: 2825
    BUFx2_ASAP7_75t_R 2746
    BUFx4_ASAP7_75t_R 79
  resized cells: 212
  moved cells: 0
  removed cells: 0
  nets routed again: 5879
  after: setup 10.5 ps, hold 12.0 ps, setup violations 0, hold violations 0, setup under 10 ps 0, hold under 10 ps 0

Of the 212 resized cells, 203 went from BUFx2 to BUFx4 and 3 BUFx2 from LVT
to RVT, on hold paths. Six changed on setup paths: AO32x1 (LVT)
to AO32x2 (RVT), AO32x1 and AO221x1 from RVT to LVT, and AO331x1 and two scan
flops (SDFHx1, SDFHx4) from LVT to SLVT. The two flops sit on
``clknet_leaf_545_clk`` and ``clknet_leaf_563_clk``, so these two leaf nets
were routed again. The wider AO32x2 moved by one site, and no other existing
cell moved. The detailed router began with 124 violations on the changed nets
and ended with none after four passes, so ``5_3_eco_drc.rpt`` is empty.
Compared as DEF with R12's ``5_2_route.odb``, 43 nets that touch no changed
cell have other wires, which the router moved aside, and their pins are
unchanged. The same 147 nets of one pin each carry no wire before and after.

The whole fill step took 25 s of wall time at 8 threads, of which 23 s was the
ECO stage (4.6 s of detailed routing and two extractions of about 3.5 s each),
with a peak of 2.96 GB.

The routed report (``tools/route_report.tcl`` for each mode at both corners,
as ``make route`` runs it) on the ECO's ``5_3_fillcell.odb``, against R12's:

==============================  ==================  ==================
Figure                          R12                 R13 (scratch)
==============================  ==================  ==================
setup, func and bist, SS        +6.1 ps             +10.0 ps
hold, func, bist and shift, SS  +24.5 ps            +28.6 ps
setup, func and bist, FF        +153.7 ps           +154.1 ps
hold, func, bist and shift, FF  +9.4 ps             +12.0 ps
setup, shift, SS and FF         +316.2, +359.7 ps   +316.2, +359.7 ps
total negative setup slack      0.0                 0.0
check_setup warnings            2 in each part      2 in each part
logic cells, routed             136,932             139,757
logic cell area                 22,500 um2          22,714 um2
utilization                     64.8%               65.1%
wire length (router)            1,102,353 um        1,104,566 um
router DRC                      0                   0
==============================  ==================  ==================

The worst setup end under ``func.sdc`` reads +9.97 ps (``held[0][136]`` of the
batch sorter of stage 0), 0.03 ps under the planted margin, where the stage's
own timing under the flow SDC gives +10.5 ps. The worst hold end is a scan hop
at +12.0 ps.

The routed gate (``scripts/routed_gate.py``) passed on this report with the
route's and the ECO's DRC reports, 20 items. The clock check passed at both
corners, with skew and insertion within 0.1 ps of R11's (skew 32.4 ps at SS and
34.5 ps at FF, insertion 308.5 to 340.9 ps and 188.8 to 223.3 ps). The layout
check on a DEF of ``5_3_fillcell.odb`` passed 12 of 13 items (24 chains of
1,325 to 1,326, SLVT 15.4%) and failed ``supplies`` with 136 unconnected
supply pins. R12's own
routed DEF fails that item with the same 136 pins, and its final DEF passes,
because the final step connects them. The final step was not run here.

What failed
-----------

The first run set only the hold margin, at 10 ps, and the repair then aimed
2 ps past it. The hold repair inserted 3,489 HB1xp67_ASAP7_75t_R and resized
476 BUFx2 and BUFx4 to HB1xp67 and HB2xp67, all barred by ``*xp*_ASAP7*``.
The placement, clock tree and global route steps set the barred cells
themselves, but the fill step does not, so the repair saw the whole library.
The router still ended clean and hold reached +14.1 ps. The stage now sets
``DONT_USE_CELLS`` ahead of the repair.

The lock ahead of legalization held every existing cell, resized ones
included, although resized cells are meant to move. In the first run 117
resized cells changed width. Only existing cells that keep their master are
now locked, and in the final run the wider AO32x2 moved by one site.

The hold repair pads far more ends than those that miss, so the buffer count
does not follow the number of misses:

==================  ==========  ======  ========  =======  ==========
Run                 Margins     Misses  Buffers   Resized  Hold after
==================  ==========  ======  ========  =======  ==========
first               hold 10     29      3,489     480      +14.1 ps
barred cells set    hold 10     29      3,573     185      +14.1 ps
aim at the margin   hold 10     29      2,824     206      +12.0 ps
lower margin        hold 9.5    2       2,672     216      +11.3 ps
final               both 10     29, 3   2,825     212      +12.0 ps
trial               both 10     29, 3   29        8        +10.0 ps
==================  ==========  ======  ========  =======  ==========

The first two aimed 2 ps past the margin. In the run that aimed at the margin,
1,829 of the 4,951 ends under 20 ps of hold before the repair gained 0.5 ps or
more. The trial ran a copy of the stage, not kept, with an option that only
the layout tool has, which limits hold repair to the ends that miss. It took
29 buffers, resized 8 cells and routed 92 nets again, and met both margins
(setup +10.5 ps, hold +10.0 ps). The flow's scripts keep to OpenROAD's
options, so that option would belong in a hook under ``tools/``, and it was
not added. Until then an ECO of a few hold misses adds some 2,700
buffers (about 1% of the logic cell area) and routes 5,600 to 5,900 nets
again. Every run routed clean, in 5 s or less of detailed routing.

Not checked
-----------

No run removed a cell. The stage counts removed cells, but it does not take
the wires off their nets, so that path is still untried. The repaired netlist
was not proved equal to the synthesized one, and no antenna check, final step,
GDS, hand-off view or sign-off run was made on it. Release 1.0 is unchanged.
The margins are read from the environment only, and the flow's stage stamps
do not include them, so ``make route`` does not rerun the stage when they
change.
