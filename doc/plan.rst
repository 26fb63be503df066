Ruff-PMR design plan
====================

Ruff-PMR is one flat hard block on IHP SG13G2 that turns focused four-channel
SAR pixels into averaged 4x4 polarimetric covariance matrices, resampled from
slant range to ground range. It runs at 137.5 MHz on clk_core with its control
port on clk_cfg at 68.75 MHz, and holds eight single-port SRAMs. What you see
at the ports is specified in :doc:`interface`. This page covers how the block
is built: units, pipeline, memories, clocks, resets, floorplan and power.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Work
   * - pmr
     - Top level: reset synchronizers, control registers, front end, back end
   * - pmr_front
     - Front end, from the input pins to the resampled ground column
   * - pmr_control
     - Core-domain state (IDLE, SYNC, RUN, DRAIN), line and group counts
   * - pmr_input
     - Input capture at the west edge, rate guard, line framing
   * - pmr_operands
     - One copy of the pixel beside each product unit
   * - pmr_schedule
     - Assignment of the ten covariance terms to the units over P phases
   * - pmr_product
     - Conjugate complex multiply ``x * conj(y)``, two stages, 21-bit results
   * - pmr_range_sum
     - Sums of R pixels at 24 bits, holds slant columns a and b
   * - pmr_sequencer
     - Ground-table prefetch, fire and skip decisions, table port arbitration
   * - pmr_resample
     - One of four lanes of ``a + f (b - a)``
   * - pmr_back
     - Back end, from the resampled ground column to the output pins
   * - pmr_azimuth
     - Read-modify-write of the 448-bit accumulator word on seven banks
   * - pmr_scale
     - Gain multiply, rounding shift and saturation of one component
   * - pmr_output
     - Output beat registers at the east edge, filler matrix
   * - pmr_regs
     - AXI4-Lite slave and registers on clk_cfg, table access handshake
   * - pmr_status
     - Sticky flags and drop counter in the core domain
   * - pmr_reset_sync
     - Reset synchronizer with scan bypass and an early output
   * - pmr_clock_gate
     - Clock gate on sg13g2_slgcp_1
   * - pmr_sram_256x64, pmr_sram_256x32
     - SRAM wrappers

Pipeline
--------

Edges are counted from E0, the edge that samples the beat completing slant
column b of a ground column (see :doc:`interface`). With P = 2 (five or six
units):

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - Input registers at the west edge
   * - E1
     - Rate guard decision, operand copies at the product units
   * - E2 to E4
     - Product units, phase A then phase B, two stages each
   * - E4, E5
     - Range sums add phase A then phase B, column b complete at E5
   * - E6 to E10
     - Resampler lanes, component groups on successive edges
   * - E10
     - Fire registered: ground column number and line flags
   * - E11
     - All 16 resampled components registered; SRAM read clocked in the banks
   * - E12
     - Read data and resampled components registered beside the banks
   * - E13
     - Sixteen 28-bit sums registered
   * - E14
     - SRAM write clocked; gain multiply starts
   * - E14 to E16
     - Output scaling
   * - E17
     - Beat 0 registered at the east edge
   * - E18
     - Beat 0 sampled by the receiver (latency 18)

With four units (P = 3) the products take one more edge, so every later
stage moves by one edge and the latency is 19.

Front end to back end
~~~~~~~~~~~~~~~~~~~~~

