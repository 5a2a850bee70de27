R09: sign-off
=============

RTL of commit ``95c97fa`` (frozen), K = 8, frozen outline, flow of commit
``8c9a4d1``: the denser grid of R08 and macro clocks aimed 50 ps ahead on
the estimated wires. The flow reran from the clock tree (2 minutes 55 at 8
threads); ``signoff run signoff/tallapoosa_sd.toml -j 8 --record`` took
44 minutes 37 and gave SIGNOFF PASS. It wrote ``runs/signoff.csv``.

==============================  ===================  ===================
Figure                          R07                  R09
==============================  ===================  ===================
setup, worst mode and corner    +16.4 ps             +14.9 ps (func, SS)
hold, worst mode and corner     +2.4 ps              +6.2 ps (FF)
static drop VDD / VSS           3.45% / 3.04%        1.51% / 1.93%
port skew, SS                   20.4 ps              17.5 ps (limit 35.7)
macro offset, slow (extracted)  49.6 to 77.6 ps      33.2 to 68.6 ps
macro offset, fast (extracted)  34.6 to 53.6 ps      24.8 to 48.9 ps
register skew, slow / fast      38.5 / 33.1 ps       31.8 / 33.4 ps
insertion, slow                 285.8 to 324.3 ps    307.8 to 339.6 ps
utilization, routed             65.6%                65.7%
SLVT share                      14.8%                16.5%
hold buffers after the tree     9,614                11,219
power (workload, TT)            297.3 mW             296.2 mW
==============================  ===================  ===================

Lines of the sign-off report (notes left out)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 49 s
  PASS  placement    4 of 4 items passed, 58 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  structure    7 of 7 items passed, 89 s
  PASS  grid         7 of 7 items passed, 110 s
  PASS  crossings    6 of 6 items passed, 285 s
  PASS  lvs          7 of 7 items passed, 574 s
  PASS  bench        13 of 13 items passed, 627 s
  PASS  coverage     3 of 3 items passed, 644 s
  PASS  macros       11 of 11 items passed, 685 s
  PASS  equiv        6 of 6 items passed, 765 s
  PASS  parasitics   3 of 3 items passed, 1019 s
  PASS  electrical   19 of 19 items passed, 1019 s
  PASS  slack        54 of 54 items passed, 1030 s
  PASS  corners      14 of 14 items passed, 1030 s
  PASS  power        3 of 3 items passed, 1497 s
  PASS  gatesim      20 of 20 items passed, 1918 s
  PASS  ir           2 of 2 items passed, 2018 s
  PASS  routing      6 of 6 items passed, 2313 s
  PASS  rtl          7 of 7 items passed, 2346 s
  PASS  exceptions   3 of 3 items passed, 2428 s
  PASS  constrained  26 of 26 items passed, 2430 s
  PASS  clocks       15 of 15 items passed, 2430 s
  PASS  sdc          29 of 29 items passed, 2431 s
  PASS  drc          3 of 3 items passed, 2638 s
  PASS  mutants      2 of 2 items passed, 2655 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_vector=7.998 bench_bist_cycles=5127 synth_cells=1.2291e+05 die_area_um2=71272 core_area_um2=68938 cell_area_um2=23174 wire_length_um=1.0477e+06 power_mw=296.24 period_ns=0.714 setup_slack_ns=0.014866 hold_slack_ns=0.006203 timed_endpoints=1.9846e+05 exceptions=3 excepted_endpoints=12 max_delays_ns=0.4
  SIGNOFF PASS tallapoosa_sd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the same final DEF (``make check-layout check-clock
routed-gate``) passed: 13 layout items, 4 clock items at each corner, and
the routed gate over all three modes at both corners. ``make
equivalence-final`` proved the final netlist equal to the RTL in 42 s, and
``make scan-shift`` shifted all 24 chains of the final netlist. The
negative controls were seen to fail: ``make check-clock-bad`` on a placed
DEF without a tree, ``make routed-gate-bad`` on a report with a planted
hold miss, and ``make check-floorplan`` itself on a placed DEF of the old
outline (outline and 26 macro slots refused).

What the run leaves open or estimates:

- IR drop is static, with every one of the 15 M9 straps of each rail taken as
  an ideal source; the bump map of the SoC is not known here, and the share
  of the 3% that the SoC's own grid takes is not set.
- The SRAMs are black boxes at their LEF pins in LVS and DRC, carry a
  typical view with a 10% derate in timing, and their power is the stated
  3 mW and 2 mW.
- The kit has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins and no device was extracted. The kit has no antenna rules.
- Two of 30 mutants survive, the two that the bench's guide lists (Top-level
  bench, section Mutant survivors).
