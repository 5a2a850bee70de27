R11: scan chains ordered by clock leaf
======================================

The layout of R10 carried 15,503 hold buffers, against 122,913 synthesized
cells. ``scripts/hold_buffers.tcl`` sorted them by the path that each string
of buffers delays:

==================  =======  =======
Class               R10      R11
==================  =======  =======
scan hops           11,536   945
register copies     2,287    3,924
macro collars       4        1
ports               72       101
other logic         1,604    1,734
total               15,503   6,705
==================  =======  =======

A census of every shift hop of R10 showed the cause. Of the 14,241 hops
between two flops on the same clock leaf net, 93 had a hold buffer. Of the
16,951 hops between two leaves, 9,415 had one or more (11,351 buffers). The
chains were stitched by place after global placement, before the tree
existed, so about half of all hops crossed a leaf, and every such hop saw the
skew of the two leaves (up to 33 ps at FF) against a clock-to-output of about
35 ps, the SI hold time, 8 ps of uncertainty and the flow's 10 ps hold margin.

The fix is ``flow/scan_restitch.tcl``, sourced after the tree is built and
before its repair. It takes the SI pins off, cuts the 1,406 leaves into 24
runs by x with exact lengths (a leaf at a cut is split), orders each run north
along its west half and south along its east half with each leaf's flops
together, and stitches again between the same port buffers. 1,405 of 31,802
hops now cross a leaf. Chain lengths stay 1,325 to 1,326, with both ends at
the south edge.

The flow ran from the tree on at 8 threads (commit ``468a362``), and
``signoff run signoff/tallapoosa_sd.toml -j 8 --record`` took 52 minutes 58
and gave SIGNOFF PASS. It wrote ``runs/signoff.csv`` again.

==============================  ===================  ===================
Figure                          R10                  R11
==============================  ===================  ===================
hold buffers after the tree     11,219               3,180
hold buffers after routing      4,284                3,526
logic cells, routed             145,679              136,932
logic cell area                 23,174 um2           22,500 um2
utilization, routed             65.7%                64.8%
setup, worst mode and corner    +14.9 ps (func, SS)  +9.9 ps (func, SS)
hold, worst mode and corner     +6.2 ps (FF)         +7.7 ps (FF)
port skew, SS                   17.5 ps              16.6 ps (limit 35.7)
static drop VDD / VSS           1.51% / 1.93%        1.53% / 1.88%
power (workload, TT)            296.2 mW             296.5 mW
wire length                     1.0477 m             1.1024 m
global route overflow           20 edges             61 edges (none short)
router DRC                      0                    0
==============================  ===================  ===================

The count fell by 8,798 buffers, but the workload power did not fall. The
combinational power fell by 0.46 mW, which is the share that the removed
buffers took in the workload, and the sequential power rose by 0.69 mW with
the longer wires that the scan outputs now drive: the mean shift hop grew
from 0.49 to 0.98 um centre to centre, and the total wire by 5.2%. A leaf's
flops are ordered by y alone, so a hop can cross its leaf's width; a shorter
order inside each leaf is the next step, and was not run. The register
copies, now the largest class, are payload registers whose launching and
capturing leaves sit on different clock gates; they were not taken up.

Worst paths of the signed-off layout
------------------------------------

Setup at SS, ``func`` and ``bist`` (the same path in both modes), +9.9 ps::

  u_prior_buffer.row[3].word[2].u_sram.expect_even$_DFF_P_/CLK   0.3291
  .../expect_even$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)                0.3914
  load_slew33736/Y (BUFx2, fanout 9)                             0.4342
  rebuffer36787/Y (BUFx2, fanout 25)                             0.5106
  _183762_/Y (XOR2x2) _183763_/Y (AO221x1)                       0.6221
  _183768_/Y _183777_/Y _183813_/Y (OR5x1, three levels)         0.7954
  load_slew33945/Y (BUFx3, 24 fF of wire)                        0.8479
  _183814_/Y (AO32x1) to .../fail$_DFFE_PP_/D                    0.9509
  required 0.9608, slack 0.0099 ns

