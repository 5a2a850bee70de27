R07: the frozen outline
=======================

RTL of commit ``95c97fa``, K = 8, flow of commit ``5de7e76``: core
321.57 x 214.38 um, die 325.89 x 218.70 um, sized from R06 for 66%.

The larger core gave the placer room, and the tree and repair needed less:

===========================  ==================  ==================
Figure                       R06                 R07
===========================  ==================  ==================
utilization, routed          69.7%               65.6%
hold buffers after the tree  11,982              9,614
macro offset, slow           +44.4 to +91.6 ps   +49.6 to +77.6 ps
macro offset, fast           (not measured)      +34.6 to +53.6 ps
register skew, slow / fast   41.0 ps / n.m.      38.5 ps / 33.1 ps
insertion, slow              305.8 to 346.7 ps   285.8 to 324.3 ps
insertion, fast              (not measured)      176.9 to 210.0 ps
global route overflow        (not recorded)      31 gcell edges, none short of tracks
router DRC                   0                   0
===========================  ==================  ==================

The same flow at 4 and at 8 threads gave the same layout and the same
figures.

``signoff run`` (46 minutes, ``-j 8``) passed 27 checks, with setup
+16.4 ps and hold +2.4 ps over all modes and corners, port skew within
20.4 ps of the mean, and DRC, LVS, gate-level BIST and every other bench run
on the final netlist clean. It failed two::

  FAIL  ir           fail drop/VDD: 3.4536 % (at most 3), 24.2 mV at clkbuf_8_7__f_clk (122.256, 173.61)
                     fail drop/VSS: 3.0357 % (at most 3), 21.2 mV at _142669_ (122.283, 104.76)
  ERROR record       runs/signoff.csv has no row for tallapoosa_sd

The drop was 2.0% in R05, with via stacks from every M6 strap straight to M9.
Since R06 the grid reaches M9 through M7 and M8 pairs only every 21.6 um, so
current from each M6 strap runs along the thin 0.544 um M7 straps to the few
M7-to-M8 junctions. The fix (R08) puts M7 pairs every 10.8 um and M8 pairs
every 5.4 um; M8 and M9 carry no signals, so the denser M8 costs nothing.
The record is written by the next run with ``--record``.
