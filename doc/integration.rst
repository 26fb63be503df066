Integration notes
=================

Ruff-PMR is delivered as one flat hard block, ``pmr``, for the on-board
processor's top level. It sits between the azimuth focuser (west) and the
downlink formatter (east), with its control port towards the north. This page
lists what you need to place, connect and time it.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Use
   * - GDS
     - ``make gds``
     - Layout, no TopMetal2 shape
   * - LEF
     - ``make views``
     - Abstract with pins and obstructions on Metal1 to TopMetal1
   * - Liberty, slow and fast
     - ``make views``
     - Timing model at 1.08 V, 125 C and 1.32 V, -40 C, each written in a
       session of its own
   * - Netlist
     - ``make views``
     - Final Verilog netlist with the scan chains
   * - SPEF
     - ``make views``
     - Parasitics of the final layout at each corner
   * - SDC
     - constraints/
     - One file for each mode

Clocks and resets
-----------------

clk_core (137.5 MHz) and clk_cfg (68.75 MHz) must come from one source, with
clk_cfg divided outside the block and edge-aligned with clk_core at the
block's pins. Paths between them are timed as synchronous and have no
synchronizer, so the top level must balance the two clocks at the block's
ports. The block's own trees start at the clock pins on the south edge.

Both resets are asynchronous, active low, and may be asserted and released
at any time. Hold each for at least 4 clk_cfg cycles with both clocks running.
The block synchronizes assertion and release in each domain.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - s_axis_*
     - west
     - 65% of the clk_core period on the input path
   * - m_axis_*
     - east
     - 45% of the clk_core period, 20 fF load
   * - s_axil_*
     - north
     - 50% of the clk_cfg period each way, 20 fF load
   * - clocks, resets, scan
     - south
     - scan ports 10 ns each way at 40 ns in shift mode

The input stream has no flip-flop between the focuser and the block. The
block's input registers sit at its west pins, so the top level owns 65% of the
period for the route.

Latency
-------

The first beat of every matrix leaves exactly 18 core cycles after the input
beat that completes it (16 + P in general, see :doc:`interface`). The
formatter can attach its annotations at that fixed offset.

Power
-----

The supply pins are the TopMetal1 vertical straps (VDD and VSS). TopMetal2 is
left free for the chip's grid. The block's static IR drop budget is part of
the chip's 2% per rail.

Test
----

Scan uses eight chains from scan_in[7:0] to scan_out[7:0] at 25 MHz, with
scan_mode and scan_en high during shift. The SRAMs' BIST ports are tied
inactive inside the wrappers.

The chains are stitched by placement (flow/scan_stitch.tcl): the 6,529
flip-flops are split into eight columns of equal count, so chains hold 816
or 817 flip-flops. In each column the clk_cfg flip-flops come first and the
clk_core ones after them; where a chain passes from clk_cfg to clk_core a
lockup latch (sg13g2_dllrq_1, open while clk_cfg is low) keeps half a
cycle of hold, and adds no shift cycle. Three chains have one. Both clocks
must be driven from the same tester edge during shift. No chain ends on a
reset synchronizer's first stage. The list of chains, cell by cell, is
written with the layout (scan_chains.txt) and traced again in the final
database by scripts/scan_chains.tcl.

In functional mode scan_out carries the Q of each chain's last flip-flop,
which is datapath data without reset: the chip must not read it as a
control signal, and gate-level simulation shows it unknown after reset.
