R26: BIST start after a reset, assertions in shift, and the macro check derate
==============================================================================

Three faults were found in release 2.1 (``59e45bc``): a ``bist_start`` held
high across a reset started a BIST run with no rising edge, every RTL
assertion stayed armed in scan shift, and the macros' 10% derate left out
their setup and hold checks. Two are RTL mends and one a constraint, and
they go into one new layout from synthesis, in the outline of RTL freeze 2.
This run made the mends and their tests and chose the layout. R27 is
``make signoff`` on it.

BIST start held across a reset
------------------------------

``tsd_bist_ctrl`` cleared ``start_seen``, the last value of the synchronized
start, in reset. A start still high then read as a rising edge in the first
cycle after the reset. The new run ``bist_start_held`` starts BIST, holds
``bist_start`` high across a reset of 4 to 8 cycles placed 10 to 3,000
cycles into the run, and requires ``bist_done`` and ``bist_fail`` low for
6,000 cycles and then a run from a new three-cycle pulse. On the old code
(``tests/faults/start_seen_reset.patch``, ``make bist-start-held-bad``)::

  [cycle 7229] FAIL bist_start_held: bist_done 1 bist_fail 000000000 5128 cycles after rst_n rose, with bist_start held high and no new edge

``start_seen`` now takes the start in every cycle, reset included. The run
passes in Verilator and in four states at K = 8, 16 and 24, and its last run
takes 5,127 cycles as ``bist_pass`` does. The other registers whose history a
reset clears were read through (the run's end pipeline, ``running``,
``done``, the synchronizers, which have no reset, the stage and LLR delay
lines, the ingress error history, the output queue's pass order, the prior
target, the skid buffers, the collars' compare and fail bits). In each the
reset value is the one the interface description gives, so none was changed.

Assertions in shift
-------------------

The new run ``shift_entry`` stops the clock five cycles before a pass's
first LLR enters the output queue, 211 cycles after the first beat was
offered at K = 8 (171 at K = 24), idles the stream inputs, raises
``test_mode`` and ``scan_en``, shifts 200 to 400 cycles at 5 ns with random
``scan_in``, leaves shift, resets the block and checks the whole case. At
171 cycles into the K = 8 case no assertion fired, since no pass was about
to start there. With the output queue's two assertions disabled by the reset
alone (``tests/faults/queue_checks_in_shift.patch``, ``make
shift-entry-bad``) the four-state run stops with::

  ERROR: rtl/tsd_output_queue.sv:238: [ProcAssertFail] concurrent assertion failed

All eight assertions of the RTL are now disabled while ``scan_en`` or
``test_mode`` is high. The synthesized netlist is the same with and without
that change (sha256 ``6982a75b``). The bench's drive check, stream monitors
and macro pin check stand aside from shift entry until a reset has acted;
the enable check already exempted shift.

Sign-off's design check takes at most twelve runs::

  FAIL  design       13 of 14 items passed, 14 s
          fail bench/runs: 14 runs (at most 12)

so ``design.json`` keeps the twelve runs of release 2.1, and the two new
runs run in ``make bench``, ``make xcheck`` and ``make kother``, on the RTL
only. ``make kother`` had lost its recipe in ``c406678``, so CI's bench
group had run nothing at K = 16 and 24 since then without failing. It runs
again, with the two new runs at both K.

Macro check derate
------------------

``constraints/common.sdc`` gave the macros ``-cell_delay`` derates only, so
their 50 ps setup and hold checks were not derated. Both are now widened to
55 ps (``-late 1.10 -cell_check`` and ``-early 1.10 -cell_check``; the timer
scales a hold check by the early factor). ``make macro-checks`` reports the
worst setup and hold over the 2,510 macro inputs in every mode at both
corners on the routed SPEF, and fails where a check is not 1.10 times its
Liberty arc. ``make macro-checks-bad`` runs it without the two lines and
must fail (ratio 1.000 in all six sessions).

On release 2.1's layout (final DEF ``1220cbcd79499e65``), in ps:

==============  ===================  ==================  ===============
Mode, corner    Macro setup          Macro hold          Block hold
==============  ===================  ==================  ===============
func, SS        112.7 to 107.7       74.0 to 69.0        13.8 to 13.8
func, FF        381.7 to 376.7       14.9 to 9.9         8.4 to 8.4
bist, SS        112.7 to 107.7       74.0 to 69.0        13.8 to 13.8
bist, FF        381.7 to 376.7       14.9 to 9.9         8.4 to 8.4
shift, SS       4,398.7 to 4,393.7   74.0 to 69.0        13.8 to 13.8
shift, FF       4,667.7 to 4,662.7   14.9 to 9.9         8.4 to 8.4
==============  ===================  ==================  ===============

Nothing failed there. The block's worst setup (11.1 ps at SS) and hold do
not lie at a macro and did not move. The handed-off SDCs carry the four
macro derates.

The layout
----------

The new netlist has 117,325 cells (``start_seen`` lost its reset). The
derate also moves the placement, which is timing driven, even on the old
netlist. Each trial ran synthesis or the tree onwards at 8 threads
(``Hold`` in the table is the hold buffer count of ``scripts/hold_buffers.tcl``,
and ``collar`` those whose string starts at a collar input flop):

================================  ==========  ==========  =======  ============
Trial                             Setup SS    Hold FF     Hold     Of them
                                  (ps)        (ps)        buffers  collar
================================  ==========  ==========  =======  ============
release 2.1                       +11.1 r     +8.4 r      6,364    507
old RTL, derate, aim 50 ps        +4.2 r      +3.7 r      7,271    962
new RTL, derate, aim 50 ps        +10.7 s     +7.6 s      8,030    1,210
new RTL, derate, aim 55 ps        +8.6 s      +9.0 s      7,128    822
new RTL, derate, aim 60 ps        +6.8 r      +5.1 r      7,407    680
================================  ==========  ==========  =======  ============

(r: the project's routed report, s: ``signoff run --only
slack,electrical``.) The census's ``collar`` class counts only buffers that
drive a macro pin, and the collar flops drive theirs through an inverter, so
it gave 0 to 2 in every trial; the column above follows each string back to
its source flop instead.

With the derate, the macros' offset at FF (25 to 40 ps) no longer covers
the 55 ps hold, and the tree's repair put 1,210 buffers behind the collars'
input flops. The flow hangs each macro clock an aim ahead of its collar's
mean arrival on estimated wires, and that aim rose by the derate's 5 ps, to
55 ps (``flow/post_cts.tcl``): 822 collar buffers. 60 ps took 142 fewer,
but the other hold buffers and the slack moved by more than that from trial
to trial, so the aim stays at the derate's figure. The other hold buffers
(5,857 in release 2.1, 6,306 to 6,820 here) follow the placement, which
moves with any change of netlist or constraints.

The layout with the 55 ps aim is kept: final DEF sha256 ``859c2777df117d35``,
overflow 10 gcell edges (16 in release 2.1), 0 router DRC, 132,219 logic
cells of 21,793.0 um2, worst macro hold +13.0 ps at FF and worst macro setup
+114.9 ps at SS. Its 7,128 hold buffers miss the project's release 2.0
target of at most 6,705 (release 1.1's count), by 423.
