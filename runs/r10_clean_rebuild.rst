R10: clean rebuild
==================

Commit ``295db95``: the RTL of ``95c97fa`` (frozen), the flow of ``8c9a4d1``
and the commits after it up to the hand-off, with the frozen outline now a
goal of the locked limits (die area 71,271 to 71,273 um2). A fresh clone with
an empty build folder ran ``make signoff NUM_CORES=8``: synthesis, the layout
to GDS at 8 threads, ``signoff run signoff/tallapoosa_sd.toml -j 8`` and the
own scripts. It gave SIGNOFF PASS, and every own script passed.

The layout did not move. Every figure that sign-off records equals R09's, and
the routed database's own reports equal R09's line for line (the same 11,219
hold buffers after the tree, the same clock and slack lines).

==============================  ===================  ===================
Figure                          R09                  R10
==============================  ===================  ===================
setup, worst mode and corner    +14.9 ps             +14.9 ps (func, SS)
hold, worst mode and corner     +6.2 ps              +6.2 ps (FF)
die area                        71,272 um2           71,272 um2 (goal met)
logic cell area                 23,174 um2           23,174 um2
wire length                     1.0477 m             1.0477 m
power (workload, TT)            296.2 mW             296.2 mW
cycles per vector, BIST cycles  7.998, 5,127         7.998, 5,127
==============================  ===================  ===================

Lines of the sign-off report (notes left out)::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_vector=7.998 bench_bist_cycles=5127 synth_cells=1.2291e+05 die_area_um2=71272 core_area_um2=68938 cell_area_um2=23174 wire_length_um=1.0477e+06 power_mw=296.24 period_ns=0.714 setup_slack_ns=0.014866 hold_slack_ns=0.006203 timed_endpoints=1.9846e+05 exceptions=3 excepted_endpoints=12 max_delays_ns=0.4
  SIGNOFF PASS tallapoosa_sd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone, which lies outside the folder
that holds the lock; CI compares it. The same 28 checks passed as in R09, in
57 minutes 50, with the bench, unit and hand-off work beside it on the same
machine (R09 took 44 minutes 37 alone).

The hold buffers of this layout were counted by class with
``scripts/hold_buffers.tcl`` on the routed DEF: 11,536 on scan hops, 2,287 on
register copies, 4 at macro collars, 72 at ports and 1,604 on other logic, of
15,503 in all (11,219 from the repair after the tree and 4,284 from the repair
after global routing). R11 takes up the largest class.
