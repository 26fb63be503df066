Second ECO round with register copies
=====================================

Run 20 took run 19's routed database through a second ECO round with
register duplication (runs/eco_01_register_copies.rst), then
flow/pdn_clean.tcl's first form (overlapping vias only), the final report
and GDS, and scripts/signoff.sh (commit f95463e, with PMR_WORK set to its
work folder).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 19
     - Run 20
   * - Setup, slow corner
     - -1.486 ns, 187 endpoints
     - -3.937 ns, 671 endpoints, from u_back.u_azimuth.read_written to the
       bank clock-gate enables through new buf_1 fanout buffers that drive
       up to 527 fF of routed wire (2.27 ns a stage)
   * - Hold
     - -0.140 ns (shift, since exempted)
     - -0.005 ns, func and shift fast, from a register to its first copy's
       scan input
   * - Clock-pin slew at typical
     - 103.8 ps
     - 1,027 ps on 57 pins: each copy kept its register's leaf clock net
       and sits up to several hundred um away
   * - clk_core skew (slow)
     - 0.702 ns
     - 1.069 ns
   * - Electrical
     - 8 slew and 46 capacitance misses
     - 97 slew and 57 capacitance misses, 3 fanout misses (a split clock
       buffer driving 32)
   * - Antenna
     - pass
     - 3 nets to copies' D pins over the ratio (up to 324 against 200)
   * - DRC
     - 7 (M5.b, TV1.a, TV1.b)
     - 2 (M5.b): the overlapping vias were gone, the stacks' Metal5 pads
       next to the strap stayed
   * - equiv, rtl, gatesim, lvs, grid, ir, routing
     - pass
     - pass, with 56 copied registers
   * - Scan chains and the other own checks
     - all pass
     - 6,585 flip-flops in chains of 816 to 847, traced; scan shift, reset
       of the final netlist, clock report and TopMetal2 pass

What it decided: register duplication stays off until copies get their own
leaf clock (the far-sink split ran only after the tree, not in the ECO) and
the ECO's repair stops choosing weak buffers for nets it cannot yet see
routed; make eco runs one round, as in run 19. flow/pdn_clean.tcl also
removes a rail stack whose Metal5 pad stays closer to a strap than 0.21 um
(19 shapes on run 19's database; checked in run 21).
