R29: assertions after shift, and make signoff
==============================================

An RTL simulation that left shift with ``llr_ready`` high stopped on an RTL
assertion before the reset had acted. This run mends the assertions, adds a
bench run that fails on the old code, and runs ``make signoff`` on the
result from a fresh clone. The synthesized netlist does not change, so the
layout is R28's.

Cause
-----

The interface description has the block reset after shift, and the
internal reset takes hold up to four edges after ``rst_n`` falls. Each
region's reset copy falls only after the two-flop synchronizer and the copy
register, so the first edges after shift run in ``func`` on the state that
shift left, with the region's ``rst_n`` still high. The assertions were
disabled only while ``rst_n`` of the region was not high or ``scan_en`` or
``test_mode`` was high, so they were live on that state. In shift every
clock gate is open, so the output queue's entries and pointers load in
every cycle, and with ``llr_ready`` high ``send_data`` is true at the first
edge. The new run on the old RTL (Verilator, seed 1, from a draft of the
bench whose progress line was worded differently)::

  [cycle 1540] shift exit 7: clock stopped 193 cycles after the first QR beat was offered, 1 beats checked
  [3084000] %Error: tsd_output_queue.sv:239: Assertion failed in tallapoosa_sd_tb.dut.u_output_queue: 'assert' failed.

Whether a stop fails depends on where the traffic stood. With one stop
point for all exits and seed 1's traffic, 31 of the 71 stops from 130 to
200 cycles failed at K = 8 (162 to 192) and 49 of 71 at K = 24 (a scratch
copy of the bench with the stop as a plusarg, not kept). The run therefore
stops seven times, once in each span of ten cycles from 130 to 199.

Fix
---

Every assertion of the RTL (level stage, LLR unit, output queue, vector
buffer and R buffer, eight in all) is also held off by a register that any
clock edge in shift, and power-up, sets and that an edge with the region's
reset low clears (``bd670a7``). The register and the assertions stand
outside synthesis. Sign-off's design check refused the first version, in
which the level stage's register stood in a region of its own::

  fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: rtl/tsd_level_stage.sv:78 `ifndef SYNTHESIS

so it now sits with the stage's assertions, as in the other four modules
(``65ca190``). The synthesized netlist is sha256 ``6982a75bf1079e75`` after
each of the two commits, R28's netlist, so the layout was not changed by
hand or by an ECO. ``make signoff`` rebuilds it from synthesis.

The new run ``shift_exit`` (``reset_post`` at K = 8, ``k16`` and ``k24`` at
the other K) stops the clock low seven times, shifts 60 cycles at 5 ns with
random ``scan_in``, leaves shift with ``llr_ready`` high, lets ``rst_n``
fall 200 ps later with the clock still stopped, restarts the clock at its
period and checks a whole case after the last reset. The bench takes no
LLR beat from shift entry until a reset has acted.

==================================  =================================  ==========================
Run                                 Old RTL (``e7a3c79``)              New RTL (``65ca190``)
==================================  =================================  ==========================
``shift_exit``, Verilator, K = 8    assertion at exit 7 (seed 1),      BENCH PASS, seeds 1 to 10
                                    exit 5 (seed 2)                    (``make regression``)
``shift_exit``, Verilator, K = 24   assertion at exit 6 (seed 1),      BENCH PASS (``make
                                    exit 6 (seed 2)                    kother``)
``shift_exit``, four states, K = 8  assertion (``make                  BENCH PASS (``make
                                    shift-exit-bad``)                  xcheck``)
==================================  =================================  ==========================

``make shift-exit-bad`` applies the old queue checks to a copy
(``tests/faults/queue_checks_after_shift.patch``) and must stop on the
queue's assertion; it does, at ``rtl/tsd_output_queue.sv:252`` in four
states, and it runs in CI. ``queue_checks_in_shift.patch`` of ``make
shift-entry-bad`` was written again for the new code, with its meaning
kept, and still fails. The old RTL column above was run with the new bench
on the RTL of ``e7a3c79``, in a scratch copy.

make signoff
------------

A clone of ``65ca190`` beside the project's checkout, with an empty build
folder and an empty home, ran ``make signoff NUM_CORES=8``. Synthesis gave
netlist sha256 ``6982a75bf1079e75`` and the layout final DEF sha256
``61bdf635e10eec0e``, both R28's, in 6 minutes, and the committed views
equal their rebuild. The sign-off command took 64 minutes (3,802 s), its
first quarter hour beside a sign-off run of the bench and coverage and
``make regression`` in the project's checkout::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  design       14 of 14 items passed, 99 s
  PASS  bench        15 of 15 items passed, 1380 s
  PASS  slack        54 of 54 items passed, 1656 s
  PASS  coverage     3 of 3 items passed, 1658 s
  PASS  gatesim      24 of 24 items passed, 2224 s
  PASS  ir           2 of 2 items passed, 2646 s
  PASS  mutants      2 of 2 items passed, 3375 s
  PASS  rtl          7 of 7 items passed, 3802 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals R28's: setup +8.6 ps at SS (+322.7 ps in ``shift``),
hold +9.0 ps at FF, port skew 20.3 ps, IR drop 1.31% at the worse rail,
workload power 169.84 mW, cell area 21,795 um2, mutants 28 of 30 with the
same two survivors and 20 of 20 in the control set, 7.999 cycles per vector
and 5,127 BIST cycles. Line coverage is 99.7% and branch coverage 99.6%
with the new register counted. The record file was not written again.

The own scripts then passed in 27 minutes: the fifteen runs in four states,
the layout check (utilization 67.8%, SLVT 19.1%), the clock check (skew
43.6 ps at SS and 37.4 ps at FF, macro offset 42.7 to 71.9 ps at SS), the
macro input checks (+114.9 ps setup at SS, +13.0 ps hold at FF), the routed
gate, both equivalence proofs, the scan shift of all 24 chains, the
read-back at both corners (``pri_*`` hold by the models +13.9 ps at SS and
+6.1 ps at FF) and the bench's fifteen Verilator runs. ``make signoff``
ended with rc 0 after 5,832 s (1 hour 37 minutes). The same DEF as R28's
holds the same 7,155 hold buffers, still over the project's target of
6,705. The picture of the routed layout is R28's, pixel for pixel.

Beside it, in the project's checkout at ``65ca190``, ``make regression``
passed all 150 runs (fifteen runs, seeds 1 to 10), with ``workload`` at
7.999 for seeds 1, 2 and 6 and 8.000 for the others, as in R27, and a
sign-off run of the design, bench and coverage checks passed. ``make
kother`` passed at K = 16 and 24 at ``bd670a7``, before the level stage's
register moved; CI runs it at ``65ca190``.

CI
--

``.ci/run`` in a fresh clone of ``65ca190``, with an empty home,
``FLOW_HOME`` unset and nothing else running, passed in 23 minutes 58
(1,438 s): faults 1,042 s, function 1,057 s, layout 1,082 s and bench 1,435
s. The bench group ran ``shift_exit`` at K = 16 and 24 and in four states,
and ``make shift-exit-bad`` failed the old queue checks as it must. The
layout gave final DEF ``61bdf635e10eec0e``. R28's measurement at
``9003213``, with one run fewer, was 1,741 s; the cause of the difference
was not looked into.

Not done
--------

- ``shift_exit`` is not in sign-off's bench, which takes at most twelve
  runs, so no netlist runs it, as for ``bist_start_held`` and
  ``shift_entry``.
- The failing fraction of stop points was measured at seed 1's traffic
  only.
- No release run was made.
