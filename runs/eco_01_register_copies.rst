Registers duplicated for fanout
===============================

Run 20 is a second ECO round on run 19's routed database: the commands of
one round of ``make eco`` with the ECO and settings of commit 847fe7f,
which duplicates registers, on the parasitics of run 19's whole sign-off
run, then flow/pdn_clean.tcl (commit ab531c5) on its database and the final
report and GDS again. Synthesis
merges equal registers, so one flip-flop served every scaling lane or bank
component. flow/clone_registers.tcl copied each register that started a
failing setup path and whose buffer tree ended on more than 32 pins; the
end pins were split into groups of at most 32 by location and every group
but the one nearest the register got a copy at its centre, chained into the
register's scan chain behind it.

.. list-table::
   :header-rows: 1

   * - Register
     - End pins
     - Copies
     - Failing paths from it
     - Worst slack from it before (sign-off wires)
     - Worst slack from it and its copies after repair (estimated wires)
   * - u_back.gain[2]
     - 80
     - 3
     - 77
     - -1.486 ns
     - +3.303 ns (register), lowest copy +0.081 ns
   * - u_back.gain[1]
     - 199
     - 7
     - 102
     - -0.861 ns
     - +0.136 ns (register)
   * - u_back.u_azimuth.gen_component[8].component_written
     - 546
     - 31
     - 6
     - -0.238 ns
     - +0.971 ns (register)
   * - u_back.gen_lane[0].u_scale.select_high
     - 444
     - 15
     - 2
     - -0.188 ns
     - +1.012 ns (register)

The 56 copies, each with its group's size, are listed by the ECO in
register_clones.tsv and register_clones_after.tsv of the flow's reports.
The "after" column rests on estimated wires for the nets the ECO changed;
the routed result is run 20's sign-off (runs/signoff_02_copies.rst). Each
chain that holds one of these registers grew by its copies; the traced
chains and the scan shift of run 20 cover them.
