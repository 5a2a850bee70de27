R01: first synthesis at K = 16 and K = 8
========================================

The full RTL was synthesized at the slow corner with LVT, RVT and SLVT cells,
registers kept and flops without a scan twin barred (``make count K=16``,
``make synth``), from the RTL of commit ``092363f``.

=====  ========  =======  ===========  ==========  ===================
K      Cells     Flops    Clock gates  SLVT share  Estimate vs 714 ps
=====  ========  =======  ===========  ==========  ===================
16     249,714   44,054   69           19.8%       missed by 23 ps
8      124,662   31,754   69           17.4%       met by 5 ps
=====  ========  =======  ===========  ==========  ===================

The plan's size rule takes the legal K nearest 85,000 cells among those under
the 110,000 synthesized cells that sign-off fits on this machine. Neither legal
value is under 110,000. K = 8 is the smallest legal value and is chosen; K = 24
would be larger still. The planned size is therefore corrected to about
123,000 cells at K = 8, against the plan's estimate of 75,000.

The excess is in the level stages, about 10,200 to 12,500 cells and 2,240 to
2,530 flops each against a budget of 5,000 to 7,000 cells and 1,200 flops.
Two payload copies per stage carry all 192 prior bits (about 760 flops a
stage on average), the lane takes about 3,500 cells, the sorter 2,200 and the
merge 1,900. Flops are 25% of the cells, not the third the plan expected. The
raw R travels (DR-09), so no stage boundary carries the odd multiples.

What failed or was not checked: the count is over the machine's stated
sign-off fit, so a whole sign-off run at this size may run out of memory. That
risk is open. The way to shrink the stages that the run points to, carrying
the priors outside the stage chain, changes the architecture and needs its own
review, so it was not made here.
