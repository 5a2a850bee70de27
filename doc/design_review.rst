Tallapoosa-SD design review
===========================

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. Each row is a fault that they
showed with a concrete case, the fix that the specification now carries, and
the test or run that covers it. Bench runs are named by their ``+test``
argument (Tallapoosa-SD testbench).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - One configuration register serves three live windows. A 1,024-vector,
       three-pass window runs 24,576 cycles while the next loads with another
       configuration and a third packet arrives.
     - high
     - Configuration is copied per bank at the window start. Noise scaling and
       clip travel with each vector, and the pass header is copied at the
       pass's first issue.
     - ``windows`` and ``backpressure`` (every LLR and header checked), and
       ``workload`` at full size: three 1,024-vector, three-pass windows
       back to back, each with its own configuration, the third window's
       packet arriving while the first window's passes run (run R14)
   * - DR-02
     - Windows framed only by counting never recover from a clamped length, a
       mid-window reset or a missing R half.
     - high
     - Start flag in the first R half of group 0, framing rules and error
       flags in the interface description.
     - ``framing``, ``reset_traffic``, ``reset_repeat``
   * - DR-03
     - A stale prior stream after a block reset shifts every later prior.
     - high
     - ``pri_first`` and ``pri_tag`` with the restart number. Prior ingress
       discards beats that do not match its target pass.
     - ``reset_traffic`` (stale priors sent after the reset and discarded)
   * - DR-04
     - A registered ``scan_en`` inside a chain drops out of shift.
     - high
     - Static test controls and ``scan_in`` are never registered and are held
       by case analysis.
     - scan shift simulation through all 24 chains of the final netlist
       (``make scan-shift``, runs R09 and R11, the latter with chains stitched
       by clock leaf): every chain shifts its length and inverts, as the
       ``SDFH`` flops' QN outputs give
   * - DR-05
     - A maximum-score sentinel wraps and a path with no parent wins.
     - high
     - Valid bit on every list entry, saturating scores, level 7 expands only
       the root.
     - ``saturate``, and the model against the RTL at K = 8 and K = 16
   * - DR-06
     - The tag gather reads a parent list that already holds a later vector.
     - high
     - Parent histories latched when the vector enters; double-buffered state.
     - ``workload`` against the bit-exact model
   * - DR-07
     - A flattened bitonic merge is about 830 ps at the slow corner.
     - high
     - Rank merge: one comparator level, a decode and a one-hot select.
     - placed timing of the merge loop, +17.8 ps at the slow corner (run R03)
   * - DR-08
     - K = 16 is near 165,000 synthesized cells, over what sign-off fits.
     - high
     - First synthesis counts K = 16 and K = 8; K set by the size rule.
     - cell counts of run R01: 249,714 at K = 16, 124,662 at K = 8; no legal
       K is under 110,000 and K = 8 is chosen. The whole sign-off run at
       122,913 synthesized cells still fits this machine (43 minutes in R05,
       with about 29 GB in use at ``-j 8``, and 46 minutes in R07); the size
       stays over the plan's estimate
   * - DR-09
     - Expanding R into odd multiples at the head adds about 9,600 flops.
     - medium
     - Raw R travels; each stage forms its own multiples.
     - flop count of run R01 (31,754 at K = 8, no multiples at stage boundaries)
   * - DR-10
     - Dropping each level's priors leaves none for the LLR unit.
     - medium
     - All 192 prior bits travel to the LLR unit.
     - ``workload`` passes 2 and 3 against the model's extrinsic values
   * - DR-11
     - Nine prior macros for eight slots in the last pair overflow the core
       height.
     - medium
     - Prior columns by word: word 0 beside the R column, words 1 and 2 in the
       last pair.
     - floorplan check in CI (every macro in its column and orientation)
   * - DR-12
     - K = 24 needs an 8-bit tag and a bitonic clean-up of 24 is undefined.
     - medium
     - Tags are clog2(K) + 3 bits, and the rank merge serves any K.
     - lint at K = 8, 16 and 24 in CI, and ``kother`` at K = 16 and K = 24
   * - DR-13
     - Output budgets charged with clock insertion delay.
     - rejected
     - No change. Port budgets count from the mean clock arrival.
     - port budget items of the timing sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2-1
     - A configuration packet sent between reset and the first start was
       dropped, so window 0 ran with reset values.
     - high
     - Configuration packets are always taken. Only R and vector beats are
       dropped before the first start.
     - ``reset_traffic`` (``reset_post`` opens with a packet)
   * - R2-2
     - A single window followed by silence was never closed, or closing at L
       lost the report of extra vectors.
     - high
     - A window closes at vector L or at a start. Vectors after the close are
       reported as long in the next window's headers.
     - ``single``, ``framing``
   * - R2-3
     - Priors owed from before a block reset carry the same window and pass
       tag as the new window 0.
     - high
     - Restart number in the configuration packet, echoed in the header and
       copied into ``pri_tag``; beats with another restart number are
       discarded.
     - ``reset_traffic``
   * - R2-4
     - With short windows the echo of a pass read a bank register that the
       next window had already overwritten.
     - high
     - The complete header is copied into a four-deep header queue when a
       pass issues its first vector; issue stalls while it is full.
     - ``windows``: its last three windows have eight vectors and one pass
       each, with their own shift, half-step and clip. The third reloads the
       bank of the first about 80 cycles before the first's header leaves the
       output queue, with four passes in flight and three headers queued, and
       every header and LLR is compared. Windows of more passes cannot reach
       the hazard, because a later pass waits for the priors of the pass
       before it.
   * - R2-5
     - The decoder and prior ingress could read the pass number in
       ``pri_tag`` differently and hang pass 2.
     - medium
     - ``pri_tag`` carries the pass number of the header whose LLRs produced
       the priors. Ingress filling pass p+1 accepts pass p.
     - every multi-pass run (the model writes tags from the producing header)

