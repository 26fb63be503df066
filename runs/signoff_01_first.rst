First whole sign-off of the frozen RTL
======================================

Run 19 is ``make signoff`` in a clean clone on this machine, 8 threads,
from synthesis of the frozen RTL (last RTL change in commit 5a92303) to
GDS, one ECO round and the whole ``signoff run`` with the project's own
checks. It started at commit 8f1ea97 (outline fixed at 54%); the ECO and
sign-off scripts were fixed while it ran, and the clone took those commits
before the step that used them (the ECO from 18e3945, the scan ports'
functional budget from 556f3eb, recording from 8940b6e). Floorplan,
placement, clock tree and routing ran on 8f1ea97's settings, which those
commits did not change. Register duplication (flow/clone_registers.tcl) and
the second ECO round came later and are in run 20.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 54,485 logic cells (111,613 with ABC buffers), 6,529 flip-flops,
       137 clock gates, 8 SRAMs; 872,289 um2 of scan cells without buffers
   * - Outline
     - core 2,092.32 x 1,394.82 um (369 rows, 4,359 sites), die 2,111.52 x
       1,417.50 um; 53.9% at synthesis
   * - Scan
     - 8 chains of 816 to 817, 3 lockup latches
   * - Clock tree
     - stock tree, then 466 buffers for 890 sinks farther than 100 um from
       their leaf buffer on 364 nets; 1,422 hold buffers; +0.05 ns setup and
       hold on placement wires
   * - Global route
     - no overflow (Metal2 51.3%, Metal3 48.2%); repair buffered 26 nets
       and ended at -0.003 ns setup, -0.015 ns hold on its estimates
   * - Detailed route
     - no violation after the antenna rounds
   * - ECO round 1
     - on sign-off's extraction: -1.141 ns setup (111 endpoints), -0.089 ns
       hold, 18 slew, 46 capacitance and 22 fanout misses; repair read
       +0.057 ns on estimated wires; 210 cells new, resized or moved, 423
       nets routed again around the kept wires, none left
   * - Registers duplicated
     - none: every repair ran with gate cloning off or cloned nothing (the
       tables of 4_1_cts, 5_1_grt and 6_0_eco show 0 in their Cloned
       column), and the final database has the 6,529 flip-flops of
       synthesis

Sign-off (``signoff run signoff/pmr.toml --record``)
----------------------------------------------------

24 checks passed: lock, design, size, bench, placement, structure,
antenna, equiv, grid, coverage, parasitics, corners, crossings, macros,
constrained, exceptions, sdc, routing, power, gatesim, rtl, ir, lvs, goals.
Not applicable: frozen, rebuilt, levels, faults.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -1.486 ns at the slow corner, 187 of 13,770 endpoints, from
       u_back.gain[2] to the scaling lanes' product sums (typical +1.234,
       fast +1.599); hold in shift mode -0.075 ns typical and -0.140 ns fast
       on one path, rst_cfg_n to the core reset synchronizer's D pin; func
       hold +0.045 ns fast
   * - electrical
     - 8 slew misses at the slow corner (bank SRAM addresses, up to 0.93 ns
       against 0.60), 46 capacitance misses (up to 353 fF against 300; SRAM
       outputs up to 93 fF against 64 at typical)
   * - drc
     - 7 violations of M5.b, TV1.a and TV1.b at x = 1,744.5 um, where a
       TopMetal1 VSS strap straddles the bank column's east edge and a
       row rail's via stack overlaps an SRAM strap's via array (fixed in
       flow/pdn_clean.tcl for run 20)
   * - clocks
     - every item passed: clock-pin slew 103.8 ps at typical (limit 150),
       clk_core insertion 2.81 ns, skew 0.702 ns, port skew 0.268 ns; the
       check failed only on the pending row written from run 18
   * - record
     - 17 figures written to runs/signoff.csv
   * - mutants
     - 25 of 30 (83.3%), open as before

Figures: 72,977 placed cells, 62.5% utilization, 3.25 m of wire,
436,632 vias, 61.9 mW on the workload (clock 24.5 mW, SRAMs 5.7 mW),
static drop 0.114% (1.37 mV), 6 exceptions covering 12 endpoints.

Own checks (scripts/signoff.sh)
-------------------------------

::

   FAIL  signoff run (both modes, every corner) (1886 s)
   PASS  scan chain structure of the final database (9 s)
   PASS  scan shift of the final netlist (247 s)
   PASS  four-state reset of the final netlist (10 s)
   PASS  clock insertion, skew, slew and utilization (250 s)
   PASS  no TopMetal2 in the GDS (3 s)

scripts/clock_report.sh, func mode, on signoff's parasitics (register,
latch and SRAM clock pins; the worst network slew is at a leaf buffer's
input, not a clock pin)::

   slow  clk_core sinks 6417  insertion min 2.682 mean 2.981 max 3.420 ns  skew 0.738 ns
         clk_core network pins 12575  worst slew 0.456 ns at clkbuf_leaf_26_clk_core/A
         clk_cfg  sinks  123  insertion min 1.141 mean 1.192 max 1.304 ns  skew 0.163 ns
   typ   clk_core sinks 6417  insertion min 1.707 mean 1.934 max 2.201 ns  skew 0.494 ns
   fast  clk_core sinks 6417  insertion min 1.187 mean 1.355 max 1.563 ns  skew 0.377 ns
         clk_cfg  sinks  123  insertion min 0.522 mean 0.552 max 0.603 ns  skew 0.081 ns
   utilization: cells 1,123,092 um2 + macros 701,752 um2 over core 2,918,410 um2 = 62.5%

The SDC sets no clock-path slew limit, so these slews are measured and not
judged here; signoff's clocks check holds the clock pins to 150 ps at the
typical corner and passed.
