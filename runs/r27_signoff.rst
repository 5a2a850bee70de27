R27: make signoff on the layout of the three repairs
====================================================

R27 ran ``make signoff`` on R26's layout from fresh clones with an empty
build folder and an empty home. Both clones rebuilt the layout exactly
(final DEF sha256 ``859c2777df117d35``, 117,325 synthesized cells), and the
committed views equal their rebuild. The sign-off command passes on it, but
the project's read-back of the hand-off views fails, so the layout is not
signed off.

First clone: the record
-----------------------

A clone of ``a15951b`` ran ``make signoff NUM_CORES=8``. Its sign-off run
failed the record check alone, on the routed wire length, 2.1% under
release 2.1's recorded figure where 2% is allowed::

  FAIL  record       16 of 17 items passed, 0 s
          wire_length_um: 1.068e+06, recorded as 1.0905e+06 (within 2.18e+04)
  SIGNOFF FAIL tallapoosa_sd (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

The clone stood where the lock check finds no locked limits, so ``lock`` was
not applicable there. ``make signoff`` stopped after 3,269 s, before the own
scripts. ``signoff run --only routing,slack,placement,size,constrained
--record`` on the same layout then wrote the moved figures into
``runs/signoff.csv`` (``efc5788``): setup +8.6 ps, hold +9.0 ps, cell area
21,793 um2, 117,325 cells, wire 1.068e6 um. Power (169.84 mW against the
recorded 170.10) was within 0.2% and not rewritten.

Sign-off
--------

A clone of ``efc5788`` beside the project's checkout, where the lock check
runs, rebuilt the layout and views in ``make signoff``; that run was stopped
once the read-back below had failed on the same layout, and the sign-off
command then ran alone on the clone's build::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  bench        15 of 15 items passed, 1716 s
  PASS  gatesim      24 of 24 items passed, 2005 s
  PASS  power        3 of 3 items passed, 2063 s
  PASS  sdc          29 of 29 items passed, 2725 s
  PASS  drc          3 of 3 items passed, 2911 s
  PASS  mutants      2 of 2 items passed, 2980 s
  PASS  rtl          7 of 7 items passed, 3227 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults

It took 54 minutes (3,250 s), its first 50 beside a CI run in another
clone. The mutant survivors are release 2.1's two (20 and 27).

Figures of the layout (sign-off, with the own checks where marked):

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, SS (func, bist; shift)   +8.6 ps; +322.7 ps
Hold, FF (all modes)            +9.0 ps (SS +18.2, TT +13.9)
Port skew                       18.2 ps SS, 20.3 ps FF, of 35.7
Power, workload, TT             169.8 mW (macros 104.9, cells 64.9)
IR drop                         1.28% VDD, 1.31% VSS
Mutants                         28 of 30, control 20 of 20
Clock skew (own)                43.6 ps SS, 37.3 ps FF
Insertion (own)                 288.9 to 332.5 ps SS, 181.0 to 218.4 ps FF
Macro offset (own)              42.7 to 71.9 ps SS, 28.5 to 56.4 ps FF
Macro inputs (own)              +114.9 ps setup SS, +13.0 ps hold FF
SLVT (own)                      25,306 of 132,219 logic cells, 19.1%
==============================  ==========================================

Own scripts
-----------

On the same layout (the first clone's build, or the project's working
build where its DEF is the same): the layout check (13 items), the clock
check at both corners, the routed gate, ``macro-checks`` and
``macro-checks-bad``, the floorplan check and sign-off's early run on the
placed design (11 items; placement, exceptions, constrained and sdc passed), equivalence (the synthesized netlist with the RTL, and the final netlist with the synthesized one register by register, both EQUIVALENT), and the scan shift of all 24
chains (30,957 flops, every ``scan_out`` as expected). On the RTL: ``make regression``, 140 of 140 runs over seeds 1
to 10 (``workload`` 7.999 at seeds 1, 2 and 6, else 8.000), ``make kother``
at K = 16 and 24 with both new runs, ``enable-check-bad``,
``reset-gate-bad``, ``enable-check-gate-bad`` and ``close-children-bad``.

``make handoff-check`` failed at both corners::

  FAIL  func slow, budget: pri_data[5] misses its hold budget by 11.6 ps by the model
  FAIL  func fast, budget: pri_data[42] misses its hold budget by 5.0 ps by the model
  readback: FAIL, failed items: 27    (slow: 9 ports in each of 3 modes)
  readback: FAIL, failed items: 36    (fast: 12 ports in each of 3 modes)

================  ===========  ===========  ======================
``pri_*`` inputs  Hold, model  Hold, flat   Hold, flat with driver
================  ===========  ===========  ======================
SS                -11.6 ps     -11.8 ps     +23.9 ps
FF                -5.0 ps      -5.0 ps      +8.8 ps
================  ===========  ===========  ======================

The models are written without input drivers, and the read-back holds them
to the budget's 0 ps minimum at the pin. The flat netlist without drivers
agrees with them, so the models are right; sign-off and the layout's repair
both count the BUFx2 driver of the specification, whose delay at these
inputs (about 36 ps at SS and 14 ps at FF) covers the hold of the paths
into the prior port.
The other ports meet their budgets by the models; every model check lies
within 0.6 ps optimistic and 16.1 ps pessimistic of the flat netlist.

One trial gave the driver to setup alone in the layout's constraints
(``set_driving_cell -max``), so that the flow repaired input hold from the
pin. It moved the whole layout: 4,080 hold buffers after the tree (3,458
before), own setup -0.9 ps at SS, and a macro clock 3.2 ps ahead of its
collar on the tree's estimated wires, under the 30 ps that the clock check
requires. It was not kept, and the constraints are those of ``62d4c3f``.

A second trial left the layout alone up to the ECO stage, and there
lowered each functional input's minimum delay by its driver's delay (found
with the delay counted from the clock's ideal edge, the larger of the two
corners, up to 37.7 ps over 332 inputs), so that the stage's hold repair
covered the hold from the pin. It added 27 cells, resized 11 and routed 86
nets again (0 router DRC). The mode SDCs' slack did not move (+2.6 ps setup
at SS, +9.2 ps hold at FF by the routed report; ``signoff run --only
slack,electrical`` passed with +8.6 and +9.0 ps), nor the clock figures, and
with its own views ``make handoff-check`` passed at both corners: ``pri_*``
hold by the models +13.9 ps at SS and +6.1 ps at FF, ``pri_*`` setup with
the driver 21.2 ps at SS (48.5 before). That change is not in this
record's commits, since ``make signoff`` could not run on it here. The
read-back miss stands in ``signoff/pending`` until it does.

CI
--

``.ci/run`` in a fresh clone of ``efc5788``, with an empty home and
``FLOW_HOME`` unset, passed in 35 minutes (2,098 s), beside the sign-off run
above, so its time is longer than alone. Groups: faults 1,183 s, function
1,237 s, layout 1,328 s (final DEF ``859c2777df117d35``) and bench 2,095 s,
which now sets the time through the two Verilator builds of ``make
kother``. CI was not measured alone.
