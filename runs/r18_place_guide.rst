R18: placement guided by the data flow
======================================

In release 1.1 the placer keeps the units near their pins and neighbours by
their connections alone. Level 7 stands in the band north of the macro
columns, the output queue in the middle of the logic region, and the stages
loop round it (specification, section Where the units sit). The plan of
release 2.0 asks for the head against the east face of the macros, the stages
in order east of it, and the LLR unit and output queue at the east edge
beside the ``llr_`` pins, kept only if it closes at least as well as the
placer alone at placement and at global route. This run compares the two on
release 1.1's RTL and outline, the only ones that exist so far.

The guide
---------

``flow/place_guide.tcl`` runs before global placement when the flow is given
``TSD_PLACE_GUIDE=1``. It finds the head, the stages and the LLR unit and
output queue by instance name, and adds to each unit the gates in front of its
registers, each gate to the first unit found behind it. It reads the east face
of the macros (halo included) from the placed macros, the core from the
block and the band of the ``llr_`` pins from the pins. Each unit gets a
column as wide as its cell area needs at one density over the area east of
the macros. The head and the stages take the core's height, in order from
west to east, and the LLR unit and output queue share the band of the
``llr_`` pins at the east edge. Nothing depends on the present outline. In
this outline::

  place_guide.tcl: head       518 named cells and  1853 gates,   415 um2, box (193.92, 2.16) to (196.49, 216.54)
  place_guide.tcl: stage0    2373 named cells and  8093 gates,  1651 um2, box (196.49, 2.16) to (206.72, 216.54)
  ...
  place_guide.tcl: stage7    2399 named cells and  9834 gates,  1917 um2, box (274.36, 2.16) to (286.24, 216.54)
  place_guide.tcl: llr        451 named cells and  2908 gates,   498 um2, box (286.24, 8.74) to (292.96, 107.16)
  place_guide.tcl: output    5105 named cells and  3327 gates,  2280 um2, box (292.96, 8.74) to (323.73, 107.16)
  place_guide.tcl: 11 regions east of 193.92 um, filled to 75%

The regions are ``INCLUSIVE``, but this placer has no region that other cells
may share. Global placement keeps a region's area for its group, and the
legalizer moves every other cell out of it. In a trial on release 1.1's
placement input, 965 of the 967 other cells that global placement had left in
a region's box were moved out of it by legalization. ``flow/place_guide_remove.tcl`` therefore removes the regions
once global placement has used them, so repair, the tree and legalization
are free, and the guide acts only as a fence for its own cells during global
placement.

A first version put only the named cells (registers, clock gates, ties) into
the groups. The regions then took the whole area east of the macros for
9,200 um2 of registers, and 11,873 um2 of gates were spread over the
15,759 um2 left elsewhere. Placed wire grew to 4.51 m against 0.78 m, the
placed slack to -871.6 ps, the tree's repair left -257.3 ps and 950 ns of
TNS after 34,933 buffers, and the first global routes overflowed by 2.9
million tracks. That global route was stopped during its rounds of
congestion repair. The groups now hold the gates too.

Results
-------

Both variants were built in the same checkout with ``NUM_CORES=4``: ``make
place`` and ``make grt`` (global route after the tree and its repair), the
guided one with ``TSD_PLACE_GUIDE=1`` and ``FLOW_BUILD=build/flow_guide``,
and ``make units-placed`` and ``make units-grt`` for the unit figures. The
synthesized netlist equals release 1.1's, and the placer alone gave release
1.1's layout to global route again: each stage's database has the sha1 of
the release run's, made at 8 threads. Slacks are ``func`` at the slow
corner. At placement they are unrepaired, on estimated wires with an ideal
clock. At global route they follow the tree and the flow's repair, on the
global routes' wires with the propagated clock.

====================================  ============================  ============================
Figure                                Placer alone                  Guide
====================================  ============================  ============================
*Placement*
worst setup slack                     -477.0 ps                     -388.1 ps
total negative slack                  -551.5 ns                     -627.5 ns
list merge, worst setup slack         -196.7 ps                     -342.1 ps
``bist``: worst slack, TNS            -477.0 ps, -737.6 ns          -398.2 ps, -735.2 ns
wire, global placement (HPWL)         0.781 m                       1.156 m
*Clock tree step*
setup repair: buffers added, resized  2,602, 84,546 cells           5,029, 104,042 cells
hold buffers inserted                 3,180                         2,825
*Global route*
overflow of the first routes          102,110 tracks, 31,546 edges  120,221 tracks, 41,422 edges
overflow after the router's rounds    66 tracks on 61 edges         610 tracks on 588 edges
overflow after repair                 52 tracks on 49 edges         564 tracks on 548 edges
die area over 100% of capacity        0.2%                          1.0%
wire of the global routes             1.394 m                       1.740 m
repair: cells resized, buffers added  115, 0                        22,629, 656
hold buffers inserted                 3,526                         3,543
worst setup slack, TNS                +1.8 ps, 0                    +8.7 ps, 0
repair and port buffers               12,212 cells                  15,201 cells
read buses' wire                      131.7 mm                      303.1 mm
vector bus, flops to head             22.5 um, 68.3 mm              117.1 um, 177.8 mm
wire from the head to the queue       120.4 mm                      118.1 mm
worst path of a bus into the head     +38.2 ps (prior)              +37.3 ps (vector)
stage 7 into the LLR unit             +11.4 ps                      +18.2 ps
``llr_ready`` into the output queue   +33.1 ps                      +28.4 ps
====================================  ============================  ============================