pmr_front and pmr_back meet at the following registered signals, all on
clk_core. ``F = 8 + P`` (10 with five units). Every signal is the output of a
flip-flop in pmr_front.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Registered at
     - Meaning
   * - fire
     - 1
     - E(F)
     - High for one cycle when a ground column fires
   * - fire_column
     - 8
     - E(F)
     - Ground column g, valid with fire
   * - fire_last_line
     - 1
     - E(F)
     - The line is the last of its group: the sum goes to output scaling
   * - fire_tlast
     - 1
     - E(F)
     - g is TILE_LENGTH - 1: beat 1 of this matrix carries TLAST
   * - column_data
     - 384
     - E(F + 1)
     - The 16 resampled components of the column that fired at E(F),
       component c at [24c+23:24c], held until E(F + 2P) at least
   * - line_end
     - 1
     - E(F) of the TLAST beat
     - High for one cycle when a line ends (the beat with TLAST, accepted or
       early), also for the TLAST that ends SYNC
   * - line_end_group
     - 1
     - with line_end
     - The next line starts a group: clear every accumulator word after the
       columns already fired
   * - line_end_filler
     - 1
     - with line_end
     - The line was the last of its group and short: send the filler matrix

fire and line_end can be high in the same cycle, when the TLAST beat also
completes the column that fires. The column is then processed first. The
back end registers beat 0 of a matrix seven edges after fire, at E(F + 7),
and beat 0 of a filler nine edges after line_end, at E(F + 9).

Core control signals
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - enable
     - pmr_regs to pmr_front
     - CTRL.ENABLE, a clk_cfg register read directly by the core
   * - abort
     - pmr_regs to pmr_front
     - One core cycle pulse per ABORT write
   * - cfg_range_looks, cfg_azimuth_looks, cfg_tile_length
     - pmr_regs to pmr_front
     - Configuration, constant while not idle
   * - cfg_gain, cfg_shift
     - pmr_regs to pmr_back
     - Configuration, constant while not idle
   * - idle
     - pmr_front to pmr_regs
     - Registered, high in IDLE
   * - drop_event, order_event, short_event
     - pmr_front to pmr_status
     - One core cycle per event
   * - table_request, table_write, table_address, table_write_data
     - pmr_regs to pmr_front
     - A table access, held from the request until table_done
   * - table_done, table_ok, table_read_data
     - pmr_front to pmr_regs
     - One core cycle: the access finished; table_ok is low when it was
       refused because the core was not idle

Paths between clk_cfg and clk_core are timed as synchronous. A clk_cfg
register read by the core has one core period. A core signal read by clk_cfg
flip-flops also has one core period, since the capturing clk_cfg edge can be
the next core edge. A core pulse that clk_cfg must see is held as a level
until acknowledged, and a clk_cfg strobe becomes one core-cycle pulse through
an edge detector in the core domain.

Resets
------

Each domain has one pmr_reset_sync: a chain of flip-flops clocked by the
domain's clock, without asynchronous reset, whose last stage is the domain's
synchronous active-low reset. The clk_cfg chain has two stages. The core
chain has four (two in releases 1.2 to 1.4), and its second stage, the
early reset, goes to the control port: pmr_regs registers each ready from
it one clk_cfg cycle before the handshake, so a ready is low at exactly the
clk_cfg edges at which the core's logic is reset and the port never accepts
an access that the core cannot serve. The core synchronizer's input is
``rst_core_n AND`` the synchronized clk_cfg reset, so rst_cfg_n resets the
datapath too. With scan_mode high the synchronizer's output is the reset port
itself. Every other flip-flop that needs a reset takes it synchronously
through its data input. Since both assertion and release pass the
synchronizer, no SRAM input can change between two clock edges when a reset
is asserted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - 7
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Accumulator bank k holds word bits [64k+63:64k] of every ground column
   * - 1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Ground table

The wrappers tie the BIST inputs inactive, A_DLY high and the bit mask to all
ones. Component c of an accumulator word lies at [28c+27:28c].

Word widths
-----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Largest magnitude
     - Width
   * - One 10 x 10 signed product
     - 2^18 (-512 x -512)
     - 19 bits
   * - Covariance term (sum of two products)
     - 2^19
     - 21 bits
   * - Slant column, 8 range looks
     - 2^22
     - 24 bits
   * - Resampled value
     - between a and b
     - 24 bits
   * - Azimuth sum, 16 lines
     - 2^26
     - 28 bits
   * - Scaled value before the shift
     - 2^26 x 255
     - 36 bits

