Whole sign-off for release 1.3 (run 72)
=======================================

Run 72 is ``make signoff NUM_CORES=7`` in a clean clone of commit 44f8fd2
on this machine, started at 23:45 UTC and ended at 02:25 with exit 0,
without a stop (2 h 40 min). It rebuilds release 1.2 from its frozen RTL,
constraints and flow (``make eco-limits``), then runs scripts/signoff.sh on
that block and, side by side, the saturation ECO (``make eco-sat``) and
scripts/signoff.sh on the ECO's block with signoff/pmr_sat.toml. It is the
release run of release 1.3.

Run 73 ran the ECO half alone beside run 72's first hour, as an early
look at its result: ``make signoff-sat NUM_CORES=7`` in another clean
clone of 44f8fd2, on a copy of run 68's release 1.2 block (which is byte for
byte run 67's). It ended at 00:38 with exit 0, and scripts/signoff.sh passed
all 9 steps. ``signoff run signoff/pmr_sat.toml --release`` on its block
then gave ``SIGNOFF PASS pmr-sat: 31 passed; not applicable: rebuilt,
levels, faults``. Run 72's results below are the release's.

.. image:: ../doc/images/pmr_sat_eco.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - Synthesis to detailed route of release 1.2
     - 00:30
     - 45 minutes
   * - Two ECO rounds of release 1.2 with their measurements, the limits
       stage
     - 01:29
     - setup -0.779, +0.192, +0.198 ns and hold -0.053, -0.018, +0.051 ns
       after the routed block and each round; the second round kept;
       electrical passes, block unchanged
   * - Release 1.2's block
     - 01:29
     - 6_final.def and 6_final.v byte for byte those of run 67 and run 68
   * - Sign-off of release 1.2 (scripts/signoff.sh)
     - about 02:08
     - ``SIGNOFF PASS pmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` (DRC 1,570 s, LVS 545 s); 9 of 9 steps passed
   * - The ECO (make eco-sat): sign-off's parasitics of release 1.2,
       patch nets, patch synthesis, eco/sat_eco.tcl, final report and GDS
     - 01:46
     - 304 cells added; 6_final.def and 6_final.v byte for byte those of
       run 71 (trial 14) and run 73
   * - Sign-off of release 1.3 (scripts/signoff.sh with
       signoff/pmr_sat.toml)
     - 02:25
     - ``SIGNOFF PASS pmr-sat: 30 passed; not applicable: rebuilt, levels, faults, record`` (DRC 1,724 s, LVS 617 s); 9 of 9 steps passed

Sign-off
--------

scripts/signoff.sh on the ECO's block (signoff/pmr_sat.toml) gave ``9
passed, 0 failed``, and its sign-off run, with all 862 DRC rules, ended::

   SIGNOFF PASS pmr-sat: 30 passed; not applicable: rebuilt, levels, faults, record

On release 1.2's block, scripts/signoff.sh gave ``9 passed, 0 failed`` and
``SIGNOFF PASS pmr: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``, with the same figures as run 67.

With signoff/pending empty, the release runs were made in run 72's clone
(a clean clone of 44f8fd2) on its blocks, each with its own --out: pmr's
once release 1.2's scripts/signoff.sh had ended, beside the ECO's
sign-off, and pmr-sat's once ``make signoff`` had ended:

- ``signoff run signoff/pmr_sat.toml --release -D
  work=/var/cache/pmr-run72/build/flow -D eco=/var/cache/pmr-run72/build/eco
  -j 7``, in 13 minutes with 590 DRC rules (it leaves out the kit's extra
  rules at this size)::

     SIGNOFF PASS pmr-sat: 31 passed; not applicable: rebuilt, levels, faults

  Its [frozen] check compared the block with the 6_final.odb of release 1.2
  that the same run had built: no change of ports, pins, pin order, outline
  or placement. Its record check found the 19 figures of runs/signoff.csv
  as measured.
- ``signoff run signoff/pmr.toml --release -D
  work=/var/cache/pmr-run72/build/flow -j 7``, in 11 minutes with 590 DRC
  rules::

     SIGNOFF PASS pmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both --record runs of scripts/signoff.sh wrote runs/signoff.csv with the
values that it already held (run 67's for pmr, run 71's for pmr-sat), so
the file is unchanged.

The steps of scripts/signoff.sh on the ECO's block: the chains traced in
the final database (838, 865, 839, 838, 841, 840, 840 and 847 flip-flops,
6,748 in all), a shift through every chain of the final netlist (1,762
shift cycles; a wrong length for chain 0 fails), the four-state reset of
the final netlist (the ID read returns 0x504D5202), the clock report at
three corners and both modes, the clock networks at 13.872 mW within 21.0
mW, no TopMetal2 in the GDS (and a TopMetal2 box in a test GDS fails), and
the hand-off views in build/handoff-sat with their self-test of 16
corrupted copies.

Release 1.3 against release 1.2
-------------------------------

Sign-off's figures, both on sign-off's own extraction at three corners.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3 (run 72, ECO)
     - Release 1.2 (run 72, rebuilt; equal to run 67)
   * - Setup, slow / typical / fast corner
     - +0.189 / +1.379 / +1.716 ns
     - +0.198 / +1.381 / +1.717 ns
   * - Hold, fast corner, both modes
     - +0.016 ns
     - +0.051 ns
   * - Slew, capacitance and fanout misses
     - none
     - none
   * - Worst SRAM input slew, SRAM output load (slow)
     - 0.584 ns against 0.595; 63.6 fF against 64
     - 0.584 ns; 62.5 fF
   * - Clock-pin slew at typical, clock skew, port skew
     - 123.3 ps, 1.156 ns, 0.787 ns (shift mode)
     - 103.3 ps, 0.716 ns, 0.338 ns (shift mode)
   * - Flip-flops, logic cells (sign-off's count)
     - 6,748, 56,555
     - 6,704, 56,054
   * - Cells added, moved, removed, resized; nets rerouted
     - 304, 0, 0, 0; 1,055
     -
   * - Wire, vias
     - 3.1991 m, 442,564
     - 3.1613 m, 438,479
   * - Cell area, placed cells
     - 1,056,984 um2, 73,432
     - 1,051,341 um2, 73,128
   * - Static drop, VDD and VSS
     - 0.118% (1.41 mV) and 0.081%
     - 0.118% (1.41 mV) and 0.081%
   * - Power on the workload (typical corner, estimate)
     - 51.80 mW, clock networks 13.87 mW, SRAMs 5.70 mW
     - 51.62 mW, 13.80 mW, 5.70 mW
   * - Hold buffers (scripts/clock_power.tcl, hold* cells)
     - 801 (0.29 mW)
     - 787 (0.29 mW)
   * - Scan chains
     - 838, 865, 839, 838, 841, 840, 840, 847
     - 8 of 838
   * - Coverage, mutants, control mutants
     - 99.6% of lines, 98.8% of branches; 26 of 30, 20 of 20
     - 99.6%, 98.7%; 26 of 30, 20 of 20

Setup keeps release 1.2's worst path, lane 5's output scaling from
product_sum[5] to product[35], 9 ps thinner. The worst hold path at the
fast corner, +0.016 ns in both modes, runs from the output register
u_back.u_output.m_axis_tdata[44] straight into the scan input (SCD) of
lane 2's new flag register u_back.gen_lane[2].u_scale.saturated, its
successor in chain 7: the launching register's gated branch reaches its
clock pin at 1.018 ns and the flag's leaf of the register tree at
1.175 ns, and the wire between them has no delay cell.

The clock skew and the clock-pin slew come from the ECO's own leaves. The
new registers hang on leaves of the register tree and the counter on its
own gate one level above them, so the latest clk_core register pin is now
u_status.sat_count at 3.399 ns at the slow corner, against 2.937 ns in
release 1.2; the worst clock-pin slew at typical is 123.3 ps at
u_status.strobe_seen[5], against the limit of 150 ps. In shift mode the
counter's registers are among the port registers, and their clock sets the
port skew (0.787 ns against the limit of 1.2 ns); in functional mode the
port skew stays at 0.328 ns (0.325 ns in release 1.2).

The ground table's A_DOUT[11] reads 63.6 fF against its limit of 64 fF,
1.1 fF more than in release 1.2. Its net is untouched: its DEF lines are
the same in both blocks, so the difference is coupling to the ECO's new
wires beside it, which sign-off's extraction counts as load.

Clock report
------------

.. list-table:: clk_core insertion, functional mode, sign-off's parasitics (ns, scripts/clock_report.sh, from its pin table)
   :header-rows: 1

   * - Corner
     - Registers and latches, release 1.3 (6,626)
     - Registers and latches, release 1.2 (6,584)
     - SRAMs (8), both
   * - slow
     - 2.185 / 2.573 / 3.399
     - 2.185 / 2.570 / 2.937
     - 1.735 to 2.157
   * - typical
     - 1.387 / 1.633 / 2.124
     - 1.387 / 1.631 / 1.925
     - 1.111 to 1.422
   * - fast
     - 0.941 / 1.104 / 1.420
     - 0.941 / 1.103 / 1.349
     - 0.760 to 1.024

Each register cell is min / mean / max. clk_cfg reaches its 126 sinks
(124 in release 1.2) at 1.311 to 1.553 ns at the slow corner. Between the
clocks, the worst hold slacks at the fast corner are 0.058 ns from clk_cfg
to clk_core (0.053 ns in 1.2) and 0.623 ns from clk_core to clk_cfg
(0.549 ns), and the worst setup slack from clk_core to clk_cfg at the slow
corner is 0.905 ns (1.330 ns): the path from u_front.u_control.idle to
the read data register now passes the ECO's read multiplexer for
SAT_COUNT. The utilization is 60.3%.

What failed or went unchecked
-----------------------------

- Hold is 0.035 ns thinner than in release 1.2, on a scan path that the
  ECO made. The ECO's hold repair works on placement estimates for new
  nets; a hold repair on sign-off's parasitics as a last ECO stage was not
  made.
- The SRAM pins sit close to their electrical limits at the slow corner:
  bank 1's A_DIN[4] at 0.584 ns against 0.595 ns, and the ground table's
  A_DOUT[11] at 63.6 fF against 64 fF.
- The power figures are estimates at the typical corner on the bench's
  workload activity, and the SRAM part rests on the kit's Liberty views.
- The release runs left out the kit's extra DRC rules at this size (590
  rules ran); the sign-off runs of scripts/signoff.sh ran all 862 on the
  same GDS files.
- Sign-off checked no density, and treats the SRAMs as black boxes in DRC
  and LVS. The GDS carries no fill (no shape of datatype 22 on any layer).
  The kit's density deck, run by hand with ``run_drc.py --density_only``
  on run 73's GDS of release 1.3 (whose records equal run 72's but for
  the structures' dates), read the global densities below; Activ, Metal1
  to Metal5 and TopMetal1 are under their minimums, and 15, 10, 13 and 15
  windows of 800 x 800 um on Metal2 to Metal5 under 25%. No layer is over
  its maximum. The chip's fill must cover the block
  (doc/integration.rst, Fill and density).

  ::

     Activ      Density % = 31.15%  [Min = 35.00%,  Max = 55.00%]
     GatPoly    Density % = 18.98%  [Min = 15.00%]
     Metal1     Density % = 27.77%  [Min = 35.00%,  Max = 60.00%]
     Metal2     Density % = 14.92%  [Min = 35.00%,  Max = 60.00%]
     Metal3     Density % = 19.37%  [Min = 35.00%,  Max = 60.00%]
     Metal4     Density % = 15.05%  [Min = 35.00%,  Max = 60.00%]
     Metal5     Density % =  5.73%  [Min = 35.00%,  Max = 60.00%]
     TopMetal1  Density % =  7.83%  [Min = 25.00%,  Max = 70.00%]
