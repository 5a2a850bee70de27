Tallapoosa-SD specification
===========================

Tallapoosa-SD is a K-best sphere detector for a four-layer 64-QAM uplink. It
takes QR-rotated receive vectors and R matrices from the QR unit, searches the
eight real levels of each vector, and sends 8-bit extrinsic LLRs to the LDPC
decoder. Priors from the decoder bias up to two further passes over the same
window. The block is one flat ASAP7 level with 34 SRAM macros. It runs at
1.4 GHz (714 ps) and sustains one vector every eight cycles, which is
175 M vectors/s and covers three passes over a four-layer 50 MHz carrier.

The ports, formats and every rule that you can observe at the pins are given in
the interface description (Tallapoosa-SD interface). This document gives the
function, the arithmetic, the structure and the derived sizes.

Names
-----

============================  ==============================================
Item                          Name
============================  ==============================================
Top module and level          ``tallapoosa_sd``
Clock (port and SDC clock)    ``clk``, one clock for every mode
Reset                         ``rst_n``, active low, asynchronous at the pin
Modes                         ``func`` (714 ps), ``bist`` (714 ps), ``shift`` (5 ns)
Sizing parameter              ``K`` in ``tsd_pkg``, legal 8, 16 or 24
Bench figures                 ``FIGURE cycles_per_vector``, ``FIGURE bist_cycles``
============================  ==============================================

K is set by the define ``TSD_K`` (default 8). Lanes are K/8 and list tags are
clog2(K) + 3 bits.

Detection
---------

Real-valued model
~~~~~~~~~~~~~~~~~

A vector carries eight real receive values :math:`y_0 \dots y_7` (14-bit
signed). Real level 2k is the real part of layer k and level 2k+1 its
imaginary part. The R matrix of a group of eight subcarriers has four real
diagonal entries :math:`d_0 \dots d_3` and six complex entries
:math:`r_{kj}` (k < j), each part 12-bit signed. It arrives as 16 reals in
this order:

=====  =================  =====  =================
Index  Entry              Index  Entry
=====  =================  =====  =================
0-3    d0, d1, d2, d3     10-11  r12 (real, imaginary)
4-5    r01 (real, imag.)  12-13  r13
6-7    r02                14-15  r23
8-9    r03
=====  =================  =====  =================

The real matrix H (8 x 8, upper triangular) is formed as follows, for layer k
and every layer j > k:

============  ==========  ============  ===============  ===============
Row           H[l][l]     H[l][l+1]     H[l][2j]         H[l][2j+1]
============  ==========  ============  ===============  ===============
l = 2k        d_k         0             Re r_kj          -Im r_kj
l = 2k+1      d_k         (none)        Im r_kj          Re r_kj
============  ==========  ============  ===============  ===============

So :math:`y_l = \sum_{j \ge l} H[l][j]\,a_j` plus noise, where :math:`a_j` is
the PAM-8 amplitude at level j.

Symbols
~~~~~~~

A level's symbol is a child index c from 0 to 7. Its amplitude is
:math:`a = 2c - 7` and its three bits are the Gray code
:math:`g = c \oplus (c \gg 1)`. Bit j of g (j = 0, 1, 2) is LLR number
3l + j. A layer's six bits are therefore LLRs 6k to 6k+5.

Scoring a child
~~~~~~~~~~~~~~~

The search runs from level 7 down to level 0. A path at level l carries the
decided amplitudes of levels above l. For a parent path and each child c at
level l, with the vector's noise shift ``sh`` (0 to 11) and half-step bit
``half``:

#. Interference: :math:`I = \sum_{j>l} H[l][j]\,a_j`, exact (18-bit signed is
   enough).
#. Residual base: :math:`b = y_l - I`, exact, then
   :math:`b_s = b \ggg sh` (arithmetic shift, rounding toward minus infinity).
