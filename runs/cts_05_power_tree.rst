Clock tree sized for power
==========================

Release 1.1's clock networks take 29.7 mW of 67.7 mW on the workload, and
nearly all of it is in sg13g2_buf_16: the leaves, the tree builder's delay
chains and its dummy loads (runs/power_01_clock_network.rst). This record
builds the tree again with leaves sized for their load, without the delay
chains and without dummy loads, and compares the trials at the clock-tree
stage and at global route.

Trials
------

Each trial ran the flow's clock-tree and global-route steps (``do-cts``
and ``do-5_1_grt`` of the stock flow, four threads) in a folder of its own
under /var/cache/pmr-trial, on a copy of run 51's 3_place.odb, with only
the settings listed changed. The new steps are in flow/clock_sizes.tcl
and run in flow/post_cts.tcl.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
   * - Stock (run 51)
     - Release 1.1
   * - Sizes (run 54)
     - ``-dont_use_dummy_load``; leaf buffers sized for a slew of 150 ps at
       the slow corner (PMR_CLOCK_SLEW_AIM = 0.150); alignment with
       sg13g2_buf_4, up to 20 passes
   * - Sizes, no chains (run 55)
     - As sizes, and the delay chains taken out before the alignment
       (PMR_CLOCK_REMOVE_DELAY = 1), which then uses sg13g2_buf_2
   * - Fewer copies (run 56)
     - As sizes, no chains, and clock gates copied only past 800 um, with
       at least 8 registers a copy (PMR_CLOCK_GATE_SPAN = 800,
       PMR_CLOCK_GATE_MIN = 8)

Sizing
~~~~~~