It is the BIST compare of one prior collar: the expected-data flop fans out
to the 64 bit compares, whose OR tree reaches across the macro's pin edge to
the sticky fail flop. The first change would be to register the compare one
stage earlier (per byte), since a fail bit that sets one cycle later costs
the BIST nothing; that is an RTL change, and the RTL is frozen.

Hold at FF, ``func`` (and ``bist``), +7.7 ps::

  reference stage[7].u_stage.out_payload[127]$_DFF_P_/CLK       0.1819
  qr_data[34] (input external delay 0)                           0.1842
  input728/Y (BUFx2_ASAP7_75t_L) _177333_/Y (AO32x1)             0.2315
  u_ingress.u_skid.skid_data[34]$_DFFE_PP_/D                     0.2318
  capture clock 0.2151, uncertainty 0.008, hold 0.001            0.2240
  slack 0.0077 ns

The port budget counts from the mean register clock arrival, and the ingress
skid registers are clocked 33 ps after the reference. The first change would
be to hang the port registers on leaves near the mean arrival, or to place a
delay cell at each ``qr_`` input, before hold repair inserts buffers.

Shift (``shift``): the worst setup item at SS is ``rst_n`` into its
synchronizer, +317 ps under its 400 ps maximum delay; the worst path of the
5 ns clock is +3.20 ns (``scan_in[5]`` through its port buffer and four hold
buffers to the first flop of chain 5). The worst hold of the mode at FF is the
``qr_data[34]`` port above; the worst shift hop is +9.1 ps::

  stage[5].u_stage.lane[0].u_lane.child_score[75]$_DFF_P_/CLK    0.1817
  .../child_score[75]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)           0.2075
  stage[5].u_stage.lane[0].u_lane.child_score[102]$_DFF_P_/SI    0.2076
  capture clock 0.2098, uncertainty 0.008, pessimism -0.0262, hold 0.0069   0.1985
  slack 0.0091 ns

A hop with no buffer between two leaves of one subtree: the capture leaf is
28 ps later, and the common clock path returns 26 ps. The repair saw it above
its 10 ps margin on estimated wires. The shift clock leaves over 3 ns of
setup on every hop, so the first change would be a delay cell on each hop
that crosses leaves, which costs shift timing nothing.

Lines of the sign-off report (notes left out)::

  PASS  slack        54 of 54 items passed, 1268 s
  PASS  power        3 of 3 items passed, 2108 s
  PASS  gatesim      20 of 20 items passed, 2322 s
  PASS  ir           2 of 2 items passed, 2595 s
  PASS  routing      6 of 6 items passed, 2831 s
  PASS  drc          3 of 3 items passed, 2965 s
  PASS  mutants      2 of 2 items passed, 3004 s
  PASS  rtl          7 of 7 items passed, 3178 s
  figures: bench_cycles_per_vector=7.998 bench_bist_cycles=5127 synth_cells=1.2291e+05 die_area_um2=71272 core_area_um2=68938 cell_area_um2=22500 wire_length_um=1.1024e+06 power_mw=296.54 period_ns=0.714 setup_slack_ns=0.009858 hold_slack_ns=0.00773 timed_endpoints=1.9846e+05 exceptions=3 excepted_endpoints=12 max_delays_ns=0.4
  SIGNOFF PASS tallapoosa_sd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The hand-off views were not yet listed for comparison in this run (rebuilt
not applicable); they were written from this layout and committed after it.
The own scripts on the same layout passed: the layout check (utilization
64.8%, SLVT 15.7%, 24 chains of 1,325 to 1,326), the clock check (skew 32.4
and 34.5 ps, insertion 308.5 to 340.9 ps at SS and 188.8 to 223.2 ps at FF,
macro offset 33.7 to 69.6 ps), the routed gate, the four-state runs and the
scan shift through all 24 chains of the final netlist. The synthesized
netlist was proved equal to the RTL. The final netlist, compared with the
RTL's reference directly with free registers from eight cycles of reset as
before, gave no answer within the 1,800 s budget (exit 2: no relation found
between the registers; R10's netlist took 2 minutes). It is now proved
against the synthesized netlist register by register, with ``scan_en`` held
low and the control rule off, in under a minute, and a swapped gate in it is
found (``make equivalence-final-bad``). Sign-off's own equivalence check had
proved the same 31,802 registers equal to the synthesized netlist.
