Clock network power of release 1.1
===================================

Release 1.1 (run 51) draws 67.7 mW on the workload at the typical corner,
and sign-off puts 29.7 mW of it in the clock networks. This record splits
that figure into the parts of the tree, so that each change to the tree
can be measured against it with the same script and the same activity.

Method
------

scripts/clock_power.tcl reads the typical Liberty of the cells and SRAMs,
the database and either sign-off's typical SPEF or a wire estimate
(placement or stored global routes, at the mean of the slow and fast
layer figures of flow/layer_rc.tcl). It sources the workload's pin
activity that sign-off's gate-level run of the bench writes
(build/signoff/pmr/activity/activity.tcl), walks the clock network from
the clk_core and clk_cfg ports through buffers, inverters and clock gates
to the flip-flop, latch and SRAM clock pins, and sums OpenSTA's instance
power (internal, switching of the driven net, leakage) for each part.
A clock-network pin that the activity file does not name, such as a
buffer that a new tree added, takes its source's activity: the port's on
an ungated branch, the gate's GCLK behind a gate, and the original gate's
for a copy. The parts are:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Port and root
     - Buffers on the port's own net
   * - Delay buffers
     - The tree builder's latency chains (delaybuf_*)
   * - Alignment buffers
     - The flow's branch alignment (clkalign_*, flow/clock_split.tcl)
   * - Far-sink and fanout split buffers
     - clksplit_* and clkfanout_* (flow/clock_split.tcl)
   * - Dummy loads
     - The tree builder's balancing loads (clkload_*), whose output drives
       nothing
   * - Macro tree
     - The tree from the port to the clock gates and SRAMs; a leaf drives a
       gate or an SRAM
   * - Register tree
     - The tree below clkbuf_regs_*; a leaf drives registers
   * - Gated trees
     - The trees behind the clock gates
   * - Clock gates and copies
     - sg13g2_slgcp_1, and the flow's copies (*_clone_*, flow/clock_gates.tcl)

Levels count the tree builder's clkbuf_* buffers from the part's root. Run
it like this::

   R=build; B=$R/flow/results/ihp-sg13g2/pmr/base
   PMR_DB=$B/6_final.odb PMR_ACTIVITY=$R/signoff/pmr/activity/activity.tcl \
     PMR_SPEF=$R/signoff/pmr/parasitics/typ_1p20V_25C.spef PMR_OUT=clock_power \
     openroad -no_init -no_splash -exit -threads 1 scripts/clock_power.tcl

It writes clock_power.txt (the table), clock_power.tsv (one row for each
clock cell) and ungated_registers.tsv. On run 51's final database it took
40 s.

Baseline
--------

Run 51's final database on sign-off's typical extraction. The script's
clock network sums to 29.688 mW, which equals sign-off's clock_power_mw
for the same block (29.688 mW). Its sum over every instance is 67.646 mW
against sign-off's power_mw of 67.718 mW; the script puts no load on the
output ports.

.. list-table:: Clock network of run 51 (mW, typical corner, workload activity)
   :header-rows: 1

   * - Part
     - Cells
     - Sizes
     - Area (um2)
     - Internal
     - Switching
     - Total
   * - clk_core port and root
     - 1
     - buf_16
     - 45
     - 0.020
     - 0.010
     - 0.030
   * - Delay buffers
     - 174
     - buf_16
     - 7,893
     - 3.442
     - 1.146
     - 4.588
   * - Alignment buffers
     - 250
     - buf_4
     - 3,629
     - 1.215
     - 0.603
     - 1.818
   * - Macro tree, levels 2 to 9 (2, 2, 4, 4, 8, 16, 30, 19 buffers)
     - 85
     - buf_16
     - 3,856
     - 1.716
     - 1.199
     - 2.915
   * - Macro tree, leaves
     - 81
     - buf_16
     - 3,674
     - 1.619
     - 0.586
     - 2.205
   * - Register tree, levels 1 to 9 (1, 1, 2, 2, 4, 4, 8, 16, 24)
     - 62
     - buf_16
     - 2,812
     - 1.263
     - 1.277
     - 2.542
   * - Register tree, leaves
     - 98
     - buf_16
     - 4,445
     - 1.952
     - 0.634
     - 2.586
   * - Clock gates
     - 137
     - slgcp_1
     - 4,226
     - 0.460
     - 0.100
     - 0.560
   * - Clock gate copies
     - 180
     - slgcp_1
     - 5,552
     - 0.552
     - 0.133
     - 0.686
   * - Gated trees, levels 1 and 2
     - 326
     - buf_16
     - 14,787
     - 1.299
     - 1.169
     - 2.468
   * - Gated trees, leaves
     - 1,329
     - buf_16
     - 60,283
     - 5.636
     - 1.794
     - 7.432
   * - Far-sink split buffers
     - 195
     - buf_8
     - 4,600
     - 0.977
     - 0.097
     - 1.074
   * - Fanout split buffers
     - 12
     - buf_8
     - 283
     - 0.013
     - 0.037
     - 0.050
   * - Dummy loads
     - 437
     - 324 inv_1, 31 inv_2, 31 inv_4, 8 inv_8, 3 inv_16, 2 buf_1, 1 buf_4,
       27 buf_8, 10 buf_16
     - 3,694
     - 0.598
     - 0.000
     - 0.598
   * - clk_cfg, every part
     - 10
     - buf_16
     - 451
     - 0.100
     - 0.042
     - 0.143
   * - Clock network
     - 3,377
     -
     - 120,230
     -
     -
     - 29.688
   * - Hold buffers (hold*)
     - 1,624
     - dlygate4sd3_1
     -
     -
     -
     - 0.388