Sixteen components at 28 bits fill a 448-bit word, which is exactly seven
64-bit banks.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core
     - clk_cfg
     - Case analysis
     - SDC
   * - func
     - 7.2727 ns
     - 14.5454 ns, edge-aligned
     - scan_en = 0, scan_mode = 0
     - constraints/pmr_func.sdc
   * - shift
     - 40 ns
     - 40 ns
     - scan_en = 1, scan_mode = 1
     - constraints/pmr_shift.sdc

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns in both modes,
with 5% on-chip variation early and late on cells and nets. Port delays
count from the mean clock arrival at the registers.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Left inside the block
     - Consequence
   * - s_axis_* to the input registers
     - 4.727 ns (65%)
     - 2.32 ns after uncertainty
     - Input registers at the west pins, nothing in front of them
   * - Output registers to m_axis_*
     - 3.273 ns (45%)
     - 3.78 ns after uncertainty
     - Output registers at the east pins, driving the ports directly
   * - s_axil_* each way
     - 7.273 ns (50% of clk_cfg)
     - 7.05 ns
     - Control logic under the north pins
   * - SRAM read data to its register
     - 5.45 ns clock-to-output
     - about 1.5 ns
     - One flip-flop within about 100 um of the bank pins

Clock trees
~~~~~~~~~~~

Each clock has one tree from its port. The tree builder splits clk_core at
the root into a macro tree, which reaches the 317 clock gates and copies and
the eight SRAM clock pins, and a register tree for the 421 registers that no
gate covers. Each gate drives a gated tree of its own. The trunk and the
branches keep the tree builder's sg13g2_buf_16 every 200 um, and its leaves
take at most eight sinks within 100 um.

The tree is built for power as well as skew. After the tree builder,
flow/post_cts.tcl runs these steps in this order:

#. The tree builder's delay chains of sg13g2_buf_16 are removed. The tree
   builder is also told to place no dummy loads (``-dont_use_dummy_load``).
#. Sinks farther than 100 um from their leaf get a buffer of their own,
   and clock nets over a fanout of 8 are split (flow/clock_split.tcl).
#. Every leaf buffer, the far-sink buffers included, takes the smallest of
   sg13g2_buf_2, 4, 8 and 16 that keeps the slew at its clock pins within
   150 ps at the slow corner on the placement estimate
   (flow/clock_sizes.tcl). Buffers that drive only buffers keep their
   size, so that the trunk, which sets the insertion delay, stays strong.
#. The branch alignment, measured at the slow corner on the sized tree,
   delays each early branch (a gate or a register-tree leaf) with
   sg13g2_buf_2, as high up the tree as every branch below is early, until
   no branch is centred more than 0.05 ns ahead of the latest. A step is
   one buffer (0.11 to 0.16 ns at the slow corner), so a branch can end up
   to one step behind the one it was aligned to. The SRAM clock pins are
   not counted as branches, so they stay ahead of their registers and
   take only the delay of alignment buffers placed above them for their
   neighbours. An SRAM holds A_DIN for 0.38 ns after its clock at the fast
   corner, so an SRAM clock aligned to the latest branch needed two delay
   cells on most data bits, while its read path, which binds at the slow
   corner, gains the time. The bank enables (A_MEN), which need 0.39 to
   0.61 ns of setup at the slow corner, pay for the lead
   (runs/cts_06_sram_clocks.rst, doc/design_review.rst C5 and C6).
#. Setup and hold are repaired at both corners.

The SDC sets no clock-path slew limit, so the slew aim serves sign-off's
bar of 150 ps at the clock pins at the typical corner, where a clock pin
reads 0.61 to 0.71 times its slow slew (run 51). The aim leaves about a
third of the bar for the routed wires. Release 1.1 was built with the
tree builder's sizes, its delay chains and its dummy loads.