#. Child term: :math:`m_c = (d_l \cdot a_c) \ggg sh`, with :math:`d_l = H[l][l]`.
#. Distance: :math:`e = b_s - m_c`, :math:`u = \min(|e|, 255)`,
   :math:`q = u^2`, and the scaled distance
   :math:`\mathit{ped} = q + (q \gg 1)` if ``half`` is set, else :math:`q`.
#. Prior penalty: with :math:`\lambda_j` the signed 8-bit prior of LLR
   3l + j (zero in pass 1),
   :math:`\mathit{pen} = \sum_{j=0}^{2} \big(g_j\,?\,\max(\lambda_j,0) : \max(-\lambda_j,0)\big)`.
#. Score: :math:`\min(\mathit{score}_{parent} + \mathit{ped} + \mathit{pen},\ 65535)`.
   A child of an invalid parent is invalid.

Scores are 16-bit unsigned and saturate. The prior convention is
:math:`\lambda = \log P(0)/P(1)`, so a bit that disagrees with the sign of its
prior pays :math:`|\lambda|`.

Keeping the K best
~~~~~~~~~~~~~~~~~~

Level 7 starts from one valid root path (score 0, no decided symbols) followed
by K-1 invalid entries. At every level the children of all K parents are
listed in the order parent 0 children 0 to 7, parent 1 children 0 to 7, and so
on. They are sorted by the key (invalid, score), ascending, with a stable sort,
and the first K form the next list. Each kept path inherits its parent's
decided symbols and adds its own c. Level 7 therefore keeps eight valid paths
at K = 16 and the rest are invalid. An invalid entry never wins against a valid
one, whatever its score.

The stable order is what the hardware produces, so the model and the RTL agree
bit for bit, ties included.

LLRs
~~~~

After level 0 the list holds K paths sorted by key. Entry 0 is the best path
and is always valid. For each LLR i = 3l + j, let :math:`b_0` be bit j of the
best path's Gray code at level l.

#. Find the first valid entry whose bit differs from :math:`b_0`. If one
   exists, :math:`\Delta = \mathit{score} - \mathit{score}_0` and
   :math:`L = +\Delta` if :math:`b_0 = 0`, else :math:`-\Delta`.
#. If none exists (no counter-hypothesis), :math:`L = +\mathit{clip}` if
   :math:`b_0 = 0`, else :math:`-\mathit{clip}`.
#. Clip: :math:`L_c = \max(-\mathit{clip}, \min(\mathit{clip}, L))`.
#. Extrinsic: :math:`x = L_c - \lambda_i`, saturated to -128 ... 127.

``clip`` is the window's LLR clip (1 to 127). Subtracting the prior removes
the decoder's own contribution, so the decoder never counts it twice.

Passes and windows
------------------

A window is up to L vectors (L from 8 to 1024) loaded from the QR stream into
one of two banks. It runs passes 1 to P (P from 1 to 3). Pass 1 uses zero
priors. Pass p+1 uses the priors that the decoder returns for the LLRs of pass
p. Every pass sends one header beat (``llr_echo``) and then one LLR beat per
vector, in vector order. Passes leave in issue order, and windows in arrival
order. Every pass of a window leaves before the first pass of the next
window, so windows never interleave at the output.

While one window runs, the next loads into the other bank. A bank is freed
when the last pass of its window has read its last vector. The issue slot
advances every eight cycles, with no gap between passes or windows, whenever
the next vector's data, its prior (passes 2 and 3) and an output credit are
there.

The configuration in effect for a window (P, L, noise scaling, clip and the
restart number) is copied into its bank when its start beat is taken. The
noise scaling and clip then travel with each vector, and the pass header is
copied when the pass issues its first vector, so windows of different
configuration share the pipeline without mixing.

Structure
---------

