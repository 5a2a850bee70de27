Tallapoosa-SD integration
=========================

Tallapoosa-SD is a hard block of 316.17 x 212.22 um that holds its own SRAM
macros, clock tree and power grid. The uplink baseband SoC places it eight
times. Each instance takes the QR stream on its west edge, exchanges priors and
LLRs with the LDPC decoder on its east edge, and takes its clock and reset on
the north edge and its test controls on the south edge. It is fed through its
M9 straps. This guide gives what you need to place, power, clock, reset, time
and test one instance. The ports and their protocols are given in the interface
description (Tallapoosa-SD interface), and the function in the specification.

The figures come from the layout of run R28 (RTL of commit ``6cc2e67``,
constraints of ``62d4c3f``, ECO stage of ``3deaa73``, final DEF sha256
``61bdf635e10eec0e``), unless a figure names another run. R28 built that
layout from a fresh clone of commit ``600f347``, and its ``make signoff``
gave SIGNOFF PASS with the project's own checks passing and nothing
pending. Figures that name run R20 are those of release 2.0's layout and
were not measured again.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``. The views described
here, and the committed copies in ``views/``, come from the layout of run
R28 (views of commit ``4dc5e97``). Each file's title names the layout by the
checksum of its final DEF, sha256 ``61bdf635e10eec0e``.

The LEF of release 2.0 differs from release 1.1's in its size, 316.17 x
212.22 um in place of 325.89 x 218.70 um, and in the pin positions along
each edge (section Pins). The pin order, edges and layers and the M9 strap
pitch are those of release 1.1, so a top built for release 1.1 needs its
placement and its grid over the block redone, not its connections.

=============================================  ==============================================================
File                                           Contents
=============================================  ==============================================================
``tallapoosa_sd.gds``                          the layout
``tallapoosa_sd.v``                            the final netlist, without tap, filler and decap cells
``tallapoosa_sd.spef``                         the extracted wires of the routed layout
``tallapoosa_sd_func.sdc``, ``_bist.sdc``,     the constraints of each mode, with every port budget written
``_shift.sdc``                                 out as a number
``tallapoosa_sd.lef``                          the abstract, with its pins in the order of the interface
                                               description's port table
``tallapoosa_sd_slow.lib``                     the timing model at the slow corner (SS), for every mode
``tallapoosa_sd_fast.lib``                     the timing model at the fast corner (FF), for every mode
``bist_map.csv``                               each ``bist_fail`` bit with its macro instance
=============================================  ==============================================================

The LEF abstract and the two Liberty models are also committed in ``views/``.
The sign-off run rebuilds them and compares the rebuild with the committed
files.

The Liberty models are written from the routed design with its extracted wires,
one corner and one mode per session, without an input driver, so the driver
that you place at each input is counted in your own timing. One model per
corner serves all three modes. ``make handoff`` writes a model in each mode and
hands off the ``func`` one only if its every arc bounds the same arc of the
``bist`` and ``shift`` models. In ``shift`` the bound is exact but for the
clock's latest tree path, which is up to 0.30 ps shorter at SS because every
clock gate is open. In ``bist`` the ``func`` model is pessimistic only at
``qr_valid`` (setup, and hold at FF) and ``pri_valid`` (hold), by up to
33.5 ps at SS and 17.3 ps at FF in run R28, because ``bist_mode`` removes their
worst paths, and those ports are idle in BIST. Time every mode with the same
model and that mode's handed-off SDC.

``rst_n`` and ``bist_start`` have no arc in the models. The block times them as
the flat netlist does, by a 400 ps maximum delay from the pin to the first
synchronizer stage, with no hold check and no setup against ``clk``. In run R28
the path inside the block uses 71.6 ps (``rst_n``) and 52.4 ps
(``bist_start``) of it at SS, and 35.8 and 26.7 ps at FF. Your timing of these
two pins ends at the block pin. To bound your own wire to them, put your own
``set_max_delay`` on the instance pin.

Placing the block
-----------------

Outline
~~~~~~~

The outline of release 2.0 was set at RTL freeze 2 (run R19). Release 1.1,
the signed-off release, has a die of 325.89 x 218.70 um (71,272 um2).

=================  ===========================  ==========
Item               Size                         Area
=================  ===========================  ==========
Die                316.17 x 212.22 um           67,098 um2
Core               311.85 x 207.90 um           64,834 um2
Core margin        2.16 um on every side
=================  ===========================  ==========

