Integration notes
=================

Ruff-PMR is delivered as one flat hard block, ``pmr``, for the on-board
processor's top level. It sits between the azimuth focuser (west) and the
downlink formatter (east), with its control port towards the north. This page
gives what you need to place, power, clock and time it at the top.

These notes describe release 1.4.1, the current release
(:doc:`release`). It is release 1.4's function (STATUS.SAT and
SAT_COUNT, :doc:`interface`) with the control port's reset mend (see
Resets), laid out afresh with release 1.4's spare cells and buffers at
the far SRAM pins. Run 90 built it and reported ``SIGNOFF PASS pmr: 28
passed`` with every other step of ``make signoff``; its views
(build/handoff) were built from its routed database, and
scripts/check_views.py passed on them.

The outline, the supply straps and the pins' edges and layers are those
of releases 1.2 to 1.4, so most of these notes hold for all of them; the
pins' positions along their edges are new in each of releases 1.4 and
1.4.1 (see Outline and pins). The figures below are release 1.2's, from
run 67, unless they name a later run; the section "Releases 1.4.1 and
1.4" lists the figures of runs 90 and 83 that replace them.

Releases 1.4.1 and 1.4
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4.1 (run 90)
     - Release 1.4 (run 83)
     - Release 1.3 (run 72)
   * - Function
     - as release 1.4, with the control port closed during the core's reset
       (see Resets)
     - as release 1.3
     - STATUS.SAT, SAT_COUNT at 0x028, ID 0x504D5202 (:doc:`interface`,
       Output saturation)
   * - Outline, pins, abstract
     - outline, pin edges and layers as release 1.4; 326 of 342 pins at new
       positions along their edges, up to 433 um from release 1.4's (take
       them from run 90's pmr.lef)
     - outline, pin edges and layers as releases 1.2 and 1.3; 326 of 342
       pins at new positions along their edges, up to 658 um away (take
       them from run 83's pmr.lef)
     - release 1.2's pmr.lef byte for byte
   * - Timing models, clock tree path (min to max, ns)
     - clk_core 1.39 to 2.95 (slow), 0.62 to 1.34 (fast); clk_cfg 1.09 to
       1.38 (slow), 0.48 to 0.61 (fast)
     - clk_core 1.55 to 2.64 (slow), 0.67 to 1.22 (fast); clk_cfg 1.15 to
       1.39 (slow), 0.51 to 0.61 (fast)
     - clk_core 1.53 to 3.12, 0.69 to 1.32; clk_cfg 1.09 to 1.41, 0.48 to
       0.62
   * - clk_core insertion at registers and latches, min / mean / max (ns,
       clock report)
     - 2.396 to 3.138 at 6,717 register and latch clock pins (slow); the
       clock report's sink line, SRAMs included: 1.583 / 2.773 / 3.138
       (slow), 0.679 / 1.184 / 1.405 (fast), over 6,725; SRAM clock pins
       1.583 to 2.598 (slow), 0.679 to 1.108 (fast)
     - 2.089 / 2.571 / 2.898 (slow), 0.921 / 1.104 / 1.319 (fast), over
       6,715; SRAM clock pins 1.747 to 2.201 (slow), 0.734 to 1.045 (fast)
     - 2.185 / 2.573 / 3.399, 0.941 / 1.104 / 1.420, over 6,626
   * - clk_cfg insertion, min / mean / max (ns)
     - 1.255 / 1.398 / 1.517 (slow), 0.539 / 0.599 / 0.651 (fast), 134 sinks
     - 1.333 / 1.480 / 1.533 (slow), 0.576 / 0.631 / 0.655 (fast), 135
       sinks
     - 1.311 / 1.428 / 1.553, 0.555 / 0.606 / 0.660, 126 sinks
   * - Skew allowed between the clock pins (clk_cfg after clk_core)
     - at most 0.716 ns after and 0.051 ns before
     - at most 0.494 ns after and 0.070 ns before
     - at most 0.623 ns after and 0.058 ns before
   * - Port skew, functional mode, slow corner (clk_core, clk_cfg)
     - 0.320 ns, 0.135 ns
     - 0.406 ns, 0.139 ns
     - 0.787 ns (clk_core)
   * - Power on the workload (typical, estimate)
     - 52.72 mW; clock networks 14.10 mW, SRAMs 5.69 mW
     - 52.74 mW; clock networks 14.27 mW, SRAMs 5.69 mW
     - 51.80 mW; 13.87 mW, 5.70 mW
   * - Block's own static drop, VDD and VSS
     - 0.115% (1.37 mV) and 0.095% (1.14 mV)
     - 0.100% (1.20 mV) and 0.076% (0.91 mV)
     - 0.118% (1.41 mV) and 0.081% (0.98 mV)
   * - Worst SRAM input slew and output load (slow)
     - 0.562 ns of 0.595 (94.5%); 19.0 fF of 64 (29.7%)
     - 0.496 ns of 0.595 (83.4%); 29.0 fF of 64 (45.3%)
     - 0.584 ns (98%); 63.6 fF (99%)
   * - Scan chains
     - 850, 851, 865, 857, 854, 854, 853 and 863 flip-flops (6,847, with
       97 spares); lockup latches in chains 1 to 4
     - 855, 866, 851, 850, 850, 859, 849 and 865 flip-flops (6,845, with
       97 spares); 866 shift cycles fill every chain; lockup latches in
       chains 0 to 4
     - 838 to 865 (6,748); lockup latches in chains 1 to 4
   * - scan_in arcs in the models
     - scan_in[1] to [4] to clk_cfg, the others to clk_core
     - scan_in[0] to [4] to clk_cfg, the others to clk_core
     - scan_in[1] to [4] to clk_cfg, the others to clk_core

Where the rest of these notes give a figure of run 67 that the table above
changes (the power, clock, scan and pin figures), take the table's.
Balance the top's registers on the block's ports against the models of
the release that you integrate. In release 1.4.1 (run 90's clock report)
the window comes from the worst hold slacks between the clocks at the
fast corner, the same in both modes: 0.051 ns from clk_cfg to clk_core
(u_regs.cfg_gain[7] into lane 1's gain register) and 0.716 ns from
clk_core to clk_cfg (the sequencer's table_done into table_release); at
the slow corner the worst setup slack from clk_core to clk_cfg is 0.727
ns (u_core_reset.stage[3] into s_axil_rdata[21]). In release 1.4 the
skew window between the two clock pins came from the clock report's worst hold slacks between the clocks
at the fast corner (0.070 ns from clk_cfg to clk_core, into a scan input
behind chain 2's lockup latch, and 0.494 ns from clk_core to clk_cfg); at
the slow corner the worst setup slack from clk_core to clk_cfg is 1.365
ns, on the read path from u_front.u_control.idle, so it does not bind.

Spare cells
-----------

The block holds 1,011 spare cells in 52 clusters for changes in the metal
and via layers (:doc:`plan`, Spare cells). Every input of a spare is tied
to a tie cell of its cluster (spare_NN_tielo_K and spare_NN_tiehi_K, at
most eight pins each), and every output is open, except that the spare
flip-flops are clocked and stitched into the scan chains and the register
and lane clusters' flip-flops sit behind the cluster's own clock gate,
whose enable is tied high. Spare gates and tie cells are dont_touch in the
database. The cells are named ``spare_NN_TYPE_K``, where NN is the
cluster. The table gives them by type and region on run 83's final
database (runs/spares_01_clusters.rst, ``make spare-table``):

.. include:: ../runs/spare_cells_83.rst

To use a spare, move its input pins from the tie net to the new logic,
connect its output, and route only the nets that changed
(flow/metal_eco.tcl; ``make metal-trial`` shows one such change). A spare
flip-flop keeps its clock and its place in the chain; a gated register
takes a spare of a register or lane cluster and moves the gate's enable
pin from its tie cell. Each register and lane cluster also holds spare
antenna diodes (sg13g2_antennanp) for long new routes. On run 83's final
database every one of 49,899 row positions, 10 um apart, lies within 200
um of a whole cluster. ``make metal-trial`` on run 83's block wired
spare_00_buf_2_0 into a register file net with 3 nets routed again, and
signoff's frozen check with base_layers found 0 cells added, removed,
resized or moved (153 nets rerouted; runs/eco_06_metal_trial.rst).

Views
-----

``make handoff`` writes the views into build/handoff/ from the finished
block (build/flow) and from the parasitics that the last sign-off run
extracted (build/signoff/pmr/parasitics). ``make signoff`` builds them as
one of its steps, after the sign-off run, from the same database. Set
``PMR_WORK`` and ``PMR_SIGNOFF_OUT`` to build them from another flow folder
and sign-off folder. Run it after a sign-off run of the same database,
because the parasitics are taken as found.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - pmr.gds
     - The routed block with the SRAMs' own layout merged (the flow's
       6_final.gds)
   * - pmr.lef
     - Abstract: outline, signal pins on their edges, the TopMetal1 supply
       pins, and obstructions over the whole outline on Metal1 to Metal5 and
       TopMetal1. Nothing is drawn on TopVia2 or TopMetal2.
   * - pmr_slow.lib, pmr_fast.lib
     - Timing models of the functional mode at 1.08 V, 125 C and at 1.32 V,
       -40 C, on sign-off's parasitics
   * - pmr.v
     - Final netlist with every cell, fill and antenna diodes included, and
       the VDD and VSS ports, for LVS and for flat timing with the SPEF
   * - pmr_logic.v
     - Final netlist without physical-only cells, for simulation and
       equivalence
   * - pmr_slow.spef, pmr_fast.spef
     - Parasitics of the final layout at each corner, as sign-off extracted
       them
   * - pmr_func.sdc, pmr_shift.sdc
     - The block's constraints in functional and scan shift mode, resolved
       for the finished block by flow/handoff_sdc.tcl. They read no other
       file.

The project's own SDC files take the reference of every port budget from the
installed sign-off helper (/opt/signoff/sdc.tcl), which is not part of the
hand-off. flow/handoff_sdc.tcl applies each of them to the finished block at
the slow corner, with sign-off's parasitics and the routed clock trees, and
writes the helper's answer in place of each call. Every port delay then
counts from the clock pin of one register or latch, the one nearest its
clock's mean arrival (``-reference_pin``). In run 67's files the clk_cfg
ports count from the gate of a scan lockup latch (scan_lockup_4_3/GATE_N).
The first lines of each file name the database that it was resolved for.
These pins are inside the block, so the files serve flat timing of pmr.v with
the SPEF, not the Liberty models. The slow corner is used because the port
budgets are set against the period there, and at that corner the hand-off
files give the same constraints as the project's (see "What was checked"). At
the fast corner the pins named in run 67's files lie 0.5 ps after (clk_core)
and 7.6 ps before (clk_cfg) that corner's mean. Sign-off's fast-corner timing
counts from registers nearer that mean, so the ports' slacks there differ by
up to 8 ps from those of the project's SDC. scripts/check_views.py rejects an
SDC that reads another file or calls the helper, and reads each one in
OpenSTA on pmr_logic.v and the kit's slow Liberty.

The timing, the clock window and the views rest on the cell Liberty of the
flow's IHP SG13G2 platform, revision 0.1.3, which the flow, sign-off and the
hand-off scripts read. The kit installs revision 0.1.4. On run 51's block,
the project's own measurement read the worst clk_cfg to clk_core hold
0.030 ns thinner with 0.1.4 (runs/clock_report_01_liberty.rst), so allow for
that margin if you time the block on 0.1.4.

Each model is written in an OpenROAD session that loads only its own corner,
because with several corners loaded the fast model gets the slow corner's
clock-to-output and hides hold misses at the top. The session reads the
functional SDC without its ``set_driving_cell`` lines, since
``write_timing_model`` would count the clock port's driver into every arc.
The models leave out the 5% derates of the block's SDC, so your own OCV
setting applies to them. The SRAMs' fast views are the kit's -55 C ones. The
models' ``area`` counts the cells and macros, not the outline, so take the
footprint from the LEF.

scripts/check_views.py holds the views to one another, and ``make handoff``
runs it: every port of the netlists is a pin of the LEF and of both models
with the same direction and width, the LEF's size equals the GDS's, the
supply pins are on TopMetal1 alone, and each model has setup and hold arcs
for every registered input and a clock-to-output arc for every registered
output. It also compares the SRAM cells of the GDS with the kit's and the
hand-off SDCs with the project's, and reads both models in Yosys, OpenROAD
and OpenSTA, as described under "What was checked". Its ``--self-test``
first checks corrupted copies of the views, and each must fail.

The two SPEF files hold one extraction. The slow one states its capacitance
unit as 1.12 pF and the fast one as 0.88 pF (``*C_UNIT``), so your reader must
apply the unit. Their net names are those of pmr.v.

Outline and pins
----------------

The block is 2,111.52 x 1,417.50 um with its origin at the lower left
corner. The pins are 0.20 x 0.72 um and lie on the die edge. Positions are
pin centres from pmr.lef of run 83 (release 1.4). The pin placer runs after
global placement, so positions along each edge move from run to run while
edges and layers stay: against release 1.2's pmr.lef (run 67), 326 of the
342 pins of release 1.4 lie elsewhere on their edge, up to 658 um away,
and against release 1.4's final DEF, 326 of the 342 pins of release 1.4.1
(run 90) lie elsewhere, up to 433 um away.
Take the exact positions from the pmr.lef that comes with the views.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - Metal3
     - s_axis_tdata[79:0]
     - y = 283.5 to 996.7
   * - west
     - Metal3
     - s_axis_tvalid, s_axis_tlast
     - y = 1,285.6, 1,281.4
   * - east
     - Metal3
     - m_axis_tdata[127:0]
     - y = 275.1 to 1,381.4
   * - east
     - Metal3
     - m_axis_tvalid, m_axis_tlast
     - y = 1,223.5, 1,185.7
   * - north
     - Metal4
     - s_axil_* (all 106 pins)
     - x = 250.1 to 420.0
   * - south
     - Metal4
     - clk_cfg, clk_core
     - x = 817.4, 818.4
   * - south
     - Metal4
     - rst_core_n, rst_cfg_n, scan_mode
     - x = 192.5, 200.2, 190.6
   * - south
     - Metal4
     - scan_in[7:0], scan_out[7:0], scan_en
     - x = 11.0 to 816.5

The block routes signals on Metal1 to Metal5 and obstructs them and TopMetal1
over the whole outline, so route the top's nets around it or on TopMetal2.
s_axil_bresp[0] and s_axil_rresp[0] are constant 0, and s_axil_awaddr[1:0]
and s_axil_araddr[1:0] are not read, because every register is a 32-bit word.

Power
-----

The supply pins are the block's TopMetal1 straps. Each of VDD and VSS has 21
vertical straps, 4 um wide, from y = 10.7 to 1,406.8 um at a pitch of
100.8 um. The VSS straps start at x = 27.6 um and the VDD straps at
x = 78.0 um (left edges). Join them from the chip's horizontal TopMetal2
straps by TopVia2 wherever they cross. In OpenROAD this is a macro grid for
the instance with only ``add_pdn_connect`` from TopMetal1 to TopMetal2. The
block draws nothing on TopMetal2, so the chip owns that layer above it and
keeps the kit's TM2.bR spacing there. The SRAMs inside are fed by the
block's own Metal5 straps.

The IR-drop limit is 2% of 1.2 V per rail for the block and the chip
together, and their drops add. Sign-off measured the block's own static drop
with every TopMetal1 strap held at the ideal supply, so the chip must feed
every strap and may drop at most the rest at the straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop (run 67)
     - Left to the chip
   * - VDD
     - 0.118% (1.41 mV)
     - 1.882% (22.6 mV)
   * - VSS
     - 0.081% (0.98 mV)
     - 1.919% (23.0 mV)

The block takes 51.6 mW on the workload at the typical corner (run 67,
sign-off's power check), against 67.7 mW in release 1.1, because its clock
networks are sized for power. The clock networks take 13.8 mW of it and the
SRAMs 5.7 mW. This is an estimate from the workload's activity. The SRAM
figure rests on the kit's Liberty views.

Fill and density
----------------

pmr.gds carries no fill: no shape of the kit's filler datatype (22) on any
layer, in any release. The block meets no density rule on its own, and
the chip's fill must cover its area. The kit's density deck
(``run_drc.py --density_only``, KLayout), run by hand on release 1.4's
GDS (run 83's 6_final.gds, on 2 threads), read the following over the
block's outline:

.. list-table::
   :header-rows: 1

   * - Layer
     - Block, without fill
     - Kit's global limits
   * - Activ
     - 31.3%
     - 35% to 55%
   * - GatPoly
     - 18.9%
     - at least 15%
   * - Metal1
     - 28.0%
     - 35% to 60%
   * - Metal2, Metal3, Metal4
     - 15.1%, 19.3%, 15.2%
     - 35% to 60%
   * - Metal5
     - 5.7%
     - 35% to 60%
   * - TopMetal1
     - 7.8%
     - 25% to 70%

No layer is over its maximum. Activ, Metal1 to Metal5 and TopMetal1 are
under their global minimums, and the 800 x 800 um windows of Metal2 to
Metal5 under their 25% coverage (15, 10, 13 and 15 windows flagged). The
chip's fill step must therefore fill inside the block's outline, around
its wires, which the LEF's obstructions hide: run it on the merged GDS,
not on the abstract. The block's timing was signed off without fill, so
run the chip's timing on extraction with fill if your flow counts its
coupling.

Clocks
------

clk_core (137.5 MHz) and clk_cfg (68.75 MHz) must come from one source, with
clk_cfg divided outside the block and edge-aligned with clk_core at the
block's pins. Paths between them are timed as synchronous and have no
synchronizer. Both trees start at the clock pins on the south edge.

The models contain no path between the two clocks, so the top must keep
the skew between the two pins within what those paths allow. The clock
report (scripts/clock_report.tcl, functional SDC, sign-off's parasitics)
on run 67's block gives their worst slacks between register, latch and
SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - clk_cfg to clk_core
     - 2.404
     - 0.053
   * - clk_core to clk_cfg
     - 1.330
     - 0.549

clk_cfg may therefore reach its pin up to 0.549 ns after clk_core and at
most 0.053 ns before it. Sign-off reads the same worst clk_cfg to clk_core
hold path at 0.053 ns. It runs from the shift setting of the control
registers (u_regs.cfg_shift[0]) to the register of lane 4 that takes it
(u_back.gen_lane[4].u_scale.shift[0]).

Balance the top's registers on these ports against the block's insertion
delay. The models give it as ``min_clock_tree_path`` and
``max_clock_tree_path``, from an ideal edge at the pin and without derates.
The clock report of run 67 gives it with the SDC's clock driver
(sg13g2_buf_8) and the 5% derate. The tree leaves the eight SRAM clock pins
(A_CLK) out of its branch alignment, so they are reached ahead of their
registers (:doc:`plan`, "Clock trees"). The report counts them with the
registers, so the table gives the two apart. Both were taken from the arrival
at each clock pin that the report writes for the functional mode
(build/clock_report/clock_pins_*_func.tsv), and together they give the
report's own figures (clk_core 1.734 / 2.569 / 2.937 ns at the slow corner
and 0.760 / 1.102 / 1.349 ns at the fast corner). The models' minimum for
clk_core is set by the SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Models, min to max (ns), run 67
     - Clock report, registers and latches, min / mean / max (ns), run 67
     - Clock report, SRAM clock pins, min to max (ns), run 67
   * - clk_core
     - slow
     - 1.53 to 2.73
     - 2.185 / 2.570 / 2.937
     - 1.734 to 2.157
   * - clk_core
     - fast
     - 0.69 to 1.27
     - 0.941 / 1.103 / 1.349
     - 0.760 to 1.024
   * - clk_cfg
     - slow
     - 1.08 to 1.40
     - 1.309 / 1.421 / 1.549
     - none
   * - clk_cfg
     - fast
     - 0.48 to 0.61
     - 0.554 / 0.604 / 0.658
     - none

The models' clock-to-output and setup and hold values already include the
block's own tree. Time the block with propagated clocks once the top's tree
is built. With ideal clocks, OpenSTA takes the clock tree path off these arcs
(reported as "macro clock tree delay"), which assumes that your tree will
balance the block's registers with your own.

Ports and budgets
-----------------

constraints/pmr_func.sdc gives the block's share of each path. The budgets
outside the block count from the mean clock arrival at the block's
registers, and every input may change right after the edge (minimum delay
0). Inputs are driven by sg13g2_buf_2, the clocks by sg13g2_buf_8, and every
output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - s_axis_* (west)
     - clk_core
     - input 4.7273 ns (65% of the period)
   * - m_axis_* (east)
     - clk_core
     - output 3.2727 ns (45%)
   * - s_axil_* (north)
     - clk_cfg
     - input and output 7.2727 ns (50% of the clk_cfg period)
   * - scan_in, scan_out (south)
     - clk_core
     - 2.18 ns (30% of the core period) in functional mode, 10 ns each way at
       40 ns in shift mode
   * - rst_core_n, rst_cfg_n (south)
     - asynchronous
     - at most 7.2727 ns from the pin to the first synchronizer stage, no
       hold check

The input stream has no flip-flop between the focuser and the block. The
block's input registers sit at its west pins, so the top level owns 65% of the
period for the route.

In the models every registered input has setup and hold arcs and every
registered output a clock-to-output arc to its clock. The chains are
stitched by location, so which scan_in ports start on clk_cfg registers
follows the placement. In release 1.2's models (run 67) the arcs of
scan_in[1] to scan_in[4] are to clk_cfg and those of scan_in[0] and
scan_in[5] to scan_in[7] to clk_core. The models of each release are the
reference. The reset ports carry a setup arc only. scan_en and scan_mode,
which are held at 0 by case analysis, have no arc, and neither have the
constant outputs and unread inputs above.

Resets
------

Both resets are asynchronous, active low, and may be asserted and released at
any time. rst_cfg_n passes through a two-stage synchronizer on clk_cfg and
rst_core_n through a four-stage one on clk_core (two stages in releases 1.2
to 1.4).
Hold each low for at least 4 clk_cfg cycles (8 core cycles, 58.2 ns) with
both clocks running. Neither reset clears the ground table or the
accumulator banks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_cfg_n
     - Registers to their reset values (ENABLE clear), control port idle with
       any pending response lost, and the datapath reset as by rst_core_n
   * - rst_core_n alone
     - Datapath, sequencer, status flags, DROP_COUNT, SAT_COUNT and (in
       release 1.5) GROUP_COUNT reset. Registers, ENABLE and the table are
       kept. If ENABLE is set, the core restarts in SYNC when the reset ends.

The control port's ready outputs are low at every clk_cfg edge at which
either domain's logic is in reset, and input beats are ignored. Section "Resets" of
:doc:`interface` gives the behaviour cycle by cycle.

Latency
-------

The first beat of every matrix leaves exactly 18 core cycles after the input
beat that completes it (16 + P in general, see :doc:`interface`). The bench
fails on any other latency. Sign-off of run 67 measured 18 cycles in every
bench run, the 11 tests on the RTL and the same tests on the final netlist
from four initial register states each (44 runs). The formatter can attach
its annotations at that fixed offset.

Test
----

Scan uses eight chains from scan_in[7:0] to scan_out[7:0] at 25 MHz, with
scan_mode and scan_en high during shift. The SRAMs' BIST ports are tied
inactive inside the wrappers.

The chains are stitched by placement (flow/scan_stitch.tcl): the
flip-flops are split into eight columns of equal count, and the spare
flip-flops are spliced in after the nearest register of their own clock
(flow/spares.tcl), so in release 1.4 the chains hold 849 to 866 flip-flops
(run 83) and in release 1.4.1 850 to 865 (run 90). In each column the clk_cfg flip-flops come first
and the clk_core ones after them. Where a chain passes from clk_cfg to
clk_core a lockup latch (sg13g2_dllrq_1, open while clk_cfg is low) keeps
half a cycle of hold and adds no shift cycle. Chains 1 to 4 have one in
release 1.4.1 (run 90), as in release 1.2 (run 67); chains 0 to 4 in
release 1.4 (run 83). Both clocks must be driven from the same tester edge during
shift. No chain ends on a reset synchronizer's first stage. The list of
chains, cell by cell, is written with the layout (scan_chains.txt) and
traced again in the final database by scripts/scan_chains.tcl.

In functional mode scan_out carries the Q of each chain's last flip-flop,
which is datapath data without reset. Do not read it as a control signal.
Gate-level simulation shows it unknown after reset.

What was checked
----------------

The views of run 67 were built by ``make signoff`` and passed
scripts/check_views.py, whose self-test saw each of its 16 corrupted copies
fail. Besides the checks listed under "Views", it made the following
comparisons on them.

.. list-table::
   :header-rows: 1

   * - Check
     - Method
     - Result, run 67
   * - SRAM layout
     - Each SRAM cell placed in pmr.gds, with all the cells below it, is
       XORed in KLayout with the kit's GDS of its macro on every layer that
       either side draws. Each layer is merged first.
     - 2 cells, 44 layers (22 each), 0 XOR shapes
   * - Constraints
     - Each hand-off SDC and the project's SDC of the same mode are read
       in OpenROAD on pmr.v with the kit's LEF and slow Liberty and
       pmr_slow.spef, written back by ``write_sdc`` and compared line by
       line.
     - The same, 1,033 lines in functional mode and 1,034 in shift mode
   * - Models
     - Each model is read in Yosys with a test top that holds one pmr
       instance, read alone in OpenROAD, and read in OpenSTA, which times
       the test top with both clocks (10 and 20 ns) and 1 ns on every port.
       Any warning or error fails.
     - Both models read without a warning in all three tools, and OpenROAD
       finds their one cell. OpenSTA meets setup and hold on both clocks
       with at least 1.23 ns of slack (clk_cfg hold, fast model).

The library cells that both SRAM macros use were merged from both macros'
files, so they hold each shape twice, in the same place. Because the XOR
merges each layer first, such shapes count once. The views have not been
used in a top-level floorplan, and the models have not been compared with
flat timing of a top.
