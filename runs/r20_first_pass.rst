R20: first full pass at the outline of RTL freeze 2
===================================================

The frozen RTL of release 2.0 (``67afb5a``) was taken through the layout in
the new outline (316.17 x 212.22 um, set in ``54b4576``), at 8 threads:
scan, clock tree, routing, the ECO stage, GDS and the hand-off views, then
the whole sign-off run and the project's own scripts. The layout settings
are those of ``f476823``, the views and the model bound those of
``e78d0e8``.

.. image:: ../doc/images/routed_r20.png
   :width: 500

First attempt
-------------

The first layout at the new outline (settings of ``54b4576``) routed with
+7.9 ps of setup but failed two own checks:

- ``check-clock``: four macros 20.9 to 27.8 ps ahead of their collars,
  under the 30 ps bound. With its gate a macro's clock chain (tap buffer,
  gate, drive buffer) takes about 94 ps against 59 ps before, and the north
  ends of the vector columns found no tree net early enough within 300 um.
- ``routed-gate``: hold -1.0 ps at the slow corner on
  ``u_prior_ingress.u_skid.skid_data[182]``, a skid entry on the prior
  port, now behind a clock gate. The ECO stage's own view read that end at
  +1.0 ps and repaired nothing.

The tree builder had also taken the LVT buffer family ("These families add
13 % to the latency of the tree"), where release 1.1's tree had taken the
SLVT one: slow insertion reached 399.4 ps of the 400 allowed, and the tree
step left 6,880 hold buffers against 3,311 for the same RTL in release
1.1's outline (R19). The fixes, all in ``f476823``: ``CTS_ARGS`` names the
SLVT buffers; the macro clock hook takes tree nets from 60 ps on (100
before) with four taps a net (three), aims each macro off by its own
residual of the fit, and keeps each macro on the net of its closest round;
the ECO stage repairs hold to 3 ps by default. The layout below is the
second attempt.

The model bound of the hand-off then failed on the slow shift model, whose
``max_clock_tree_path`` fall table lay up to 0.30 ps under the func model's,
where the check asked for equality. In ``shift`` the gates are open and the
falling clock reaches the latest register that much earlier. The check now
holds the tree paths to a bound, as for the other late and early arcs
(``e78d0e8``), and both corners' func models bound ``bist`` and ``shift``.

Sign-off
--------

``signoff run signoff/tallapoosa_sd.toml -j 8`` on the final layout took 77
minutes::

  FAIL  goals        4 of 6 items passed, 0 s
          fail die_area_um2/min: 67098 (at least 71271)
          fail pending/die_area_um2: nothing fails under the pending row tallapoosa_sd:goals:die_area_um2: remove the row
  FAIL  record       11 of 17 items passed, 0 s
          fail power_mw: 170.1, recorded as 297.26 (within 5.95)
          ...
  SIGNOFF FAIL tallapoosa_sd (not signed off): 28 passed; failed: goals, record; not applicable: frozen, antenna, levels, faults

Every other check passed: slack (54 items), corners, clocks, electrical,
crossings, power, IR, DRC, LVS, routing, equivalence, the RTL check, the
bench on RTL and both netlists (``gatesim``, 20 items, BIST included),
mutants, coverage and the rebuilt views. The two failures have these causes:

- ``goals``: the die-area goal fails as expected, but the pending row named
  ``tallapoosa_sd:goals:die_area_um2``, and the failing item is
  ``die_area_um2/min``. The row now names that item.
- ``record``: ``runs/signoff.csv`` holds release 1.1's figures (die, core and
  cell area, power, synthesized cells, timed endpoints). A run of ``signoff
  run --only size,placement,power,constrained --record`` to write it again
  from this layout passed size, placement and power but was stopped after
  50 minutes, before its constrained check ended, so the file is unchanged.

A whole sign-off run after the pending row's change was not made, and the
record is still release 1.1's, so the verdict SIGNOFF OPEN with the
die-area goal as the only pending row is not shown yet.

Before and after
----------------

Release 1.1 is run R15 (commit ``9efdc79``). Sign-off's figures are at the
corners named; the clock, utilization, SLVT and chain figures are the own
checks on the final DEF; hold buffers by ``scripts/hold_buffers.tcl``;
power by class by ``make power-classes`` on each run's power report.

