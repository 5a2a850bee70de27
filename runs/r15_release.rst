R15: release run of release 1.1
================================

A fresh clone of commit ``9efdc79`` on a newly set-up machine, with an empty
build folder and an empty home, ran ``make signoff NUM_CORES=8``: synthesis,
the layout to GDS at 8 threads, the hand-off views (one Liberty model per
corner for every mode, with the bound check across modes), ``signoff run
signoff/tallapoosa_sd.toml -j 8`` and the own scripts. The sign-off step gave
SIGNOFF PASS with 30 checks, the lock and the committed views compared
(rebuilt: 3 of 3), and every layout figure equal to R11's and R12's, so the
layout repeated exactly on the new machine. The bench, gate-level and power
figures are those of R14, which first ran the three-window workload on the
same layout.

Then ``signoff run signoff/tallapoosa_sd.toml --release -j 8`` ran in the
same clone and gave SIGNOFF PASS as a release run in 82 minutes 35 (4,955 s), with
nothing pending and no check left out::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  bench        13 of 13 items passed, 1436 s
  PASS  gatesim      20 of 20 items passed, 3047 s
  PASS  mutants      2 of 2 items passed, 4447 s
  PASS  drc          3 of 3 items passed, 4461 s
  PASS  sdc          29 of 29 items passed, 4618 s
  PASS  rtl          7 of 7 items passed, 4932 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults

Its report states a release run with no check left out, and its figures are
those of the sign-off step above, item for item. Nothing else ran on the
machine during it. R12's release run took 39 minutes 46; the bench, mutant and
gate-level runs now carry the three-window workload.

Release 1.1 is commit ``9efdc79``. The checks that were not applicable have
nothing to judge here: no frozen database is named, the kit has no antenna
rules, no macro is a hardened block, and no planted fault is listed.

==============================  ===================  ===================
Figure                          R12 (release 1.0)    R15 (release 1.1)
==============================  ===================  ===================
setup, worst mode and corner    +9.9 ps (func, SS)   +9.9 ps (func, SS)
hold, worst mode and corner     +7.7 ps (FF)         +7.7 ps (FF)
die area (goal 71,271-71,273)   71,272 um2           71,272 um2
logic cell area                 22,500 um2           22,500 um2
wire length                     1.1024 m             1.1024 m
static drop VDD / VSS           1.53% / 1.88%        1.52% / 1.89%
power (workload, TT)            296.5 mW             297.3 mW
cycles per vector               7.998 (one window)   7.999 (three windows)
BIST cycles                     5,127                5,127
coverage, lines / branches      99.7% / 99.6%        99.7% / 99.6%
mutants caught                  28 of 30, 20 of 20   28 of 30, 20 of 20
==============================  ===================  ===================

The drop moves with the power figure, whose activity now comes from the
three-window workload; the layout is the same. The two surviving mutants are
those listed in the bench guide (Top-level bench, section Mutant survivors):
the level 6 sorter's valid pipeline held at its start value, and the bank
term of the read enable of bank 1 row 1 stuck at 1. The project's enable
check catches the second in its own RTL builds; the sign-off command's
mutant run builds the bench without it.

Lines of the sign-off report of ``make signoff`` (notes left out)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  bench        13 of 13 items passed, 536 s
  PASS  power        3 of 3 items passed, 2130 s
  PASS  gatesim      20 of 20 items passed, 2244 s
  PASS  slack        54 of 54 items passed, 2755 s
  PASS  drc          3 of 3 items passed, 3819 s
  PASS  mutants      2 of 2 items passed, 3834 s
  PASS  rtl          7 of 7 items passed, 3918 s
  PASS  sdc          29 of 29 items passed, 4990 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults
  figures: bench_cycles_per_vector=7.999 bench_bist_cycles=5127 synth_cells=1.2291e+05
    die_area_um2=71272 core_area_um2=68938 cell_area_um2=22500 wire_length_um=1.1024e+06
    power_mw=297.26 period_ns=0.714 setup_slack_ns=0.009858 hold_slack_ns=0.00773
    timed_endpoints=1.9846e+05 exceptions=3 excepted_endpoints=12 max_delays_ns=0.4

The own scripts that ``make signoff`` runs after the sign-off step all passed
on the same layout:

- the four-state runs ``windows`` and ``bist_pass``;
- the layout check: utilization 64.8%, SLVT 15.7% (21,525 of 136,749 logic
  cells), 24 chains of 1,325 to 1,326 flops, 143,276 signal nets routed;
- the clock check: skew 32.4 ps (SS) and 34.5 ps (FF), insertion 308.5 to
  340.9 ps (SS) and 188.8 to 223.2 ps (FF), macro offsets 33.7 to 69.6 ps
  ahead of their collars at SS;
- the routed gate: setup +6.1 ps (SS) and hold +9.4 ps (FF) in ``func`` and
  ``bist`` by the router's timer, router DRC 0;
- equivalence: the synthesized netlist with the RTL in 155 s, the final
  netlist with the synthesized one, register by register, in 6 s;
- the scan shift through all 24 chains (its simulation build took 893 s);
- the read-back of the views in all three modes at both corners: every pin
  on its planned edge and layer, every timed port within 5 ps optimistic and
  40 ps pessimistic of the flat netlist. The widest pessimism is 17.6 ps of
  hold on ``qr_data[67]`` at FF; the most optimistic check is
  ``qr_data[1]`` setup in ``shift`` at FF, 0.55 ps. ``rst_n`` and
  ``bist_start`` have no arcs; flat, they reach their synchronizers in 28.9
  and 28.4 ps of their 400 ps maximum delay at FF.

The model bound check found the slow model bounding the slow ``bist`` and
``shift`` models with no shortfall (widest margin 29.4 ps, ``qr_valid``
setup), and the fast model bounding the fast ones, equal throughout to the
``shift`` model within its stated resolution of 0.01 ps (widest margin
17.2 ps against ``bist``).

Times: ``make signoff`` took 130 minutes 27 (7,827 s): synthesis and the
layout to GDS 9 minutes, the hand-off views 2, the sign-off step 83 and the
own scripts 37. R12's ``make signoff`` took 82 minutes; the sign-off step
grew with the three-window workload in the bench, gate-level and power runs,
and during its first 29 minutes the function and bench groups of CI
(5 and 2 cores) ran beside it in another clone.
