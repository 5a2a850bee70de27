R24: the prior port's ordering rules under test
===============================================

Release 2.0's bench returned each prior only after the LLR beat of its
vector, which leaves the block after the producing pass has read that
vector. No run therefore made a prior wait for ``producer_read``, no run had
a pass read defer a prior write while a beat waited at the port, and no
check required the skid entry to fill. Sign-off's mutant run left four
survivors, two of which the project's own checks caught outside sign-off's
bench. This run changed the bench only. The RTL is that of freeze 2
(``67afb5a``), and the outline, constraints and flow settings are release
2.0's.

Bench changes
-------------

The decoder stand-in gained a mode that sends all priors of a pass when the
pass's header leaves the block (``+prior_return=ahead``), and the new
standard run ``prior_ahead`` uses it over the ``windows`` case, whose
window 1 runs three passes of 64 vectors. ``close_children``, which had run
only in ``make signoff`` through the ``single`` run, became a standard run.
The bench grew these checks (Top-level bench, sections Checks in every run
and Checks bound into the RTL):

- a drive check on every change of a stream input (an eighth of the period
  after the edge, within 1 ps);
- a skid-fill count at the port (``pri_valid`` high, ``pri_ready`` low) and
  a count of refusals of three cycles or more, required in ``backpressure``
  and ``prior_ahead``;
- a macro pin check fed by the macro models, which needs nothing inside the
  block: no clock edge at a low chip enable, and at most one read group and
  one write group per buffer in a cycle, at one address;
- a prior port check and a prior read check, bound into ``tsd_prior_ingress``
  and ``tsd_prior_buffer``, and the enable check, now bound into
  ``tsd_bist_ctrl`` in place of the define.

The interface description now says what the port does in the cycle of a
deferred write (section Priors).

Sign-off's bench
----------------

With the enable check in ``design.json``'s bench list, sign-off's design
check refused the bench::

  FAIL  design       13 of 14 items passed, 51 s
          fail bench/inside: 59 places where the bench reaches inside the design: tb/tsd_macro_enable_check.sv:57 dut.u_vector_buffer, tb/tsd_macro_enable_check.sv:58 dut.u_vector_buffer, ...

The list therefore holds the bench, the stream monitor, the pin check and the
two packages, and the run list all twelve runs. ``signoff run --only
lock,design,bench`` then passed, 15 of 15 bench items in 459 s, with each
run printing ``checks attached: 1 (macro pins)``. The enable check and the
two prior checks run in ``make bench`` (Verilator) and ``make xcheck``
(four states), where every run must attach all four. In sign-off's bench,
gate-level and mutant runs they are not made.

``prior_ahead``, seed 1
-----------------------

==============================================  ================  ===============
Figure                                          ``backpressure``  ``prior_ahead``
==============================================  ================  ===============
Priors sent, of them ahead of their LLR beat    240, 0            240, 240
Cycles with a beat offered and refused          55                902
Refusals of three cycles or more                0                 122
Skid entry fills (prior port check)             70                179
Cycles a wanted beat waited for the read        0                 907
Cycles it waited for the write pipeline         83                55
Writes deferred by a pass read                  5                 10
Of them with a beat waiting at the port         1                 10
Pass reads, reads met by a write on their row   240, 5            240, 10
Output beats checked, failures                  488, 0            488, 0
==============================================  ================  ===============

The Verilator build of ``make bench`` and the four-state simulator gave the
same lines. Every deferred write was done in the next cycle, unchanged, and
each read that met one returned the old prior. The ``backpressure`` figures
equal those of the release 2.0 trace study (70 fills, 83 cycles of waiting
for the write register, none for the producing read).

Checks seen to fail
-------------------

Each new requirement was run once on a bad input, in four states:

==========================  =====================================================================================
Target                      First failure lines
==========================  =====================================================================================
``drive-bad``               ``[cycle 6] FAIL drive: a stream input changed 0.179 ns after the rising edge, not at
                            0.089 ns``
``skid-fill-bad``           ``FAIL prior port: this run must fill the skid entry, and pri_ready never fell with a
                            beat offered`` and the prior port check's line of the same meaning
``prior-ahead-bad``         ``FAIL prior_ahead: no prior was sent ahead of its pass``, the skid fill, the long
                            refusal, and the prior port check's read wait and deferred write
``prior-order-bad``         ``[cycle 822] FAIL prior read: the write of vector 3 is done in the cycle of a read
                            of vector 18 on its row``, with the enable check's write enable failures
