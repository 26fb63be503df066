Whole sign-off of the first stitched block
==========================================

Run 18 is the first whole ``signoff run`` on a routed GDS: the stitched
block of run 10 (global-route repair, stock clock tree, outline 2,103.84 x
1,402.38 um), after one round of an earlier form of the ECO that removed
every wire and routed the whole block again. It ran in the work tree at
6 threads, before the outline was fixed at RTL freeze; the record of the
release candidate is runs/signoff_01_first.rst.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, size, coverage, constrained, exceptions, goals
     - pass
   * - gatesim, equiv, rtl, crossings, placement, macros, grid, routing,
       antenna, power, ir, drc, lvs, corners, parasitics
     - every item passed; the check failed only on the pending rows written
       before there was a layout, which were then removed
   * - structure
     - two constant outputs (bit 0 of BRESP and RRESP) and four unread
       inputs (the byte offsets of the word addresses), since listed under
       [[allow]]
   * - sdc
     - the scan ports in functional mode had no [[timing.port]] entry and a
       zero budget, since given 30% of the period
   * - slack
     - setup -1.260 ns at the slow corner on 286 endpoints, from the scaling
       lanes' select and gain registers; hold -0.015 ns in shift mode at the
       fast corner (rst_cfg_n to the core reset synchronizer)
   * - electrical
     - 50 slew and 30 capacitance misses at the slow corner, one clock
       buffer driving 16
   * - clocks
     - 54 clock pins over 150 ps at the typical corner (stock tree)
   * - mutants
     - 25 of 30 (83.3%), as before
   * - record
     - runs/signoff.csv did not exist

Figures: 72,498 placed cells, 61.5% utilization, 3.20 m of wire, no
router violation, no DRC violation (1,822 s for the decks), 61.1 mW on the
workload, static drop 0.103% (1.24 mV), clk_core insertion 2.71 ns at the
slow corner with 0.515 ns of skew and 0.211 ns of port skew.

What it decided: the whole-route ECO moved the critical wires and undid
the repair (setup from -1.897 to -1.260 ns, but endpoints from 82 to 286);
the ECO now keeps every untouched wire and routes the changed nets along
incremental guides.