Power budget
~~~~~~~~~~~~

Power is measured on the bench's sustained workload at the typical corner,
with sign-off's extracted wires and the gate-level activity of that run.
The budget of this release is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Release 1.1
   * - Whole block (sign-off's power_mw)
     - at most 60.0 mW
     - 67.7 mW
   * - Clock networks (scripts/clock_power.tcl)
     - at most 21.0 mW
     - 29.7 mW

The clock budget comes from the parts of the 1.1 tree
(runs/power_01_clock_network.rst). Its delay chains and dummy loads take
5.2 mW, and the balancing they do costs about 1 mW in small alignment
buffers instead. The leaf and far-sink buffers take 13.3 mW, 9.6 mW of
it internal power in sg13g2_buf_16. sg13g2_buf_2 has about a seventh of
that internal power and sg13g2_buf_4 about a quarter, so the leaves' own
power falls by about 7 mW, and their smaller input load saves about
1.3 mW more on the nets that drive them. Together that is about 12 mW,
for about 17.5 mW of clock power. The budget of 21.0 mW keeps about
3.5 mW of that estimate in hand, and the whole-block budget of 60.0 mW
is 67.7 mW less the clock budget's 8.7 mW, with 1.0 mW for hold and
repair buffers that a new tree may add. Gating the registers that no
gate covers is not part of this budget; the RTL stays as it is.

Size
----

The first estimate of the block was about 31,000 cells. Synthesis of the
frozen RTL at NUM_UNITS = 5 (ORFS, ABC area script, slow corner) gives
54,485 logic cells, counted without buffers and ties, and 6,529 flip-flops.
With the per-lane and per-bank register copies (runs/rtl_freeze.rst) it
gives 54,214 logic cells and 6,704 flip-flops. The block stays under the
locked ceiling. Most of the difference lies in the multiplies, which map
to more cells than the estimate allowed for.

Each unit below was synthesized alone with plain flip-flops
(runs/synth_01_cell_count.rst), so the figures do not add up to the whole
block.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
   * - pmr_front, NUM_UNITS = 5
     - 26,060
   * - of which one product unit with its operand copy
     - about 2,920
   * - pmr_back
     - 18,423
   * - of which the eight output-scaling lanes
     - 13,400
   * - pmr_regs
     - 417

Floorplan
---------

The core is a 1.5:1 landscape rectangle of 2,092.32 x 1,394.82 um, derived
from the frozen netlist (872,289 um2 of scan cells without the ABC buffers
and 701,752 um2 of macros at 54%, runs/rtl_freeze.rst). The die adds a
margin of 9.6 um in x and 11.34 um in y, which keeps the rows and the
routing tracks on one grid.

After the first global placement, some registers are moved to fixed
places, and the main global placement keeps them there (flow/anchors.tcl).
Each bank's capture registers stand by its data-output pins and its sum
registers by its data-input pins, on alternate rows of the register strip,
and its port registers and the logic that drives only its address and
enable pins stand by those pins. The eight scaling lanes' registers move
into a band along the east edge, as wide as the lanes' cells need at a
density of 0.60 (about 258 um), each lane in a slice of its own in the
order of the first placement. Regions are not used: global placement did
not converge with them, and legalization with them took minutes where it
otherwise takes seconds.

Scan chains are stitched by placement, on the anchored places
(doc/integration.rst). Before the clock trees are built, a clock gate whose registers span more than 400 um
or lie on both sides of an SRAM gets one copy for each group of them, with
the same enable, test enable and clock, and every gate is placed by its
registers (flow/clock_gates.tcl), so one enable can drive several
sg13g2_slgcp_1 cells. A group of fewer than four registers joins the
nearest group that stays within those rules. Clock nets are routed on
Metal3 to Metal5, the signal nets on Metal2 to Metal5. The trees take buffers every 200 um, and the clock
gates and SRAMs are clustered eight within 100 um. After the trees, clock
sinks farther than 100 um from their leaf buffer get a buffer of their own,
clock nets over a fanout of 8 are split, and every branch (a gate, an SRAM
or a register-tree leaf) whose arrivals are centred more than 0.05 ns ahead
of the latest branch is delayed by buffers (flow/clock_split.tcl). Every
clock pin's slew stays under 150 ps at the typical corner
(runs/cts_02_clock_split.rst, runs/cts_03_skew.rst). Where a TopMetal1 strap
straddles the bank column's edge, the smaller of two overlapping supply
vias from Metal5 is removed after the grid is built (flow/pdn_clean.tcl).

.. list-table::
   :header-rows: 1

   * - Region
     - Content
     - Size
   * - West
     - Input capture at the west pins, operand copies, product units, range
       sums, sequencer, resampler lanes, control registers under the north
       pins; the table SRAM at the north edge, R0, pins facing south
     - from the west edge to the bank column, about 1,000 um
   * - Bank column
     - Seven 784.48 x 118.78 um banks stacked from bank 0 at the top,
       R0 (pins down) and R180 (pins up) in turn, so that banks 0 and 1,
       2 and 3, 4 and 5 face each other across a channel and bank 6 faces
       the bottom strip
     - 784.48 um wide, 40 um halos at both ends
   * - Channels
     - A 35 um register strip along each pin edge, behind a 10 um pin
       halo, for the read-data and sum registers of that bank; the middle
       of each channel is kept free of cells for the buses that cross it
     - about 137 um between facing banks
   * - East
     - Output scaling and the output registers at the east pins
     - 360 um including the halo

The east region is wider than the first estimate of 160 um. Output scaling
measured about a third of the logic, and in the first placement a 160 um
region pushed the scaling lanes into the bank channels, where global
routing ended with 1,743 overflowing edges (runs/place_01_first.rst).

Pins are placed by interface: s_axis_* on the west edge, m_axis_* on the
east edge, s_axil_* on the north edge, clocks, resets and scan ports on the
south edge, all on Metal2 to Metal5.

Power grid
----------

The grid has Metal1 rails under every row and 4 um TopMetal1 straps every
100.8 um, which are the block's supply pins. Nothing of the block is drawn
on TopMetal2. Each SRAM has 1.6 um Metal5 straps every 29.4 um that cross
its Metal4 supply pins (VDD!, VDDARRAY! and VSS!) in both orientations.
Metal5 straps over the standard cells were left out, because their stacks
down to the rails cut rows off the grid in pdngen.

The grid is sized for 150 mW, about twice the estimate of 35 mW for the
banks and 40 mW for the logic, with twice the mean current density in a
hot spot. The Metal1 rails then drop about 0.16 mV between TopMetal1
straps, the via stacks about 0.04 mV and the bank straps about 0.16 mV, so
the block's own drop is well under 1 mV of the 24 mV allowed per rail.
These are hand estimates in flow/pdn.tcl; the drop has not been measured.

Spare cells
-----------

The block carries spare cells so that a change after tape-out can be made
in the metal and via layers alone. Release 1.2 had none, and its
saturation change (runs/eco_05_saturation.rst) needed 44 scan flip-flops,
one clock gate, about 210 gates and about 45 buffers and delay cells: 23
flip-flops by the register file and status registers and 21 by the output
lanes. Register-level changes in this block land in the same places, and
in the sequencer, the bank control, the resampler lanes and the front end.
The spares therefore stand in clusters spread over the whole block, with
larger clusters by the register file, the status registers and each output
lane.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells
     - Tie cells
     - Total
   * - Gate cluster
     - 1 sg13g2_sdfrbpq_1; one each of nand2, nor2, nand3, nor3, a21oi,
       o21ai, xor2, mux2 and inv_1 (the gate mix); 1 buf_2; 1
       dlygate4sd3_1
     - 3 tielo, 1 tiehi
     - 16
   * - Lane cluster
     - 4 sg13g2_sdfrbpq_1 behind 1 sg13g2_slgcp_1; the gate mix; and2,
       or2 and xnor2; 1 buf_2; 1 dlygate4sd3_1; 1 antennanp
     - 4 tielo, 2 tiehi
     - 26
   * - Register cluster
     - 8 sg13g2_sdfrbpq_1 behind 1 sg13g2_slgcp_1; the gate mix twice;
       and2, or2, and3, or3 and xnor2; 2 buf_2; 2 dlygate4sd3_1; 2
       antennanp
     - 8 tielo, 3 tiehi
     - 49

Every spare input is tied to a tie cell of its own cluster, and every
output is left open, except where the flip-flops and clock gates below are
wired in. A tie cell drives at most eight pins, the Liberty fanout limit.
The spare flip-flops are the block's own scan type, with D and RESET_B
tied high. A spare antenna diode gives a later change a diode for a long
new route, which metal alone could not add.

The spare flip-flops are clocked and stitched. A gate cluster's flip-flop
takes its clock from the clock's root net and joins the register tree. In
a register or lane cluster the flip-flops sit behind the cluster's own
clock gate, whose enable is tied high and whose clock is the root net, so
the tree builder and the branch alignment treat it as any other gated
branch. A later change that needs an enable moves the gate's enable pin
from its tie cell to the new logic, and its test enable (SCE, tied low) to
a scan enable net, or the gate stays closed in shift and its flip-flops
break their chain. The register file's cluster runs on
clk_cfg, like the register file, and every other cluster on clk_core. Each
spare flip-flop is spliced into the scan chain after the nearest register
of its own clock, between two registers of that clock, so no chain gains a
lockup latch. A later change then uses a spare register without rewiring a
clock or a chain, and the scan shift on the tester already checks every
spare flip-flop. A branch of spare flip-flops alone is aligned with the
others but never sets the alignment's target, so that a lone spare far
from other registers cannot delay the whole tree
(flow/clock_split.tcl).

Spare gates, buffers, delay cells, diodes and tie cells are dont_touch, so
that no repair sizes, buffers or removes them, and so are the tie nets.
Spare flip-flops and clock gates are not, because the clock tree builder
stops on a dont_touch sink (ODB-0370).

The group counter of release 1.5 (see `Group counter`_ below) is the
first change made this way.

Placement
~~~~~~~~~

The spares are created after the main global placement
(flow/spares.tcl) and legalized with the rest of the cells, and fixed
(FIRM) once detailed placement has legalized them
(flow/detail_place_done.tcl): the clock tree, the repairs and the ECO
rounds then place their cells around the spares, so the final database
keeps the placed coverage, and a later ECO's legalizer leaves them where
the spare table says they are. The spare clock gates stay in their
clusters when the other clock gates move to their registers. Each cluster
is placed as a block of rows about as tall as it is wide around its centre.
Centres are chosen in this order (flow/spare_sites.py):

#. A register cluster at the centroid of the register file's registers
   (u_regs), and two side by side at the centroid of the status registers
   (u_status).
#. A lane cluster at the centroid of each output lane's registers
   (u_back.gen_lane[0] to [7]).
#. Two gate clusters in each of the four blocked bands over the bank
   column (the three channel middles and the band under bank 6's strip), at
   one third and two thirds of the column's width, on the band's centre
   line. The stage cuts a window of the cluster's size into the blockage. A
   window cluster then moves none of the anchored strip registers by the
   bank pins, and the buses route over its few rows.
#. Gate clusters on a hexagonal lattice of pitch 320 um (a covering radius
   of 185 um), each moved to the nearest free position. A lattice point is
   dropped when the clusters already chosen cover its area, and a cluster is
   added where a position is still uncovered. Of nine shifts of the lattice,
   the one with the fewest clusters is kept.

No centre outside a window lies within 65 um of an SRAM's pin edge, which
keeps the clusters out of the 45 um register strips and the table's
keep-out, including the seeds, which move to the nearest free position as
the lattice points do. Every standard-cell row position outside the macros
and placement blockages must lie within 200 um of a cluster's flip-flop and
of its nearest cell of each type of the gate mix. The design radius of 185
um leaves 15 um for the cluster's own size and legalization. On the
floorplan of release 1.3's placement this gives 49 clusters (3 register, 8
lane and 38 gate clusters) with 963 cells, 1.72% of 56,058 logic cells,
which leaves about 160 cells under the 2% bar. The stage stops if the
spares exceed 2% of the logic cells or fall short of the saturation
change's mix in any class (flip-flops, clock gates, gates, buffers and
delay cells), and the floorplan check (scripts/check_floorplan.tcl) holds
the placed cells to the coverage rule and to 23 spare flip-flops within
200 um of the register file and status registers and 21 of the lanes.