The read buses' wire counts the nets from the collars' read-data flops to the
head's registers, and the wire from the head to the queue those between
consecutive units (``units_grt.txt``). The worst setup slacks come from
``grt_timing.txt``, the bus, link and port slacks from the unit report.

The guide puts every unit where the plan wants it. 97% of the head's cells
stand against the macros, the stage centroids run from x = 200 to 278 um in
order, 13 to 16 um apart instead of 25 to 95, and the output queue sits
beside the ``llr_`` pins. The picture of the guided design is
``build/flow_guide/results/units_grt.png``, that of the placer alone
``build/flow/results/units_grt.png`` (``units_placed.png`` beside each at
placement). The unit report's share column still measures against the
slices of the specification (the east 35% of the core), which the guide's
columns do not follow, so it reads 0% for the stages. The centroids show the
order.

The placer alone is better, and stays. The guide gains 89 ps of worst slack
at placement and 7 ps at global route, where both variants close, but it
loses on the figures that it was meant to improve. Each stage now stands in a
column 10 to 12 um wide and as tall as the core, so its sorters and lanes
spread over 214 um. Placed wire grows by 48% and TNS by 14%, and the list
merge, the one recurrence, loses 145 ps. With the head at the east face of
the macros, the read multiplexers' long hop comes in front of the head. The
vector bus runs 117 um from its collars instead of 22, and the read buses
take 2.3 times the wire. The shorter hops between the stages save nothing,
because their paths spent only 3 to 6 ps in wire before. Their wire adds up
to the same 118 to 120 mm, and two of them now spend 28 and 35 ps in wire
inside the taller stages. The tree's repair needs twice the buffers, global
routing ends with ten times the overflow (none of it short of real tracks),
and the global routes' wire grows by 25%. In a release that aims at power,
the wire and the buffers count against the guide.

In the outline of RTL freeze 2
------------------------------

Both variants were built again on the frozen RTL (``67afb5a``) in the new
outline (``54b4576``) through global route, the placer alone at 8 threads in
``build/flow`` and the guide at 4 threads in ``build/flow_guide``, both
with the tree settings of that commit (the LVT buffer family, before the
tree fixes of run R20). The guide needed no change for the smaller core.

====================================  ============================  ============================
Figure                                Placer alone                  Guide
====================================  ============================  ============================
*Placement*
worst setup slack                     -360.6 ps                     -640.3 ps
total negative slack                  -525.2 ns                     -697.9 ns
list merge, worst setup slack         -215.7 ps                     -270.4 ps
*Clock tree step*
hold buffers after the tree           6,880                         4,427
macro clock offset, slow corner       14.9 to 80.8 ps               -36.5 to 50.7 ps
*Global route*
overflow of the first routes          107,812 tracks, 33,450 edges  135,643 tracks, 48,653 edges
overflow after repair                 8 tracks on 8 edges           930 tracks on 912 edges
wire of the global routes             1.381 m                       1.716 m
worst setup slack, TNS                +7.3 ps, 0                    -85.1 ps, -134.4 ps
read buses' wire                      143.5 mm                      327.2 mm
vector bus, flops to head             43.6 um, 67.4 mm              140.4 um, 189.9 mm
wire from the head to the queue       112.6 mm                      113.0 mm
====================================  ============================  ============================

The smaller core does not change the verdict. The guide holds the head
against the macros' east face, so the vector bus crosses the macro region
before the head (140 um against 44 um), the read buses take 2.3 times the
wire, and global routing ends with 912 edges over capacity and -85 ps of
setup slack where the placer alone ends with 8 edges and +7.3 ps. The placer
alone stays for the first full pass (run R20). The unit pictures at global
route are ``units_grt.png`` of each build folder; neither was committed.

Not run
-------

No variant was taken past global routing, so there was no detailed route, ECO
stage or sign-off, and only ``func`` at the slow corner was timed. Each
variant is one run of one seed. Its refusals were seen
only in a scratch session on release 1.1's placement input. With the stage
cells renamed it stops on FLW 941, and with one macro moved 100 um east on
FLW 946 (the units would need 130% of the area east of the macros). No other
shape was tried, such as shorter stage columns, a guide for the head alone,
or register-only regions with gaps between them. The first version's global
route was stopped before it ended.
