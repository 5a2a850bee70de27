R19: RTL freeze 2 and its outline
=================================

The RTL of commit ``67afb5a`` holds the three RTL changes of release 2.0: a
clock gate on every macro (``952d941``), gated enable registers
(``dce6124``) and the removal of redundant registers (``67afb5a``), each
with its report in R16. This run synthesized it at K = 8, placed it in the
outline of release 1.1 and built the clock tree with its repair, to measure
it against the period before the outline was set. The RTL was frozen at
``67afb5a`` and the outline set in ``54b4576``.

Checks of the frozen RTL, all on ``67afb5a``: lint at K = 8, 16 and 24, the
bench's ten runs (``BENCH PASS`` each, 7.999 cycles per vector, BIST 5,127
cycles, no enable-check violation), the four-state runs, the bench at K = 16
and K = 24, ``make enable-check-bad``, and equivalence of the synthesized
netlist with the RTL (``Verdict: EQUIVALENT (exit 0)``, 171 s).

===============================  ==============  ==============
Figure                           Release 1.1     Freeze 2
===============================  ==============  ==============
synthesized cells                122,913         117,336
flops                            31,802          30,957
clock gates                      69              117
SLVT share                       16.8%           19.0%
synthesis estimate               met by 1 ps     missed by 57 ps
placed cells, taps and macros    (n/a)           42,742 um2
utilization in 1.1's core        (n/a)           62.0%
worst setup before repair        -477.0 ps       -338.0 ps
total negative slack before      -551.5 ns       -525.7 ns
worst setup after the tree       -1.2 ps         -1.6 ps
cells added by that repair       4,984           6,105
hold buffers after the tree      3,180           3,311
insertion, slow corner           248.7-329.9 ps  251.9-329.4 ps
insertion, fast corner           134.0-183.9 ps  133.0-179.6 ps
macro clock offset, slow         27.4-61.2 ps    40.4-58.7 ps
macro clock offset, fast         14.9-38.0 ps    25.2-34.6 ps
===============================  ==============  ==============

Release 1.1's figures before repair are those of its placement rebuilt at 4
threads (run R18); its tree figures are from the flow of R15. Slacks are
``func`` at the slow corner with estimated wires, and the tree figures with
the macro offset come from the tree step's own report (``clock_tree.rpt``).
Synthesis ran at 4 threads, placement at 4 and the tree at 8.

The synthesis estimate now misses the clock by 57 ps (FLOW-040), on an
expansion lane's path from ``distance_residual`` to ``child_score`` in level
2. Synthesis chose its effort-2 build here, where release 1.1 took the
effort-3 build (FLOW-047). Placement and the repair after the tree recover
it: the worst setup slack after the tree is -1.6 ps, 0.2% of the period,
against -1.2 ps for release 1.1 at the same step, so the RTL was frozen.

The outline follows from the placed area. 42,742 um2 at 66% needs 64,761 um2
of core. At 3:2 on the row (0.27 um) and site (0.054 um) grid that is
311.85 x 207.90 um, 770 rows of 5,775 sites, 64,834 um2 of core (65.9%), with
the same 2.16 um margin: a die of 316.17 x 212.22 um, 67,097.6 um2, 5.9%
smaller than release 1.1's 71,272 um2. The tallest macro column (four
256x64 macros above the 20 um band, 4.32 um apart) reaches 200.96 um, and
203 um with its halo, under the core's 207.90 um. The macro arrangement,
pin edges, grid and chain count are unchanged.

The locked die-area goal still holds release 1.1's outline (71,271 to
71,273 um2), so ``signoff/pending`` lists ``tallapoosa_sd:goals:die_area_um2``
with the new figure until the goal is renewed.

Not run here: routing, sign-off and the gate-level runs of the frozen RTL
(run R20 takes it through them at the new outline).