=====================================  =====================  =====================
Figure                                 Release 1.1 (R15)      Release 2.0 pass (R20)
=====================================  =====================  =====================
Workload power, TT (``power_mw``)      297.26 mW              170.10 mW
  macros, stated power                 96.00                  96.00
  macros, clock-pin energy             128.10                 4.50
  macros, leakage and other pins       4.45                   4.45
  flops                                36.43                  34.25
  clock buffers                        15.59                  14.22
  clock gates                          0.06                   0.09
  logic                                11.22                  11.06
  inverters                            4.01                   4.13
  buffers                              1.43                   1.41
  standard cells                       68.72                  65.16
Synthesized cells                      122,913                117,336
Flops                                  31,802                 30,957
Clock gates                            69                     117
Logic cells, routed                    136,932                132,528
Cell area, routed                      22,500 um2             21,827 um2
Hold buffers                           6,705                  6,364
  scan hops                            945                    1,014
  register copies                      3,924                  3,756
  macro collars                        1                      1
  ports                                101                    132
  other logic                          1,734                  1,461
Die area                               71,272 um2             67,098 um2
Utilization (sign-off)                 64.8%                  67.8%
Setup, func and bist, SS               +9.9 ps                +16.5 ps
Setup, shift, SS                       +317.2 ps              +339.1 ps
Hold, every mode, SS                   +25.4 ps               +15.3 ps
Hold, every mode, FF                   +7.7 ps                +8.5 ps
Macro clock offset, SS                 33.7 to 69.6 ps        34.7 to 72.2 ps
Skew, SS and FF                        32.4, 34.5 ps          45.8, 45.2 ps
Insertion, SS                          308.5 to 340.9 ps      284.7 to 330.5 ps
Insertion, FF                          188.8 to 223.2 ps      171.6 to 216.8 ps
Port skew, SS (limit 35.7 ps)          16.6 ps                20.1 ps
IR drop, VDD and VSS                   1.52%, 1.89%           1.73%, 1.78%
SLVT share of logic cells              15.7%                  22.3%
Scan chains                            24 of 1,325 to 1,326   24 of 1,289 to 1,290
Global-route overflow, edges           61                     16
Wire length                            1.102 m                1.091 m
Router DRC, sign-off DRC               0, clean               0, clean
Mutants caught                         28 of 30, 20 of 20     26 of 30, 20 of 20
Line and branch coverage               99.7%, 99.6%          99.7%, 99.6%
Cycles per vector, BIST cycles         7.999, 5,127           7.999, 5,127
=====================================  =====================  =====================

The power target of at most 200 mW is met (170.1 mW, now a goal of the
project's own in the sign-off configuration). Almost all of the saving is
the kit model's clock-pin energy of the macros, which the gates cut from
128.1 to 4.5 mW; that figure and the stated 96 mW rest on the kit's
abstract, typical-only macro model and are estimates. The standard cells
fall by 3.6 mW, mostly in the flops (845 bits fewer and 1,501 behind new
gates) and the clock buffers. Hold buffers stay under release 1.1's count.
The SLVT share rose from 15.7% to 22.3%; the tree's 1,909 buffers, now
SLVT, are part of that, and the rest was not broken down. It stays under
35%. The skew
rose to 45 ps and is 5 ps inside the own check's 50 ps at the fast corner.

The own scripts on the same layout: the four-state runs, the layout check
(13 items), the clock check at both corners, the routed gate, equivalence
(the synthesized netlist with the RTL, the final netlist with the
synthesized one, register by register), the scan shift simulation of all 24
chains, the hand-off read-back in every mode at both corners and its bad
input, and the ``close_children`` case (section Mutant survivors of the
bench guide) all passed.

The units picture (``doc/images/units_r20.png``) shows the placer alone, as
chosen in R18: the stages again run clockwise round the output queue from
the north ends of the macro columns.

.. image:: ../doc/images/units_r20.png
   :width: 500

Not run
-------

``make signoff`` was not run as one command from a clean checkout: its
steps ran one by one in the build folder of the layout runs (the views,
the sign-off run, then the own scripts, some of them side by side with the
sign-off run). A whole sign-off run after the fixes of the pending row and
the record was not made. The other ECO stage figures are those of a layout
that needed no repair (the stage found hold at +8.1 ps and repaired
nothing). The CI time of the new groups was not measured in this run.

Run R21 later wrote the record again from this layout and ran ``make
signoff`` from a fresh clone, which gave SIGNOFF OPEN with only the
die-area goal open.
