R02: first placement at 714 ps
==============================

The K = 8 netlist of R01 was placed at full size (``make place-repair``):
outline 317.196 x 212.76 um, core 312.876 x 208.44 um (3:2), 34 macros in four
facing pairs, scan flops swapped in after the floorplan and 24 chains stitched
by placement. Utilization came out at 66.8%.

Before timing repair the worst setup slack was -327.7 ps (TNS -491 ns), in the
batch sorter of stage 4, where two compare-select nets of fan-out 37 were
still unbuffered. After the flow's timing repair on the placed design it was
-48.0 ps (TNS -4.3 ns), short of the -36 ps (5% of the period) asked of a
placement. The worst paths then were::

  u_output_queue.data_count[4]/D                              -48.00
  stage[6].u_stage...u_interference.base[16]/D                -47.39
  stage[5].u_stage...u_interference.base[16]/D                -35.44
  stage[1].u_stage.u_list_merge.list_valid[7]/D               -34.33
  stage[4].u_stage.lane[0].u_lane.child_score[14]/D           -33.66

Diagnosis:

- ``llr_ready`` arrives 360 ps into the cycle and, after its buffer tree, fed an
  adder that formed the queue count after the send decision.
- The interference sum decoded each parent symbol into a magnitude select
  inside the sum's own cycle (an AND3 of fan-out 16 ahead of the select and
  the carry-save tree).

Fix (commit ``8c3af4e``): the output queue forms both next counts from state
and ``llr_ready`` only selects between them, and the interference unit
registers one-hot magnitudes and signs with the parent symbols. R03 has the
result.

A trial clock tree on this placement built in about a minute and met setup
(+12.4 ps) and hold (+10 ps) after its repair, with 13,228 hold buffers, most
of them on shift paths into scan inputs. That trial is not a result of this
project's clock tree: the macro clock offset and the tree's own settings are
still to be designed.