``prior-ready-bad``         ``[cycle 243] FAIL prior port: pri_ready is 1 while the skid buffer holds two beats``
==========================  =====================================================================================

``make close-children-bad``, now on the ``close_children`` run, failed 16 of
195 beats from beat 4 on, as before under the ``single`` run.

On the copies of ``enable-check-bad`` and ``enable-check-gate-bad``, run in
four states by hand, the pin check failed as well: ``FAIL macro pins:
vector buffer read enables macro 10 outside group 1 of this cycle`` at cycle
27,934, and 73,520 edges of macro 2 at a low chip enable, the enable check's
count, with no other pin failure. Both make targets now require the pin
check's line too, and both passed so in the CI run below.

Mutants
-------

``signoff run --only lock,design,bench,mutants,coverage -j 8`` at commit
``3d57f64`` passed every check (coverage 431 s, bench 475 s, mutants
574 s):

=====================================================  ==================  ==================
Mutant                                                 Release 2.0 (R23)   This run
=====================================================  ==================  ==================
0, level 5 child sorter, place 6 child bits            survived            caught, ``close_children``
16, vector bank 1 row 1 read enable's bank term        survived            caught, ``workload``
9, head payload bit stuck at 1                         equivalent          equivalent
20, level 0 ``hold_multiples``, bit 0 of x             survived            survived
27, level 6 child sorter's valid pipeline              survived            survived
Drawn over all modules, caught                         26 of 30            28 of 30
Drawn in control logic, caught                         20 of 20            20 of 20
=====================================================  ==================  ==================

Mutant 16 is caught by the pin check, since the stuck term lets bank 1's row
1 read whenever bank 0 reads its row 1. The two survivors keep their
written arguments (Top-level bench, section Mutant survivors).

Seeds
-----

``make regression NUM_CORES=10`` at ``37c3a3c`` ran the twelve runs over
seeds 1 to 10 in the Verilator build and passed all 120 in 5 minutes 53.

=====  ==================  ================  =======================  =================
Seed   ``workload``        ``prior_ahead``   ``prior_ahead``          ``backpressure``
       cycles per vector   read waits        deferred, beat waiting   refused cycles
=====  ==================  ================  =======================  =================
1      7.999               907               10                       55
2      7.999               975               10                       62
3      8.000               946               9                        70
4      8.000               974               10                       56
5      8.000               957               10                       63
6      7.999               962               10                       56
7      8.000               928               9                        63
8      8.000               970               10                       75
9      8.000               933               9                        60
10     8.000               933               10                       62
=====  ==================  ================  =======================  =================

No seed failed. The throughput figure sits at the limit of 8.0 for seven of
the ten seeds, since each window switch costs the pipeline's fill; the figure
is judged on seed 1 by the sign-off command.

CI
--

``.ci/run`` in a fresh clone of ``b4726fb`` with an empty home, ``FLOW_HOME``
unset (``.ci/run`` then takes the machine's flow folder) and nothing else
running passed in 35 minutes 34 (2,134 s). The final DEF's sha256 begins
``1220cbcd79499e65``, R20's.

===========================  ==================  ==================
Group (threads)              R22, ``0ad8f0b``    This run
===========================  ==================  ==================
bench (2)                    1,343 s             292 s
faults (2)                   1,551 s             2,130 s
layout (8, early lane 4)     1,661 s             1,628 s
early lane                   1,015 s             1,134 s
function (2)                 1,677 s             1,910 s
Whole run                    1,681 s             2,134 s
===========================  ==================  ==================

The bench group fell to 292 s because the four-state simulator runs all
twelve runs in about 11 s, where the release 2.0 group spent most of its
time elsewhere. The fault group's three patched Verilator builds now take
about 700 s each on two threads against about 500 s before, and it set the
time. The function group grew by 233 s with the two new runs in sign-off's
bench, coverage and mutant runs (bench 1,240 s, coverage 1,290 s, mutants to
1,910 s). Nothing was narrowed. The threads were moved instead: the bench
group, idle after 292 s, now also builds ``enable-check-gate-bad``, and the
function group takes a third thread. CI's new time is in run R25.

Not run or not checked
----------------------

- The bound checks do not run on netlists in any build, and not in
  sign-off's bench, because sign-off refuses a bench that reaches inside the
  block. On netlists ``prior_ahead`` checks every beat, the skid fill and the
  long refusals at the port.
- The long-refusal count rests on the interface's statement that the write
  pipeline refuses a beat for at most two cycles. Only the bound prior port
  check sees the wait's cause.
- The regression ran the K = 8 build only; the four-state simulator ran seed
  1 only.