The die is 786 rows of 0.27 um high and 5,855 sites of 0.054 um wide. Inside,
the core holds 770 rows.

Orientation
~~~~~~~~~~~

The block was laid out and signed off in R0. Each pin group sits on the edge
that the floorplan gives it, so a mirrored instance serves only where its
partners lie on the mirrored sides.

===========  ================  ====================  ====================  =================
Orientation  ``qr_`` pins      ``pri_``, ``llr_``    ``clk``, ``rst_n``    test and BIST
===========  ================  ====================  ====================  =================
R0           west              east                  north                 south
MY           east              west                  north                 south
MX           west              east                  south                 north
===========  ================  ====================  ====================  =================

A mirror also reverses the order of the pins along the edges that it does not
swap. The M9 straps (section Power) do not lie symmetrically about the block's
centre, so in MY they move to other positions, which your grid must follow.

Pins
~~~~

Every pin sits on the die edge. The pins on the north and south edges are on M5
(the scan pins on M7) and those on the west and east edges on M4. Each pin is a
rectangle of 24 x 84 nm (32 x 70 nm for the scan pins), reaching 84 nm (70 nm)
into the die. The positions below are the pin centres in the committed LEF of
release 2.0 (the layout of runs R20 and R23),
measured from the die's south-west corner, along x on the north and south edges
and along y on the west and east edges. Every bus runs from bit 0 at the lower
position.

======  =====  ==============================================  ======================
Edge    Layer  Ports, from the lower position                  Position (um)
======  =====  ==============================================  ======================
north   M5     ``clk``                                         189.71
north   M5     ``rst_n``                                       194.46
west    M4     ``qr_ready``, ``qr_valid``                      19.12, 21.23
west    M4     ``qr_data[0]`` to ``qr_data[127]``              23.34 to 203.72
east    M4     ``llr_ready``, ``llr_valid``, ``llr_last``,     8.51 to 11.68
               ``llr_echo``
east    M4     ``llr_data[0]`` to ``llr_data[191]``            12.73 to 103.98
east    M4     ``pri_ready``, ``pri_valid``, ``pri_first``     110.36 to 112.48
east    M4     ``pri_tag[0]`` to ``pri_tag[7]``                113.53 to 117.80
east    M4     ``pri_data[0]`` to ``pri_data[191]``            118.86 to 208.00
south   M5     ``test_mode``, ``scan_en``, ``bist_mode``,      12.64 to 22.76
               ``bist_start``, ``bist_done``
south   M5     ``bist_fail[0]`` to ``bist_fail[33]``           25.31 to 196.04
south   M7     ``scan_in[i]``, ``scan_out[i]`` in pairs,       9.49 to 309.84
               ``i`` from 0 to 23
======  =====  ==============================================  ======================

The scan pins share the south edge with the test and BIST pins, on their own
layer. The 24 pairs stand about 13.1 um apart, with ``scan_out[i]`` about
6.5 um east of ``scan_in[i]``.

Keep-outs and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repository sets no halo around the block. Inside it, the cells and the
power grid keep to the core. The grid's rails and strap ends straddle the core
boundary, and in run R20 no grid shape comes closer than 2.137 um to the die
edge (the ends of the M5 straps at the south and north edges).

The block uses every metal layer from M1 to M9. Signals use M1 to M7 (M1 inside
the cells and routing on M2 to M7, with the clock tree on M5 to M7). The power
grid uses M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 um, M7 pairs every
10.8 um, M8 pairs every 5.4 um and M9 pairs every 21.6 um. M8 and M9 carry
power only.

The LEF abstract blocks M1 to M9 over the whole outline, apart from the pins
and the M9 supply straps. No layer is free over the block, so your signals
must route around it, and your M9 straps must land on the block's own (section
Power).

Power
-----

The block's supply pins are its M9 straps, 15 for each rail, each 1.6 um wide
and running north to south over the core height (2.15 to 210.07 um). In
release 2.0 the VSS straps are centred at x = 6.16 + 21.6k um and the VDD
straps at x = 9.36 + 21.6k um, for k from 0 to 14, so each rail has a pitch
of 21.6 um. In MY these become 7.61 + 21.6k um for VSS and 4.41 + 21.6k um
for VDD.