A leaf is a clock buffer that drives at least one register, latch, clock
gate or SRAM clock pin. Each leaf takes the smallest of sg13g2_buf_2, 4,
8 and 16 that keeps the slew at every pin it drives within 150 ps, read by
the timer at the slow corner on the placement estimate, with the
alignment and repair still to come. A second pass from the root down
sizes up a buffer whose loads are then over the aim; it found none in any
trial. The aim is sign-off's 150 ps bar at the typical corner applied at
the slow corner. In run 51 each routed clock pin's slew at the typical
corner was 0.61 to 0.71 times its slew at the slow corner (median 0.65,
7,029 clock pins, scripts/clock_report.tcl on sign-off's parasitics), so
the aim keeps about a third of the bar for the routed wires. Buffers that
drive only buffers keep the tree builder's sg13g2_buf_16.

In the trial without chains, 1,747 leaves became smaller. The 2,208
buffers of the trees are then 1,662 sg13g2_buf_2, 85 sg13g2_buf_4, 12
sg13g2_buf_8 (the fanout split buffers, which drive buffers) and 449
sg13g2_buf_16 on the trunks and at the roots of the gated trees.

Results
-------

Clock and total power come from scripts/clock_power.tcl with run 51's
workload activity, on the placement estimate after the tree and on the
stored global routes after global route. Insertion is the slow-corner
arrival at the 6,584 clk_core register clock pins, on the placement
estimate. The common-path columns are scripts/clock_common_path.tcl's 50
worst clk_core setup paths at the slow corner. Slack and hold buffers are
from the stages' logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock
     - Sizes
     - Sizes, no chains
     - Fewer copies
   * - Clock power after the tree / after global route (mW)
     - 29.53 / 29.44
     - 17.47 / 17.40
     - 13.76 / 13.64
     - 12.64 / not run
   * - Block power after the tree / after global route (mW)
     - 67.43 / 67.34
     - 55.29 / 55.21
     - 51.62 / 51.44
     - 50.43 / not run
   * - Clock cells (delay buffers, alignment buffers, dummy loads)
     - 3,377 (174, 250, 437)
     - 3,036 (167, 353, 0)
     - 3,007 (0, 482, 0)
     - 2,899 (0, 470, 0)
   * - Clock gate copies
     - 180
     - 180
     - 180
     - 67
   * - clk_core insertion 1% / median / 99% (ns)
     - 3.075 / 3.188 / 3.287
     - 3.124 / 3.285 / 3.450
     - 2.892 / 3.033 / 3.204
     - 2.907 / 3.074 / 3.287
   * - Spread 1% to 99% / 5% to 95% (ns)
     - 0.212 / 0.154
     - 0.326 / 0.201
     - 0.312 / 0.181
     - 0.380 / 0.237
   * - Worst 50 after the tree: CRPR mean, paths with a credit
     - 0.069 ns, 21
     - 0.093 ns, 26
     - 0.062 ns, 18
     - 0.067 ns, 20
   * - Worst 50 after global route: CRPR mean, paths with a credit
     - 0.055 ns, 20
     - not run
     - 0.073 ns, 27
     - not run
   * - Worst 50 after global route: launch / capture insertion, mean (ns)
     - 2.975 / 2.571
     - not run
     - 2.711 / 2.404
     - not run
   * - Setup after the repair, tree / global route (ns)
     - +0.21 / +0.201
     - +0.20 / +0.212
     - +0.17 / +0.215
     - +0.21 / not run
   * - Hold buffers added, tree / global route
     - 1,392 / 215
     - 1,448 / 223
     - 1,430 / 105
     - 1,482 / not run
   * - Hold buffers in the database after global route
     - 1,606
     - 1,671
     - 1,534
     - not run
   * - Global route wire (um), overflow
     - 4,323,852, 0
     - 4,279,384, 0
     - 4,258,850, 0
     - not run
   * - Tree stage / global route stage, four threads (s)
     - 327 / 358 (run 51, seven threads)
     - 371 / 552
     - 510 / 499
     - 543 / not run

Sizing the leaves alone takes the clock from 29.5 to 17.5 mW and the block
to 55.3 mW, but the tree builder's chains stay and hold 3.3 mW. Taking the
chains out as well brings the clock to 13.8 mW and the block to 51.6 mW,
with the median insertion 0.16 ns earlier than stock, because the
alignment now delays each early branch as high up the tree as it can
instead of at each leaf. Its spread is 0.10 ns wider than stock between
the 1st and 99th percentile and 0.03 ns between the 5th and 95th. After
global route it needs 72 fewer hold buffers than stock (1,534 against
1,606), of which global route's own repair adds 105 against 215, and
27 of the 50 worst paths get a common-path credit against 20.

The clock gates' copies were folded in the fourth trial: 67 copies in
place of 180 save another 1.1 mW, but the spread widens to 0.380 ns and
the tree stage adds 52 more hold buffers. Every gate's enable had at
least 2.59 ns of setup slack before it was copied (below), so no copy buys
enable timing; copies are kept because they keep each gated tree within
400 um, and the budget of 21.0 mW is met without folding them.

The flow now builds the third trial's tree (flow/config.mk).

Gate copies
-----------

runs/clock_gate_copies_51.tsv lists every gate and copy of run 51 with its
clock pins, the enable's setup slack of the original gate on the placed
block before the copies were made (ideal clocks, placement estimate), and
the slack at the same gate or copy in the final database on sign-off's
parasitics, both at the slow corner. Before the copies the worst enable
had 2.594 ns; in the final block the worst is 0.334 ns, at a copy of bank
0's stored-word gate, because the gate's clock pin now arrives a gated tree
earlier than its registers. It was written by::

   PMR_ROOT=$PWD PMR_DB=$B/3_place.odb PMR_SDC=flow/flow.sdc PMR_IDEAL_CLOCKS=1 \
     PMR_OUT=before.tsv openroad -no_init -no_splash -exit scripts/gate_copies.tcl
   PMR_ROOT=$PWD PMR_DB=$B/6_final.odb PMR_SDC=flow/flow.sdc \
     PMR_SPEF=build/signoff/pmr/parasitics PMR_BEFORE=before.tsv \
     PMR_OUT=runs/clock_gate_copies_51.tsv openroad -no_init -no_splash -exit scripts/gate_copies.tcl

With PMR_BEFORE, the script stops with exit code 1 on a table that lacks
a gate (``gate_copies: FAIL: u_back.gen_lane[0].u_scale.u_add_gate.u_cell
is not in ...``) and on a line whose slack is not a number (``gate_copies:
FAIL: unread line in ...``); each was run once.

What failed
-----------

- Sizing every clock buffer, trunk included, made 2,122 of 2,208 sg13g2_buf_2
  and moved the latest branch centre from 3.17 to 4.16 ns. That stage was
  stopped before the repair.
- ``-delay_buffer_derate 0`` left the tree builder's delay buffers in place
  (167 either way).
- Sizing the delay chains down with the leaves slowed them, and the
  latest branch centre went to 4.11 ns (alignment to 3.91 to 4.30 ns).
- The first removal, with odb calls, stopped the next buffer insertion
  with EST-0104 (inconsistent parasitics state). Removal through the
  timer's network edits followed by a new placement estimate works.
- The first trials without chains aligned 208 branches and no clock gate
  or SRAM: without the chain, clkbuf_regs_0 hangs on the port net ahead of
  the macro tree's root, and the alignment's walk kept the register-tree
  flag for every later load of that net. The flag is now kept per pin
  (flow/clock_split.tcl). In run 51's tree the register root sits behind
  the chain, and the walk found all 315 gates and SRAMs.

Routed
------

Run 55 was taken on in its folder through detailed route, fill and the
final report (31 minutes of detailed routing on six threads, no
violation, 3.18 m of wire). Sign-off's clocks and electrical checks on
that block (``signoff run --only clocks,electrical``):

- Port skew passes at every corner and mode (clk_core 0.205 ns at the slow
  corner in func mode, at most 0.5). The mean clk_core arrival is 2.512 ns
  at the slow corner (run 51: 2.698 ns).
- Clock-pin slew at the typical corner fails: 13 of 6,708 pins over
  150 ps, worst 204.7 ps at u_back.u_azimuth.gen_component[8]
  .component_written. Each of them hangs on a sg13g2_buf_2 that the tree
  builder had given a register as well as buffer loads, so the sizing took
  it for a leaf. clkbuf_5_24_0_clk_core_regs, for one, drives four
  buffers up to 365 um away and one register, and reads 0.400 ns at its
  loads at the slow corner on the placement estimate of the finished
  stage. Sized again in a session on that database, it takes
  sg13g2_buf_8 (0.142 ns). In the stage, the sizing passed it as
  sg13g2_buf_2; on the finished stage 97 buffers were over the aim. The
  cause of the difference inside the stage was not found.
- The electrical misses are those the limits stage takes (one SRAM input
  slew, two capacitance misses), as in every run before it.

The flow now sizes up, from the root down, every clock buffer whose loads
are over the aim once more after the alignment, ahead of the repair
(pmr_raise_clock_buffers, FLW-0193). On run 55's database after the
alignment that takes 101 steps. Run 57 is run 55's set-up with that step
at the end of the stage, after the repair: it took the same 101 steps and
left setup at -0.05 ns and hold at -0.07 ns for global route's repair to
take up, which is why the flow runs it before the repair.

Run 57 is the flow of commit d5e73e3 with the size-up step at the end of
the tree stage, after the repair (commit e6470ae moved it ahead of the
repair). It was taken through detailed route, fill and the final report in
its folder (four threads, 1 hour 20 minutes of detailed routing with the
antenna rounds, no violation), and measured with ``signoff run --only
clocks,slack,electrical``, before any ECO round:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 57, routed, no ECO
     - Run 51 (release 1.1), final
   * - Sign-off clocks check
     - pass, 16 of 16
     - pass
   * - Clock-pin slew at typical (clock_slew_ps)
     - 104.0 ps
     - 55.1 ps
   * - Mean clk_core arrival, slow / typical / fast (ns)
     - 2.442 / 1.549 / 1.046
     - 2.698 / 1.725 / 1.188
   * - Clock skew, port skew (sign-off, ns)
     - 0.736, 0.385
     - 0.578, 0.403
   * - Setup (slow), hold (fast), ns
     - -1.137, -0.011 (before the ECO rounds)
     - +0.145, +0.045 (run 51 before its ECO: -0.862, -0.003)
   * - Clock networks, block (scripts/clock_power.tcl, mW)
     - 14.00, 51.90
     - 29.69, 67.65
   * - Hold buffers (count, mW)
     - 1,635, 0.48
     - 1,624, 0.39

The power figures use sign-off's typical extraction of each block with
run 51's workload activity, and are estimates. Run 57's block has not been
through the ECO rounds, so its setup and hold are those of the routed
block before repair on sign-off's wires.

Not checked
-----------

Runs 54 and 56 were not routed. Runs 55 and 57 were routed and measured
by sign-off's clocks, slack and electrical checks only; run 55's ECO
rounds are in runs/eco_03_estimate.rst, and run 57 had none. No run of
the new tree has had a whole sign-off. Power uses one workload run's activity
from run 51's netlist; the new tree's buffers take the activity of their
source. Insertion was read on the placement estimate only. The spread
was not broken down by branch.
