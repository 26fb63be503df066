Release 1.4.1
=============

Release 1.4.1 of Ruff-PMR is the hard block ``pmr`` on IHP SG13G2 as run
90 built it: release 1.4's function (STATUS.SAT, SAT_COUNT at 0x028, ID
0x504D5202) with the control port's reset mend. The core's reset
synchronizer has four stages and the control port's readies close from
its second, so s_axil_awready, s_axil_wready and s_axil_arready are low
at every clk_cfg edge at which the core is in reset (doc/interface.rst,
Resets). The register map and ID are unchanged. The locked RTL, model and
bench are patched in a copy (``make src``: eco/reset_rtl.patch,
eco/reset_model.patch, eco/reset_tb.patch in build/src), and the block is
laid out afresh from that copy, with release 1.4's spare clusters, SRAM
pin buffers and limits. The outline, the supply straps and the pins'
edges and layers are release 1.4's; 326 of the 342 pins lie at new
positions along their edges, up to 433 um from release 1.4's (take them
from run 90's pmr.lef).

Run 90 is ``make signoff NUM_CORES=10`` in a clean clone of 289c8fa. Its
make stopped in the wire stage, whose reader did not know the status
"open" that signoff gives a failing check listed in signoff/pending;
8b30a88 mended the reader and emptied that row, with the same design,
constraints, flow and sign-off configuration, and the wire stage and
scripts/signoff.sh then ran in run 90's folder at 8b30a88::

   SIGNOFF PASS pmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and the other 8 steps of scripts/signoff.sh passed
(runs/signoff_09_release.rst). ``signoff run signoff/pmr.toml --release
-D work=/var/cache/pmr-r90/build/flow -j 7``, in a clean clone of 8a0f59e
(the commit that records run 90, signoff/pending empty) after ``make
src``, from 02:59 to 03:11, with 590 DRC rules (it leaves out the kit's
extra rules at this size; the whole run's sign-off ran all 862), gave::

   SIGNOFF PASS pmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its lock and record checks passed: the lock's files equal the project's
copies, and runs/signoff.csv equals the block's figures. The block is
signed off and is the current release.

Figures
-------

Sign-off's figures of run 90 (scripts/signoff.sh; sign-off's own
extraction; power at the typical corner on the workload, an estimate),
against release 1.4 (run 84, equal to run 83):

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification or goal
     - Run 90
     - Release 1.4 (run 84)
   * - Setup, slow / typical / fast
     - 137.5 MHz at 1.08 V, 125 C
     - +0.017 / +1.326 / +1.695 ns
     - +0.089 / +1.312 / +1.670 ns
   * - Hold, fast corner, both modes
     - met
     - +0.051 ns
     - +0.051 ns
   * - Electrical
     - Liberty limits; SRAM pins at most 95%
     - no miss; worst SRAM input slew 0.562 ns against 0.595 (94.5%,
       bank 3 A_ADDR[5]), SRAM output 19.0 fF against 64 (29.7%)
     - no miss; 0.496 ns (83.4%), 29.0 fF (45.3%)
   * - Clock-pin slew (typical), clock skew, port skew (slow)
     - 150 ps; skew near release 1.2's 0.716 ns
     - 103.1 ps, 0.706 ns, 0.320 ns
     - 112.8 ps, 0.770 ns, 0.406 ns
   * - Power on the workload, clock networks (typical, estimate)
     - at most 60.0 mW, 21.0 mW
     - 52.72 mW (SRAMs 5.69, leakage 0.015), 14.10 mW
     - 52.74 mW, 14.27 mW
   * - Static IR drop, VDD / VSS
     - 2% per rail
     - 0.115% (1.37 mV) / 0.095% (1.14 mV)
     - 0.100% / 0.076%
   * - DRC, LVS, routing
     - kit deck clean; clean
     - 862 rules clean; LVS pass; 0 opens, shorts or rule violations
     - the same
   * - Latency, throughput
     - exactly 18 cycles; 2 cycles per pixel
     - 18 (spread 0) on RTL and final netlist; 2.0
     - the same
   * - Logic cells, flip-flops, placed cells, utilization
     - within the lock's ceiling
     - 56,551, 6,750 (6,847 with the spares), 75,611; 61.1%
     - 56,555, 6,748 (6,845), 75,436; 61.0%
   * - Scan chains
     - 8 within 10%, shift through every chain
     - 850 to 865 flip-flops, lockup latches in chains 1 to 4; shift
       passes
     - 849 to 866, lockup latches in chains 0 to 4
   * - Coverage, mutants
     - 90% of lines and branches; 85% of 30, 70% of 20 in control
     - 99.6% lines, 98.2% branches; 26 of 30, 20 of 20
     - 99.6%, 98.8%; 26 of 30, 20 of 20

Setup is 0.072 ns thinner than release 1.4's. The worst path runs from
the sequencer's column strobe (fire_column[1]) to bank 5's memory enable,
over one broadcast net of the bank enables that crosses the bank column
(an sg13g2_buf_16 driving 617 fF); the second ECO round left it 59 ps
short, and the third round and the limits stage closed it. Branch
coverage is 0.6 points lower than release 1.4's: the synchronizer's early
output adds a scan-bypass arm that no run reaches with scan_mode low.

Limits of this release
----------------------