================================  =============================================
Unit                              Job
================================  =============================================
``tsd_ingress``                   QR stream skid buffer, beat parsing, window framing, next configuration, writes into the loading bank
``tsd_window_ctrl``               bank states, passes, the issue slot, output credits, pass headers
``tsd_vector_buffer``             16 macros, two banks of receive vectors
``tsd_rmatrix_buffer``            6 macros, two banks of R matrices
``tsd_prior_buffer``              12 macros, the priors of one window
``tsd_prior_ingress``             prior port skid buffer, tag and framing check, prior write pipeline
``tsd_head``                      registers the read payload and builds the root list
``tsd_level_stage`` x 8           one real level each, level 7 first
``tsd_llr_unit``                  max-log LLRs, clip, prior subtraction
``tsd_output_queue``              credit-counted LLR queue, header beats, the ``llr_`` port
``tsd_bist_ctrl``                 March C- controller for all 34 macros
``tsd_sram_256x64``,              macro wrappers with the BIST collar
``tsd_sram_128x64``
``tsd_clock_gate``, ``tsd_sync``  clock gate and synchronizer wrappers
================================  =============================================

Clock gating
------------

Registers that load together run on a gated clock instead of holding their
value through a multiplexer. Each gate is a ``tsd_clock_gate`` (a latch-based
ICG cell) whose test enable is ``scan_en``, so every gate is open in scan
shift. The design has 117 gates: 69 in the level stages, the LLR unit and the
output queue entries, 14 on enable registers, and one per macro.

============================  =====  ===============================================
Gates                         Count  Enable
============================  =====  ===============================================
Level stage capture, ages     40     ``in_valid`` and the stage's age decode
LLR unit                      5      ``in_valid``, per-part busy
Output queue entries          24     the entry's write select
Enable registers              14     the register's load condition (below)
Macro clocks                  34     the collar's chip-enable flop
============================  =====  ===============================================

Enable registers. Every group of eight or more register bits with one load
enable is clocked through a gate whose enable is its load condition. The gate
latches its enable while the clock is low, and the clock reaches the gate
before it reaches the flops, so the enable must be a flop output or one gate
after flops, never datapath logic or a port. Where the exact load condition
is deeper, a register whose readers qualify it themselves loads on a wider
condition built from flops (the ingress write data and the window control's
read request and header). The following groups keep their hold multiplexer
on the free clock:

==================================  =====  ===================================================
Register                            Bits   Reason
==================================  =====  ===================================================
``llr_data``, ``read_select``       216    ``llr_ready`` is in the load condition
BIST address count                  8      ``bist_mode`` is in the load condition
Prior ingress write and carry       404    load condition three or more gates deep, exact hold
Skid buffer output registers        329    load condition six gates deep, exact hold
Ingress ``first_half``              96     load condition six gates deep
Configuration, counts               110    synchronous reset with a deep load condition
==================================  =====  ===================================================

Reset rule. A gated register that must take the synchronous reset while its
load condition is low has the internal reset in its gate's enable, so the
reset edge reaches it (the output queue's write pointer takes
``write_valid | ~rst_n``). Any other register with a reset stays on the free
clock.

Macro clocks. Each wrapper clocks its macro through ``u_macro_gate``, whose
enable is the collar's own chip-enable flop (after the BIST mux, before the
``test_mode`` force). That flop holds the value that the macro samples at
its next edge, so the gate passes exactly the edges at which the macro sees
a high chip enable, in ``func`` and in ``bist``. An enable taken one flop
earlier would pass the edge before the access and block the access itself.
In ``shift`` the gate is open and the chip enable is forced low. Outside
``shift`` no macro clock edge meets a low chip enable, and the enable check
of the testbench counts such edges and fails on any. The saving is the kit
model's clock-pin energy, which it charges on every edge whatever the chip
enable. The macros' stated 3 mW and 2 mW stay in force every cycle for power
and IR analysis.

Level stage
~~~~~~~~~~~

A level stage takes a new vector every eight cycles. In each of the eight
cycles every one of its K/8 lanes takes one parent, cancels the interference of
the parent's decided symbols and scores its eight children. The K children of
a cycle are sorted by a pipelined batch sorter. The list merge then merges the
sorted batch into the sorted running list of the K best.

