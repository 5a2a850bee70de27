R12: release run
================

A fresh clone of commit ``1cf7bcb``, with an empty build folder, ran ``make
signoff NUM_CORES=8``: synthesis, the layout to GDS at 8 threads, the hand-off
views, ``signoff run signoff/tallapoosa_sd.toml -j 8`` and the own scripts.
During its sign-off step the clone was fast-forwarded to ``1053e5b``. The
commits between change only the equivalence scripts, which run after the
sign-off step, the help lines of the Makefile and a run record, so the
layout, the views and the sign-off inputs are those of either commit. The
sign-off step gave SIGNOFF PASS with 30 checks, now with the lock and the
committed views compared (rebuilt: the LEF equal, both Liberty models with no
entry different), and every figure equal to R11's, so the layout repeated
exactly.

Then ``signoff run signoff/tallapoosa_sd.toml --release -j 8`` ran in the
same clone, fast-forwarded to ``c4a6851`` (the commits after ``1053e5b``
change only documents), and gave SIGNOFF PASS as a release run in 39
minutes 46, with nothing pending and no check left out::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  mutants      2 of 2 items passed, 2368 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 is commit ``c4a6851``. The checks that were not applicable have
nothing to judge here: no frozen database is named, the kit has no antenna
rules, no macro is a hardened block, and no planted fault is listed.

==============================  ===================  ===================
Figure                          R11                  R12
==============================  ===================  ===================
setup, worst mode and corner    +9.9 ps (func, SS)   +9.9 ps (func, SS)
hold, worst mode and corner     +7.7 ps (FF)         +7.7 ps (FF)
die area (goal 71,271-71,273)   71,272 um2           71,272 um2
logic cell area                 22,500 um2           22,500 um2
wire length                     1.1024 m             1.1024 m
static drop (worst rail)        1.88%                1.88%
power (workload, TT)            296.5 mW             296.5 mW
cycles per vector, BIST cycles  7.998, 5,127         7.998, 5,127
coverage, lines / branches      99.7% / 99.6%        99.7% / 99.6%
mutants caught                  28 of 30, 20 of 20   28 of 30, 20 of 20
==============================  ===================  ===================

Lines of the sign-off report of ``make signoff`` (notes left out)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  slack        54 of 54 items passed, 1260 s
  PASS  gatesim      20 of 20 items passed, 2040 s
  PASS  drc          3 of 3 items passed, 2926 s
  PASS  mutants      2 of 2 items passed, 2926 s
  PASS  rtl          7 of 7 items passed, 3147 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults

The own scripts that ``make signoff`` runs after the sign-off step all passed
on the same layout: the four-state runs, the layout check (utilization
64.8%, SLVT 15.7%, 24 chains of 1,325 to 1,326), the clock check (skew 32.4
and 34.5 ps, insertion 308.5 to 340.9 ps at SS and 188.8 to 223.2 ps at FF),
the routed gate, equivalence (the synthesized netlist with the RTL in 140 s,
the final netlist with the synthesized one in 4 s), the scan shift through all
24 chains, and the read-back of the views (every pin on its planned edge and
layer, every timed port within 5 ps optimistic and 40 ps pessimistic of the
flat netlist). ``make signoff`` took 82 minutes, with a bench group of CI
running beside its sign-off step.
