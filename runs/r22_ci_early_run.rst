R22: the early run's time in CI
===============================

In the fresh-clone CI run of R21 (commit ``5990ab6``), sign-off's early run
on the placed DEF took 1,692 s for its exceptions, constrained and sdc
checks, against 505 s for the whole early run with release 1.1's RTL, and
its lane set CI at 32 minutes 15. This run found the cause in the early
run's own logs and fixed it in CI's thread allocation.

The early run opens one timer session for each mode and corner (nine in all)
and then one audit session for each mode (three), each with ``-threads 1``
(``timing/MODE/CORNER/sta.log.cmd`` and ``audit.log.cmd``). The three checks
report the time at which the last of these ends, so they grow together. Both
RTLs were run at ``-j 8`` on their placed DEFs on this machine, release 1.1's
placement rebuilt at ``9efdc79`` with ``make place`` at 4 threads:

==========================================  ==================  ==================
Early run at ``-j 8``                       Release 1.1         RTL freeze 2
==========================================  ==================  ==================
Placed DEF                                  ``9efdc79``         R20's (``f476823``)
Timer sessions, each                        120 to 157 s        161 to 185 s
Audit sessions, each                        278 to 291 s        314 to 320 s
Whole early run                             573 s               677 s
Timed endpoints                             198,460             194,080
Exceptions, excepted endpoints              3, 12               3, 12
Effective SDC of each session               183,735 bytes       183,735 bytes
Timed lines of the ``func`` audit           66,118              64,659
==========================================  ==================  ==================

The freeze-2 run went first, beside simulations on up to eight threads; the
release 1.1 run followed with less beside it. An earlier early run of the
same freeze-2 placement, four sessions at a time, took 120 to 144 s a timer session and 272 to
277 s an audit session, as fast as release 1.1's. No check grew and no
constraint matches more objects: the constraints are those of release 1.0,
the sessions are the same twelve, and the freeze-2 design has fewer timed
endpoints. The cause is the thread count. Release 1.1's CI ran the early
run at ``-j 8`` after the layout, while the four-group CI of release 2.0
(``1e150db``) gave it two threads beside the clock tree and routing, so
the nine timer sessions ran in five rounds and the three audits one after
another: about 26 minutes of sessions, 28 with the load beside them.

The constraints stay as they are. CI now gives the early lane four threads
(``66e7712``), which runs the timer sessions in three rounds and the audits
in two, about 16 minutes, inside the layout lane beside it. The check is run
as before, with nothing dropped or narrowed.

A fresh clone of ``0ad8f0b`` then ran ``.ci/run`` with an empty home and
nothing else on the machine, and passed in 28 minutes 1 (1,681 s):

=============================================  ==============  ==============
CI group or lane                               R21 (2 threads  R22 (4 threads
                                               early)          early)
=============================================  ==============  ==============
Bench group (2 threads)                        1,416 s         1,343 s
Fault group (2 threads)                        1,680 s         1,551 s
Function group (2 threads)                     1,656 s         1,677 s
Layout group                                   1,931 s         1,661 s
  early lane after placement                   1,713 s         1,015 s
  early run's checks                           1,692 s         996 s
  tree, routing, GDS and final checks          1,439 s         1,430 s
  scan shift build and run                     1,141 s         1,063 s
Whole run                                      1,935 s         1,681 s
=============================================  ==============  ==============

CI is now set by the function group, sign-off's ``--only
lock,design,bench,mutants,coverage`` on two threads, whose mutant check ends
at 1,674 s. The layout group follows 16 s behind it. The nominal threads
are 18 on 15 cores while the tree and routing run beside the early run (about
five minutes); after that the scan shift build keeps about one thread of its
lane busy.