- Setup is thinner than release 1.4's, as above, and the worst SRAM
  address pin is at 94.5% of its slew limit, near the 95% bar.
- The pins moved along their edges against release 1.4; a top level
  built for release 1.4's pmr.lef must take the new positions.
- Release 1.5's group counter (at 92e0cab) was made on release 1.4's
  block and must be made again on this one.
- The power figures are estimates at the typical corner on the bench's
  workload, and their SRAM part rests on the kit's Liberty views.

Release 1.4
===========

Release 1.4 of Ruff-PMR is the hard block ``pmr`` on IHP SG13G2 as run 83
built it from the RTL: release 1.3's function (STATUS.SAT, SAT_COUNT at
0x028, ID 0x504D5202), with 1,011 spare cells in 52 clusters for
metal-only changes, buffers beside the SRAM data pins whose driver or
loads lie over 100 um away, and every SRAM pin within 95% of its slew and
load limits. The outline, the supply straps and the pins' edges and
layers are those of releases 1.2 and 1.3; the placement is new, and with it the pins' positions along their edges (326 of 342
pins moved, by up to 658 um against release 1.2's pmr.lef). Run 83 built
it and passed every check of the sign-off and every step of
scripts/signoff.sh. Its folder was written during its sign-off by a second
make (with the same content), so run 84, an untouched whole run of the
same commit, is the release run; it gave the same verdict and the same databases. The
block is signed off; release 1.4.1 supersedes it. ``signoff run
signoff/pmr.toml --release`` gave the following on run 84's block, in a
clean clone of 7ddb5bf (signoff/pending empty; design, constraints, flow
and sign-off configuration equal to e63d8e5's), with 590 DRC rules (it
leaves out the kit's extra rules at this size)::

   SIGNOFF PASS pmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, model and bench, with release 1.3's change
     - rtl/, model/, tb/ (held by the lock), design.json
   * - Constraints, unchanged since release 1.2
     - constraints/
   * - Flow, with the spare stage, the SRAM pin buffers and the limits
       stage's SRAM pin check
     - flow/, Makefile, scripts/
   * - Sign-off configuration
     - signoff/pmr.toml
   * - Metal-only trial
     - flow/metal_eco.tcl, tests/cases/metal_trial.tcl,
       signoff/pmr_metal.toml, ``make metal-trial``
   * - Hand-off views: GDS with the SRAMs merged, abstract LEF, Liberty at
       the slow and fast corners, the final netlist with and without
       physical-only cells, sign-off's SPEF at both corners, both SDCs
     - build/handoff of run 83 (not committed), rebuilt by ``make
       signoff``
   * - Interface, plan, integration notes, verification, design review
     - doc/
   * - Run records and the sign-off figures
     - runs/spares_01_clusters.rst, runs/spare_cells_83.rst,
       runs/sram_pins_01_buffers.rst, runs/eco_06_metal_trial.rst,
       runs/signoff_08_release.rst, runs/signoff.csv

Run
---

Run 83 is ``make signoff NUM_CORES=8`` in a clean clone of commit
e63d8e5, without a stop (3 h 4 min). It gave::

   SIGNOFF PASS pmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the other 8 steps of scripts/signoff.sh passed. From 20:10 to 20:40 a
``make route-picture`` in the same clone ran the ECO target again beside
its sign-off (the target depends on eco-limits) and wrote 6_final.* again
from the unchanged 6_1_fill.odb; the .def, .v and .odb came out byte for
byte the same. Run 84 (``make signoff NUM_CORES=14``, a clean clone of
e63d8e5, from 20:41) is the release run: without a stop (2 h 12 min), it
gave ``SIGNOFF PASS pmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, every step of scripts/signoff.sh passed, and every
stage's database, the final 6_final.def, 6_final.v and 6_final.odb, and
sign-off's figures equal run 83's (its GDS differs from run 83's only in its date
records). Its stages equal run
81's (201270f) up to the limits stage, by the databases' hashes; the
limits stage then put three sg13g2_buf_4 by the bank address pins that
run 81 had left at up to 95.3% of their slew limit
(runs/sram_pins_01_buffers.rst). The runs before it (78 to 82) and what
each fixed are in runs/signoff_08_release.rst.

Figures
-------

Sign-off's figures of run 83 (scripts/signoff.sh; sign-off's own
extraction; power at the typical corner on the workload, an estimate),
against release 1.3 (run 72):

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification or goal
     - Run 83
     - Release 1.3 (run 72)
   * - Setup, slow / typical / fast
     - 137.5 MHz at 1.08 V, 125 C; release 1.2's +0.198 ns
     - +0.089 / +1.312 / +1.670 ns
     - +0.189 / +1.379 / +1.716 ns
   * - Hold, fast corner, both modes
     - met; release 1.2's +0.051 ns
     - +0.051 ns
     - +0.016 ns
   * - Electrical
     - Liberty limits; SRAM pins at most 95%
     - no miss; worst SRAM input slew 0.496 ns against 0.595 (83.4%),
       SRAM output 29.0 fF against 64 (45.3%)
     - no miss; 0.584 ns (98%), 63.6 fF (99%)
   * - Clock-pin slew (typical), clock skew, port skew (slow)
     - 150 ps; skew near release 1.2's 0.716 ns
     - 112.8 ps, 0.770 ns, 0.406 ns
     - 123.3 ps, 1.156 ns, 0.787 ns
   * - Power on the workload, clock networks (typical, estimate)
     - at most 60.0 mW, 21.0 mW
     - 52.74 mW (SRAMs 5.69, leakage 0.015), 14.27 mW
     - 51.80 mW, 13.87 mW
   * - Static IR drop, VDD / VSS
     - 2% per rail
     - 0.100% (1.20 mV) / 0.076% (0.91 mV)
     - 0.118% / 0.081%
   * - DRC, LVS, routing
     - kit deck clean; clean
     - 862 rules clean; LVS pass; 0 opens, shorts or rule violations
     - the same
   * - Latency, throughput
     - exactly 18 cycles; 2 cycles per pixel
     - 18 (spread 0) on RTL and final netlist; 2.0
     - the same
   * - Logic cells, flip-flops, placed cells, utilization
     - within the lock's ceiling
     - 56,555, 6,748 (6,845 with the spares), 75,436; 61.0%
     - 56,555, 6,748, 73,432; 60.3%
   * - Spare cells
     - saturation change's mix at least, at most 2% of the logic cells;
       every row position within 200 um of a cluster
     - 1,011 in 52 clusters, 1.78% of 56,716 logic cells; 97 flip-flops,
       11 clock gates, 534 gates, 110 buffers and delay cells; 0 of
       49,899 row positions uncovered on the final database
     - none
   * - Scan chains
     - 8 within 10%, shift through every chain
     - 849 to 866 flip-flops (2.0% apart), lockup latches in chains 0 to
       4; shift passes
     - 838 to 865
   * - Coverage, mutants
     - 1.3's bars
     - 99.6% lines, 98.8% branches; 26 of 30, 20 of 20
     - the same