The list merge is the one recurrence of the design and is not pipelined. It is
a rank merge. Running entry i is compared with batch entry j only where
i + j < K (36 comparators at K = 8, 136 at K = 16). Because both inputs are
sorted, each entry's comparison results form a thermometer code, so its new
position is decoded from two neighbouring bits, and a one-hot select writes
each new position. The loop is one comparator level, a decode and a one-hot
select. A bitonic merge would need three comparator levels and does not fit.

Ties go to the running list, and the sorter is stable, which gives the stable
order that the detection rules above define.

When a vector's last batch has merged, the stage resolves each kept path's
decided symbols from its tag (parent, child), reading a copy of the parent
histories latched when the vector entered. A stage holds a vector for two slots
(16 cycles), so two vectors are in a stage at once, and any state that
outlives eight cycles is double-buffered.

Level 7 expands only the root, so it reads its parents from the head's
constant root list, and its lanes carry only the valid bit, because a root
parent scores 0 when valid and 65,535 when not. An odd level takes its
layer's diagonal and row from the held payload, and an even level keeps a
copy. The multiples 3x, 5x and 7x are held without the low bits that repeat x
and 3x and the top bits that repeat the sign. The registered residual base
holds 14 bits at levels 7 and 6, 17 at levels 5 and 4 and 18 below. These
registers would otherwise equal another register or a constant from reset
on (run R16 lists them).

Each stage forms the odd multiples of its own row from the raw 12-bit R
entries, so R travels raw. The payload shrinks as it goes: a stage drops its
own receive real, and the even level of a layer drops that layer's R row. All
192 prior bits travel to the LLR unit, and each stage taps the 24 of its own
level.

Memories
~~~~~~~~

=======  ===================  =============================================================  ===========
Buffer   Macros               Organization                                                   BIST index
=======  ===================  =============================================================  ===========
Vectors  16 x fakeram_256x64  2 banks x 4 rows (vector[9:8]) x 2 words, address vector[7:0]  8b + 2r + w
R        6 x fakeram7_128x64  2 banks x 3 words, address vector[9:3]                         16 + 3b + w
Priors   12 x fakeram_256x64  4 rows (vector[9:8]) x 3 words, address vector[7:0]            22 + 3r + w
=======  ===================  =============================================================  ===========

Ingress writes only the loading bank and passes read only the active bank, so
the vector and R buffers never see a read and a write on one macro. The prior
macros have one port each. A pass read takes the macros of its row, and a
prior write to that row waits for a later cycle, while a write to another row
goes ahead beside the read.

Every macro sits behind a wrapper with a collar. Its inputs come straight from
flops, with the BIST mux in front of them, and its read data is registered at
once. Each macro keeps its own set of these input flops beside it, also where
the macros that one access enables have equal inputs, so that its clock gate
and its input hold depend on flops of its own leaf. The BIST compare reads those read-data flops one cycle later. Neither
adds logic to a functional path. The one gate after a flop is on the chip
enable, which ``test_mode`` forces off, because in scan shift the chip-enable
flop is part of a chain. A read requested in cycle t appears at the
wrapper's output in cycle t+3.

Each access enables the macros of the following table and no others. In the
table, b is the bank that the access names and r is vector[9:8]. The wrapper
registers the request, so the chip enable, write enable and address reach the
macro pins one cycle after the access is at the buffer's port. Accesses in the
same cycle enable the union of their macros.

==========================  =================================  ============  ===========
Access                      Macros enabled                     Write enable  Address
==========================  =================================  ============  ===========
Vector write (ingress)      vector bank b (loading), row r,    high          vector[7:0]
                            both words
Vector read (pass issue)    vector bank b (active), row r,     low           vector[7:0]
                            both words