The static IR drop in run R28 is 1.28% on VDD and 1.31% on VSS. That figure
takes every M9 strap of both rails as an ideal source, so it holds only if your
grid connects to all 15 straps of each rail. The specification's limit is 3%
per rail in total. Your grid's drop from the supply to the straps adds to the
block's, which leaves 1.72% of the supply for the top on VDD and 1.69% on VSS.

In the workload run at the typical corner the layout of run R28 takes
169.8 mW, split by class as below. The macro rows, and so the total, are
estimates, because they rest on the kit's abstract, typical-only macro model
(section What rests on estimates). Each macro is now clocked only in the cycles
that enable it, so the model's clock-pin energy is small. Release 1.1 is given
for comparison.

==============================================  ==========
Class                                           Power (mW)
==============================================  ==========
Macros, stated power (estimate)                 96.00
Macros, clock-pin energy (estimate)             4.50
Macros, leakage and other pins (estimate)       4.45
Flops                                           34.27
Clock buffers                                   14.48
Clock gates                                     0.09
Logic                                           10.60
Inverters                                       4.06
Buffers                                         1.40
Standard cells, the six rows above              64.90
Total (run R28)                                 169.84
Total of release 2.0 (run R20)                  170.10
Total of release 1.1 (run R15)                  297.3
==============================================  ==========

Clock
-----

``clk`` is the only clock, in every mode. It runs at 714 ps in ``func`` and
``bist`` and at 5 ns in ``shift``. The tree inside the block is built from the
pin with a skew bound of 30 ps and a sink slew of 60 ps.

=====================================  ==================  ==================
Figure (run R28, extracted wires)      Slow corner (SS)    Fast corner (FF)
=====================================  ==================  ==================
Insertion delay, pin to registers      288.9 to 332.5 ps   181.0 to 218.4 ps
Mean insertion delay                   305.8 ps            195.4 ps
Register skew                          43.6 ps             37.4 ps
SRAM clock ahead of its collar         42.7 to 71.9 ps     28.5 to 56.4 ps
=====================================  ==================  ==================

Balance your tree so that the block's registers are clocked with the registers
that they talk to. ``clk`` must therefore reach the block's pin earlier than
your own registers at the far end of each port, by the block's mean insertion
delay in the table. The insertion and skew figures
cover the register clock pins, with the macros and clock gates aside.

The block's constraints assume a clock uncertainty of 21 ps for setup and 8 ps
for hold, with 5% early and late derates on cells and wires. A clock with more
jitter than these figures cover needs the block timed again with the larger
figure.

The SRAM macros' clock pins hang on the register tree ahead of the flops of
their collars, so that most of their input hold (55 ps with the derate) is met
by the offset and not by delay buffers. This offset is inside the block and
needs nothing from you.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-flop synchronizer and
then clears the control state on clock edges, so ``clk`` must run while
``rst_n`` is low. Hold ``rst_n`` low for at least four cycles of ``clk``. The
internal reset takes hold at most four cycles after ``rst_n`` falls and ends at
most four cycles after it rises. The path from the pin to the synchronizer's
first stage is held to 400 ps and has no hold check, so ``rst_n`` needs no
timing relation to ``clk``.

=============================  ================================================
While and after reset          Behaviour
=============================  ================================================
internal reset active          ``qr_ready``, ``pri_ready``, ``llr_valid`` and
                               ``bist_done`` are low and ``bist_fail`` is zero
between ``rst_n`` falling and  beats may still be taken, and they are lost
the internal reset
beats in flight on ``llr_``    lost, and a beat that was valid is withdrawn
first cycle with a ready high  a beat is taken normally, no window is open and
after reset                    the next configuration is the default
window number                  restarts at 0
=============================  ================================================

The default configuration is one pass, length 1024, shift 0, half 0, clip 127
and restart 0. After a reset of the block alone, send a configuration packet
with a new restart number before the first window start, so that the priors
that the decoder still owes are discarded (interface description, section
Configuration packet).

Port timing
-----------

Each port's budget is the share of the cycle outside the block. The budgets
count from the mean clock arrival at the block's registers, not from the ``clk``
pin (design review, section Plan review, DR-13). The minimum delay of every
clocked port is 0 ps. The sign-off timed every input from a
``BUFx2_ASAP7_75t_R`` and every output into 4 fF. The inputs' hold is met at
the pin as well, without the driver's delay, so a 0 ps minimum delay holds
whatever drives them.