Output saturation
-----------------

STATUS.SAT and SAT_COUNT (:doc:`interface`, Output saturation) came in
release 1.3 as a functional ECO on release 1.2's routed database. From
release 1.4 on they are part of the RTL and are built with the rest of the
block. Release 1.2 lacks both registers, and its ID reads 0x504D5201.

Each scaling lane flags its component as saturated from the registers of its
round stage. Inside the range the only case is 32767 rounded up, which the
lane's existing overflow term detects. Outside the range every value
saturates except -32769 rounded up to -32768, so the lane gains one register
behind its round gate, ``upper_ones``, which holds whether bits 35 to 16 of
the shifted product are all ones.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - New registers
   * - pmr_scale (8 lanes)
     - ``upper_ones`` and the registered ``saturated`` flag
     - 16
   * - pmr_back
     - Beat 1 of a matrix follows beat 0 on the next edge, so beat 0's flag
       is held one cycle and the matrix is reported with beat 1 as a
       one-cycle ``saturation`` event
     - 5
   * - pmr_status
     - SAT flag (set wins), SAT_COUNT behind its own clock gate, two more
       strobe edge detectors
     - 21
   * - pmr_regs
     - Address 0x028, STATUS bit 4, two clear strobes, ID 0x504D5202
     - 2

The rounding carry arrives late in the cycle, so each lane registers its
flag together with the output beat, and pmr_back forms the event while beat
1 is in the output registers. The flag and count change one edge later,
which is the edge at which beat 1 is on m_axis. The event is qualified by
the matrix valid that travels with the column from fire through the lanes
(``round_valid``, registered as ``sent_valid``), never by m_axis_tvalid or
the filler path. So a filler never counts, although the lanes keep flagging
the last matrix's components behind their round gates.

