R05: first routed design and first whole sign-off run
=====================================================

RTL of commit ``95c97fa``, K = 8, with 4.32 um between stacked macros. The
flow ran from synthesis to GDS in under 4 minutes at 8 threads; the router
converged to 0 violations. ``signoff run signoff/tallapoosa_sd.toml`` took
43 minutes at ``-j 8`` and about 29 GB.

The verdict was SIGNOFF FAIL, with 24 checks passed. All 54 slack items passed
in ``func``, ``bist`` and ``shift`` at SS, TT and FF (setup +13.4 ps, hold
+2.7 ps), as did clocks, electrical, IR (2.0% VDD, 1.97% VSS), gate-level
simulation of every bench run (BIST included) on both netlists, equivalence,
LVS, coverage and mutants. The failures::

  FAIL  structure    fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": qr_data[112] ...
  FAIL  crossings    fail unlisted/bist: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage1 (clk)
  FAIL  rtl          fail registers: 398 of 31779 registers' next states differ from the RTL: stage[2].u_stage.decided.cancel.u_interference.base[10] ...
  FAIL  drc          fail rule/M7.W.2: 251 of 'Max. horizontal width of M7 : 640nm' at (286.96, 13.47) ...
                     fail rule/V6.S.1-2-3: 2627 of 'Min. spacing between V6 : 45nm' at (286.48, 13.59) ...
  ERROR record       runs/signoff.csv has no row for tallapoosa_sd

Diagnosis and fixes (R06):

- ``qr_data[123:112]`` is reserved in every beat type, as the interface
  says; it is listed under ``[[allow]]`` with that reason.
- The reset crossing was declared for ``func`` only; ``bist`` runs the same
  synchronizer, so the entry now names both modes.
- In the RTL check, synthesis joins each lane's complementary negate flags in
  the interference unit, and timing repair copies ``distance_residual``
  registers; the equivalence runs prove both netlists, so the two groups are
  listed under ``[[retimed]]``.
- The power grid's via stacks from M6 straight to M9 left M7 pads as wide as
  the 1.6 um M9 strap, and pdngen's V6 arrays put cuts 34 nm apart. The grid
  now has 0.544 um M7 straps under the M9 pairs and joins M6 to M7 with a cut
  pitch of 0.34 by 0.08 um.
- The record is written once the run passes.

The project's own routed report read hold -28.7 ps at the input skid buffers
in this run. That figure was wrong: the report timed the layout without its
extracted parasitics and chose the port budgets' reference register before
any wire was read. The report now reads the SPEF before the SDC, and the same
layout then reads +15.3 ps.

Still open after this run: macro clock offsets of -56 to +69 ps (14 macros
behind their collars) and 70.1% utilization on the old outline.
