Sum registers and lanes freed, and the ECO's setup margin (runs 45 to 48)
=========================================================================

Run 44 anchored every bank register by its SRAM pins and the scaling lanes
in an east band, and paid for it in routed wire: 3.81 m against run 39's
3.20 m, and 3.5 ns of setup between its global route and the routed block
(runs/closure_04_anchors.rst). The sum registers feed both their bank's
A_DIN pins and the scaling lanes' windows, so anchoring them by the pins
stretched the nets to the lanes, and the lanes in the east band fetched
their windows from the column and back. Commit bc99e79 keeps the anchors
that removed the SRAM output capacitance misses (the capture registers,
the port registers and the control cones that drive only one bank's
address and enables) and frees the sum registers and the lanes again
(PMR_ANCHORS = capture port control). Make eco now keeps the best measured
state of its rounds, since run 44's second round took setup from -0.987 to
-3.070 ns (scripts/eco_keep.py).

Runs 45 and 46 were whole runs (`make signoff NUM_CORES=7`, clean clones,
side by side): run 45 of commit bc99e79, run 46 of the same commit with
PMR_ANCHORS = none and run 39's global-route adjustments (0.65 0.5 0.15
0.15), to tell what the remaining anchors cost. The machine they ran on
was replaced during their second ECO round; their databases, reports and
logs went with it, and the figures below are the ones read off them while
they ran. Neither reached sign-off's verdict.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 45 (capture, port, control anchored)
     - Run 46 (no anchors)
   * - Placement (scripts/check_floorplan.tcl on 3_place.odb)
     - pass; 651 cells anchored; capture registers median 17 um from
       their pins, at most 38 um; sum registers median 206 um; 446 of
       1,088 lane registers west of the column
     - pass; capture registers median 162 um, at most 582 um; sum
       registers median 212 um; 483 lane registers west of the column
   * - Clock tree, setup and hold after repair
     - +0.21 ns, +0.05 ns; no rebuffer run of 4 or more (longest buffer
       run on any path 9)
     - +0.19 ns, +0.05 ns; no rebuffer run of 4 or more
   * - Global route, setup before and after repair
     - no overflow; -0.192 ns, then +0.201 ns; 215 hold buffers; 4.32 m
       of global-route wire
     - no overflow; +0.058 ns, then +0.176 ns; 4.26 m
   * - Routed wire, detailed-route violations
     - 3.233 m, none
     - 3.160 m, none
   * - Sign-off setup on the routed block, before any ECO (slow corner)
     - -0.862 ns on 45 endpoints, TNS -11.34 ns; hold -0.003 ns; 6 slew,
       4 capacitance, 19 fanout misses; worst bank 6 sum[4] into lane 5's
       product sums
     - -0.506 ns, TNS -8.25 ns; hold +0.002 ns; 6 slew, 14 capacitance,
       31 fanout misses
   * - First ECO round: the repair's own estimate, then sign-off
     - +0.111 ns, then -0.249 ns (TNS -0.978 ns, hold +0.049 ns); 3 slew,
       3 capacitance, 7 fanout misses
     - +0.074 ns, then -0.471 ns (TNS -2.01 ns, hold +0.050 ns); 2 slew,
       13 capacitance, 9 fanout misses
   * - Second ECO round, the repair's own estimate
     - +0.056 ns (26 cells and 58 nets changed)
     - +0.019 ns (16 cells and 28 nets changed)

Freeing the sum registers and the lanes took 0.58 m of wire off run 44 and
the gap between global route and the routed block from 3.5 ns to about
1.06 ns (run 45) and 0.68 ns (run 46), near run 39's 1.07 ns. Without
anchors the routed block starts better but the capture registers drift
up to 582 um from their pins, and the capacitance misses at the routed
block are more than three times as many; after one ECO round the anchored
run leads by 0.22 ns and has fewer electrical misses. Main keeps the
anchors of run 45.

Each ECO round gives back part of what its repair estimated once its
changed nets are routed again: 1.16 ns in run 44's first round, 0.36 ns and
0.55 ns in the first rounds of runs 45 and 46. The repair stops at its
setup margin, 0.05 ns, so a round that ends at its estimate leaves sign-off
short by most of that loss. Commit f9ebaa1 raises the margin to 0.35 ns.

Runs 47 to 50
-------------

Runs 47 and 48 were whole runs (`make signoff NUM_CORES=7`, clean clones,
side by side, started 18:08 UTC): run 47 of commit 3da02b3 (run 45's flow,
setup margin 0.05 ns), run 48 of commit 0e2e12d (the flow of f9ebaa1:
setup margin 0.35 ns). Both reproduced run 45 to the picosecond up to the
first ECO round (global route +0.201 ns after repair with 215 hold
buffers; -0.862 ns on the routed block), which shows the flow repeats at
a pinned thread count.

