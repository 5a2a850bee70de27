R14: the sustained workload over three back-to-back windows
============================================================

Up to release 1.0 the bench's ``workload`` run carried three passes of one
1,024-vector window. Only bank 0 of the vector and R buffers was used at
size, macros 10 to 15 (vector bank 1, rows 1 to 3) were enabled only in
BIST, and no window switch with a full next window was measured. The run now
carries three windows of 1,024 vectors, three passes each, against the
model. The QR beats come as fast as ``qr_ready`` allows, so each window loads
into the other bank while the one before runs, and each window's
configuration packet arrives among the vectors of the window before, so every
window starts with a new configuration (shift 7, 6 and 8, half-step 1, 0 and
1, clip 127, 100 and 90). Decoder backpressure and prior delay are as before.
The first window is the stream of the old case with one configuration beat
added, so the old one-window run was not kept as a run of its own.

The frozen RTL passes it. The run's log (RTL, commit ``67958ad``)::

  [cycle 75572] case workload done: 9225 output beats checked, 9 headers, 3843 QR beats taken, 6144 prior beats sent
  [cycle 75572] workload window 0: 3072 LLR data beats in 24563 cycles, 7.998 cycles per vector
  [cycle 75572] workload window 1: 3072 LLR data beats in 24568 cycles, 8.000 cycles per vector
  [cycle 75572] workload window switch 0 to 1: 8 cycles from the last data beat to the next
  [cycle 75572] workload window 2: 3072 LLR data beats in 24568 cycles, 8.000 cycles per vector
  [cycle 75572] workload window switch 1 to 2: 8 cycles from the last data beat to the next
  [cycle 75572] workload: 3 windows, 9216 LLR data beats from cycle 1456 to 75171
  FIGURE cycles_per_vector 7.999
  enable check: every macro was read and written in functional mode

The block keeps the issue slot across both window switches: the first data
beat of a window follows the last of the window before by exactly eight
cycles. The enable check counts each macro's functional reads and writes:

=========================  ==========  ======  =======
Macros                     Windows     Reads   Writes
=========================  ==========  ======  =======
vector bank 0 (0 to 7)     0 and 2     1,536   512
vector bank 1 (8 to 15)    1           768     256
R bank 0 (16 to 18)        0 and 2     6,144   256
R bank 1 (19 to 21)        1           3,072   128
prior (22 to 33)           all three   1,536   1,536
=========================  ==========  ======  =======

With the bank term of bank 0 row 1's read enable stuck at 1 (``make
enable-check-bad``), the run still gets every beat right but fails on 1,536
enable violations, the first at cycle 27,933 on a read of bank 1 vector 256.

The bench's first build of the longer run was stopped after 30 minutes in one
C++ file of 67 MB: the enable check's report, which now prints every macro's
counts, was inlined at each of the bench's many ends of a run. The report now
runs in one process of the check, and the build takes under four minutes.

Sign-off on the signed-off layout
---------------------------------

``signoff run signoff/tallapoosa_sd.toml --only bench,gatesim,power --record
-j 8`` ran on the layout of R11 (the same as release 1.0's), with the bench
of commit ``d13b0e4``::

  PASS  bench        13 of 13 items passed, 263 s
  PASS  gatesim      20 of 20 items passed, 711 s
  PASS  power        3 of 3 items passed, 1214 s
  N/A   record       3 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_vector=7.999 bench_bist_cycles=5127 power_mw=297.26

====================================  ================  ================
Figure                                R11 (one window)  R14 (three)
====================================  ================  ================
cycles per vector                     7.998             7.999
``workload`` run, RTL, sign-off       1.3 s             4.2 s
``workload`` run, final netlist       32 to 34 s        107 to 109 s
power (workload, TT)                  296.5 mW          297.3 mW
====================================  ================  ================

Power rose by 0.7 mW (0.24%), within the record check's 2%, and
``runs/signoff.csv`` was written again with the new bench and power figures.
The gate-level runs pass from all four starts on both netlists, and the power
run took 20 minutes, so the power window was not limited. Coverage, mutants,
timing and the layout checks were not run here; the release run R15 ran them.
