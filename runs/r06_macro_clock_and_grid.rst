R06: macro clock offset for all 34 macros, grid through M7
==========================================================

RTL of commit ``95c97fa``, K = 8, outline of R05 (core 312.876 x 208.44 um),
flow of commit ``119f5c3``.

In R05 the 14 macros of vector bank 1 and the north slots of the other
columns were clocked up to 56 ps behind their collars. Their single buffer
beside the tree driver cost 0.75 ps for every um of wire to the 25 fF macro
pin, and no tree net within 80 um was early enough. Each macro clock now has
a tap buffer beside an early tree net and a driver beside the macro, nets up
to 300 um away count, and one tree net may carry three taps. ``clk`` enters
at 60% of the north edge, the west end of the stage region, as the plan
asks, 30 um further west than before.

==============================  ===================  ===============
Figure                          R05                  R06
==============================  ===================  ===============
macro offset, slow (estimated)  -56.4 to +69.2 ps    +38.0 to +75.1 ps
macro offset, slow (extracted)  (not measured)       +44.4 to +91.6 ps
hold buffers after the tree     15,008               11,982
register skew, slow             (not measured)       41.0 ps
routed setup, func slow         +13.4 ps (sign-off)  +4.5 ps (own report)
routed hold, fast               +2.7 ps (sign-off)   +2.6 ps (own report)
router DRC                      0                    0
utilization, routed             70.1%                69.7%
==============================  ===================  ===============

The ECO stage found no violation on the extracted wires (setup +4.6 ps, hold
+2.8 ps over both corners with the layout SDC) and left the routed design
alone. An earlier version of the stage repaired hold to a 5 ps margin on a
clean design, added 3,889 cells, rerouted 13,869 nets and lost 7 ps of setup
(-6.0 ps, three endpoints), so the stage now runs only on a miss.

The own clock check failed one item: ``u_vector_buffer.bank[1].row[2].word[1]``
is 91.6 ps ahead of its collar, 1.6 ps over the 90 ps bound. The frozen
outline of R07 moved it back inside.

A whole sign-off run on this layout was stopped after 10 minutes, once the
outline was frozen, so that the run of R07 could start; it judged nothing.

The routed design holds 45,456 um2 of cells, taps and macros (69.7% of
65,216 um2). At 66% that needs 68,873 um2 of core, which at 3:2 on the row
and site grid is 321.57 x 214.38 um, the outline frozen in R07.