===============================================  =====  ========================  ===================
Ports                                            Dir    Max delay outside         Partner
===============================================  =====  ========================  ===================
``qr_valid``, ``qr_data``                        in     250 ps                    QR unit, adjacent
``qr_ready``                                     out    250 ps                    QR unit, adjacent
``pri_valid``, ``pri_data``, ``pri_first``,      in     360 ps                    decoder, across
``pri_tag``                                                                       the SoC
``pri_ready``                                    out    360 ps                    decoder
``llr_ready``                                    in     360 ps                    decoder
``llr_valid``, ``llr_data``, ``llr_echo``,       out    360 ps                    decoder
``llr_last``
``bist_done``, ``bist_fail``                     out    250 ps                    test controller
``scan_in``                                      in     150 ps (1,500 ps in       tester
                                                        ``shift``)
``scan_out``                                     out    150 ps (1,500 ps in       tester
                                                        ``shift``)
``rst_n``                                        in     400 ps to the first       reset source
                                                        synchronizer stage
``bist_start``                                   in     400 ps to the first       test controller
                                                        synchronizer stage
``test_mode``, ``scan_en``, ``bist_mode``        in     static in each mode       test controller
===============================================  =====  ========================  ===================

The functional budgets hold in all three modes. In ``func`` and ``bist`` the
scan ports are idle, and their 150 ps keeps the chain ends beside their pins.
In ``shift`` the tester takes 1.5 ns of each 5 ns cycle for its pads and skew.
In run R28 the registers behind the ports are clocked within 18.2 ps of the
mean arrival at SS and 20.3 ps at FF, against a limit of 35.7 ps (5% of the
period).

The Liberty models hold the share inside the block. Their arcs are measured from
the ``clk`` pin, so the block's insertion delay is part of each arc. For an
input, your delay from the clock edge at the ``clk`` pin to the data at the pin,
plus the model's setup arc and the setup uncertainty, must fit in the period.
For an output, the model's clock-to-output arc, plus your delay from the pin to
your register and that register's setup, must fit in the same way. When your
tree clocks the block early by its mean insertion delay, as above, an outside
path of up to the budget in the table meets timing, because the sign-off held
the inside share to what the budget leaves.

Time the models with a propagated clock. With an ideal clock the timer takes
the block's tree delay off every check. The models' setup and hold arcs already
hold the block's 5% derates, while their clock-to-output arcs are nominal, so
apply your own derates at the top. The handed-off SDC of each mode writes the
budgets out as numbers, counted from the clock arrival of one register near
the mean (284.0 ps at the slow corner in run R28), so it reads without the
project's own constraint files. The files in ``constraints/`` are the project's
source for them: ``common.sdc`` and one file per mode, whose budgets follow the
tree when they are read.

``make handoff-check`` reads the views back. It places two copies of the block
from the committed LEF and models beside each other, with a register on every
port, and checks that every pin lies on its planned edge and layer and the
supplies on M9. Then, one corner per session, it times every port's setup and
hold with that corner's model against the flat routed netlist on its
extracted wires at the same corner, in each of the three modes. A model may
read up to 5 ps more optimistic than the flat netlist (0.7% of the period),
and up to 40 ps more pessimistic, because the models' writer computes some
input path delays higher than the sign-off timer. It also fails if a model has
an arc at ``rst_n`` or ``bist_start``, or if the flat netlist times them other
than by the maximum delay. The figures from the layout of run R28 (``final.def``
sha256 ``61bdf635e10eec0e``) are below, as model minus flat netlist.

=====  ======  ===================  ==================  ===============  ==================
Mode   Corner  Widest setup offset  Widest hold offset  Most optimistic  Checks over 5 ps
                                                                         pessimistic
=====  ======  ===================  ==================  ===============  ==================
func   SS      -13.1 ps             -14.8 ps            +0.57 ps         33
bist   SS      -16.1 ps             -14.8 ps            +0.57 ps         34
shift  SS      -13.3 ps             -14.8 ps            +0.57 ps         33
func   FF      -5.2 ps              -13.4 ps            +0.21 ps         26
bist   FF      -12.4 ps             -13.4 ps            +0.21 ps         27
shift  FF      -5.2 ps              -13.4 ps            +0.51 ps         26
=====  ======  ===================  ==================  ===============  ==================

Every port meets its budget by the models. The closest input is the prior
port's, whose hold by the models is 13.9 ps at SS and 6.1 ps at FF.

