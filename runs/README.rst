Tallapoosa-SD runs
==================

Each row is one run of the full-size design on this machine. Up to R03 the
slack is the placed design's at the slow corner (SS, 0.63 V, 100 C) in
``func`` with estimated wires and an ideal clock. From R04 on, WNS and hold
are the worst over every mode and corner with the tree built: from the
sign-off run where one judged the layout (marked s), else from the project's
routed report on extracted wires (marked r) or the tree step's estimate
(marked e). Overflow is gcell edges over the router's adjusted capacity after
global routing, none of them short of real tracks; DRC is the detailed
router's count. Area is the area of the standard logic cells, without the
macros, tap cells, fillers and decaps: up to R03 that of the synthesized
netlist, from R05 on that of the final layout (sign-off's ``cell_area_um2``,
which ``scripts/cell_area.py`` gives as well). A record below explains each
run that decided something.

===  ===================  ==================  ========  =========  =========  ========  =====  =======  ==========
Run  RTL                  Stage reached       WNS (ps)  TNS (ns)   Hold (ps)  Overflow  DRC    Cells    Area (um2)
===  ===================  ==================  ========  =========  =========  ========  =====  =======  ==========
R01  ``092363f``, K = 16  synthesis           -23 est.  (none)                                 249,714  (n/a)
R01  ``092363f``, K = 8   synthesis           +5 est.   (none)                                 124,662  18,800
R02  ``092363f``, K = 8   placement           -327.7    -491.0                                 124,662  18,800
R02  ``092363f``, K = 8   placement repaired  -48.0     -4.3                                   124,662  18,800
R03  ``95c97fa``, K = 8   placement           -423.6    (see R03)                              122,913  18,719
R03  ``95c97fa``, K = 8   placement repaired  +14.5     0.0                                    122,913  18,719
R04  ``95c97fa``, K = 8   detailed route      +4.1 e    0.0        +2.8 e     68        38     122,913  (n/a)
R05  ``95c97fa``, K = 8   GDS, sign-off       +13.4 s   0.0        +2.7 s     (n/a)     0      122,913  23,587
R06  ``95c97fa``, K = 8   GDS                 +4.5 r    0.0        +2.6 r     (n/a)     0      122,913  (n/a)
R07  ``95c97fa``, K = 8   GDS, sign-off       +16.4 s   0.0        +2.4 s     31        0      122,913  23,078
R08  ``95c97fa``, K = 8   GDS                 +7.0 r    0.0        +0.3 r     (n/a)     0      122,913  (n/a)
R09  ``95c97fa``, K = 8   GDS, SIGNOFF PASS   +14.9 s   0.0        +6.2 s     20        0      122,913  23,174
R10  ``95c97fa``, K = 8   GDS, SIGNOFF PASS   +14.9 s   0.0        +6.2 s     20        0      122,913  23,174
R11  ``95c97fa``, K = 8   GDS, SIGNOFF PASS   +9.9 s    0.0        +7.7 s     61        0      122,913  22,500
R12  ``95c97fa``, K = 8   release, PASS       +9.9 s    0.0        +7.7 s     61        0      122,913  22,500
R13  ``95c97fa``, K = 8   ECO, scratch        +10.0 r   0.0        +12.0 r    (n/a)     0      122,913  22,714
R14  ``95c97fa``, K = 8   bench, power        (R11)     (R11)      (R11)      (R11)     (R11)  122,913  22,500
R15  ``95c97fa``, K = 8   release, PASS       +9.9 s    0.0        +7.7 s     61        0      122,913  22,500
R16  ``95c97fa``, K = 8   reports             (R15)     (R15)      (R15)      (R15)     (R15)  122,913  22,500
R17  ``95c97fa``, K = 8   ECO, scratch        +10.0 r   0.0        +10.1 r    (n/a)     0      122,913  22,502
R18  ``95c97fa``, K = 8   global route        +1.8 r    0.0        (n/a)      49        (n/a)  122,913  (n/a)
R18  ``67afb5a``, K = 8   global route        +7.3 r    0.0        (n/a)      8         (n/a)  117,336  (n/a)
R19  ``67afb5a``, K = 8   clock tree          -1.6 e    (n/a)      (n/a)      (n/a)     (n/a)  117,336  (n/a)
R20  ``67afb5a``, K = 8   GDS, sign-off       +16.5 s   0.0        +8.5 s     16        0      117,336  21,827
R21  ``67afb5a``, K = 8   GDS, SIGNOFF OPEN   +16.5 s   0.0        +8.5 s     16        0      117,336  21,827
R22  ``67afb5a``, K = 8   CI, early run       (R20)     (R20)      (R20)      (R20)     (R20)  117,336  (R20)
R23  ``67afb5a``, K = 8   release, PASS       +16.5 s   0.0        +8.5 s     16        0      117,336  21,827
R24  ``67afb5a``, K = 8   bench, mutants      (R20)     (R20)      (R20)      (R20)     (R20)  117,336  (R20)
R25  ``67afb5a``, K = 8   release, PASS       +16.5 s   0.0        +8.5 s     16        0      117,336  21,827
R26  ``67afb5a``, K = 8   GDS, derate only    +4.2 r    0.0        +3.7 r     10        0      117,336  22,011
R26  ``6cc2e67``, K = 8   GDS, aim 50 ps      +10.7 s   0.0        +7.6 s     (n/a)     0      117,325  (n/a)
R26  ``6cc2e67``, K = 8   GDS, aim 55 ps      +8.6 s    0.0        +9.0 s     10        0      117,325  21,793
R26  ``6cc2e67``, K = 8   GDS, aim 60 ps      +6.8 r    0.0        +5.1 r     9         0      117,325  21,887
R27  ``6cc2e67``, K = 8   GDS, SIGNOFF PASS   +8.6 s    0.0        +9.0 s     10        0      117,325  21,793
R27  ``6cc2e67``, K = 8   GDS, hold trial     -0.9 r    -0.0       +9.5 r     36        0      117,325  21,955
R27  ``6cc2e67``, K = 8   GDS, ECO trial      +8.6 s    0.0        +9.0 s     10        0      117,325  21,795
R28  ``6cc2e67``, K = 8   GDS, SIGNOFF PASS   +8.6 s    0.0        +9.0 s     10        0      117,325  21,795
R29  ``65ca190``, K = 8   GDS, SIGNOFF PASS   +8.6 s    0.0        +9.0 s     10        0      117,325  21,795
===  ===================  ==================  ========  =========  =========  ========  =====  =======  ==========