R write (ingress)           R bank b (loading), three words    high          vector[9:3]
R read (pass issue)         R bank b (active), three words     low           vector[9:3]
Prior write                 prior row r, three words           high          vector[7:0]
Prior read (passes 2, 3)    prior row r, three words           low           vector[7:0]
BIST (``bist_mode`` high)   all 34                             ``bist_we``   ``bist_addr``
Shift (``test_mode`` high)  none
Idle or reset               none
==========================  =================================  ============  ===========

In BIST mode the collars ignore the functional ports, and every macro takes
the controller's operation. A 128x64 macro takes ``bist_addr[6:0]`` and is
enabled only while ``bist_addr[7]`` is low. The buffers' reset copy clears the
chip-enable and write-enable flops, so no macro is enabled while the internal
reset holds. In shift mode ``test_mode`` gates every chip enable off after its
flop, and the write enable and address pins carry scan data, which the macro
ignores. The address and write-data flops have no reset and take the request
of every cycle, so a macro's address pin is defined only while its chip enable
is high.

The kit ships only a typical view of each macro, so both are timed with a 10%
derate on their clock-to-output delays (0.90 early, 1.10 late) and on their
setup and hold checks (both 1.10, so 55 ps in place of 50). For power and IR analysis a 256x64 takes 3 mW and a 128x64 2 mW,
active every cycle. These figures rest on an abstract and typical-only SRAM
model and are estimates.

Pipeline and sizes
------------------

Size
~~~~

The block is built at K = 8, the smallest legal value. At that value the
first synthesis gave 122,913 cells (release 1.1), and RTL freeze 2 gives
117,336 synthesized cells with 30,957 flops (run R19). The planned size of
the block is therefore about 117,000 synthesized cells. The requirements'
figure of about 85,000 cells is an estimate that no legal K reaches, since
K = 16 and K = 24 only add lanes and comparators. The locked ceiling of
170,000 cells stands.

Score and metric widths
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ====================================================
Quantity           Bits   Reason
=================  =====  ====================================================
Interference, b    18     seven terms of at most 2048 x 7 plus a 14-bit y
Residual u         8      saturated, so the squarer is 8 x 8
Distance q         16     255 squared
Scaled distance    17     q + q/2
Prior penalty      9      three bits at most 128 each
Score              16     saturating; an LLR needs at most 127 of range
Tag                6      clog2(K) + 3 at K = 8
=================  =====  ====================================================

List merge budget
~~~~~~~~~~~~~~~~~

The 714 ps period less 21 ps of uncertainty, flop clock-to-output and setup
(about 60 ps) and a 5% late derate leaves about 600 ps. At the slow corner a
17-bit comparator is about 150 ps, the two-bit decode about 40 ps, and a
one-hot select of up to 2K candidates with its fan-out about 160 ps, which
gives about 350 ps, so the loop has about 250 ps of margin for wire.

Latency and the output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue decision is taken in the last cycle of a slot and registered, so
the reads leave from flops in the slot's first cycle. The payload returns
three cycles later, is registered in the head and enters level 7 at the next
slot boundary, eight cycles after issue. Each stage takes two slots (16
cycles), so level 0 delivers its list 136 cycles after issue, and the LLR unit
(latency 5) writes the output queue 141 cycles after issue. That holds 18
vectors in flight. The output queue holds ``OUTPUT_DEPTH`` = 24 LLR beats: 18
plus four for short ``llr_ready`` bursts is 22, rounded up to 24, which also
covers the full credit loop of about 146 cycles (19 credits) from the issue
decision to the credit's return. An issue spends one credit, and a vector is
issued only with a credit in hand, so backpressure never drops a vector.

A small header queue beside the output queue holds the header of each pass in
flight until it moves to the output register. It is four deep besides the
header in the output register, so at most five passes are in flight, and
issue of a pass's first vector stalls while it is full.

Reset
~~~~~