In ``shift`` the timer leaves everything behind the 117 clock gates untimed
(the registers behind 83 of them and the macros behind the other 34), because
their test enable is held at 1 and the kit's gate cell then passes no clock
edge in the timer. The flat reference of the read-back holds those 117
enables at 0 in ``shift`` instead, and differs from the ``shift`` SDC there
only. ``make handoff-check-bad`` shows the check refusing a slow model without
one hold arc, a fast model with one hold arc 20 ps optimistic, a model with an
arc on ``rst_n``, an abstract with one pin on the wrong edge, and the ``bist``
model taken as the bound of the ``func`` model.

Test
----

Scan
~~~~

The block holds 24 scan chains. ``scan_in[i]`` and ``scan_out[i]`` are the ends
of chain i. In ``shift`` mode ``test_mode`` and ``scan_en`` are high, every clock
gate is open and the SRAMs' chip enables are off. The tester shifts at 200 MHz.
In ``func`` and ``bist`` mode ``test_mode`` and ``scan_en`` are low.

The chains are stitched after the clock tree, so that the flops of one clock
leaf follow one another and a shift hop seldom crosses from one leaf to another
(1,554 of 30,957 hops do in run R28). The leaves are cut into 24 runs by
their x position, chain 0 in the west. Each chain runs north along the west half of its
run and back south along the east half, so that both its ends lie near the
south edge.

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Chains                                 24
Length (run R28)                       1,290 in chains 0 to 20, 1,289 in 21 to 23
Shift clock                            5 ns
=====================================  ============================================

A chain inverts its data at every flop, because the ASAP7 scan flop has only an
inverting output, and holds no other inverter between its flops. The chains of
1,290 flops (0 to 20) return their data as it was shifted in, and the other
three return it inverted. The scan shift simulation of the final netlist checks
every chain's length and polarity.

The test pins are static within a mode and are not registered. Change them only
between test steps, never against a clock edge. The layout allowed their buffer
trees up to 2.5 ns from the pin.

BIST
~~~~

The BIST controller runs March C- on all 34 SRAM macros in parallel, once on a
solid background and once on a checkerboard.

#. Set ``bist_mode`` high with the block idle. The functional ports stop as
   the interface description gives (section BIST), and any traffic in flight
   is lost.
#. Raise ``bist_start`` and hold it high for at least three cycles. It passes a
   two-flop synchronizer, so the run starts two or three cycles after the edge.
#. Wait for ``bist_done``. It stays high until the next start or reset.
#. Read ``bist_fail``. Bit i is set if macro i returned a wrong word, and it
   stays set until the next start.
#. Reset the block before functional use, because the memory contents are
   undefined after BIST.

A ``bist_start`` edge while a run is going on is ignored, and so is one while
``bist_mode`` is low. In run R28 the bench measured 5,127 cycles from the
``bist_start`` edge to ``bist_done``, on the RTL and on the final netlist, which
is 3.66 us at 714 ps. The specification's limit is 20,000 cycles.

The index of a macro follows the specification (section Memories). In the
vector buffer it is 8b + 2r + w for bank b, row r and word w. In the R buffer it
is 16 + 3b + w, and in the prior buffer 22 + 3r + w. ``bist_map.csv`` gives the
instance of each bit as read from the final DEF. The names in run R20 are those
of the RTL hierarchy.