.. list-table::
   :header-rows: 1

   * - Stage (sign-off, slow corner)
     - Run 47 (margin 0.05 ns)
     - Run 48 (margin 0.35 ns)
   * - Routed, before any ECO
     - -0.862 ns, hold -0.003 ns
     - -0.862 ns, hold -0.003 ns
   * - First round: estimate, then sign-off
     - +0.111, then -0.249 ns (hold +0.049)
     - +0.343, then -0.121 ns on 2 endpoints (hold +0.048); lane 1's
       select_high into product_sum[33], its last xnor2_1 driving 115 fF
   * - Second round: estimate, then sign-off
     - +0.056, then -0.550 ns (hold +0.052); the first round's block
       restored (-0.249 ns)
     - +0.211, then +0.143 ns (hold +0.046 ns); kept
   * - Verdict
     - not run: stopped at the start of scripts/signoff.sh, since its
       slack was open and run 48's closed
     - SIGNOFF OPEN, 28 checks passed; open: electrical (2 slew and 2
       capacitance misses at the slow corner, both modes)

Run 48's slack run after its second round failed only because the
pmr:slack pending row had nothing left under it, and scripts/eco_keep.py
took that for a missing verdict and stopped make eco. The save and choice
of that round and scripts/signoff.sh were then run in the same clone at
commit d96a557, which changes only eco_keep.py, its tests and the pending
rows; the block is the one make eco had written.

Run 48's remaining misses, on sign-off's parasitics: bank 4's A_ADDR[2]
at 0.641 ns after an o21ai_1 in the bank's channel, the ground table's
A_DIN[31] at 0.604 ns after a hold delay cell 180 um away (limit 0.595 ns),
a data_column register output at 320.8 fF and a sg13g2_buf_1 over 450 um
at 320.5 fF (limit 300 fF). The repair of the second round, on sign-off's
parasitics with matching footprints, had not removed them.

Run 49 (commit ecd2e7b) ran a third round on a copy of run 48's block with
the limit fixes of flow/eco_limits.tcl after the usual repair. The limit
fixes sized up 7 drivers and put 5 buffers by SRAM pins, but the round's
repair_design inserted sg13g2_buf_1 wire buffers up to 450 um from their
loads, and sign-off read setup +0.084 ns, hold +0.041 ns and 5 slew and 1
capacitance misses at the slow corner (0.955 ns at bank 0's A_DIN[40],
392 fF on one wire buffer), more than run 48. It was stopped before its
sign-off.

Run 50 (commit e9e610a) ran the limits stage alone (scripts/eco_limits.sh,
PMR_ECO_LIMITS_ONLY: no repair_design, no timing repair) on a copy of run
48's block: 18 pins within 10% of a limit or over it, 9 drivers sized up,
5 buffers by SRAM pins, 14 cells and 40 nets routed again.
Sign-off's slack and electrical items then read setup +0.145 ns, hold
+0.045 ns and no slew, capacitance or fanout miss at any corner in either
mode (8 misses before, counted over both modes), and scripts/eco_keep.py
kept the stage. Wire went from 3.2476 to 3.2486 m and vias from 446,689
to 446,742. scripts/signoff.sh, run by hand at commit
c6cb473 with signoff/pending empty, gave `SIGNOFF PASS pmr: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record`: setup +0.145 ns
(slow), hold +0.045 ns (fast), the worst SRAM input slew 0.531 ns against
0.595, 26 of 30 mutants caught, 67.7 mW on the workload, and every own
check of the script passing (scan chains, scan shift, reset, clock report,
TopMetal2, hand-off views). The script itself ended '7 passed, 1 failed':
its test of the verdict compared the whole last line with 'SIGNOFF PASS',
which the line 'SIGNOFF PASS pmr: 29 passed; ...' never equals. Commit
cf1da61 fixes the test, which then reads run 50's output as passed and run
48's as not. scripts/signoff.sh run again on the same block at cf1da61
gave the same verdict and figures and ended '8 passed, 0 failed'.

The ECO rounds of commit c6cb473 no longer run the limit fixes (run 49),
so `make signoff` at that commit is run 48's flow with the eco_keep fix
and the limits stage: the steps that made run 50's block. Runs 45, 47 and
48 repeated one another to the picosecond at seven threads, but no clean
whole run of c6cb473 has been made; until one repeats run 50's figures,
they rest on runs 48 and 50 together.

What failed or went unchecked
-----------------------------

The databases, reports and logs of runs 45 and 46 were lost with their
machine; their figures here were read off them while they ran. Run 47 was
stopped before its sign-off. Run 48's make eco stopped on the eco_keep
fault and was finished by hand. Run 49 was stopped before its sign-off
once its slack and electrical items had read worse than run 48's. The
gap between each ECO round's estimate and sign-off after its reroute
(0.07 to 0.6 ns) was not traced to nets; the setup margin of 0.35 ns
covers what was measured, not a cause.
