Clock-pin slew and the split of far-off sinks
=============================================

Sign-off holds every register clock pin to 150 ps of slew at the typical
corner. The routed trial (runs/route_01_trial.rst) had 71 pins over, up to
332 ps. On the clock-tree database of the stitched run, the leaf nets of
those pins spanned 380 to 570 um: the tree builder gives small gated nets
and some register clusters one leaf buffer for sinks far apart (for
example the clk_cfg reset synchronizer, whose leaf net ran from y = 21 um
to y = 590 um).

Runs 11 to 17 built the tree again on the same placed database (3_place of
the stitched run, rebuilt bit for bit: the baseline gave the same 1,358
hold buffers), one thread each, and measured with scripts/clock_report.sh
on placement wires at the typical corner, func mode:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree settings
     - Hold buffers
     - Setup / hold after repair (ns)
     - clk_core skew (ns)
     - Clock pins over 150 / 120 ps
   * - 11
     - stock: clusters of 8, buffers every 100 um
     - 1,358
     - +0.04 / +0.05
     - 0.436
     - 32 / 74
   * - 12
     - as 11, -no_insertion_delay
     - 606
     - +0.03 / +0.05
     - 0.989
     - 53 / -
   * - 13
     - as 12, buffers every 60 um, cluster diameter 50 um
     - 624
     - +0.03 / +0.05
     - 0.991
     - 53 / -
   * - 14
     - as 11, repair_clock_nets -max_wire_length 150 after the tree
     - 99
     - -0.03 / -1.70
     - -
     - -
   * - 15
     - as 11, flow/clock_split.tcl at 100 um (leaf sinks only)
     - 1,446
     - +0.02 / +0.05
     - 0.627
     - 0 / 0
   * - 16
     - as 11, flow/clock_split.tcl at 70 um
     - 1,500
     - +0.03 / +0.05
     - 0.627
     - 0 / 0
   * - 17
     - as 12, flow/clock_split.tcl at 100 um
     - 524
     - +0.02 / +0.05
     - 1.257
     - 0 / 0

Run 14's wire repair broke the tree's balance (hold -1.70 ns after repair)
and was dropped. The sink diameter of run 13 changed nothing: the slow
leaves are not clusters the builder formed. Run 17 needs the fewest hold
buffers, but the SRAM clocks then arrive 1.26 ns apart from the latest
registers, and sign-off also holds the registers on port paths to 300 ps of
the mean arrival.

Decision: flow/clock_split.tcl at 100 um after the stock tree (run 15), in
flow/post_cts.tcl ahead of timing repair. It gave 468 buffers to 926 sinks
on 359 leaf nets, cost 88 hold buffers and 0.19 ns of skew, and left no
clock pin over 120 ps, which leaves room for the routed wires (the trial's
worst pin read 280 ps on placement wires and 332 ps routed).
