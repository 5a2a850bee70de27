R23: release run of release 2.0
================================

A fresh clone of commit ``0ad8f0b``, with an empty build folder and an empty
home, ran ``make signoff NUM_CORES=8`` as one command. Every flow stage ran
inside it: synthesis, the layout to GDS at 8 threads and the hand-off views
took 9 minutes 17 (04:51:27 to 05:00:44 UTC). The final DEF has sha256
``1220cbcd79499e65``, the same as R20's and R21's, so the layout repeated
exactly. The sign-off step, ``signoff run signoff/tallapoosa_sd.toml -j 8``,
then gave SIGNOFF PASS in 78 minutes (4,669 s), with the renewed die-area
goal met and no pending list::

  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  PASS  bench        13 of 13 items passed, 1486 s
  PASS  power        3 of 3 items passed, 2516 s
  PASS  gatesim      20 of 20 items passed, 2719 s
  PASS  ir           2 of 2 items passed, 3499 s
  PASS  sdc          29 of 29 items passed, 3650 s
  PASS  drc          3 of 3 items passed, 4185 s
  PASS  mutants      2 of 2 items passed, 4279 s
  PASS  rtl          7 of 7 items passed, 4669 s
  PASS  goals        5 of 5 items passed, 0 s
          die_area_um2/min pass 67098 (at least 67097)
          die_area_um2/max pass 67098 (at most 67099)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults

