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
short by most of that loss. Commit 0e2e12d raises the margin to 0.35 ns.
