R25: release run of release 2.1
================================

A fresh clone of commit ``59e45bc``, with an empty build folder and an empty
home, ran ``make signoff NUM_CORES=8`` as one command from 10:09:44 UTC.
Every flow stage ran inside it: synthesis (117,336 cells, 30,957 flops), the
layout to GDS at 8 threads and the hand-off views took about 9 minutes. The
final DEF has sha256 ``1220cbcd79499e65``, the same as R20's, R21's and
R23's, so the layout repeated exactly. The sign-off step, ``signoff run
signoff/tallapoosa_sd.toml -j 8``, then gave SIGNOFF PASS in about 75 minutes
(its last check ended at 4,511 s), with no pending list::

  PASS  bench        15 of 15 items passed, 822 s
  PASS  coverage     3 of 3 items passed, 956 s
  PASS  power        3 of 3 items passed, 2550 s
  PASS  ir           2 of 2 items passed, 3135 s
  PASS  gatesim      24 of 24 items passed, 3554 s
  PASS  sdc          29 of 29 items passed, 3853 s
  PASS  rtl          7 of 7 items passed, 3900 s
  PASS  drc          3 of 3 items passed, 4444 s
  PASS  mutants      2 of 2 items passed, 4511 s
          note: survivor 20 (all): rtl/tsd_stage_pkg.sv:133: ... held_multiples (Yosys's $add, pin A, bit 0 of 12)
          note: survivor 27 (all): rtl/tsd_child_sorter.sv:103: ... u_child_sorter.valid_held
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults

Against R23, the bench, gate-level and mutant checks ran twelve runs in
place of ten. ``gatesim`` passed 24 items (12 runs on each netlist) in place
of 20, and in its logs the macro pin check ran on both netlists with the
RTL's counts (``prior_ahead`` on the final netlist: 4,351 macro clock edges,
none at a low chip enable, ``checks attached: 1 (macro pins)``). The mutant
check caught 28 of 30 (93.3%, against 86.7%) and 20 of 20. Every figure of
the record check equals R20's, so ``runs/signoff.csv`` was not written
again: setup +16.5 ps at SS, hold +8.5 ps at FF, power 170.1 mW, IR drop
1.78%, die area 67,097.6 um2, 0 DRC.

The own scripts then ran on the same layout in about 35 minutes and all
passed: the flat port timing of the routed netlist in every mode at both
corners, the twelve four-state runs with four checks attached, the layout
check (13 items, SLVT 29,489 of 132,528 logic cells, 22.3%), the clock check
at both corners, the routed gate, equivalence (the synthesized netlist with
the RTL, and the final netlist with the synthesized one register by
register, both ``EQUIVALENT``), the scan shift simulation of all 24 chains,
the read-back of the views at both corners in every mode (every port within
5 ps optimistic and 40 ps pessimistic of the flat netlist) and the twelve
Verilator runs of ``make bench``. ``make signoff`` ended with status 0 after
1 hour 59 minutes (7,151 s).

The layout and clock checks now run in the layout tool. Its clock figures
differ from R23's OpenROAD figures by 0.1 ps at most:

==========================  ======================  ======================
Own clock check             R23 (OpenROAD)          R25 (layout tool)
==========================  ======================  ======================
Skew, SS and FF             45.8, 45.2 ps           45.9, 45.1 ps
Insertion, SS               284.7 to 330.5 ps       284.7 to 330.6 ps
Insertion, FF               171.6 to 216.8 ps       171.7 to 216.9 ps
Macro offset, SS            34.7 to 72.2 ps         34.7 to 72.3 ps
==========================  ======================  ======================

Then ``signoff run signoff/tallapoosa_sd.toml --release -j 8 --out
build/signoff/release`` ran in the same clone, started by the run's script as
soon as the sign-off step had given SIGNOFF PASS (11:33:45), and gave
SIGNOFF PASS as a release run in 80 minutes 56 (4,856 s), with nothing
pending and no check left out::

  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  bench        15 of 15 items passed, 1573 s
  PASS  gatesim      24 of 24 items passed, 3684 s
  PASS  sdc          29 of 29 items passed, 4449 s
  PASS  drc          3 of 3 items passed, 4515 s
  PASS  mutants      2 of 2 items passed, 4590 s
  PASS  rtl          7 of 7 items passed, 4833 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks a release run with nothing left out. For its first 35
minutes the own scripts of ``make signoff`` ran beside it, which is why it
took 11 minutes longer than R23's. Release 2.1 is commit ``59e45bc``. The
commits after it change only records and documents.

The routed picture that R25 drew (``build/flow/results/routed.png``) has the
same sha256 as R23's, so the README keeps the committed image.

CI
--

``.ci/run`` in a fresh clone of ``d558e62``, whose code is ``59e45bc``'s,
with an empty home, ``FLOW_HOME`` unset and nothing else running, passed in
26 minutes 11 (1,571 s), with the threads moved as R24 describes:

===========================  ==================  ==================
Group (threads)              R24, ``b4726fb``    This run
===========================  ==================  ==================
bench (2)                    292 s               946 s
faults (2)                   2,130 s             1,348 s
function (2, now 3)          1,910 s             1,226 s
layout (8, early lane 4)     1,628 s             1,568 s
early lane                   1,134 s             960 s
Whole run                    2,134 s             1,571 s
===========================  ==================  ==================

The bench group now also builds the copy with macro 2's gate held open, and
the function group's sign-off run on three threads finished its bench at
766 s, coverage at 809 s and mutants at 1,223 s. The layout group sets the
time again. Its final DEF has sha256 ``1220cbcd79499e65``. No check was
narrowed or dropped. The nominal thread count is 19 on the machine's 15
cores until the early lane ends.
