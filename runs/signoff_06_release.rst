Whole sign-off for release 1.2 (run 67)
=======================================

Run 67 is ``make signoff NUM_CORES=7`` in a clean clone of commit 082469b
on this machine, started at 15:11 UTC and ended at 17:25 with exit 0,
without a stop (2 h 13 min). Its clock trees are sized for power with the
SRAM clock pins left out of the branch alignment (doc/plan.rst, Clock
trees; runs/cts_06_sram_clocks.rst), and its ECO rounds are those of
runs/eco_04_new_nets.rst. Run 63, the same flow with the SRAMs aligned,
had passed sign-off an hour earlier with 1,669 hold buffers
(runs/signoff_05_release.rst); run 67 has 787.

.. image:: ../doc/images/pmr_routed.png

Stages
------

Synthesis to detailed route took 45 minutes, on seven threads beside run
63's ECO rounds and sign-off.

.. list-table:: Sign-off at the slow corner after each step (ns)
   :header-rows: 1

   * - Step
     - Round's estimate before routing
     - Setup
     - Hold (fast)
   * - Routed, before any round
     -
     - -0.779 (TNS -6.20)
     - -0.053
   * - First round (219 cells changed)
     - +0.205
     - +0.192
     - -0.018
   * - Second round (29 cells changed, 23 hold buffers)
     - +0.351
     - +0.198
     - +0.051
   * - Limits stage
     - no electrical miss, block unchanged
     - +0.198
     - +0.051

scripts/eco_keep.py kept the second round's state.

Sign-off
--------

scripts/signoff.sh gave ``9 passed, 0 failed``, and its sign-off run, with all 862
DRC rules, ended::

   SIGNOFF PASS pmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With signoff/pending empty (8620e45), ``signoff run signoff/pmr.toml
--release -D work=/var/cache/pmr-run67/build/flow -j 7`` ran on the same
block in a clean clone of 8620e45, whose design, constraints and sign-off
configuration equal 082469b's, beside scripts/signoff.sh. It ended in
9.5 minutes, with 590 DRC rules (it leaves out the kit's extra rules at
this size)::

   SIGNOFF PASS pmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 67
     - Release 1.1 (run 51)
   * - Setup, slow / typical / fast corner
     - +0.198 / +1.381 / +1.717 ns
     - +0.145 / +1.377 / +1.703 ns
   * - Hold, fast corner, both modes
     - +0.051 ns
     - +0.045 ns
   * - Slew, capacitance and fanout misses
     - none
     - none
   * - Clock-pin slew at typical, clock skew, port skew
     - 103.3 ps, 0.716 ns, 0.338 ns
     - 55.1 ps, 0.578 ns, 0.403 ns (run 53, the same block)
   * - Wire, vias
     - 3.1613 m, 438,479
     - 3.2486 m, 446,742
   * - Cell area, placed cells
     - 1,051,341 um2, 73,128
     - 1,133,768 um2
   * - Static drop, VDD and VSS
     - 0.118% (1.41 mV) and 0.081%
     - 0.143% and 0.119%
   * - Power on the workload (typical corner, estimate)
     - 51.62 mW, clock network 13.80 mW, SRAMs 5.70 mW
     - 67.7 mW, clock network 29.7 mW, SRAMs 5.7 mW
   * - Mutants, control mutants
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The worst setup paths at the slow corner run inside lane 5's output
scaling, from product_sum[5] to product[35] (+0.198 ns) and product[34]
(+0.228 ns). The worst hold path at the fast corner runs from bank 0's
sum[13] into its SRAM (+0.051 ns).

The script's own steps all passed: the chains traced in the final database
(8 of 838), a shift through every chain of the final netlist, the
four-state reset of the final netlist, the clock report at three corners
and both modes, the clock network power against its budget, no TopMetal2
in the GDS, and the hand-off views with their self-test of 16 corrupted
copies, including the SRAM cells' XOR with the kit's GDS, the SDCs written
back against the project's and the models read in three tools.

Clock trees and hold buffers
----------------------------

.. list-table:: clk_core insertion, functional mode, sign-off's parasitics (ns, scripts/clock_report.sh; registers and latches apart from the eight SRAM clock pins, from its pin table)
   :header-rows: 1

   * - Corner
     - Registers and latches (6,584)
     - SRAMs (8)
     - Skew over all 6,592
   * - slow
     - 2.185 to 2.937
     - 1.734 to 2.157
     - 1.204
   * - typical
     - 1.387 to 1.925
     - 1.110 to 1.422
     - 0.815
   * - fast
     - 0.941 to 1.349
     - 0.760 to 1.024
     - 0.590

clk_cfg reaches its 124 sinks at 1.309 to 1.549 ns at the slow corner. The
SRAMs lead their registers by design (doc/plan.rst, Clock trees), so the
skew over all sinks is wider than sign-off's clock skew (0.716 ns).

The clock networks take 13.80 mW on the workload, against 29.69 mW in
release 1.1 and a budget of 21.0 mW (scripts/clock_power.tcl, 2,947 clock
instances); the 420 alignment buffers take 1.58 mW of it. 31 of the 50
worst setup paths at global route share part of their clock path
(scripts/clock_common_path.tcl), against 20 on the stock tree.
runs/clock_gate_copies_67.tsv lists the 137 gates and 180 copies with their
enable slack before the copies (at least 2.594 ns) and in the final block
(at least 0.375 ns).

The block has 787 hold buffers (0.29 mW), against 1,624 in release 1.1 and 1,669 in
run 63 (scripts/hold_buffers.tcl). 183 sit on the azimuth banks' A_DIN,
where run 63 had 686.

What failed or went unchecked
-----------------------------

- The SRAM pins sit close to their electrical limits at the slow corner:
  bank 1's A_DIN[4] reads a slew of 0.584 ns against 0.595 ns, and the
  ground table's A_DOUT[11] 62.5 fF against 64 fF.
- The power figures are estimates at the typical corner on the bench's
  workload activity, and the SRAM part rests on the kit's Liberty views.
- The release run left out the kit's extra DRC rules at this size; the
  sign-off run of scripts/signoff.sh ran all 862 on the same GDS.