A clear strobe from clk_cfg takes two core cycles to reach the flag, exactly
as for DROP: a write whose handshake is at edge ``w`` clears at ``w + 2``, and
an event at ``w + 2`` wins. The counter's gate opens for the event, the clear
pulse and the synchronized core reset, with scan_en on its test enable as on
every other gate, so both resets clear the count.

The change adds 44 flip-flops and one clock gate, which are stitched into
the chains with the rest.

Group counter
-------------

Release 1.5 adds GROUP_COUNT (:doc:`interface`, Group counter) to release
1.4 as a metal-only change. Every cell of release 1.4 keeps its master,
place and orientation, so its base-layer masks are reused, and the new
logic is made of release 1.4's spare cells, wired in the metal and via
layers.

Function in the RTL
~~~~~~~~~~~~~~~~~~~

The RTL change (eco/rtl.patch) follows SAT_COUNT, so that the netlist edit
below has a register for each RTL register:

* pmr_front gives ``group_end``, the AND of the input unit's line flags
  line_end, line_group and line_run. The three are registered at the edge
  after the group boundary, so the count lands at edge ``n + 2``.
* pmr_regs decodes word 0x00B for reads (``{16'd0, group_count}``, no
  SLVERR) and for writes with all byte strobes (a clk_cfg strobe register,
  clear_group_count_strobe), and ID becomes 0x504D5203.
* pmr_status takes the strobe through an eighth strobe_seen and pulse bit
  and counts in group_count behind its own clock gate, enabled by the core
  reset, group_end or the clear pulse. A clear gives ``{15'd0, group_end}``;
  otherwise the count adds one and wraps.

Netlist edit
~~~~~~~~~~~~

eco/group_map.py writes the logic as gates of the spare types, about 115
with the delay cells and buffers, and assigns them to spare cells by
annealing on wire length, with a cost on routes over 150 um. Its result,
eco/group_cells.tcl, lists each spare cell by name with the signal on each
pin. eco/group_nets.tcl finds the release 1.4 nets that the change reads or
cuts by query: the line flags' Q nets, the core reset's buffer tree behind
the synchronizer's scan-mode mux, the AXI4-Lite port buffers, and the D
nets of the read data, read error and write error registers.

.. list-table::
   :header-rows: 1

   * - Part
     - Spare cells
     - Nets cut or joined
   * - Count, low byte
     - The four flip-flops of clusters 03 and 07 (clk_core) behind their
       own clock gates, both enabled by the event, the clear or the reset;
       its carry and next-count gates in the clusters around them
     - D leaves its tie-high. Both gates' GATE leaves its tie-high for the
       enable, and SCE leaves its tie-low for the least loaded scan enable
       net of its own flip-flops, so that shift still clocks them.
   * - Count, high byte
     - The eight flip-flops of cluster 02 behind its clock gate, enabled
       when the low byte is all ones at an event, at a clear or at the
       reset; its gates in clusters 01, 02, 45 and 49
     - As for the low byte.
   * - Clear
     - The flip-flop of cluster 00 (clk_cfg) for the strobe; those of
       clusters 45 and 49 (clk_core, no clock gate) for strobe_seen and
       the pulse, each behind two delay cells for hold
     - D leaves its tie-high.
   * - Decodes and merges
     - Gates of clusters 00, 01, 02 and 45 for the read data merges, which
       take a mux2, an a21oi with an inverter, or an AND into an xor2;
       the read and write decodes wherever the annealing puts them
     - The D pins of s_axil_rdata[15:0], read_error_held and
       write_error_held move to new nets. Their old nets feed the new gates,
       which give the count on a read of 0x02C, bit 0 of the new ID, and OKAY
       in place of SLVERR for 0x02C.

Gates keep an input on its tie-low where the table says so (a mux2 used as
an AND with one input inverted, a nor3 or o21ai used as a two-input gate).
The spare flip-flops stay in their chains: their SCD, SCE and Q nets are
not cut, and Q gains the counter's loads. Unused spares keep their ties,
and tie cells only lose loads. A buf_2 takes the core reset once, since the
tree's nets near the counter carry seven loads. A new route that breaks
the antenna rule gets the antennanp of its nearest cluster within 200 um,
and eco/group_eco.tcl stops on any net still in violation, on a touched
net with more than 8 loads, on an unrouted net and on a changed cell.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

A group can end on every core cycle, so the count has one core cycle. The
two bytes keep each carry to 7 stages, and the high byte's enable comes
from a two-level AND of the low byte. The clear strobe crosses from clk_cfg
to clk_core, and the count crosses from clk_core to the read data registers
on clk_cfg, both over the edge-aligned clocks with one core cycle, as
SAT_COUNT's paths do. The read data merges sit on release 1.4's read paths,
which had about 2 ns to spare from the port budgets, so they stay next to
u_regs. make group-estimate times every endpoint that the change feeds on
placement parasitics before routing; runs/eco_07_group_counter.rst gives
those figures and the routed ones.
