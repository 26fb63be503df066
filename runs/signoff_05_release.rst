Whole sign-off of run 63, first candidate for release 1.2
========================================================

Run 63 is ``make signoff NUM_CORES=7`` in a clean clone of commit ddff46f
on this machine, started at 14:15 UTC and ended at 16:42 with exit 0,
without a stop (2 h 27 min). Its clock trees are sized for power
(doc/plan.rst, Clock trees, with the SRAM clock pins aligned like the other
branches), and its ECO rounds are those of runs/eco_04_new_nets.rst: the
first estimates every net its repair adds, and the second only resizes
and swaps pins.

Stages
------

Synthesis to detailed route took 55 minutes. Every stage database up to
the routed block equals run 59's byte for byte (5_route.odb sha1
ceb9665a25ac), so the first ECO round started from the same block and
ended in the same state as run 59's.

.. list-table:: Sign-off at the slow corner after each step (ns)
   :header-rows: 1

   * - Step
     - Round's estimate before routing
     - Setup
     - Hold (fast)
   * - Routed, before any round
     -
     - -0.676 (TNS -7.02)
     - -0.022
   * - First round (167 cells changed)
     - +0.320
     - +0.002
     - -0.028
   * - Second round (19 cells changed, 8 hold buffers)
     - +0.351
     - +0.177
     - +0.049
   * - Limits stage
     - no electrical miss, block unchanged
     - +0.177
     - +0.049

scripts/eco_keep.py kept the second round's state. From the same state,
run 59's second round had ended at -0.586 ns behind the repair buffers of
its repair_design.

Sign-off
--------

scripts/signoff.sh gave ``9 passed, 0 failed``, and its sign-off run
ended::

   SIGNOFF PASS pmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with all 862 DRC rules, in 25 minutes. ``signoff run --release`` was not
run, because signoff/pending listed the hold-buffer target. Run 63 was
made release 1.2 at d7106c9 with that target open. Run 67, with the SRAM
clocks left out of the alignment, met the target an hour later, passed
the release run and replaced it (runs/signoff_06_release.rst).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 63
     - Release 1.1 (run 51)
   * - Setup, slow / typical / fast corner
     - +0.177 / +1.381 / +1.717 ns
     - +0.145 / +1.377 / +1.703 ns
   * - Hold, fast corner, both modes
     - +0.049 ns
     - +0.045 ns
   * - Slew, capacitance and fanout misses
     - none
     - none
   * - Clock-pin slew at typical, clock skew, port skew
     - 104.4 ps, 1.116 ns, 0.773 ns
     - 55.1 ps, 0.578 ns, 0.403 ns (run 53, the same block)
   * - Wire, vias
     - 3.1901 m, 444,204
     - 3.2486 m, 446,742
   * - Cell area, routed utilization
     - 1,066,065 um2, 60.6%
     - 1,133,768 um2, 62.9%
   * - Static drop
     - 0.110% (1.33 mV)
     - 0.143% VDD, 0.119% VSS
   * - Power on the workload (typical corner, estimate)
     - 52.05 mW, clock network 14.14 mW, SRAMs 5.70 mW
     - 67.7 mW, clock network 29.7 mW, SRAMs 5.7 mW
   * - Mutants, control mutants
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The worst setup path at the slow corner runs from bank 6's sum[4] to lane
5's product_sum[26] (+0.177 ns), and the next ones stay in lane 5's output
scaling (+0.186 ns to product[35]). The worst hold paths at the fast corner
are scan-shift paths between the lanes, +0.049 ns in both modes.

The script's own steps all passed: the chains traced in the final database
(8 of 838), a shift through every chain of the final netlist, the
four-state reset of the final netlist, the clock report at three corners
and both modes, the clock network power against its budget, no TopMetal2
in the GDS, and the hand-off views with their self-test of 16 corrupted
copies. The views check now also found both SRAM cells of pmr.gds equal
to the kit's GDS on all 44 layers compared (no XOR shape), both hand-off
SDCs equal to the project's SDCs as OpenROAD writes them back on pmr.v
with pmr_slow.spef (1,033 and 1,034 lines), and both timing models read
without a warning in Yosys, OpenROAD and OpenSTA, where a test top with
one instance was timed.

Clock trees
-----------

.. list-table:: Clock report, functional mode, sign-off's parasitics (ns)
   :header-rows: 1

   * - Clock, corner
     - Insertion min / mean / max
     - Skew
   * - clk_core, slow
     - 2.220 / 2.580 / 3.392
     - 1.172
   * - clk_core, typical
     - 1.408 / 1.637 / 2.172
     - 0.764
   * - clk_core, fast
     - 0.952 / 1.107 / 1.492
     - 0.541
   * - clk_cfg, slow
     - 1.304 / 1.406 / 1.555
     - 0.251

The clock networks take 14.14 mW on the workload, against 29.69 mW in
release 1.1 and a budget of 21.0 mW (scripts/clock_power.tcl, 3,011 clock
instances). The alignment buffers take 1.83 mW (482 sg13g2_buf_2), the
gated trees' leaves 2.61 mW and their first level, still sg13g2_buf_16 at
each gate, 1.61 mW. 33 of the 50 worst setup paths at global route share
part of their clock path (scripts/clock_common_path.tcl, crpr up to
0.169 ns), against 20 on the stock tree. runs/clock_gate_copies_63.tsv
lists the 137 gates and 180 copies with their enable slack before the copies
(at least 2.594 ns) and in the final block (at least 0.562 ns).

The block has 1,669 hold buffers (0.40 mW), against 1,624 in release 1.1
(scripts/hold_buffers.tcl). 686 sit on the azimuth banks' A_DIN and 139 on
their A_ADDR, where the alignment holds the SRAM clocks back against their
launching registers (runs/cts_06_sram_clocks.rst).

What failed or went unchecked
-----------------------------

- The hold-buffer target (fewer than 1.1) is missed by 45, so the release
  run was not made.
- The clock skew and the spread of insertion are wider than in 1.1 (slow
  skew 1.172 against 0.607 ns), and the worst clk_cfg to clk_core hold at
  the fast corner is 0.057 ns (a scan lockup latch to a clk_core register)
  against 0.068 ns, which leaves the top 11 ps less for the skew between
  the two clock pins.
- The power figures are estimates at the typical corner on the bench's
  workload activity, and the SRAM part rests on the kit's Liberty views.
