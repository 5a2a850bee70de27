R21: make signoff from a fresh clone at the outline of RTL freeze 2
===================================================================

Before this run, a whole sign-off run with ``--record`` on R20's layout
(commit ``56df4c8``, ``-j 6``, 103 minutes beside the layout below) wrote
``runs/signoff.csv`` again with R20's figures and gave SIGNOFF OPEN: 28
checks passed, the goals check was open only on the pending die-area goal,
and the record had nothing to compare while it was written. The file was
committed as ``e9357a0``.

A fresh clone, with an empty build folder and an empty home, ran ``make
handoff NUM_CORES=8`` at commit ``56df4c8`` (synthesis, the layout to GDS at
8 threads and the hand-off views, 10 minutes 40), took ``e9357a0`` by a
fast-forward pull, and ran ``make signoff NUM_CORES=8``. That pull changed
only ``runs/signoff.csv`` and the bench guide, so ``make signoff`` found
every flow stage up to date and went straight to the sign-off command and
the own scripts. The final DEF (sha256 ``1220cbcd79499e65``) and the three
committed views equal those of R20, so the layout repeated exactly.

The sign-off step took 71 minutes (4,258 s)::

  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  PASS  bench        13 of 13 items passed, 1580 s
  PASS  slack        54 of 54 items passed, 2013 s
  PASS  gatesim      20 of 20 items passed, 2273 s
  PASS  power        3 of 3 items passed, 2384 s
  PASS  drc          3 of 3 items passed, 3641 s
  PASS  mutants      2 of 2 items passed, 3764 s
  PASS  sdc          29 of 29 items passed, 4258 s
  OPEN  goals        4 of 5 items passed, 0 s
          fail die_area_um2/min: 67098 (at least 71271) [open: 67,097.6 um2
          (316.17 x 212.22 um), the outline of RTL freeze 2 (run R19); ...]
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN tallapoosa_sd (not signed off): 29 passed; open: goals;
    not applicable: frozen, antenna, levels, faults
  figures: ... die_area_um2=67098 core_area_um2=64834 cell_area_um2=21827
    wire_length_um=1.0905e+06 power_mw=170.1 period_ns=0.714
    setup_slack_ns=0.016489 hold_slack_ns=0.008455

The die-area goal is the only open item, as ``signoff/pending`` lists it:
the locked limits hold release 1.1's outline until the goal is renewed at
this freeze. Every figure equals R20's, item for item, and the record check
holds them to the file written before. The checks that were not applicable
have nothing to judge here: no frozen database is named, the kit has no
antenna rules, no macro is a hardened block, and no planted fault is listed
for sign-off.

Then the own scripts ran on the same layout, in 42 minutes, and all passed:
the flat port timing of the routed netlist in every mode at both corners,
the four-state runs, the layout check (13 items), the clock check at both
corners (skew 45.8 ps at SS and 45.2 ps at FF, every macro 34.7 to 72.2 ps
ahead of its collar at SS), the routed gate, equivalence (the synthesized
netlist with the RTL, the final netlist with the synthesized one), the scan
shift simulation of all 24 chains (1,289 to 1,290 flops), the read-back of
the views at both corners in every mode (every port within 5 ps optimistic
and 40 ps pessimistic of the flat netlist) and the ``close_children`` case
(195 beats, no failure). ``make signoff`` ended with status 0 after 1 hour
53 minutes (6,778 s).

=====================================  =====================  =====================
Figure                                 R20                    R21
=====================================  =====================  =====================
Verdict                                FAIL (goals, record)   OPEN (die-area goal)
Setup, worst mode, SS                  +16.5 ps               +16.5 ps
Hold, worst mode, FF                   +8.5 ps                +8.5 ps
Workload power, TT                     170.1 mW               170.1 mW
Die area                               67,098 um2             67,098 um2
Logic cell area                        21,827 um2             21,827 um2
Wire length                            1.0905 m               1.0905 m
Mutants caught                         26 of 30, 20 of 20     26 of 30, 20 of 20
Sign-off step                          77 min (``-j 8``)      71 min (``-j 8``)
=====================================  =====================  =====================

Not run
-------

The layout and the views were built by ``make handoff`` in the same clone
before ``make signoff``, at the commit before the record's, while the record
run went on beside it, so ``make signoff`` did not itself run the flow
stages. No release run was made, since the die-area goal is open. CI's
groups were not run in this clone.