Every tree buffer is sg13g2_buf_16 (45.36 um2, 17.0 fF at its input),
although a leaf drives at most eight clock pins of 2.8 to 5.0 fF within
100 um. The leaves of the gated trees alone take 7.4 mW, a quarter of the
clock power, although they run only about a fifth of the cycles (4.2 uW a
leaf against 20 uW on the ungated register tree). The tree builder's 174
delay buffers, which balance the macro tree against the register tree and
the gates against each other, take 4.6 mW, more than the 250 alignment
buffers of sg13g2_buf_4 (1.8 mW) that balance the same branches after
them. The 437 dummy loads carry no clock and take 0.6 mW.

The hold buffers take 0.39 mW. The count was 1,391 after the tree, 1,606
after global route and 1,624 in the final database.

The same script on run 51's earlier databases, on wire estimates, gives
29.53 mW after the tree (4_cts.odb, placement) and 29.62 mW after global
route (5_1_grt.odb, stored routes), so the clock-tree stage already shows
a tree's clock power to within 0.6%.

Registers without a clock gate
------------------------------

421 registers hang on an ungated branch. The script groups them by name
without the bit index, and reads each register's Q toggles per clock cycle
from the same activity. A group whose bits add up to at most 0.5 toggles
a cycle changes in at most half the cycles. Their clock power is the
flip-flop's internal power plus the switching of its clock pin; the share
of the leaf buffers is not included.

.. list-table:: Ungated registers of run 51 by group (ungated_registers.tsv)
   :header-rows: 1

   * - Groups
     - Registers
     - Clock power (mW)
   * - 123 groups that change in at most half the cycles
     - 301
     - 1.841
   * - 4 groups whose busiest bit toggles in more than half the cycles
     - 7
     - 0.075
   * - 9 groups in between (u_front.u_input.pixel, 80 bits, 0.761 mW)
     - 113
     - 0.998

The largest groups that hold their value are configuration copies that
never change in the workload: each output-scaling lane's gain (8 bits,
0.052 mW a lane) and shift (5 bits, 0.033 mW a lane), 0.68 mW over the
eight lanes, then u_back.u_output.filler_delay (9 bits) and the sequencer's
pipelines (u_front.u_sequencer.columns, line_pipe, filler_pipe,
group_pipe, read_entry, head_entry). The 80-bit input pixel register
loads on nearly every cycle (0.47 toggles a bit), so a gate would save
little there. Gating the holding groups could save up to 1.8 mW of
register clock power plus their leaves. No RTL is changed here; the list
is for a later change.

Checks of the script
--------------------

Each was run once and stopped with exit code 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - PMR_DB naming a database that does not exist
     - ``clock_power: FAIL: PMR_DB: /nonexistent.odb is missing``
   * - Neither PMR_SPEF nor PMR_WIRES
     - ``clock_power: FAIL: set PMR_SPEF to a typical-corner SPEF or
       PMR_WIRES to placement or global_route``
   * - PMR_WIRES=global_route on a placed database
     - ``clock_power: FAIL: .../3_place.odb holds no global routes``
   * - An activity file without clk_core
     - ``clock_power: FAIL: ... gives no activity for clk_core``
   * - PMR_CLOCK_POWER_MAX=21.0 (the budget, which scripts/signoff.sh sets)
       on run 51's final database
     - ``FAIL: clock networks 29.688 mW, over the budget of 21.0 mW``
   * - PMR_CLOCK_POWER_MAX=abc
     - ``FAIL: PMR_CLOCK_POWER_MAX is abc, not a number``
   * - A clock-network cell of no known kind (found on the first run: an
       antenna diode on a clock net, since taken as a load)
     - ``clock_power: FAIL: clock pin ANTENNA_229/A of sg13g2_antennanp is
       of no known kind``

Not checked
-----------

The SRAM power in the script's total comes from the kit's typical SRAM
views, which sign-off also uses; like every power figure here it is an
estimate from an abstract model. The activity is one workload run at one
seed. Leakage is at the typical corner.
