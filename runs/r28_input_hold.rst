R28: input hold from the pin, and make signoff
==============================================

R27's layout passed the sign-off command, but the project's read-back of
its hand-off views failed at the prior port's inputs. This run mends that in
the ECO stage and runs ``make signoff`` on the result from a fresh clone.

Cause
-----

The read-back times each port with the Liberty models, which are written
without input drivers, and holds an input's hold to the budget's 0 ps
minimum at the pin. The layout's own repair and sign-off both count the
BUFx2 driver that the specification puts at every input, about 36 ps at SS
and 14 ps at FF into the prior port. Up to 12 ``pri_data`` inputs met their
hold only through that delay (R27)::

  FAIL  func slow, budget: pri_data[5] misses its hold budget by 11.6 ps by the model
  FAIL  func fast, budget: pri_data[42] misses its hold budget by 5.0 ps by the model

Giving the driver to setup alone in the layout's constraints moved the
whole layout and was dropped (R27).

Fix
---

The ECO stage (``flow/eco.tcl``, ``3deaa73``) now lowers each functional
input's minimum delay by its driver's delay before its hold repair. With the
minimum delay counted for a moment from the clock's ideal edge, the arrival
at the port is the driver's delay alone; the larger of the two corners is
taken. Inputs that reach no register (12 reserved ``qr_data`` bits) are
counted and left alone, and an input that does reach one but has no
minimum path at a corner stops the stage. The mode SDCs, and so sign-off,
keep their drivers. The stage's report::

  input hold from the pin: minimum delay lowered at 320 inputs, by up to 37.7 ps; 12 inputs reach no register
  before: setup -2.9 ps, hold -17.0 ps, setup violations 1, hold violations 29, hold under 3 ps 37
  new cells: 27
    BUFx2_ASAP7_75t_R 18
    BUFx4_ASAP7_75t_R 9
  resized cells: 11
  nets routed again: 86
  after: setup 2.7 ps, hold 2.4 ps, setup violations 0, hold violations 0, hold under 3 ps 1

The stages before it are unchanged, and its starting setup, -2.9 ps at one
end, is R27's, which the stage's resizing mends as it did there. Its hold
figures hold the lowered minimum delays; by the mode SDCs the routed report
reads +2.6 ps setup at SS and +9.2 ps hold at FF, as in R27. The router
left no DRC violation. The final DEF is sha256 ``61bdf635e10eec0e``, the
same as R27's scratch trial of this change, and the views of ``4dc5e97``
are written from it.

================================  ====================  ====================
Figure                            R27 (``859c2777``)    R28 (``61bdf635``)
================================  ====================  ====================
ECO stage                         0 new, 6 resized,     27 new, 11 resized,
                                  32 nets               86 nets
``pri_*`` hold by the model, SS   -11.6 ps              +13.9 ps
``pri_*`` hold by the model, FF   -5.0 ps               +6.1 ps
``pri_*`` setup with driver, SS   48.5 ps               21.2 ps
Read-back                         FAIL (27, 36 items)   PASS at both corners
Hold buffers                      7,128                 7,155
Setup SS, hold FF (sign-off)      +8.6, +9.0 ps         +8.6, +9.0 ps
================================  ====================  ====================

The prior inputs' setup with the driver fell from 48.5 to 21.2 ps at SS in
``func`` and ``bist``, since the new buffers sit on those paths; by the
models it is 55.9 ps there, and every other mode and corner has more. The read-back's table of model against flat
netlist is unchanged in its widest offsets (-16.1 ps setup and -14.8 ps
hold at SS, -12.4 and -13.4 ps at FF), and the most optimistic model
check is +0.57 ps at SS and +0.51 ps at FF, under the 5 ps allowed.

make signoff
------------

A clone of ``600f347`` beside the project's checkout, with an empty build
folder and an empty home, ran ``make signoff NUM_CORES=8``. The layout came
out exactly as in the trial (final DEF sha256 ``61bdf635e10eec0e``) in 5
minutes, the views in 1 more, and the committed views equal their rebuild.
The sign-off command took 56 minutes (3,353 s)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  bench        15 of 15 items passed, 1022 s
  PASS  slack        54 of 54 items passed, 1121 s
  PASS  gatesim      24 of 24 items passed, 2372 s
  PASS  ir           2 of 2 items passed, 2908 s
  PASS  mutants      2 of 2 items passed, 2913 s
  PASS  rtl          7 of 7 items passed, 3353 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal R27's, but the cell area (21,795 um2 against 21,793):
setup +8.6 ps at SS (+322.7 ps in ``shift``), hold +9.0 ps at FF, port skew
18.2 ps at SS and 20.3 ps at FF, IR drop 1.28% on VDD and 1.31% on VSS,
workload power 169.84 mW (macros 104.95, standard cells 64.90, every class
of ``make power-classes`` within 0.01 mW of R27's), mutants 28 of 30 with
release 2.1's two survivors, and 20 of 20 in the control set. The record
file was not written again.

The own scripts then passed in 30 minutes: the fourteen runs in four
states, the layout check (13 items, utilization 67.8%, SLVT 19.1%), the
clock check (skew 43.6 ps at SS and 37.4 ps at FF, macro offset 42.7 to
71.9 ps at SS), the macro input checks (+114.9 ps setup at SS, +13.0 ps
hold at FF), the routed gate, both equivalence proofs, the scan shift of
all 24 chains, the read-back at both corners and the bench's fourteen
Verilator runs. ``make signoff`` ended with rc 0 after 5,535 s (1 hour 32
minutes). Of the own figures, the register skew at FF (37.4 ps against
37.3) and the utilization (67.8% against 67.7%) moved with the ECO's
buffers; the others equal R27's. The hold buffer census, run on the
project's own build of the same DEF (same sha256), counts 7,155 (scan
1,028, payload 3,914, port 123, logic 2,090), still over the project's
target of 6,705.

No release run was made of this layout.

CI
--

``.ci/run`` in a fresh clone of ``8518a29``, with an empty home,
``FLOW_HOME`` unset and nothing else running, passed in 36 minutes 30
(2,190 s). The function, fault and layout groups ended by 1,331 s, and the
bench group at 2,187 s: its two threads were held by ``make kother``'s two
builds, one after the other, and by the four-state runs until about 1,500
s, and only then did the bench on an open macro clock gate start its own
build (11 minutes). With a third thread for the bench group (``9003213``),
CI in a fresh clone of that commit passed in 29 minutes 1 (1,741 s):
function 1,151 s, faults 1,224 s, layout 1,333 s and bench 1,738 s, which
still sets the time. Both layouts gave final DEF ``61bdf635e10eec0e``. No
check was moved or dropped.