Release 2.0 change review
-------------------------

The changes of release 2.0 (macro clock gates, gated enable registers,
removal of redundant registers, the new outline and placement by the data
flow) were reviewed in the same way by one reader who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-14
     - A macro gate enabled by the flop one stage before the collar's
       chip-enable flop passes the edge before the access and blocks the
       access itself. A single read returns the previous word, every LLR is
       wrong, and in BIST the last access of every March element is dropped,
       so all 34 fail bits set on a good die.
     - high
     - The gate's enable is the collar's own chip-enable flop
       (``macro_ce``, after the BIST mux, before the ``test_mode`` force),
       the value that the macro samples at its next edge.
     - ``workload``, ``bist_pass`` and ``bist_fail`` on the RTL (all ten
       runs pass), and the enable check's count of macro clock edges that
       meet a low chip enable: 90,240 edges in ``workload``, none low. The
       gate-level runs of the bench on both netlists are sign-off's
       ``gatesim`` (run R20).
   * - DR-15
     - Removing redundant registers merges the collar input flops of the
       macros that one access enables together. A macro's gate then takes
       its enable from a flop some 50 um away on another leaf, and the
       macro clock offset can fall to zero against that leaf's skew, so the
       macros' 50 ps input hold needs buffers.
     - medium
     - Every collar keeps its input flops, one set per macro, as copies
       placed on purpose, with the reset copies and the port registers. The
       removal takes only the other census entries.
     - ``make register-census`` (run R16): 1,874 collar input bits and 3
       reset copies marked kept, and on the frozen RTL nothing else to
       remove. The macro clock offset check and the hold buffers by class on
       the new layout (run R20).
   * - DR-16
     - A mutant that holds a macro gate's enable (or its test enable) at 1
       behaves as release 1.1 at the ports, so no run of the locked bench
       can catch it.
     - medium
     - Outside ``shift`` no macro clock edge may meet a low chip enable. The
       enable check counts such edges and fails on any. Sign-off's mutant
       rules set aside a change that only moves an idle RAM's pins; the
       check covers it in the project's own RTL builds.
     - ``make enable-check-gate-bad``: macro 2's gate held open is caught by
       ``workload`` (73,520 edges at a low chip enable), in CI's fault
       group. Since release 2.1 the bench's macro pin check, which reads the
       macro models' pins and so also runs in sign-off's bench, gate-level
       and mutant runs, counts the same 73,520 edges (run R24).
