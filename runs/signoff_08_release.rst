Release 1.4 runs (runs 74 to 79)
================================

Release 1.4 builds release 1.3's function from the RTL, with spare cells
(runs/spares_01_clusters.rst) and SRAM pin buffers
(runs/sram_pins_01_buffers.rst). These are the whole runs toward it, all
``make signoff`` in clones on this machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Reached
     - Result
   * - 74
     - main at a733559 (release 1.3's RTL, no spares), 4 threads
     - detailed route, stopped
     - global-route repair met its 0.2 ns margin; a baseline, stopped to
       free the machine once the spare stage ran
   * - 75
     - working copy with the first spare stage
     - floorplan, stopped
     - replaced by the reviewed stage (doc/design_review.rst, P1 to P11)
   * - 76
     - working copy of 0287424, 8 threads
     - limits stage, then the metal trial's first attempts
     - stopped in ECO round 1 with GRT-0013; fixed and resumed; setup
       +0.093 ns, hold +0.033 ns, no electrical miss
   * - 77
     - clean clone of 10bef50
     - detailed route, stopped
     - would have met the same GRT-0013
   * - 78
     - clean clone of 3ffcbca, 7 threads
     - sign-off
     - as run 76 in every stage; sign-off's grid check fails on the
       spares' supply pins
   * - 79
     - clean clone of 6f62b17, 8 threads
     - running
     - the release run if it passes

ECO round 1 and GRT-0013
------------------------

Run 76's first ECO round stopped in the repair on global-route estimates::

   [ERROR GRT-0013] Net net22636 is not present in FastRouteCore structures
     when trying to merge with net net23234
   Error: eco.tcl, 169 GRT-0013

The repair's first move removes buffers; removing fanout23244 (a
sg13g2_buf_2 between net22636 and net23234, which feeds eight clock-gate
enables and 16 antenna diodes) merges the two nets, and the incremental
global router had no structures for one of them. The repair now runs with
``-skip_buffer_removal`` (3ffcbca). With it the round repaired 55 setup
endpoints, from -0.997 ns on sign-off's extraction to +0.353 ns on its own
estimate, and routed.

ECO rounds
----------

.. list-table:: Sign-off's slack before each round and after the last (run 78; run 76 the same)
   :header-rows: 1

   * - State
     - Setup, slow
     - Hold, fast
     - Worst
   * - Routed block
     - -0.997 ns (23 endpoints)
     - -0.059 ns
     - bank 2's sum[30] to lane 5's product_sum[21]
   * - After round 1
     - +0.014 ns
     - -0.156 ns
     - hold from bank 2's port_column[1] to port_valid (SCD), whose
       register-tree leaf arrives 0.32 ns after the launching gated branch
   * - After round 2 (kept)
     - +0.096 ns
     - +0.046 ns
     -
   * - After the limits stage
     - +0.093 ns
     - +0.033 ns
     - setup lane 1's shift[1] to window[1]; hold bank 6's sum[4] to
       A_DIN[4]; 6 electrical misses fixed, none left

Typical and fast setup read +1.300 and +1.662 ns.

Sign-off findings
-----------------

Two faults of the project's own stage stopped sign-off checks. Both were
found on run 76's block with ``signoff run --only`` before run 78 reached
its sign-off:

- The tie nets took their tie cells' names, so the final netlist's reading
  in the structure check stopped (``Cannot add cell `\spare_00_tiehi_0'
  because a signal with the same name was already created``). Fixed in
  b3ec9e0, before run 78.
- The spare stage made its gates, buffers, diodes and tie cells
  dont_touch before their supplies were connected, and global_connect
  leaves dont_touch cells alone::

     FAIL  grid  6 of 7 items passed
           fail pins: 1806 supply pins are on no net of their kind (global_connect
           ties cells that were added late): spare_41_dlygate4sd3_1_0/VDD, ...

  CI's placement report found the same on 11c17d9. Run 78 was already
  past placement; commit 6f62b17 connects the supplies before dont_touch,
  and run 79 builds it.