``rst_n`` passes the two-flop synchronizer ``u_reset_sync`` and one register
stage per region, then clears control state synchronously. Datapath registers
have no reset, and no datapath value reaches an output unless a reset valid
bit qualifies it. The internal reset takes hold at most four cycles after
``rst_n`` falls and releases at most four cycles after it rises. The minimum
reset pulse is four cycles of ``clk``, which covers the synchronizer, the
region copies and one clearing edge. Every skid buffer, valid bit, credit and
pointer is cleared by that edge.

BIST
~~~~

The controller runs March C- (10N) on all 34 macros in parallel: up(w0);
up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0). It runs once on a
solid background and once on a checkerboard (bit j of the word at address a
is the value XOR j[0] XOR a[0]), one operation a cycle over 256 addresses. The
128-word macros take part only below address 128. That is 2 x 10 x 256 = 5,120
operations plus the synchronizer and the compare pipeline, about 5,130 cycles
against the limit of 20,000.

Floorplan and clocking
----------------------

The outline is 3:2, wide east-west, sized for 66% utilization (standard
cells, taps and macros over the core, fillers and decaps aside). The plan
estimated about 14,000 um2 of standard cells at K = 8; the routed design
of run R05 holds 23,600 um2 of them (scan flops, the clock tree, about 10,000 hold
buffers and repair buffers included) beside 21,830 um2 of macros (28 x 702.24
and 6 x 361.15). At the first RTL freeze the routed design of run R06 held
45,456 um2 of cells, taps and macros, which set release 1.1's outline of
321.57 x 214.38 um of core (die 71,272 um2). At RTL freeze 2 the placed design
of run R19, in that outline, held 42,742 um2 of cells, taps and macros, which
sets the outline of release 2.0:

=================  ===========================  ==========
Item               Size                         Area
=================  ===========================  ==========
Core               311.85 x 207.90 um           64,834 um2
Die                316.17 x 212.22 um           67,098 um2
Core margin        2.16 um on every side
=================  ===========================  ==========

The core is 770 rows of 0.27 um and 5,775 sites of 0.054 um. The tallest
macro column reaches 203 um of it with its halo. The outline does not change after RTL freeze.

