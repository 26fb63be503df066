Saturation ECO on release 1.2 (runs 68 to 70)
=============================================

Release 1.3 adds STATUS.SAT and SAT_COUNT as a functional ECO on release
1.2's routed database (doc/plan.rst, Release 1.3). These runs built the
ECO's scripts on release 1.2's database and judged the result. None of
them is the release run.

Start database
--------------

Run 68 is ``make eco-limits NUM_CORES=7`` in a clean clone of 6651b03,
whose rtl/, constraints/ and flow/ equal 082469b. Its 6_final.def and
6_final.v are byte for byte those of run 67, and its last timing run gave
the same +0.198 ns setup and +0.051 ns hold, so make rebuilds release 1.2
exactly. The ECO runs below start from run 67's 6_final.odb, which is
therefore the database that make rebuilds.

How the new cells are obtained
------------------------------

The cells come from the ECO script's own patch, not from a netlist
comparison. A comparison would copy whole cones: the read-data registers'
cones hold the register read multiplexer and the table path, and each
lane's new register would bring a second 20-bit shifter check of about 38
cells. Instead, eco/sat_patch.sv describes the change in terms of release
1.2's nets, eco/sat_nets.py finds those nets and eco/sat_patch.py
synthesizes the patch against them (Yosys and ABC, slow corner).

Most inputs are register outputs, ports and register data inputs, found by
name. Two lane signals have no register of their own. The lane's cone from
its product and shift registers was simulated on 8,192 random and boundary
patterns, and a net (or its complement) was taken where its values equal
the signal on every pattern:

- bit i (16 to 34) of the product shifted by SHIFT[3:0], the input of the
  shifter's last stage: 151 of the 152 bits have a net, 80 of them as a
  complement, and lane 2's bit 34 is rebuilt as a multiplexer over the
  stage below (bit 35 is the product's sign register);
- window bits 14 to 0 all ones with the increment set (the rounding carry),
  one net in each lane.

The synchronized resets are the outputs of the reset multiplexers, found
the same way, and the patch joins their buffer trees. Equivalence at
sign-off (equiv with the patched RTL's synthesis, rtl with the patched RTL)
proves the result; it passed on the first ECO database.

The patch has 257 cells: 44 flip-flops, one clock gate and 212 gates.

The ECO script
--------------

eco/sat_eco.tcl runs through the flow's run target on 6_0_start.odb, a
copy of release 1.2's 6_final.odb, and saves a database after each step
(6_0_1_patch to 6_0_7_route, then 6_1_fill.odb for the final report and
GDS):

#. Create the patch's cells and connect them by net name; take over the D
   pins of s_axil_rdata[15:0], read_error_held and write_error_held.
#. Place each cell on the nearest run of fill cells that covers its width,
   at the mean place of the placed cells on its nets, exact fits first;
   the rest of a run is filled again.
#. Join ports and resets at the nearest net of their buffer trees with
   fewer than eight sinks, or through a branch buffer where that net is
   more than 150 um away.
#. Make every new register a scan flip-flop and stitch it into the chain in
   front of the nearest register of its clock, with the nearest scan
   enable net that has room; reset pins go to the nearest tie cell.
#. Join each clock pin to the nearest net of its clock's own tree that
   drives registers and has fewer than eight sinks; the counter's gated
   clock drives two sg13g2_buf_4.
#. Repair slew, capacitance and fanout on the patch's nets only (every net
   of release 1.2 is held), setup, then hold on the patch's nets and the
   nets it joined; restore any cell of release 1.2 that the repair resized.
#. Remove the wires of every net on a new cell, route those nets globally
   and in detail around the kept wires, repair antennas, and check that
   every net has wires.

Trials on run 67's database (run 69)
------------------------------------

Each trial ran the script from the start (four to eight threads). What
each one met, and the change that followed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Met
     - Change
   * - 1
     - No fill run within 120 um of a cell in the bank column; setup -12.05
       ns on estimates, from the lane flags' OR gathered across the east
       region in one cycle after the rounding carry (6.24 ns into the
       cycle)
     - Wider search; the lane flag is registered with the output beat in
       the RTL (44 registers, not 35)
   * - 2, 3
     - repair_design buffered nets of release 1.2 over the fanout limit
       only by antenna diodes (62 buffers in 25 nets); resized cells
       overlapped their neighbours; upper_ones registers placed 1.7 mm from
       their lanes, pulled by the shared tie net
     - Nets of release 1.2 held for the electrical repair; resized cells
       placed again; tie and wide nets left out of the placement target
   * - 4
     - Clock leaves chosen from a list of reference registers put two lane
       flags on a clk_core leaf 1.3 mm away; four shorts with the supply
       on Metal5 over the table SRAM were left after 64 iterations
     - Leaves from each clock's own tree (port or round gate)
   * - 5 to 7
     - 24,366 violations in the first iteration, then DRT-1231 on an old
       pin: repair_antennas on global routes had left their wires in the
       database
     - Antenna repair only after detailed routing; on DRT-1231 the nets
       around the pin lose their wires and routing starts again
   * - 8
     - Detailed routing clean (1,306 violations to 0 in 5 iterations); one
       antenna violation on the core reset's net _053207_, whose new branch
       ran 400 um east, left after three rounds of diodes; 291 new nets
       without wires, because the global router took its reference after
       the changes
     - Global router's reference before the first change; branch buffers
       on the trees