Setup is 0.109 ns thinner than release 1.2's +0.198 ns and 0.100 ns
thinner than release 1.3's. The worst path is lane 5's product sum, from
the gain register u_back.gen_lane[5].u_scale.gain[3] to product_sum[13],
the stage before the one that bounded release 1.2 (lane 5's product_sum
to product).
In run 83 one sg13g2_xnor2_1 of its adder drives 96 fF of wire to a
buffer of the placement's repair and takes 1.01 ns of the path's 6.26 ns
at the slow corner; the gain register reaches its loads through three
buffers at slews of 0.41 to 0.77 ns. The two ECO rounds repair on
sign-off's extraction with a setup margin of 0.35 ns, and the second
round, which ended at +0.089 ns, is kept (the first ended at -0.044 ns);
no third round is run (in run 49 a third round left slew misses at SRAM
inputs). The new placement (spare clusters fixed in the rows, 405 SRAM
input buffers, release 1.3's saturation logic in the output lanes) is
what moved this path; no single cause was isolated. Hold equals release
1.2's +0.051 ns, from lane 0's resample result[48] into the azimuth
column register of component 8. Clock skew is 0.770 ns, against
0.716 ns in 1.2 and 1.156 ns in 1.3.

Limits of this release
----------------------

- Setup is thinner than release 1.2's, as above.
- The pins moved along their edges against releases 1.2 and 1.3 (see
  above); a top level built for release 1.3's pmr.lef must take the new
  positions from release 1.4's.
- Inside the clk_core tree one trunk net, from clkbuf_5_16__f_clk_core
  (a sg13g2_buf_16 at (1548, 790) um, in the bank column's channel) to five
  buffers up to 665 um south of it, reaches a 0.48 ns slew at the typical corner
  (0.57 ns at the slow) at its far end (clock report). Sign-off's 150 ps
  bar holds at the clock pins of the sinks (112.8 ps worst); the
  trunk's slew is within the cells' Liberty limits and was left alone.
- The power figures are estimates at the typical corner on the bench's
  workload, and their SRAM part rests on the kit's Liberty views.

Release 1.3
===========

Release 1.3 of Ruff-PMR is the hard block ``pmr`` on IHP SG13G2 as run 72
built it: release 1.2's routed block with the saturation ECO, which adds
STATUS.SAT, SAT_COUNT at 0x028 and ID 0x504D5202 (doc/interface.rst,
Output saturation). Outline, pins, supply straps, latency and every placed
cell of release 1.2 are kept; 304 cells are added and 1,055 nets
rerouted. The block is signed off. ``signoff run signoff/pmr_sat.toml
--release`` gave the following on run 72's block, with signoff/pending
empty::

   SIGNOFF PASS pmr-sat: 31 passed; not applicable: rebuilt, levels, faults

It meets 137.5 MHz at the slow corner with +0.189 ns of setup slack and
holds at the fast corner with +0.016 ns, 0.009 ns and 0.035 ns thinner
than release 1.2. It draws 51.80 mW on the workload (51.62 mW in 1.2).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, model and bench of release 1.2 with the ECO's patches
     - rtl/, model/, tb/ (held at release 1.2) and eco/rtl.patch,
       eco/model.patch, eco/tb.patch, applied by ``make eco-src``;
       eco/design.json
   * - Constraints, unchanged from release 1.2
     - constraints/
   * - Release 1.2's flow, which make rebuilds byte for byte, and the ECO
       scripts on its final database
     - flow/, Makefile, scripts/, eco/
   * - Sign-off configuration of the ECO, with its [frozen] table and goals
     - signoff/pmr_sat.toml
   * - Hand-off views: GDS with the SRAMs merged, abstract LEF, Liberty at
       the slow and fast corners, the final netlist with and without
       physical-only cells, sign-off's SPEF at both corners, both SDCs
     - build/handoff-sat of run 72 (not committed), rebuilt by ``make
       signoff``
   * - Interface, plan, integration notes, verification, design review
     - doc/
   * - Run records and the sign-off figures
     - runs/eco_05_saturation.rst, runs/signoff_07_release.rst,
       runs/signoff.csv

Run
---

Run 72 is ``make signoff NUM_CORES=7`` in a clean clone of commit 44f8fd2,
run without a stop (runs/signoff_07_release.rst). It rebuilt release 1.2
(6_final.def and 6_final.v byte for byte those of run 67), signed it off
again, made the ECO on it and signed the ECO's block off, the two sign-offs
side by side. The release runs of both configurations were made in the
same clone on run 72's blocks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result, run 72
   * - signoff run signoff/pmr_sat.toml --release
     - SIGNOFF PASS pmr-sat: 31 checks pass (13 minutes on 7 threads, 590 DRC rules); [frozen] against release 1.2 as run 72 rebuilt it
   * - signoff run signoff/pmr.toml --release (release 1.2's block)
     - SIGNOFF PASS pmr: 30 checks pass (11 minutes, 590 DRC rules)
   * - scripts/signoff.sh on release 1.3 (signoff/pmr_sat.toml)
     - SIGNOFF PASS pmr-sat: 30 passed, with all 862 DRC rules; 9 of 9 steps passed; the figures are in runs/signoff.csv
   * - scripts/signoff.sh on release 1.2 (signoff/pmr.toml)
     - SIGNOFF PASS pmr: 29 passed; 9 of 9 steps passed
   * - Scan chains traced in the final database
     - pass, 8 chains of 838 to 865 (6,748 flip-flops)
   * - Scan shift of the final netlist
     - pass through every chain, and a wrong chain length fails
   * - Four-state reset of the final netlist
     - pass, with ID 0x504D5202
   * - Clock report at three corners and both modes
     - pass; clk_core registers 2.19 to 3.40 ns and SRAMs 1.74 to 2.16 ns
       at slow
   * - Clock network power
     - 13.87 mW, within the budget of 21.0 mW
   * - No TopMetal2 in the GDS
     - pass
   * - Hand-off views held to one another
     - pass, with each of the self-test's corrupted copies failing

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification or goal
     - Release 1.3 (run 72)
     - Release 1.2 (run 67)
   * - Throughput, latency
     - 1 pixel every 2 core cycles; at most 22 cycles, identical
     - 2.0 cycles per pixel; exactly 18
     - the same
   * - Setup
     - 137.5 MHz at 1.08 V, 125 C
     - +0.189 ns at the slow corner (typical +1.379, fast +1.716)
     - +0.198 ns
   * - Hold
     - met at every corner, both modes
     - +0.016 ns at the fast corner
     - +0.051 ns
   * - Electrical
     - Liberty limits
     - no miss; worst SRAM input slew 0.584 ns against 0.595, SRAM output
       63.6 fF against 64
     - no miss; 0.584 ns, 62.5 fF
   * - Clock tree
     - fanout 8; clock-pin slew at most 150 ps at typical
     - 123.3 ps; clock skew 1.156 ns
     - 103.3 ps; 0.716 ns
   * - ECO goals
     - at most 400 cells added, none moved; removed, resized and rerouted
       recorded
     - 304 added, 0 moved, 0 removed, 0 resized, 1,055 nets rerouted
     -
   * - Frozen
     - ports, pins, pin order, outline, placement of release 1.2
     - no change
     -
   * - Routing
     - Metal2 to Metal5, clean
     - 3.20 m of wire, 442,564 vias, clean
     - 3.16 m, 438,479 vias
   * - Static IR drop
     - 2% per rail
     - 0.118% VDD, 0.081% VSS
     - the same
   * - Power on the workload
     - at most 60.0 mW (estimate)
     - 51.80 mW (clock networks 13.87 mW, SRAMs 5.70 mW)
     - 51.62 mW (13.80 mW, 5.70 mW)
   * - Scan
     - 8 chains within 10%
     - 838 to 865
     - 8 of 838
   * - Coverage, mutants
     - 90% of lines and branches; 85% of 30, 70% of 20
     - 99.6%, 98.8%; 26 of 30, 20 of 20
     - 99.6%, 98.7%; 26 of 30, 20 of 20

The power figures are estimates on the workload's activity at the typical
corner, and their SRAM part rests on the kit's Liberty views.

Limits of this release
----------------------

- Hold is +0.016 ns, 0.035 ns thinner than release 1.2's, on a scan path
  that the ECO made: from the output register m_axis_tdata[44] into the
  scan input of lane 2's new flag register. The ECO's hold repair works on
  placement estimates for new nets.
- The ground table's A_DOUT[11] reads 63.6 fF against 64 fF at the slow
  corner, 1.1 fF more than in release 1.2, by coupling to the ECO's wires
  beside its unchanged route; bank 1's A_DIN[4] reads 0.584 ns against
  0.595 ns.
- The ECO's counter is clocked 0.46 ns later than release 1.2's latest
  register, so the models' maximum clock tree path at the slow corner is
  3.12 ns instead of 2.73 ns.
- Release 1.2 has no spare cells, so the ECO placed new cells and cannot
  be made in metal alone (runs/eco_05_saturation.rst, No metal-only ECO).
- The release run left out the kit's extra DRC rules at this size (590
  rules ran); the sign-off run of scripts/signoff.sh ran all 862 on the
  same GDS and passed. Both treat the SRAMs as black boxes in DRC and LVS.
- The GDS carries no fill, and the kit's density deck reads Activ, Metal1
  to Metal5 and TopMetal1 under their minimums over the block; the chip's
  fill must cover the block (doc/integration.rst, Fill and density).
- The views have not been used in a top-level floorplan, and the models
  have not been compared with flat timing of a top.

Release 1.2
===========

Release 1.2 of Ruff-PMR is the hard block ``pmr`` on IHP SG13G2 as run 67
built it, with its hand-off views, its constraints and its documents. Its
clock trees are sized for power and its SRAM clocks lead their registers,
so it draws 51.62 mW on the workload against 67.7 mW in release 1.1 and
has 787 hold buffers against 1,624. Function, latency, outline and pins
are those of 1.1. The block is signed off. ``signoff run signoff/pmr.toml
--release`` gave the following on run 67's block, with signoff/pending
empty::

   SIGNOFF PASS pmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

It meets 137.5 MHz at the slow corner with +0.198 ns of setup slack and
holds at the fast corner with +0.051 ns, both wider than in 1.1.

Release 1.3 replaced it as the current release; its block is this one
with the saturation ECO, and its release run rebuilt this block byte for
byte (run 72).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, unchanged from release 1.1
     - rtl/, design.json
   * - Constraints of the functional and scan-shift modes
     - constraints/
   * - Flow settings and scripts, with the clock trees sized for power, the
       SRAM clocks left out of the alignment and the ECO rounds of
       runs/eco_04_new_nets.rst
     - flow/, Makefile, scripts/
   * - Hand-off views: GDS with the SRAMs merged, abstract LEF, Liberty at
       the slow and fast corners, the final netlist with and without
       physical-only cells, sign-off's SPEF at both corners, both SDCs
     - build/handoff of run 67 (not committed), rebuilt by ``make signoff``
       or ``make handoff``
   * - Interface, plan, integration notes, verification, design review
     - doc/
   * - Run records, WNS by stage and the sign-off figures
     - runs/, runs/signoff.csv

The integration notes (doc/integration.rst) give the pins, supplies, drop,
power, clocks, resets, scan, budgets and latency that a top needs, from
run 67's views.

Run
---

Run 67 is ``make signoff NUM_CORES=7`` in a clean clone of commit 082469b,
run without a stop (runs/signoff_06_release.rst). The release run was made
on its block in a clean clone of 8620e45, which empties signoff/pending and
otherwise changes only documents and records, beside scripts/signoff.sh.
Run 63, a whole run of ddff46f with the SRAM clocks aligned, had passed the
same sign-off with 1,669 hold buffers and was made release 1.2 at d7106c9
without the release run; run 67 replaced it once it met the hold-buffer
target (runs/signoff_05_release.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - Result, run 67
   * - signoff run --release
     - SIGNOFF PASS: 30 checks pass (9.5 minutes on 7 threads, 590 DRC
       rules)
   * - signoff run --record (scripts/signoff.sh)
     - SIGNOFF PASS: 29 checks pass, with all 862 DRC rules; the figures
       are in runs/signoff.csv
   * - Scan chains traced in the final database
     - pass, 8 chains of 838
   * - Scan shift of the final netlist
     - pass through every chain, and a wrong chain length fails
   * - Four-state reset of the final netlist
     - pass
   * - Clock report at three corners and both modes
     - pass at every corner and mode; clk_core registers 2.19 to 2.94 ns and
       SRAMs 1.73 to 2.16 ns at slow
   * - Clock network power
     - 13.80 mW, within the budget of 21.0 mW
   * - No TopMetal2 in the GDS
     - pass, and a TopMetal2 box in a test GDS fails
   * - Hand-off views held to one another
     - pass; both SRAM cells equal to the kit's GDS, both SDCs equal to
       the project's as OpenROAD writes them back, both models read in
       Yosys, OpenROAD and OpenSTA; each of the 16 corrupted copies of the
       self-test fails

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification or budget
     - Run 67
     - Release 1.1 (run 51)
   * - Throughput
     - 1 pixel every 2 core cycles
     - 2.0 cycles per pixel
     - 2.0
   * - Latency
     - at most 22 cycles, identical for every pixel
     - exactly 18
     - exactly 18
   * - Setup
     - 137.5 MHz at 1.08 V, 125 C
     - +0.198 ns at the slow corner (typical +1.381, fast +1.717)
     - +0.145 ns
   * - Hold
     - met at every corner, both modes
     - +0.051 ns at the fast corner
     - +0.045 ns
   * - Electrical
     - Liberty limits
     - no slew, capacitance or fanout miss; worst SRAM input slew 0.584 ns
       against 0.595, SRAM output 62.5 fF against 64
     - none; 0.531 ns, 57.6 fF
   * - Clock tree
     - fanout 8; clock-pin slew at most 150 ps at typical
     - clk_core insertion 2.19 to 2.94 ns at the registers, 1.73 to
       2.16 ns at the SRAMs (slow); 103.3 ps
     - 2.65 to 3.26 ns, 0.607 ns; 55.1 ps
   * - Outline
     - 1.5:1, 54%
     - core 2,092.32 x 1,394.82 um, 60.1% routed
     - same core, 62.9% routed
   * - Routing
     - Metal2 to Metal5, clean
     - 3.16 m of wire, 438,479 vias, clean
     - 3.25 m, 446,742 vias, clean
   * - Static IR drop
     - 2% per rail
     - 0.118% VDD, 0.081% VSS
     - 0.143% VDD, 0.119% VSS
   * - Power on the workload
     - at most 60.0 mW (estimate)
     - 51.62 mW (clock networks 13.80 mW, SRAMs 5.70 mW)
     - 67.7 mW (29.7 mW, 5.7 mW)
   * - Clock networks
     - at most 21.0 mW
     - 13.80 mW
     - 29.69 mW
   * - Hold buffers
     - fewer than in 1.1
     - 787 (0.29 mW)
     - 1,624 (0.39 mW)
   * - Scan
     - 8 chains within 10%
     - 8 chains of 838
     - 8 chains of 838
   * - Coverage
     - 90% of lines and branches
     - 99.6% of lines, 98.7% of branches
     - same
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 26 of 30, 20 of 20
     - same

The power figures are estimates on the workload's activity at the typical
corner, and their SRAM part rests on the kit's Liberty views.

Limits of this release
----------------------

- The SRAM pins sit close to their electrical limits at the slow corner:
  bank 1's A_DIN[4] reads a slew of 0.584 ns against 0.595 ns and the
  ground table's A_DOUT[11] 62.5 fF against 64 fF.
- Four of the 30 mutants of sign-off's draw survive, as in 1.1
  (doc/verification.rst, Known misses).
- The release run left out the kit's extra DRC rules at this size (590
  rules ran); the sign-off run of scripts/signoff.sh ran all 862 on the
  same GDS. Neither checked density, and both treat the SRAMs as black
  boxes in DRC and LVS.
- The views have not been used in a top-level floorplan, and the models
  have not been compared with flat timing of a top.

Changes in release 1.2
----------------------

- Clock tree: the tree builder's delay chains and dummy loads are gone,
  leaf buffers are sized for their load, the alignment balances with
  sg13g2_buf_2 and sizes up any clock buffer left over the slew aim
  (flow/clock_sizes.tcl, runs/cts_05_power_tree.rst). The alignment's
  walk now keeps the register-tree flag per pin.
- Power: scripts/clock_power.tcl splits the clock networks' power by part
  on the workload (runs/power_01_clock_network.rst), scripts/signoff.sh
  holds them to 21.0 mW, and signoff/pmr.toml holds the block to 60.0 mW.
- scripts/clock_report.tcl reads the cell Liberty from the platform, as
  sign-off does (runs/clock_report_01_liberty.rst).
- scripts/gate_copies.tcl adds each gate's enable slack before it was
  copied (runs/clock_gate_copies_51.tsv, runs/clock_gate_copies_63.tsv).
- flow/eco.tcl keeps sign-off's wires on every net but the new ones in the
  guide repair (PMR_ECO_ESTIMATE = changed): on one first round of the
  power tree the reroute gave back 0.239 ns of the estimate instead of
  0.468 ns, and the round ended at -0.010 ns instead of -0.291 ns
  (runs/eco_03_estimate.rst).
- flow/eco.tcl estimates every net before the repair on sign-off's wires
  and reads sign-off's SPEF back, so that the buffers the repair inserts
  drive estimated nets instead of bare pin loads: the second round of run
  58's block ended at +0.255 ns instead of -0.911 ns
  (runs/eco_04_new_nets.rst).
- The ECO's second round, which has no guide repair, runs no
  repair_design and its setup repair neither buffers nor removes buffers.
  In run 59 that round's repair buffers took setup from +0.002 to
  -0.586 ns; on run 58's block the changed round read +0.234 ns
  (runs/eco_04_new_nets.rst). The ECO's fanout count sets antenna diodes
  aside, as sign-off does.
- scripts/check_views.py also compares each SRAM cell of pmr.gds with the
  kit's GDS (XOR on every layer), each hand-off SDC with the project's SDC
  written back by OpenROAD on the block at the slow corner, and reads both
  timing models in Yosys, OpenROAD and OpenSTA with a test top.
- The alignment leaves the SRAM clock pins out (PMR_CLOCK_ALIGN_SRAMS =
  0), so the SRAMs' 0.38 ns A_DIN hold no longer needs delay cells on most
  data bits: 787 hold buffers in run 67 against 1,669 in run 63
  (runs/cts_06_sram_clocks.rst).
- doc/design_review.rst: C1 to C4, the power tree read against the
  requirements, and C5 to C9, the SRAM clocks left out of the alignment.

Changes since run 39 (release 1.0)
----------------------------------

- RTL: each component's accumulate is a kept module, pmr_bank_accumulate,
  so that its adder is mapped against its own path instead of as a ripple
  chain (runs/closure_03_bank_adder.rst, reviewed as A1 to A8 in
  doc/design_review.rst). Function and latency are unchanged.
- Placement: after the first placement, each bank's capture and port
  registers and the logic that drives only its address and enables are
  anchored by their SRAM pins (PMR_ANCHORS); the sum registers and the
  scaling lanes are placed freely again, since anchoring them cost 0.6 m
  of wire in run 44 (runs/closure_05_free_sums.rst). The chains are
  stitched on the anchored places (reviewed as P1 to P12). The floorplan
  check holds the anchored groups.
- Clock: clock-gate copies of fewer than four registers fold into a
  neighbour, clock nets route on Metal3 to Metal5, and runs of four or
  more rebuffer cells are taken out after the repair that follows the
  tree.
- Repair: 0.2 ns of setup in hand before routing, from the measured gap
  (runs/closure_02_gap.rst); the ECO rounds repair to 0.35 ns, since each
  round's reroute gave back 0.36 to 1.16 ns of its own estimate. make eco
  keeps the best measured state of its rounds (scripts/eco_keep.py), and
  a limits stage after it sizes up or buffers the drivers of pins at or
  near their slew and capacitance limits by name, kept only where it
  removes misses with the slack still passing (make eco-limits).
- Hand-off: the SDCs are written with the mean-arrival reference pins
  resolved (flow/handoff_sdc.tcl), and scripts/check_views.py fails an SDC
  that reads another file.
- Records: runs/closure_02_gap.rst to closure_05_free_sums.rst (runs 40
  to 50), eco_02_reroute_loss.rst (where an ECO round's reroute loses
  setup), signoff_04_release.rst (run 51), cts_04_shared_trunk.rst (a
  shared clk_core trunk, tried and not taken), clock_gate_copies_44.tsv.

Rebuilding a release
--------------------

Each release is rebuilt by ``make signoff`` in a clean checkout of its
commit, with the locked limits copied in (``rsync -rl --exclude pending``
from the lock). Main builds release 1.4.1 alone, from the locked RTL with
eco/reset_*.patch applied in build/src; its rebuild is ``make signoff``
in a clean checkout of 8b30a88 or later. Release 1.4 is rebuilt from
e63d8e5; run 86 did so and measured run 84's slack at every step. Release 1.3's ``make
signoff`` builds release 1.2 first, then its ECO (eco/ and
signoff/pmr_sat.toml, which main no longer holds). The lock now holds
release 1.4's RTL, model and bench, so in a checkout of 44f8fd2 or 082469b
``signoff lock`` reports seven locked files changed (the five RTL files,
the model and the bench), and a whole sign-off there fails its lock check
on them alone. The verdicts of runs 67 and 72 were given while the lock held
release 1.2's files.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit to build
     - Runs
     - State
   * - 1.4.1
     - 8b30a88 (release 1.4's locked sources, the reset mend's patches,
       three ECO rounds, a limits stage at 5% and the wire stage; the
       later commits change documents and records only)
     - 90 (clean clone of 289c8fa, same design and flow; its wire stage
       and scripts/signoff.sh at 8b30a88, the release run); 91 (clean
       clone of 8b30a88, uninterrupted, the same final database, DEF and
       netlist by md5; its sign-off did not end); 85 (f3554fc, flow and
       trials);
       87 to 89 stopped (runs/signoff_09_release.rst)
     - Current release, signed off (run 90 and ``--release``)
   * - 1.4
     - e63d8e5 (the later commits change documents and records only)
     - 84 (uninterrupted, the release run; ``--release`` on its block
       in a clean clone of 7ddb5bf); 83 (the same block, its folder written during sign-off by a
       second make); earlier runs 76 to 82 in runs/signoff_08_release.rst
     - Superseded by release 1.4.1, signed off (run 84 and ``--release``)
   * - 1.3
     - 44f8fd2 (the later commits change documents and records only)
     - 72 (uninterrupted, with release 1.2 rebuilt byte for byte); release
       runs in the same clone
     - Superseded by release 1.4, signed off
   * - 1.2
     - 082469b (the later commits change documents, records and
       signoff/pending only); also built by 1.3's ``make signoff``
     - 67 (uninterrupted); release run at 8620e45; rebuilt in 68 and 72
     - Superseded, signed off; the start of release 1.3's ECO
   * - 1.1
     - aa33bd4 (its flow and scripts equal those of 19da3a7)
     - 51 (19da3a7), 53 (aa33bd4, uninterrupted, same final database)
     - Superseded, signed off
   * - 1.0
     - b753954
     - 39
     - Superseded, not signed off

Run 63 (ddff46f) passed sign-off with the SRAM clocks aligned and is not a
release.

Release 1.1
-----------

Release 1.1 was the hard block ``pmr`` on IHP SG13G2 as run 51
built it, with its hand-off views, its constraints and its documents. The
block is signed off. ``signoff run signoff/pmr.toml --release`` gave the
following on run 51's block, with signoff/pending empty::

   SIGNOFF PASS pmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

It meets 137.5 MHz at the slow corner with +0.145 ns of setup slack and
holds at the fast corner with +0.045 ns.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen with the register copies of runs/rtl_freeze.rst and the
       kept bank accumulate of runs/closure_03_bank_adder.rst
     - rtl/, design.json
   * - Constraints of the functional and scan-shift modes
     - constraints/
   * - Flow settings and scripts, from synthesis to the ECO rounds and the
       limits stage
     - flow/, Makefile, scripts/
   * - Hand-off views: GDS with the SRAMs merged, abstract LEF, Liberty at
       the slow and fast corners, the final netlist with and without
       physical-only cells, sign-off's SPEF at both corners, both SDCs
     - build/handoff of run 51 (not committed), rebuilt by ``make signoff``
       or ``make handoff``
   * - Interface, plan, integration notes, verification, design review
     - doc/
   * - Run records, WNS by stage and the sign-off figures
     - runs/, runs/signoff.csv

The integration notes (doc/integration.rst) give the pins, supplies, drop,
power, clocks, resets, scan, budgets and latency that a top needs, from
run 51's views.

Run
~~~

Run 51 is ``make signoff NUM_CORES=7`` in a clean clone of commit cafdd88.
Its make eco stopped at the first measurement, because scripts/eco_keep.py
took the routed block's failing slack run for a broken one. Commit 19da3a7
fixes that parse and changes nothing else, and make signoff went on in the
same clone from the first ECO round. Every stage repeated runs 48 and 50,
and the final database equals run 50's byte for byte
(runs/signoff_04_release.rst). The release run was made on that block at
19da3a7. The later commits change documents and records only.

.. list-table::
   :header-rows: 1

   * - Check
     - Result, run 51
   * - signoff run --release
     - SIGNOFF PASS: 30 checks pass, among them drc, lvs, antenna, grid,
       ir, equiv, rtl, gatesim, crossings, mutants, slack, electrical,
       clocks, sdc, goals and record (18 minutes on 7 threads)
   * - signoff run --record (scripts/signoff.sh)
     - SIGNOFF PASS: 29 checks pass, with all 862 DRC rules; the figures
       equal runs/signoff.csv
   * - Scan chains traced in the final database
     - pass, 8 chains of 838
   * - Scan shift of the final netlist
     - pass through every chain (1,708 shift cycles), and a wrong chain
       length fails
   * - Four-state reset of the final netlist
     - pass
   * - Clock report at three corners and both modes
     - pass; clk_core skew 0.604 ns at slow, 0.317 ns at fast
   * - No TopMetal2 in the GDS
     - pass, and a TopMetal2 box in a test GDS fails
   * - Hand-off views held to one another
     - pass; 340 signal pins in the LEF and both models, LEF size equal to
       the GDS; each of the 12 corrupted copies of the self-test fails

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Run 51
   * - Throughput
     - 1 pixel every 2 core cycles
     - 2.0 cycles per pixel
   * - Latency
     - at most 22 cycles, identical for every pixel
     - exactly 18
   * - Setup
     - 137.5 MHz at 1.08 V, 125 C
     - +0.145 ns at the slow corner (typical +1.377, fast +1.703)
   * - Hold
     - met at every corner, both modes
     - +0.045 ns at the fast corner
   * - Electrical
     - Liberty limits
     - no slew, capacitance or fanout miss; worst SRAM input slew 0.531 ns against 0.595
   * - Clock tree
     - fanout 8
     - clk_core insertion 2.68 to 3.28 ns, skew 0.604 ns (slow)
   * - Cells
     - about 31,000 planned
     - 56,054 logic cells, 6,704 flip-flops
   * - Outline
     - 1.5:1, 54%
     - core 2,092.32 x 1,394.82 um, 62.9% routed
   * - Routing
     - Metal2 to Metal5, clean
     - 3.25 m of wire, 446,742 vias, clean
   * - Static IR drop
     - 2% per rail
     - 0.143% VDD, 0.119% VSS
   * - Power
     - estimate
     - 67.7 mW on the workload (clock 29.7 mW, SRAMs 5.7 mW)
   * - Scan
     - 8 chains within 10%
     - 8 chains of 838, 4 lockup latches
   * - Coverage
     - 90% of lines and branches
     - 99.6% of lines, 98.7% of branches
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 26 of 30, 20 of 20

The power figure is an estimate on the workload's activity at the typical
corner, and its SRAM part rests on the kit's Liberty views.

Limits of this release
~~~~~~~~~~~~~~~~~~~~~~

- Four of the 30 mutants of sign-off's draw survive (26 caught, against a
  bar of 26). doc/verification.rst (Known misses) answers each one.
- The margins are thin: +0.145 ns of setup at the slow corner and
  +0.045 ns of hold at the fast corner. Each ECO round's reroute gives
  back part of its repair's estimate, and runs/eco_02_reroute_loss.rst
  traces most of that to the estimate itself. The flow covers it with a
  setup margin of 0.35 ns in the ECO rounds.
- The release run left out the kit's extra DRC rules at this size (590
  rules ran). The sign-off run of scripts/signoff.sh ran all 862 on the
  same GDS and passed. Neither checked density, and both treat the SRAMs
  as black boxes in DRC and LVS.
- The views have not been used in a top-level floorplan, and the models
  have not been compared with flat timing of a top.

Release 1.0
-----------

Release 1.0 was run 39's block (``make signoff`` in a clean clone of
b753954, commit 59e11ec). It was not signed off: ``SIGNOFF OPEN`` with
setup at -0.141 ns on 3 endpoints at the slow corner, 5 slew and 5
capacitance misses at SRAM pins, and 25 of 30 mutants caught. Release 1.1
closes the three. runs/closure_02_gap.rst to closure_05_free_sums.rst and
eco_02_reroute_loss.rst give the steps.
