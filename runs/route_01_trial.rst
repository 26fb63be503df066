Trial route of the clock-tree database
======================================

Run 9 routed the clock-tree database of run 8 (scan flip-flops swapped but
not stitched) to learn what routing costs and what the routed wires do to
timing, with the global-route repair skipped (SKIP_INCREMENTAL_REPAIR = 1),
global-route layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5 (flow/global_route.tcl), tracks on the cells' grid, 8
threads.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Global route
     - no overflow; Metal2 48.6%, Metal3 46.5%, Metal4 17.7%, Metal5 13.6%
       of derated resources; 4,189,262 um of wire; 3 min 39 s
   * - Antenna repair at global route
     - 146 violations, 47 jumpers and 177 diodes in two rounds, then none
   * - Detailed route
     - 15,333 violations after the first pass, none after the seventh;
       916 s; one more antenna round (10 diodes) and a second route;
       20 min 50 s in all, 4.3 GB
   * - Fill, final report, RCX extraction
     - 2 min 25 s; the flow's own static drop estimate read 0.30% worst

Sign-off timing on the routed trial
-----------------------------------

``signoff run signoff/pmr.toml -D work=<trial> --only slack,clocks,electrical``
(three corners, both modes):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, func, slow
     - -1.771 ns, 174 of 13,766 endpoints, -116.1 ns in all; the worst from
       a scaling lane's select register across the eight lanes
   * - Hold, func
     - -0.180 ns slow, -0.266 ns typical, -0.281 ns fast (241 endpoints)
   * - Slew
     - 105 pins over at the slow corner: the clock-gate enables shared by
       the seven banks (4.6 ns against 2.5), the banks' addresses, read and
       write enables (up to 2.28 ns against the SRAM pins' 0.6)
   * - Capacitance
     - 79 pins over, up to 732 fF against 300 fF (a placement buffer that
       drives the bank column's gate enables)
   * - Fanout
     - one root buffer of a gated clock drives 16 (limit 8)
   * - Clock-pin slew at typical
     - 332 ps against 150 ps on 71 of 6,529 clock pins, all behind the
       gated clocks of two resampler lanes, whose leaf buffers share a
       delay-buffer net about 300 um long (0.68 ns at its far end)

scripts/clock_report.sh with signoff's typical parasitics measured clk_core
insertion from 1.569 to 2.400 ns (skew 0.831 ns) and clk_cfg from 0.720 to
0.869 ns (skew 0.149 ns); utilization 60.9% of the core.

What it decided
---------------

- The long control nets along the bank column were buffered for the
  placement estimate but not for the routed wire. Global route now runs the
  flow's repair (slew, capacitance, fanout, then setup and hold on its own
  wire estimates): in the stitched run 10 it buffered 33 nets, fixed 150
  setup endpoints and added 155 hold buffers.
- The last misses are left to an ECO on extracted wires after detailed
  routing (flow/eco.tcl). On this trial database one round of it fixed all
  96 setup endpoints (worst +0.006 ns on the flow's extraction) and left
  hold short on SRAM address pins, whose hold grows with their slew.
- The clock tree puts the SRAMs and the 130 clock gates on one macro tree
  and balances it against the register tree with delay buffers; that is
  where the slow clock pins and most of the skew come from.
