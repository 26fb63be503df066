Saturation ECO on release 1.2 (runs 68 to 71)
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

Routed trials and their sign-off (runs 70 and 71)
-------------------------------------------------

From trial 10 on, the ECO routed to the end and each result went through
the final report, the GDS and ``signoff run signoff/pmr_sat.toml`` with
``-D eco`` on its folder and ``-D work`` on run 68's (the [frozen] start).

.. list-table::
   :header-rows: 1

   * - Trial
     - Sign-off
     - Change that followed
   * - 10
     - FAIL, 28 passed (every DRC rule, LVS, equiv, rtl, frozen, gatesim,
       mutants, coverage, IR and power among them). electrical: six pins
       at a fanout of 9, the lanes' product[35] and shift[4] registers,
       which the patch read. slack: setup -0.114 ns from lane 0's flag to
       STATUS.SAT across the block; hold -0.341 ns at the slow corner on
       three of the counter's scan inputs, whose gate hung on a leaf and
       came 0.34 ns late
     - Of the nets that carry a signal, the one with the fewest loads (at
       most six) is read; the counter's gate hangs one level above the
       leaves; new nets over 400 um get buffers
   * - 11
     - none: with a setup margin of 0.4 ns the repair went for paths of
       release 1.2 between +0.198 and +0.4 ns and stopped on a held net
       (ODB-0372)
     - Margins back to release 1.2's (0.1 and 0.05 ns); the wire limit
       serves instead
   * - 12
     - electrical and setup pass; hold -0.086 ns (slow) and -0.047 ns
       (fast) on six of the counter's scan inputs, stitched one by one in
       front of registers of other branches
     - The counter's registers join one chain as a block behind a delay
       cell
   * - 13
     - setup +0.189 ns; hold -0.029 ns (fast) on the block's first scan
       input, launched from a register on another branch of clk_core
       (0.53 ns earlier than the counter's gated clock)
     - Two delay cells at the block's entry
   * - 14 (run 71)
     - ``SIGNOFF PASS pmr-sat: 30 passed; not applicable: rebuilt, levels,
       faults, record`` (every check in both modes at every corner, DRC in
       2,045 s and LVS among them): setup +0.189 ns (slow), hold +0.016 ns
       (fast), 304 cells added, none removed, resized or moved, 1,055 nets
       rerouted, 51.80 mW on the workload
     - none

Trials 10 to 13 are run 70, trial 14 is run 71. Run 71's own scripts,
run one by one on its final database and netlist: the chains traced (8
chains of 838, 865, 839, 838, 841, 840, 840 and 847, PASS), the scan
shift through every chain (1,762 shift cycles, PASS, and a wrong length
for chain 0 fails), the four-state reset of the netlist (PASS with
RESET_X_ID=504D5202; with release 1.2's ID it failed on the ID read, as it
must), the clock power (13.87 mW, within 21.0 mW), the clock report at
every corner and mode (PASS, utilization 60.3%), no TopMetal2 in the GDS
(PASS) and the hand-off views written from it and held to one another
(PASS). Run 71 is not the release run. The release run is run 72
(runs/signoff_07_release.rst), whose ECO gave 6_final.def and 6_final.v
byte for byte those of run 71.

Run 71's cells by type (the ECO's log; sign-off counts 304 added):
44 sg13g2_sdfrbpq_1 and one sg13g2_slgcp_1 (the new registers and the
counter's gate); 207 gates of the patch; 31 buffers (17 sg13g2_buf_4, of
which two drive the counter's clock, 6 sg13g2_buf_8, 6 sg13g2_buf_1 and
2 sg13g2_buf_2, the two branch buffers among them) and 16
sg13g2_dlygate4sd3_1 (two at the counter's scan entry, the rest hold
buffers). The cells took the sites of 728 fill cells; 45 fill cells filled
the rest of their runs.

Slack before and after (sign-off, slow corner for setup and fast corner
for hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 67)
     - Run 71
   * - Setup, func, slow
     - +0.198 ns
     - +0.189 ns
   * - Hold, worst over modes and corners
     - +0.051 ns
     - +0.016 ns at the fast corner, on lane 2's new flag register's scan
       input (u_back.gen_lane[2].u_scale.saturated, SCD), both modes
   * - Setup, typical and fast
     - +1.381, +1.717 ns
     - +1.379, +1.716 ns

Setup keeps release 1.2's worst path in lane 5's output scaling within 9
ps; the new paths do not set it. Hold is 0.035 ns thinner than 1.2's.
Sign-off's worst hold path (timing/func/fast_1p32V_m40C/hold.rpt) runs
from the output register u_back.u_output.m_axis_tdata[44], chain 7's
flip-flop just ahead of it, straight into the scan input of lane 2's new
flag register: the launching register's gated branch reaches it at
1.018 ns and the flag's leaf of the register tree at 1.175 ns, and the
wire between them carries no delay cell. The two delay cells at the
counter's scan entry (trial 13's worst path) took that path off the top of
the list. An earlier version of this record named the counter's entry as
trial 14's worst hold path; sign-off's report names the lane flag. Hold
repair on sign-off's parasitics as a last ECO stage would widen it; the
ECO's hold repair works on placement estimates for new nets.

No metal-only ECO
-----------------

Release 1.2 has no spare cells: the flow placed none, and every cell of its
netlist is driven and loaded. The change needs new flip-flops, a clock gate
and logic, so it could not have been made in metal only; its new cells take
fill sites, and so change the base layers. A metal-only version would have
needed spares of at least the patch's own types near the register file and
along the eight lanes (trial 13's patch, before repair):

.. list-table::
   :header-rows: 1

   * - Spare type
     - Count
   * - sg13g2_sdfrbpq_1 (scan flip-flop)
     - 44
   * - sg13g2_slgcp_1 (clock gate)
     - 1
   * - sg13g2_nor4_1, sg13g2_nand4_1, sg13g2_and4_1
     - 26, 20, 9
   * - sg13g2_a21oi_1, sg13g2_a21o_1, sg13g2_o21ai_1, sg13g2_a22oi_1, sg13g2_a221oi_1
     - 21, 17, 17, 2, 1
   * - sg13g2_nor2b_1, sg13g2_nand2_1, sg13g2_nand2b_1, sg13g2_nor2_1, sg13g2_and2_1, sg13g2_or2_1
     - 20, 12, 6, 5, 7, 2
   * - sg13g2_nand3_1, sg13g2_nor3_1, sg13g2_and3_1, sg13g2_nand3b_1
     - 10, 5, 2, 2
   * - sg13g2_inv_1, sg13g2_xnor2_1, sg13g2_xor2_1
     - 18, 6, 3
   * - Buffers and delay cells for the repair (sg13g2_buf_1 to buf_8, sg13g2_dlygate4sd3_1)
     - about 30 and 15

That is about 300 spare cells, spread so that each new register sits by its
lane or by the register file, or several times that many for a general
spare-cell budget.