====  =========================================================  ===================
Bit   Instance                                                   Macro
====  =========================================================  ===================
0     ``u_vector_buffer.bank[0].row[0].word[0].u_sram.u_macro``  ``fakeram_256x64``
1     ``u_vector_buffer.bank[0].row[0].word[1].u_sram.u_macro``  ``fakeram_256x64``
2     ``u_vector_buffer.bank[0].row[1].word[0].u_sram.u_macro``  ``fakeram_256x64``
3     ``u_vector_buffer.bank[0].row[1].word[1].u_sram.u_macro``  ``fakeram_256x64``
4     ``u_vector_buffer.bank[0].row[2].word[0].u_sram.u_macro``  ``fakeram_256x64``
5     ``u_vector_buffer.bank[0].row[2].word[1].u_sram.u_macro``  ``fakeram_256x64``
6     ``u_vector_buffer.bank[0].row[3].word[0].u_sram.u_macro``  ``fakeram_256x64``
7     ``u_vector_buffer.bank[0].row[3].word[1].u_sram.u_macro``  ``fakeram_256x64``
8     ``u_vector_buffer.bank[1].row[0].word[0].u_sram.u_macro``  ``fakeram_256x64``
9     ``u_vector_buffer.bank[1].row[0].word[1].u_sram.u_macro``  ``fakeram_256x64``
10    ``u_vector_buffer.bank[1].row[1].word[0].u_sram.u_macro``  ``fakeram_256x64``
11    ``u_vector_buffer.bank[1].row[1].word[1].u_sram.u_macro``  ``fakeram_256x64``
12    ``u_vector_buffer.bank[1].row[2].word[0].u_sram.u_macro``  ``fakeram_256x64``
13    ``u_vector_buffer.bank[1].row[2].word[1].u_sram.u_macro``  ``fakeram_256x64``
14    ``u_vector_buffer.bank[1].row[3].word[0].u_sram.u_macro``  ``fakeram_256x64``
15    ``u_vector_buffer.bank[1].row[3].word[1].u_sram.u_macro``  ``fakeram_256x64``
16    ``u_rmatrix_buffer.bank[0].word[0].u_sram.u_macro``        ``fakeram7_128x64``
17    ``u_rmatrix_buffer.bank[0].word[1].u_sram.u_macro``        ``fakeram7_128x64``
18    ``u_rmatrix_buffer.bank[0].word[2].u_sram.u_macro``        ``fakeram7_128x64``
19    ``u_rmatrix_buffer.bank[1].word[0].u_sram.u_macro``        ``fakeram7_128x64``
20    ``u_rmatrix_buffer.bank[1].word[1].u_sram.u_macro``        ``fakeram7_128x64``
21    ``u_rmatrix_buffer.bank[1].word[2].u_sram.u_macro``        ``fakeram7_128x64``
22    ``u_prior_buffer.row[0].word[0].u_sram.u_macro``           ``fakeram_256x64``
23    ``u_prior_buffer.row[0].word[1].u_sram.u_macro``           ``fakeram_256x64``
24    ``u_prior_buffer.row[0].word[2].u_sram.u_macro``           ``fakeram_256x64``
25    ``u_prior_buffer.row[1].word[0].u_sram.u_macro``           ``fakeram_256x64``
26    ``u_prior_buffer.row[1].word[1].u_sram.u_macro``           ``fakeram_256x64``
27    ``u_prior_buffer.row[1].word[2].u_sram.u_macro``           ``fakeram_256x64``
28    ``u_prior_buffer.row[2].word[0].u_sram.u_macro``           ``fakeram_256x64``
29    ``u_prior_buffer.row[2].word[1].u_sram.u_macro``           ``fakeram_256x64``
30    ``u_prior_buffer.row[2].word[2].u_sram.u_macro``           ``fakeram_256x64``
31    ``u_prior_buffer.row[3].word[0].u_sram.u_macro``           ``fakeram_256x64``
32    ``u_prior_buffer.row[3].word[1].u_sram.u_macro``           ``fakeram_256x64``
33    ``u_prior_buffer.row[3].word[2].u_sram.u_macro``           ``fakeram_256x64``
====  =========================================================  ===================

What rests on estimates
-----------------------

- The kit ships only a typical view of each SRAM macro. The block's timing
  therefore derates the macros' clock-to-output delays by 10%, early and
  late, and widens their setup and hold checks by 10%, at every corner.
- The SRAMs' power is their stated figure, 3 mW for each ``fakeram_256x64``
  and 2 mW for each ``fakeram7_128x64``, active every cycle (96 mW for all
  34), beside what their Liberty views give. Sign-off counts 228.5 mW for the
  macros in release 1.1's 297.3 mW (run R15) and 104.9 mW in release 2.0's
  first layout at 170.1 mW (run R20), and the same figures feed the IR
  analysis. The kit's model charges its clock-pin energy on every clock
  edge whatever the chip enable, so the gated macro clocks of release 2.0
  save it only in that model.
- The kit has no LVS deck and no antenna rules. The sign-off LVS traced the
  GDS's metal and vias to the cells' pins and extracted no device, and both DRC
  and LVS take the SRAMs as black boxes at their LEF pins. The GDS holds the two
  SRAM cells by name with no shapes (runs R10 and R20), because the kit ships
  no layout for them.
- The IR figure is static and takes every M9 strap as an ideal source. The SoC's
  bump map and the share of the 3% that its own grid takes are not known here,
  so the figure is optimistic for the top.