The checks that were not applicable have nothing to judge here: no frozen
database is named, the kit has no antenna rules, no macro is a hardened
block, and no planted fault is listed for sign-off. The record check held
every figure of ``runs/signoff.csv`` (written from R20's layout), and no
figure moved, so the file was not written again. The notes of the run are
those of R21; among them, the RTL comparison rests 1,113 of its 95,555
compare points on 20,000 random cycles rather than a proof, and compares
only with ``scan_en`` and ``test_mode`` at 0.

The own scripts then ran on the same layout in 40 minutes and all passed:
the flat port timing of the routed netlist in every mode at both corners,
the four-state runs (``windows`` and ``bist_pass``, 4,539 and 7,363 cycles
checked by the enable check), the layout check (13 items, SLVT 29,489 of
132,528 logic cells, 22.3%), the clock check at both corners, the routed
gate, equivalence (the synthesized netlist with the RTL, and the final
netlist with the synthesized one register by register, both ``EQUIVALENT``),
the scan shift simulation of all 24 chains (21 of 1,290 flops and 3 of
1,289, 30,957 in all), the read-back of the views at both corners in every
mode (every port check within 5 ps optimistic and 40 ps pessimistic of the
flat netlist, the widest 7.8 ps pessimistic) and the ``close_children`` case
(195 beats, no failure). ``make signoff`` ended with status 0 after 2 hours
7 minutes (7,657 s): the layout and views 9 minutes, the sign-off command
78 and the own scripts 40.

Then ``signoff run signoff/tallapoosa_sd.toml --release -j 8 --out
build/signoff/release`` ran in the same clone, started by the run's script as
soon as the sign-off step had given SIGNOFF PASS, and gave SIGNOFF PASS as a
release run in 69 minutes 40 (4,180 s), with nothing pending and no check
left out::

  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  lock         3 of 3 items passed, 3 s
  PASS  bench        13 of 13 items passed, 1979 s
  PASS  gatesim      20 of 20 items passed, 3026 s
  PASS  sdc          29 of 29 items passed, 3848 s
  PASS  drc          3 of 3 items passed, 4081 s
  PASS  mutants      2 of 2 items passed, 4157 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tallapoosa_sd: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks a release run with no check left out, and every figure in
it equals the sign-off step's, apart from the RTL simulation's own run time.
For its first 40 minutes the own scripts of ``make signoff`` ran beside it;
nothing else ran on the machine. Release 2.0 is commit ``0ad8f0b``.

Every figure equals R20's and R21's, since no layout input changed between
R20's settings and ``0ad8f0b``: the commits after R21 changed the locked
limits (the die-area goal only), CI's thread allocation, the enable check,
report scripts and documents. The early-run change of R22 moved no
constraint, so no figure moved and ``runs/signoff.csv`` stays as R20 wrote
it.

=====================================  =====================  =====================
Figure                                 R20                    R23 (release 2.0)
=====================================  =====================  =====================
Verdict                                FAIL (goals, record)   PASS, release PASS
Final DEF sha256                       ``1220cbcd79499e65``   ``1220cbcd79499e65``
Setup, func and bist, SS               +16.5 ps               +16.5 ps
Setup, shift, SS                       +339.1 ps              +339.1 ps
Hold, every mode, FF                   +8.5 ps                +8.5 ps
Port skew, SS and FF (limit 35.7)      20.1 ps (SS)           20.1, 21.1 ps
Workload power, TT                     170.1 mW               170.1 mW
Die area (goal 67,096.6 to 67,098.6)   67,097.6 um2           67,097.6 um2
Logic cell area                        21,827 um2             21,827 um2
Utilization (sign-off)                 67.8%                  67.8%
Wire length                            1.0905 m               1.0905 m
IR drop, VDD and VSS                   1.73%, 1.78%           1.73%, 1.78%
Skew, SS and FF                        45.8, 45.2 ps          45.8, 45.2 ps
Insertion, SS                          284.7 to 330.5 ps      284.7 to 330.5 ps
Insertion, FF                          171.6 to 216.8 ps      171.6 to 216.8 ps
Macro clock offset, SS                 34.7 to 72.2 ps        34.7 to 72.2 ps
SLVT share of logic cells              22.3%                  22.3%
Scan chains                            24 of 1,289 to 1,290   24 of 1,289 to 1,290
Router DRC, sign-off DRC               0, clean               0, clean
Mutants caught                         26 of 30, 20 of 20     26 of 30, 20 of 20
Line and branch coverage               99.7%, 99.6%           99.7%, 99.6%
Cycles per vector, BIST cycles         7.999, 5,127           7.999, 5,127
=====================================  =====================  =====================

SLVT share and clock spread
---------------------------

Both figures were measured on R20's layout, which the release layout repeats
(final DEF, sha256 ``1220cbcd79499e65...``), with its routed SPEF, the
synthesized netlist of RTL freeze 2 and R20's placed DEF. No layout step was
run again. ``make slvt-classes`` (``scripts/slvt_classes.tcl``) sorts the
logic cells by origin, and ``make clock-extremes``
(``scripts/clock_extremes.tcl``) times the register clock pins at both
corners as the clock check does and follows the clock paths of the earliest
and latest ones. Each script fails when it finds no cells or no tree. On the
placed DEF, which has no tree, ``clock_extremes.tcl`` stopped with ``FAIL, no
clock tree: no register is clocked through a buffer`` (exit 1).

SLVT share
~~~~~~~~~~

The final DEF holds 132,528 logic cells, of which 29,489 are SLVT (22.3%,
the layout check's figure). A synthesized cell keeps its name through the
layout, so the script matches the netlist's cells by name. Of its 117,336
cells, 115,656 remain and repair removed 1,680, of which 1,078 were SLVT. A
remaining cell counts under the threshold of its final master, and one that
repair moved away and back counts as unchanged. The placed DEF tells the
changes made up to placement from those made later. The clock tree cells are
the buffers that drive clock nets (``clkbuf_*`` and the macros' tap and drive
buffers), and the other new cells are told by their names (``holdN``,
``inputN``, ``outputN``, ``scan_in_buffer_N``, ``load_slewN``, ``max_capN``,
``rebufferN``, ``remapN``).

===============================================  =======  ======  ==========
Origin                                           Cells    SLVT    Of logic
===============================================  =======  ======  ==========
Synthesis, threshold as synthesized              87,400   15,636  11.80%
Synthesis, threshold changed up to placement     765      226     0.17%
Synthesis, threshold changed from the tree on    27,491   8,595   6.49%
Clock tree buffers                               1,909    1,909   1.44%
Hold buffers                                     6,364    0       0.00%
Port and scan port buffers                       605      126     0.10%
Other repair cells, up to placement              2,495    471     0.36%
Other repair cells, from the tree on             5,499    2,526   1.91%
Total                                            132,528  29,489  22.25%
===============================================  =======  ======  ==========

Synthesized cells give 18.45 points. Repair moved 8,821 of them into SLVT
(6,265 from LVT and 2,556 from RVT) and 5,628 out of it (5,012 to LVT and
616 to RVT). The cells that the layout added give 3.80 points: the tree's
1,909 buffers, all SLVT, 1.44 points, and the repair cells 2.26, mostly
``remapN`` (1,340 SLVT of 1,834) and ``rebufferN`` (1,269 of 3,833). The
6,364 hold buffers are all RVT, and without them the share would be 23.4%.

The flow's stage databases were listed by instance and master and compared by
name, once, outside the project's scripts:

===============================================  =======  ======  ======
Stage                                            Logic    SLVT    Share
===============================================  =======  ======  ======
Synthesized netlist                              117,336  22,342  19.0%
Floorplan, with its setup repair                 117,506  20,547  17.5%
Placement, port buffers and design repair        120,788  21,656  17.9%
Clock tree and its repair                        128,746  26,451  20.5%
Global routing and its repair                    132,528  29,489  22.3%
Detailed routing, final                          132,528  29,489  22.3%
===============================================  =======  ======  ======

The share falls before placement and rises in two steps. The repair after the
tree began from 9,496 failing setup ends, the worst at -385 ps on estimated
wires, and logged 87,244 resizings, 68,949 of them threshold swaps, with
3,927 new buffers. The repair after global routing logged 21,674 resizings,
14,370 of them threshold swaps, with 504 new buffers. Taken by the last stage
that changed its threshold, 6,406 synthesized cells went into SLVT at the
tree step and 2,205 after global routing.

Release 1.1's database is not at hand, so the same breakdown cannot be given
for R11 (15.7%, 21,525 of 136,749 logic cells in R15 on the same layout).
Its tree also took the SLVT buffers, as the layout settings note, and had
1,823 clock buffers in R16's power classes, about 1.3 points if all were
SLVT. The tree
therefore explains little of the rise from 15.7% to 22.3%. What is known is
that synthesis starts 2.2 points higher (19.0% against 16.8%), and that the
layout of R11 ended about 1.1 points under its synthesis where R20's ends
3.2 points over it. The synthesis estimate of the freeze 2 netlist misses the
clock by 57 ps, where release 1.1's met it by 1 ps (R19). That fits a repair
that swaps more cells to SLVT, but release 1.1's repair counts were not
read.

Clock spread
~~~~~~~~~~~~

The script gives the clock check's figures: 171.6 to 216.8 ps at FF (45.2
ps) and 284.7 to 330.5 ps at SS (45.8 ps) over 30,957 register clock pins,
as late rising arrivals in ``func``.

==========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Corner      min       1%        5%        25%       50%       75%       95%       99%       max
==========  ========  ========  ========  ========  ========  ========  ========  ========  ========
FF (ps)     171.6     179.4     183.0     188.2     192.1     195.3     209.7     213.3     216.8
SS (ps)     284.7     289.8     293.0     297.4     300.7     305.5     318.9     322.8     330.5
==========  ========  ========  ========  ========  ========  ========  ========  ========  ========

At FF half of the pins lie within 7.1 ps, and a tail of 3,055 pins lies over
205 ps. By clock gate:

========================================  ======  ==============  =======  ==============  =======
Registers                                 Pins    FF range        FF mean  SS range        SS mean
========================================  ======  ==============  =======  ==============  =======
Ungated                                   13,592  185.4 to 216.8  198.0    291.2 to 325.7  303.3
Behind the 69 older gates                 15,893  171.6 to 212.0  188.7    284.7 to 325.6  300.9
Behind the 14 enable gates of freeze 2    1,472   179.0 to 209.5  193.0    289.3 to 330.5  308.4
========================================  ======  ==============  =======  ==============  =======

The 34 macro gates drive no register. The earliest pins at FF are bits of
``stage[2].u_stage.payload_held`` behind the older gate
``stage[2].u_stage.u_capture_gate``, which hangs on the second tree level
with its clock pin at 52.2 ps. The latest are ungated collar registers of
``u_vector_buffer.bank[0]`` (row 2 word 1 and row 3 word 0), at the north
end of the westmost macro column, about 154 um west of the clock port at
(189.7, 212.2) um. The stage into their leaf buffer takes 37 ps over about
33 um of wire, and the leaf drives 27 pins. The two paths share only ``clkbuf_0_clk`` and ``clkbuf_leaf_0_clk``::

  171.6 ps  stage[2].u_stage.payload_held[315]$_DFF_P_/CLK
      at (210.4, 63.9) um, 7 buffer levels, behind stage[2].u_stage.u_capture_gate.u_icg (older)
        clkbuf_0_clk BUFx10_SL 16.5 (190, 210)
        clkbuf_leaf_0_clk BUFx12f_SL 46.6 (173, 119)
        stage[2].u_stage.u_capture_gate.u_icg ICGx1_R 69.3 (168, 114)
        clkbuf_0__033190_ BUFx10_SL 86.1 (168, 113)
        ...
        clkbuf_leaf_21__033190_ BUFx6f_SL 170.6 (201, 65)
  216.8 ps  u_vector_buffer.bank[0].row[2].word[1].u_sram.macro_addr[0]$_DFF_P_/CLK
      at (36.0, 153.8) um, 9 buffer levels, ungated, leaf net clknet_leaf_37_clk
        clkbuf_0_clk BUFx10_SL 16.5 (190, 210)
        clkbuf_leaf_0_clk BUFx12f_SL 46.6 (173, 119)
        clkbuf_leaf_1_clk BUFx12f_SL 73.4 (124, 101)
        ...
        clkbuf_6_5__f_clk BUFx12f_SL 178.3 (36, 125)
        clkbuf_leaf_37_clk BUFx8_SL 215.3 (34, 156)

The spread runs from east to west. The earliest 5% at FF are level stage
registers behind the older capture and slot gates, every one gated, at mean
x of 159 to 224 um, seven to nine levels from the port. The latest 5% are
ungated but for 4, the collar registers of the vector, R-matrix and prior
columns and the ingress, at mean x of 17 to 126 um, nine or ten levels from
the port. The gates hang high in the tree, and their own subtrees are shallower
than the ungated branches that reach the west columns. The 14 enable gates
of freeze 2 set neither end at FF.

At SS the early end is the same kind of register
(``stage[4].u_stage.payload_held`` behind its capture gate, seven levels,
leaves in the south-west at x of 5 to 33 um). The late end is
``u_ingress.rmatrix_wr_data`` behind the freeze 2 gate
``u_ingress.u_rmatrix_gate`` (330.2 to 330.5 ps, eight levels). That gate
hangs below six trunk buffers, with its clock pin at 199.1 ps, and the first
buffer of its subtree at (81, 128) um drives a leaf buffer at (124, 98) um,
47 ps for that stage. It lies 4.8 ps past the latest ungated register.

Not checked
~~~~~~~~~~~

R11's breakdown and clock extremes could not be made without its database,
so the 34.5 ps at FF in R11 is not explained here. The stage table comes from
a one-off listing of the flow's databases, which no project script repeats.
The scripts split the changes at the placed DEF, which was written after the
final DEF, but whose components equal the placement database's by name and
master. Only the late rising arrival in ``func`` was measured. Why the
ungated branch passes three buffers named as leaves of the root's tree
(``clkbuf_leaf_0_clk``, ``clkbuf_leaf_1_clk``, ``clkbuf_leaf_7_clk``) was
not looked into.

Not run
-------

Only seed 1 of the bench ran, as in every sign-off run. The CI measurement
of R22 ran before this run, in its own fresh clone of the same commit. The
breakdown above was measured on R20's files, not on R23's, since the final
DEF is the same. Release 1.1's SLVT share and skew were not broken down,
because its database is not at hand. The release run shared the machine with the
own scripts for its first 40 minutes, which lengthens its times but not its
results.