"est." marks synthesis's own estimate of the layout, not a placed figure.
Up to R03 this column gave synthesis's own area report, 40,127 and
40,046 um2, which counts the 34 macros at their Liberty area (21,327 um2);
the figures above are those less the macros. Synthesis takes a standard
cell's area from Liberty, which equals its LEF size in this kit, so the two
definitions agree on the logic cells.
Cells are synthesized cells, the figure that the sign-off size limit reads;
the routed R07 holds 144,031 logic cells with the tree, hold and repair
buffers, R10 145,679 and R11 136,932.

R13 is no layout of the project. It ran the ECO stage once on R12's routed
design with margins planted in the stage's own check, and its area is that of
the scratch layout's routed DEF. R14 ran the bench, the gate-level runs and
power with the three-window workload on R11's layout, so its layout figures
are R11's. R15 is the release run of release 1.1, on a newly set-up
machine from a fresh clone; its layout figures equal R11's and R12's.
R16 made reports on R15's sign-off output and RTL and built no layout. R17
repaired planted misses on a scratch copy of R15's routed design. R18's rows
are the placer alone, without the placement guide, at global route: on
release 1.1's RTL and outline, and on the RTL of the second freeze in its
outline (slack at global route on the routes' wires, marked r). R19 placed the
frozen RTL of release 2.0 in release 1.1's outline, up to the tree's repair.
R20 is the first full pass in the outline of RTL freeze 2; its sign-off run
failed only the die-area goal under a pending row that named no item, and
the record, whose figures are still release 1.1's. R21 is ``make signoff``
in a fresh clone after the record was written again from R20's layout. It
repeated R20's layout exactly and gave SIGNOFF OPEN with only the die-area
goal open. R26's rows are trial layouts with the macros' check
derate: release 2.1's RTL with the derate alone, and the RTL with both mends
at macro clock aims of 50, 55 and 60 ps; their s figures come from
``signoff run --only slack,electrical``, not a whole run. R27's first row
is R26's 55 ps layout rebuilt from fresh clones, whose own read-back fails;
its second, a trial that gave the input driver to setup alone in the
layout's constraints, was not kept; its third, a trial that repaired input
hold from the pin in the ECO stage, passed the read-back. R28 is that
change, committed, and ``make signoff`` on it from a fresh clone. R29 is
``make signoff`` from a fresh clone after an RTL change to the assertions
alone, which left the synthesized netlist and the layout as R28's.

``signoff.csv`` is generated: ``signoff run signoff/tallapoosa_sd.toml
--record`` wrote it in run R11, and R14 wrote its bench and power figures
again with ``--only bench,gatesim,power --record``. A whole run with
``--record`` on R20's layout wrote it for release 2.0's outline before R21.
Sign-off's record check
holds later runs' main figures within 2% of it.

Records
-------

- ``r01_first_synthesis.rst``: cell counts at K = 16 and K = 8, and the choice of K
- ``r02_first_placement.rst``: first placement at 714 ps and its two worst paths
- ``r03_placed_timing.rst``: placement after the two path fixes
- ``r04_first_route.rst``: first clock tree and routing, DRC at the macro stacks
- ``r05_first_signoff.rst``: first routed design and the first whole sign-off run
- ``r06_macro_clock_and_grid.rst``: macro clock offset for all 34 macros, grid through M7
- ``r07_frozen_outline.rst``: the frozen outline; IR drop over 3%
- ``r08_grid.rst``: the denser M7 and M8 grid
- ``r09_signoff.rst``: the signed-off layout, with the sign-off report's lines
- ``r10_clean_rebuild.rst``: the clean rebuild under the locked outline goal
- ``r11_chain_order.rst``: scan chains ordered by clock leaf, hold buffers by
  class, and the worst paths of the signed-off layout
- ``r12_release.rst``: the release run from a clean checkout
- ``r13_eco_repair.rst``: the ECO stage's repair, run once on planted hold
  and setup misses in a scratch copy of R12's routed design
- ``r14_workload_windows.rst``: the sustained workload over three
  back-to-back windows, its gate-level runs and power
- ``r15_release.rst``: the release run of release 1.1 from a clean checkout
  on a newly set-up machine
- ``r16_reports.rst``: the reports behind release 2.0 on release 1.1: workload
  power by class, each macro's enabled cycles, and the censuses of enable
  registers and of registers equal to another or constant
- ``r17_eco_hold.rst``: the ECO stage's hold repair kept to the ends that
  miss, on R13's planted case
- ``r18_place_guide.rst``: placement guided by the data flow against the
  placer alone, in both outlines
- ``r19_freeze2.rst``: RTL freeze 2 and its outline
- ``r20_first_pass.rst``: the first full pass at the outline of RTL freeze
  2, with the before-and-after table against release 1.1
- ``r21_clean_signoff.rst``: ``make signoff`` from a fresh clone at the
  outline of RTL freeze 2, after the record was written again
- ``r22_ci_early_run.rst``: why sign-off's early run set CI's time, its
  fix by threads, and CI measured in a fresh clone
- ``r23_release.rst``: the release run of release 2.0 from a clean checkout,
  with the SLVT share and the clock spread broken down
- ``r24_prior_port_bench.rst``: the prior port's ordering rules under test
  (priors sent ahead, deferred writes, skid fills), the checks' bad inputs,
  sign-off's mutants with the twelve runs, ten seeds, and CI measured in a
  fresh clone
- ``r25_release.rst``: the release run of release 2.1 from a clean checkout,
  and CI with its threads moved
- ``r26_three_repairs.rst``: the BIST start held across a reset, the RTL
  assertions in scan shift and the macros' check derate, their tests, and
  the layout trials with the derate
- ``r27_signoff.rst``: ``make signoff`` on R26's layout from fresh clones,
  the renewed record, the read-back's failure at the prior port's inputs and
  a trial of the layout's input hold without drivers
- ``r28_input_hold.rst``: the inputs' hold met at the pin in the ECO stage,
  and ``make signoff`` on that layout from a fresh clone
- ``r29_assertions_after_shift.rst``: the RTL's assertions held off after
  shift until their region's reset has acted, the new run ``shift_exit``,
  and ``make signoff`` from a fresh clone