The macros stand in eight columns of four (the R buffer's six in one column)
in the west of the core, as four pairs. In each pair the west column is
mirrored (MY) and the east column is R0, so both pin edges face a central
channel of 10 um that holds their collars. From west to east the pairs are
vector bank 0, vector bank 1, the R buffer with prior word 0, and prior words
1 and 2. Stacked macros stand 4.32 um (16 rows) apart, because macros that
abut leave no room for the router at their pin edges. The macro columns start
20 um above the core's south edge, a band that holds the BIST controller
under the test pins. A 10 um strip along the west edge is left for the
ingress beside the ``qr_`` pins. ``tsd_head`` stands against the east face of
the macro region, the eight stages run east from it, and the LLR unit and
output queue sit on the east edge next to the ``llr_`` pins, with the ``pri_``
pins beside them. The placer keeps these units near their pins and
neighbours by their connections alone; no region holds them.

Power uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and a mesh of
M8 (east-west) and M9 (north-south) straps at 21.6 um. Under each M9 pair
stands an M7 pair 0.544 um wide, and M6 joins the mesh through it, because a
via stack from M6 straight to M9 leaves M7 pads wider than the 0.64 um that
the rules allow. M5 straps over each macro column cross the macros' M4
supply pins. The block's supply pins are its M9 straps. Signals route on M2
to M7. Static IR drop is at most 3% per rail.

``clk`` enters on the north edge at the west end of the stage region (60% of
the edge from the west). The tree is built with a skew bound of 30 ps and a
sink slew of 60 ps, on M5 to M7, and its trunk nets get double width and
spacing. The macro clock pins are taken off before the tree and hung on the
register tree about 60 ps ahead of their collar flops, so most of the macros'
55 ps input hold is met by the clock offset and not by delay buffers. Each macro
clock has a tap buffer beside the driver of an early tree net, so the tree
sees one input pin, then the macro's clock gate beside the macro, and a
drive buffer after the gate for the 25 fF pin, so the gate drives only one
buffer input. The flow takes the gates' clock pins off before the tree and
hangs them, and the offset is measured at the macro's pin, so the gate's
delay is inside it. The read path (218 ps clock-to-output plus the 10% derate) has
room for that offset.

Every flop is a scan flop. The 24 chains are stitched by place after global
placement, and stitched again by clock leaf and place once the tree is
built: the leaves are cut into 24 runs by x whose lengths differ by at most
one flop (Tallapoosa-SD integration, section Scan, gives them), and each run
goes north along its west half and back south along its east half, with each
leaf's flops together, so both ends of every chain lie near the south edge.
A shift hop between two leaves sees their skew, and a hop inside one leaf
does not, so this order keeps the hold buffers off the shift paths (run
R11: 945 on shift hops, against 11,536 when the chains followed placement
alone). No chain ends on a synchronizer's first stage.

Where the units sit
~~~~~~~~~~~~~~~~~~~

.. image:: images/units.png
   :width: 700

The picture is the routed design of run R10, the clean rebuild of the frozen
layout, with its standard cells coloured by unit. ``make units`` draws it from
the final DEF and writes the figures of this section to ``units.txt`` beside
it. Only registers, clock gates, tie cells and macros keep their hierarchical
names after synthesis, so the script gives every other gate the unit of the
registers that it feeds. A buffer's read multiplexer therefore counts with the
head. Clock-tree buffers and the repair and port buffers are known by their
name prefixes (``clkbuf_``, ``macro_clock_``, ``hold``, ``rebuffer``,
``load_slew``, ``input``, ``output`` and the like) and belong to no unit.

For this comparison the stage region is the east 35% of the core (209 to
322 um), cut into eight slices of 14.1 um with level 7 westmost, and the east
edge is the last slice. The head's place is the column between the macros'
east face (190 um) and the stage region. The dashed lines in the picture mark
these places, the west strip and the south band. Coordinates are in um from
the core's lower left corner, and the share is the part of a unit's cells
whose centre lies in the planned place.

===================  =========================  ==========  ========================  ======
Unit                 Planned place              Centroid    Bounding box              Share
===================  =========================  ==========  ========================  ======
Ingress              west strip                 (89, 117)   (1, 38) to (198, 186)     14%
Window control       (none)                     (200, 97)   (78, 72) to (216, 154)    (none)
Prior ingress        (none)                     (213, 157)  (124, 98) to (242, 209)   (none)
BIST controller      south band                 (83, 153)   (74, 25) to (122, 171)    0%
Vector collars       channels of vector pairs   (52, 107)   (4, 11) to (196, 202)     95%
R collars            channel of third pair      (119, 95)   (79, 7) to (130, 186)     74%
Prior collars        third and fourth channels  (156, 109)  (120, 11) to (197, 204)   92%
Head                 head column                (112, 90)   (5, 8) to (200, 204)      11%
Stage 0 (level 7)    slice 1                    (143, 188)  (3, 7) to (217, 214)      4%
Stage 1 (level 6)    slice 2                    (222, 178)  (4, 6) to (282, 214)      21%
Stage 2 (level 5)    slice 3                    (250, 164)  (5, 4) to (312, 214)      15%
Stage 3 (level 4)    slice 4                    (266, 143)  (5, 1) to (321, 211)      10%
Stage 4 (level 3)    slice 5                    (276, 109)  (5, 0) to (322, 207)      9%
Stage 5 (level 2)    slice 6                    (280, 50)   (18, 0) to (322, 203)     23%
Stage 6 (level 1)    slice 7                    (216, 20)   (26, 0) to (300, 131)     0%
Stage 7 (level 0)    slice 8                    (207, 36)   (52, 0) to (280, 123)     0%
LLR unit             east edge                  (252, 57)   (222, 26) to (270, 109)   0%
Output queue         east edge                  (255, 86)   (210, 56) to (309, 117)   0%
SRAM macros          macro columns              (100, 108)  (10, 20) to (190, 201)    100%
===================  =========================  ==========  ========================  ======

The macros and their collars keep to the plan, and the other units follow
their connections. The ingress spreads along the channels that it writes, and
the BIST controller stands among the collars that it drives, north of their
middle. The stages run clockwise from the north ends of the macro columns
round the east of the core and back along the south edge. The output queue,
the largest unit east of the macros, stands inside that loop about 66 um from
the ``llr_`` pins. Consecutive stages are 25 to 95 um apart (centroids)
instead of 14 um, but the nets that cross from one stage to the next average
7 to 12 um. The worst stage-to-stage paths spend 2 to 4 ps in wire and have
+11.3 to +55.6 ps of setup slack (``func``, slow corner, extracted wires, as
every slack in this section). The port path that pays most for a unit's place
is ``llr_ready`` into the output queue, at +16.1 ps with 23.2 ps in wire. The
ingress (+81.8 ps from the ``qr_`` pins) and the BIST controller (+156.5 ps to
``bist_done``) keep ample margin where they are.

The read buses are the known risk of this floorplan. The head registers the
read data with no logic in front, because it comes a long way from the macro
pairs. In run R10 each bus first passes its buffer's read multiplexer (an OR
over the eight vector rows, the two R banks or the four prior rows), and the
placer keeps each bus's head registers beside its own collars: the vector
registers at (40, 82), the R registers at (121, 82) and the prior registers
at (177, 107). The multiplexer trees hold most of the wire. The long hop east
comes after the head, into the level 7 stage, which stands over the north
ends of the macro columns to meet it. Both sides of the head registers have
margin. The tightest path is an R entry into the level 7 stage's odd
multiples, and the design's worst path (+9.1 ps) lies inside the level 4
stage.

