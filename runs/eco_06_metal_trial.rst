Metal-only trial on the spare cells (runs 76, 78 and 83)
========================================================

The trial shows that a spare cell can be wired into the block by changing
metal and vias alone. It is not a release. ``make metal-trial`` copies the
finished block's 6_final.odb into a flow variant of its own (metal), runs
flow/metal_eco.tcl with the change tests/cases/metal_trial.tcl, writes the
final report and GDS, and runs ``signoff run signoff/pmr_metal.toml --only
frozen``, whose [frozen] table keeps ports, pins, pin order, outline,
placement and base_layers against the unchanged block.

The change puts the register file cluster's spare buffer spare_00_buf_2_0
between a register file flip-flop and one of its functional loads, which
keeps the function::

   [INFO FLW-0332] Metal change: spare_00_buf_2_0 drives hold23918/A, taken from net
     table_write_data\[11\].
   [INFO FLW-0336] Metal change: 3 nets routed again, no cell changed.

The three nets are the flip-flop's output net, the buffer's new output net
and the tie net that gave up the buffer's input. The script frees the
dont_touch marks of the spare and of those nets for the edit, marks the
spare dont_touch again, removes the three nets' wires and routes them with
the incremental global route and detailed route. It then holds every cell
to its master, place and orientation from before the change, and stops on
a net left without wires or an antenna violation.

Result on run 83's block
------------------------

``make metal-trial NUM_CORES=4`` on run 83's finished block (the release
1.4 block; its 6_final.odb copied at 20:09, md5 equal to the limits
stage's output)::

   [INFO FLW-0332] Metal change: spare_00_buf_2_0 drives hold23937/A, taken from net
     table_write_data\[11\].
   [INFO FLW-0336] Metal change: 3 nets routed again, no cell changed.
   PASS  frozen       6 of 6 items passed, 96 s

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Detailed route
     - 10 min 36 s on 4 threads; 434 violations in the work regions
       first, 2 after the fourth iteration and none after the fifth
   * - Antennas (check_antennas)
     - none
   * - Figures of the frozen check
     - cells added 0, removed 0, resized 0, moved 0; nets rerouted 153;
       ports, pins, pin order, outline, placement and base_layers: 0
       changes

The same trial on the copy of run 81's block with the limits stage of
e63d8e5 (the same final database) gave the same figures.

Result on run 78's block
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Detailed route
     - 14 minutes on 3 threads; the work regions read 464 violations
       first (Metal1 and Metal2 spacing against the kept neighbours) and
       none after four iterations
   * - Antennas (check_antennas)
     - none
   * - signoff run signoff/pmr_metal.toml --only frozen
     - ``PASS frozen 6 of 6 items passed``; ``SIGNOFF PARTIAL pmr-metal``
       (the other checks were not run)
   * - Figures of the frozen check
     - cells added 0, removed 0, resized 0, moved 0; nets rerouted 165

The router rerouted 165 nets, the three touched ones and neighbours that
it moved to clear its violations, all in metal and vias; base_layers found
the same cells in the same places, fill included.

What it took
------------

Two attempts on run 76's block came first. In the first, the edits were
made before ``global_route -start_incremental``, so the global router had
no guide for the new net and detailed routing left it without wires
(``FLW-0334 Metal change: nets without wires: spare_00_buf_2_0_out``); the
script now starts the incremental route before the edits, as the kit
notes require. The second routed cleanly, but run 76's tie nets carried
their tie cells' names, and the frozen check stopped while it read the
start netlist. Run 78's block has the renamed nets, and the trial passed on
it.

Not checked: timing, equivalence and the remaining sign-off checks of the
changed block, which a real change would need. Run 78's block also
carried its open grid fault (spare supply pins on no net in the
database), which the frozen check does not read; run 83's block has none
(its grid and ir checks pass).