======  ====  ========  =======  =============  ===========  =============
Bus     Bits  Distance  Wire     Into the head  Onward wire  Into level 7
======  ====  ========  =======  =============  ===========  =============
Vector  112   22.5 um   60.7 mm  +87.1 (31.9)   1.0 mm       +209.7 (14.1)
R       192   3.5 um    11.0 mm  +104.9 (42.1)  4.5 mm       +28.8 (21.3)
Prior   192   31.9 um   43.9 mm  +101.5 (44.5)  4.0 mm       +281.5 (8.6)
======  ====  ========  =======  =============  ===========  =============

Distance is between the centroids of the collars' read-data flops (896, 384
and 768 of them) and of the bus's head registers. Wire is the routed length
of the nets between them, with the read-data flops' branches to the BIST
compare, and onward wire that of the nets from the head registers to the
level 7 stage. The slacks are the worst setup slack in ps, with the wire delay
of that path in parentheses.

Own layout checks
-----------------

The sign-off command does not measure these targets, so the project's own
scripts do, on the final DEF with the extracted wires. Each fails on a bad
input (``make help`` lists the targets).

=========================  ==============================================
Item                       Limit
=========================  ==============================================
Utilization                66%, within 3 points
Outline                    3:2 within 2%
SLVT share                 at most 35% of the logic cells
Scan chains                24, lengths within 5%, every scan flop chained
Clock insertion delay      at most 400 ps at SS and 250 ps at FF
Clock skew                 at most 80 ps at SS and 50 ps at FF, over the
                           register clock pins (macros and clock gates
                           aside)
Macro clock offset         30 to 90 ps ahead of the collar at SS
Pins and macros            every port on its planned edge, every macro in
                           its column, slot and orientation
Routed design              every signal net routed, every supply pin
                           connected, no router DRC violation
=========================  ==============================================

The skew bound allows the builder's 30 ps and what legalizing, routing and
the repair of both corners add to it. The lower bound of the macro offset
keeps the macros' input hold without delay buffers. The upper bound keeps the
offset near the plan's figure; the collar's write paths have over 500 ps to
spare, so timing alone sets no upper bound.
