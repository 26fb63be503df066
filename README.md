# Ruff-PMR

Ruff-PMR is a fixed-latency quad-pol multilook and ground-range resampler for
the on-board processor of a small L-band SAR satellite. It takes focused
HH, HV, VH and VV pixels on an 80-bit AXI4-Stream, forms the Hermitian 4x4
covariance of each pixel with five time-shared complex multipliers, sums 2 to
8 range looks, resamples slant-range columns to ground range through a
256-entry table, sums 1 to 16 azimuth looks in seven 256x64 SRAM banks, and
sends each scaled matrix as two 128-bit beats exactly 18 core cycles after
the input beat that completes it. It is one flat hard block on IHP SG13G2 at
137.5 MHz, with an AXI4-Lite control port on a 68.75 MHz clock.

![Routed block, run 90](doc/images/pmr_routed.png)

The picture shows release 1.4.1's routed block, run 90's final database
(signal and clock wiring on Metal2 to Metal5, supply straps hidden): the
front end in the west, the column of seven accumulator banks with their
Metal5 buses in the channels, the ground table at the north edge, output
scaling east of the column, and the scan, reset and clock pins on the
south edge.

**Status: release 1.4.1 is signed off and is the current release.** It
is release 1.4's function (output saturation: STATUS.SAT, SAT_COUNT at
0x028, ID 0x504D5202; doc/interface.rst) with the control port's reset
mend: the core's reset synchronizer has four stages and the port's
readies close from its second, so no access is accepted at an edge at
which the core is in reset. It keeps release 1.4's 1,011 spare cells in
52 clusters, the buffers beside far SRAM pins and every SRAM pin within
95% of its limits, and is laid out afresh from the patched sources. Run
90 is `make signoff NUM_CORES=10` in a clean clone of 289c8fa; its make
stopped at the wire stage on a report status that the stage's reader did
not know, and after the reader was mended (8b30a88, same design and flow)
the wire stage and scripts/signoff.sh ran in its folder: `SIGNOFF PASS
pmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record`, and the other 8 steps passed. `signoff run signoff/pmr.toml
--release` on run 90's block, in a clean clone of 8a0f59e with
signoff/pending empty, gave `SIGNOFF PASS pmr: 30 passed; not applicable:
frozen, rebuilt, levels, faults` (doc/release.rst). The
1.4.1 figures below come from run 90 (runs/signoff_09_release.rst); later
commits change documents and records only.

Release 1.4 (run 84, commit e63d8e5; runs/signoff_08_release.rst),
release 1.3 (run 72, commit 44f8fd2) and release 1.2 (run 67, commit
082469b) stay signed off and are rebuilt from their release commits
(doc/release.rst, Rebuilding a release); main no longer builds them.

| Figure | Release 1.4.1 (run 90) | Release 1.4 (run 83) | Release 1.3 (run 72) | Release 1.2 (run 67) | Limit or goal |
|---| --- |---|---|---|---|
| Setup, slow / typical / fast | +0.017 / +1.326 / +1.695 ns | +0.089 / +1.312 / +1.670 ns | +0.189 / +1.379 / +1.716 ns | +0.198 / +1.381 / +1.717 ns | met; 1.2's as the aim |
| Hold, fast, both modes | +0.051 ns | +0.051 ns | +0.016 ns | +0.051 ns | met; 1.2's as the aim |
| Worst SRAM input slew, output load (slow) | 0.562 ns of 0.595 (94.5%); 19.0 fF of 64 (29.7%) | 0.496 ns of 0.595 (83.4%); 29.0 fF of 64 (45.3%) | 0.584 ns (98%); 63.6 fF (99%) | 0.584 ns; 62.5 fF | at most 95% |
| Block on the workload (estimate) | 52.72 mW | 52.74 mW | 51.80 mW | 51.62 mW | at most 60.0 mW |
| Clock networks (scripts/clock_power.tcl) | 14.10 mW | 14.27 mW | 13.87 mW | 13.80 mW | at most 21.0 mW |
| Clock-pin slew at typical, clock skew | 103.1 ps, 0.706 ns | 112.8 ps, 0.770 ns | 123.3 ps, 1.156 ns | 103.3 ps, 0.716 ns | 150 ps; skew near 0.716 ns |
| Flip-flops, scan chains | 6,750 and 97 spares in chains of 850 to 865 | 6,748 and 97 spares in chains of 849 to 866 | 6,748 in chains of 838 to 865 | 6,704 in 8 chains of 838 | 8 chains within 10% |
| Spare cells | 1,011 in 52 clusters, as 1.4 | 1,011 in 52 clusters (1.78% of the logic cells) | none | none | the saturation change's mix, at most 2% |
| Placed cells, utilization | 75,611, 61.1% | 75,436, 61.0% | 73,432, 60.3% | 73,128, 60.1% | the lock's ceiling |
| Wire, vias | 3.208 m, 448,235 | 3.233 m, 448,819 | 3.199 m, 442,564 | 3.161 m, 438,479 | Metal2 to Metal5, clean |
| Cells added, moved, removed, resized by the ECO | (built from the patched RTL) | (built from the RTL) | 304, 0, 0, 0 | | at most 400 added, none moved |

Setup in release 1.4.1 is 0.072 ns thinner than release 1.4's: the worst
path runs from the sequencer's column strobe to bank 5's memory enable,
over one broadcast net of the bank enables (an sg13g2_buf_16 driving
617 fF across the bank column); three ECO rounds and the limits stage
closed it (runs/signoff_09_release.rst). Its worst SRAM pin is at 94.5%
of its slew limit, within the 95% bar. The new placement put 326 of the
342 pins at new positions along the same edges and layers, up to 433 um
from release 1.4's (take them from run 90's pmr.lef).

Setup in release 1.4 is 0.109 ns thinner than release 1.2's: the worst
path is lane 5's product sum (gain[3] to product_sum[13]), where one
sg13g2_xnor2_1 drives 96 fF of wire to a repair buffer (1.01 ns of the
path) after the gain register's three fanout buffers; the second ECO
round, which ended there, is kept (doc/release.rst). Hold equals release
1.2's, from lane 0's resample result into an azimuth column register.
The clock skew is back near release 1.2's: release 1.3's ECO counter is
now in the register tree. The pins lie on the same edges and layers as in
releases 1.2 and 1.3, but 326 of 342 are at new positions along their
edges (doc/integration.rst, Outline and pins).

## Targets and results

Run 90's figures come from scripts/signoff.sh after its wire stage, in
its clean clone of 289c8fa moved to 8b30a88 (runs/signoff_09_release.rst);
run 83's from scripts/signoff.sh at the end of its `make
signoff` in a clean clone of e63d8e5 (runs/signoff_08_release.rst); run
72's from the same script in a clean clone of 44f8fd2
(runs/signoff_07_release.rst); run 67's from the same script on release
1.2 (runs/signoff_06_release.rst), which run 72 repeated on a
byte-identical block. Sign-off's figures are on its own extraction at
three corners. runs/signoff.csv holds run 90's records. Releases 1.0 and
1.1 are in doc/release.rst.

| Target | Specification | Run 90 (release 1.4.1) | Run 83 (release 1.4) | Run 72 (release 1.3) | Run 67 (release 1.2) |
|---|---| --- |---|---|---|
| Throughput | 1 pixel every 2 core cycles | 2.0 cycles per pixel | 2.0 cycles per pixel | 2.0 cycles per pixel | 2.0 cycles per pixel |
| Latency | at most 22 cycles, identical for every pixel | exactly 18 (spread 0) | exactly 18 (spread 0) | exactly 18 (spread 0) | exactly 18 (spread 0) |
| Clock, setup | 137.5 MHz at 1.08 V, 125 C | +0.017 ns at the slow corner, no endpoint misses (typical +1.326, fast +1.695) | +0.089 ns at the slow corner, no endpoint misses (typical +1.312, fast +1.670) | +0.189 ns at the slow corner, no endpoint misses (typical +1.379, fast +1.716) | +0.198 ns (typical +1.381, fast +1.717) |
| Hold | met at every corner, both modes | +0.051 ns (fast), both modes | +0.051 ns (fast), both modes | +0.016 ns (fast), both modes | +0.051 ns (fast), both modes |
| Electrical | Liberty limits | no slew, capacitance or fanout miss at any corner, both modes; worst SRAM input slew 0.562 ns against 0.595 (94.5%), SRAM output 19.0 fF against 64 (29.7%) (slow) | no slew, capacitance or fanout miss at any corner, both modes; worst SRAM input slew 0.496 ns against 0.595 (83.4%), SRAM output 29.0 fF against 64 (45.3%) (slow) | no slew, capacitance or fanout miss at any corner, both modes; worst SRAM input slew 0.584 ns against 0.595, SRAM output 63.6 fF against 64 (slow) | none; 0.584 ns, 62.5 fF |
| Clock tree | fanout 8 | clk_core insertion 2.40 to 3.14 ns at the registers and 1.58 to 2.60 ns at the SRAMs (slow, clock report); clock-pin slew 103.1 ps at typical | clk_core insertion 2.09 to 2.90 ns at the registers and 1.75 to 2.20 ns at the SRAMs (slow, clock report); clock-pin slew 112.8 ps at typical | clk_core insertion 2.19 to 3.40 ns at the registers and 1.74 to 2.16 ns at the SRAMs (slow, clock report); clock-pin slew 123.3 ps at typical | 2.19 to 2.94 ns and 1.73 to 2.16 ns; 103.3 ps |
| Cells | about 31,000 planned, 62,000 locked | 56,551 logic cells, 6,750 flip-flops and 1,011 spare cells, 75,611 placed | 56,555 logic cells, 6,748 flip-flops and 1,011 spare cells, 75,436 placed | 56,555 logic cells, 6,748 flip-flops, 73,432 placed | 56,054 logic cells, 6,704 flip-flops, 73,128 placed |
| Outline | 1.5:1, 54% | core 2,092.32 x 1,394.82 um (unchanged); 61.1% | core 2,092.32 x 1,394.82 um (unchanged); 61.0% | core 2,092.32 x 1,394.82 um (unchanged); 60.3% | same core; 60.1% routed |
| Routing | Metal2 to Metal5, clean | 3.21 m of wire, 448,235 vias, no open, short or rule violation, antennas clean | 3.23 m of wire, 448,819 vias, no open, short or rule violation, antennas clean | 3.20 m of wire, 442,564 vias, no open, short or rule violation, antennas clean | 3.16 m, 438,479 vias, clean |
| DRC | kit deck clean | clean (862 rules) | clean (862 rules) | clean (862 rules) | clean (862 rules) |
| LVS | clean | pass | pass | pass | pass |
| Static IR drop | 2% per rail | 0.115% VDD (1.37 mV), 0.095% VSS | 0.100% VDD (1.20 mV), 0.076% VSS | 0.118% VDD (1.41 mV), 0.081% VSS | the same |
| Power | estimate | 52.72 mW on the workload (clock network 14.10 mW, SRAMs 5.69 mW) | 52.74 mW on the workload (clock network 14.27 mW, SRAMs 5.69 mW) | 51.80 mW on the workload (clock network 13.87 mW, SRAMs 5.70 mW) | 51.62 mW (13.80 mW, 5.70 mW) |
| Scan | 8 chains within 10%, lockups, shift | 8 chains of 850 to 865 flip-flops (spares included), lockups in chains 1 to 4; shift passes through all chains of the final netlist | 8 chains of 849 to 866 flip-flops (spares included), lockups in chains 0 to 4; shift passes through all chains of the final netlist | chains of 838, 865, 839, 838, 841, 840, 840 and 847; shift passes through all chains of the final netlist | 8 chains of 838; shift passes |
| Coverage | 90% of lines and branches | 99.6% lines, 98.2% branches (patched RTL) | 99.6% lines, 98.8% branches | 99.6% lines, 98.8% branches (patched RTL) | 99.6% lines, 98.7% branches |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 (pass) | 26 of 30, 20 of 20 (pass) | 26 of 30, 20 of 20 (pass) | same |

The SRAM figures of power rest on the kit's Liberty views, and the power
figure is an estimate on the workload's activity at the typical corner.

## Release 1.4.1

Release 1.4.1 is release 1.4's function with the control port's reset
mend: the core's reset synchronizer has four stages, and the port's
readies close from its second, so no access is accepted at an edge at
which the core is in reset (doc/interface.rst, Resets;
runs/reset_01_port.rst). The locked RTL, model and bench stay as they
are; `make src` copies them to build/src and applies eco/reset_rtl.patch,
eco/reset_model.patch and eco/reset_tb.patch, and the flow, the bench and
signoff/pmr.toml (design eco/reset_design.json) take that copy. The
bench's `+test=reset_port` fails on release 1.4's RTL and passes on the
patched RTL, and bench, coverage (99.6% of lines, 98.2% of branches) and
mutants (26 of 30, 20 of 20) pass on the patched copy.

The block is laid out afresh by the locked flow. Its second ECO round left
one bank enable 59 ps short and bank 1's A_ADDR[3] over its slew limit,
so the Makefile runs three ECO rounds and the limits stage fixes only the
pins within 5% of their limit (runs/signoff_09_release.rst, run 85).

The flow's detailed routing of the new placement left one spare tie net,
spare_35_tielo_2_net, stored so that sign-off's extraction put one of its
pins on an unjoined node, while routing and LVS found it connected (run
85). The wire stage (`make eco-wires`, after the limits stage) routes the
nets that signoff's parasitics check names again, with no cell changed,
and runs the check again; on run 90 the net then extracted whole.

Run 90 is the release run (runs/signoff_09_release.rst): every stage
through the limits stage equal to run 85's, +0.018 / +0.051 ns after the
limits stage and +0.017 / +0.051 ns after the wire stage, `SIGNOFF PASS
pmr: 28 passed` and all 9 steps of scripts/signoff.sh. Its make stopped
at the wire stage, as described above, and the stage and scripts/signoff.sh
ran by hand in its folder at 8b30a88. Run 91, an uninterrupted `make
signoff` of 8b30a88, built the same final database, DEF and netlist byte
for byte through the wire stage; its scripts/signoff.sh had not ended
when this landed. The clock-gate
copies of release 1.4.1 are in runs/clock_gate_copies_90.tsv (149 gates,
61 copied into 162 copies, worst enable slack 0.580 ns in the final
block).

## Release 1.5 (group counter)

The group counter (GROUP_COUNT at 0x02C, ID 0x504D5203, doc/interface.rst
and doc/plan.rst) was made as a metal-only change of release 1.4's block
from its spare cells. Its patches and scripts (eco/rtl.patch,
eco/model.patch, eco/tb.patch, eco/design.json, eco/synth.mk, eco/group_*,
signoff/pmr_group.toml) run at commit 92e0cab, where `make group-change`
wired it on release 1.4's block with no antenna violation and no cell
changed. It was not signed off. Release 1.4.1 has a new placement, so
those scripts no longer apply; they stay in the tree outside the build and
CI, and the change has to be made again on release 1.4.1's block.

## Release 1.4

- Function: rtl/, model/pmr_model_pkg.sv and tb/pmr_tb.sv hold release
  1.3's change, and design.json runs the bench's `saturation` test
  (runs/rtl_freeze.rst). Synthesis gives 56,555 logic cells and 6,748
  flip-flops, 54.7% of the fixed core. On this RTL the bench passes,
  coverage reads 99.6% of lines and 98.8% of branches, and the mutants'
  draw catches 26 of 30 and 20 of 20 in control logic.
- Spare cells (doc/plan.rst, Spare cells; reviewed as P1 to P11 in
  doc/design_review.rst): flow/spares.tcl places 3 register clusters at
  the register file and status registers, 8 lane clusters at the output
  lanes and 41 gate clusters on a lattice and in windows over the bank
  channels, 1,011 cells in all (1.79% of the logic cells), after the main
  global placement. Spare flip-flops are clocked and stitched into the
  chains; register and lane clusters have their own clock gate with the
  enable tied high. The floorplan check in CI holds the mix, ties, clocks,
  local counts and the 200 um coverage, and fails without a cluster
  (tests/spares). runs/spares_01_clusters.rst has the table by type and
  region.
- Spare table (runs/spare_cells_83.rst, `make spare-table`) and picture
  (doc/images/pmr_spares.png, `make spare-picture`) come from run 83's
  final database, on which every one of 49,899 row positions lies within
  200 um of a whole cluster and every spare is fixed.
- SRAM pins: flow/sram_pins.tcl buffers every SRAM data pin whose driver
  or loads lie over 100 um away (405 inputs, 16 outputs), and the limits
  stage measures every SRAM pin with scripts/sram_pins_check.tcl on
  sign-off's slow extraction and buffers those over 95% of their limit
  (e63d8e5; run 81's bank 5 A_ADDR[6] read 95.3%). On run 83's final
  database the worst SRAM input slew is 0.496 ns against 0.595 ns (83.4%,
  bank 1 A_ADDR[5]) and the worst SRAM output load 29.0 fF against 64 fF
  (45.3%, table A_DOUT[29]), from 98% and 99% in release 1.3
  (runs/sram_pins_01_buffers.rst).
- Metal-only trial: flow/metal_eco.tcl and tests/cases/metal_trial.tcl
  wire a spare buffer into a register file net in metal and vias only,
  and `make metal-trial` runs signoff's frozen check with base_layers on
  the result (signoff/pmr_metal.toml). On run 83's block it passed (`PASS
  frozen 6 of 6 items passed`; 0 cells added, moved, removed or resized,
  153 nets rerouted, 10.6 minutes of detailed routing on 4 threads;
  runs/eco_06_metal_trial.rst).
- Nothing is open in signoff/pending.

## Sign-off

`make signoff` builds the block from a clean checkout to GDS (synthesis,
floorplan with scan flip-flops and power grid, placement with anchors and
scan stitching, spare cells, SRAM pin buffers, clock-gate copies, clock
trees with the far-sink split, branch alignment and repair at both
corners, global route with repair, detailed route, fill, three ECO rounds
on signoff's own extraction with the best state kept, the limits stage, the
wire stage, final report and GDS), then runs scripts/signoff.sh:

- `signoff run signoff/pmr.toml --record` (every check; only SIGNOFF PASS
  is signed off; the figures go to runs/signoff.csv);
- scripts/scan_chains.tcl: the chains traced in the final database;
- tests/scan_shift/run.sh: a shift through every chain of the final
  netlist in Icarus, and a wrong chain length that must fail;
- tests/reset_x/run.sh --netlist: no control output unknown after reset,
  ID 0x504D5202;
- scripts/clock_report.sh: insertion, skew, clock-network slew per clock,
  corner and mode, the worst setup and hold slack between the two clocks,
  and utilization;
- scripts/clock_power.tcl: clock network power on sign-off's typical
  extraction and activity, at most 21.0 mW;
- scripts/check_topmetal2.py: no TopMetal2 or TopVia2 shape in the GDS;
- `make handoff-views` and scripts/check_views.py: the hand-off views in
  build/handoff (GDS, abstract LEF, Liberty at the slow and fast corners,
  netlists, SPEF, SDC), held to one another, the SRAM cells XORed with the
  kit's GDS, the SDCs against the project's, and the models read in
  Yosys, OpenROAD and OpenSTA.

Run 90 (release 1.4.1) took 2 h 1 min on 10 threads up to its stop in
the wire stage, and 57 minutes for the wire stage and scripts/signoff.sh
on 7 threads, beside a second whole run. Run 83 (release 1.4) took 3 h 4 min on 8 threads; its sign-off run took
35 minutes, most of it in the 862 DRC rules (2,072 s). Run 72 (release
1.3, at its own commit) took 2 h 40 min on 7 threads. A target such as
`make route-picture` depends on the whole flow: run it only in a folder
whose run has ended.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `pmr` |
| model/ | Reference model of the specification, used by the bench |
| tb/ | Self-checking testbench `pmr_tb` |
| tests/ | NUM_UNITS 4 and 6 script (num_units), four-state reset check (reset_x), scan shift of the final netlist (scan_shift), floorplan check without a spare cluster or with a spare cell not fixed (spares), SRAM pin check on a bad input (sram_pins), ECO parsers (eco_keep, eco_limits, eco_wires), test inputs (cases, fixtures) |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | OpenROAD-flow-scripts settings and the Tcl of each stage, the fitted layer RC, the hand-off view scripts |
| scripts/ | Floorplan and spare-cell check, SRAM pin check, CI sequence, whole sign-off sequence, scan-chain trace, clock report, clock power, TopMetal2 check, view check, layer RC fit, hold-buffer and clock-gate tables |
| eco/ | Release 1.4.1's patches of the locked RTL, model and bench (reset_*) and its design file; release 1.5's group counter patches and scripts (run at 92e0cab, outside the build) |
| signoff/ | Sign-off configurations (pmr for the block, pmr_metal for the metal-only trial, pmr_group for release 1.5 at 92e0cab), locked limits, open items |
| doc/ | Interface, plan, design review, verification, integration notes, release |
| runs/ | Table of runs, WNS by stage, and a record of each run that decided something |

## Tools

The sign-off tool `signoff` is required; only its SIGNOFF PASS counts as
signed off. The flow also needs OpenROAD and OpenROAD-flow-scripts
($FLOW_HOME), Yosys with read_slang, Verilator, Icarus and the IHP SG13G2 kit
in $PDK_ROOT.

## Building and testing

The test command is `make ci`. It writes release 1.4.1's sources
(`make src`), runs the sign-off function checks with coverage and mutants
on them (`signoff run signoff/pmr.toml --only
lock,design,bench,coverage,mutants`), the four-state reset check
(tests/reset_x/run.sh on build/src/rtl), the ECO's state choice, its
limit-report parser and the wire stage's reader of signoff's parasitics
report on written inputs (tests/eco_keep, tests/eco_limits,
tests/eco_wires), the bench on NUM_UNITS 4
and 6 builds (tests/num_units/run.sh), the flow through global placement
with scan stitching, spare cells and its constraint and floorplan checks
(`make ci-flow`), the floorplan check on a copy of the placed database
without one spare cluster and on one with a spare cell no longer fixed,
which must both fail (tests/spares/run.sh), the SRAM pin check on the
placed database, which must fail at a share of 5% and without its inputs
(tests/sram_pins/run.sh), and `signoff run --early` on the placed
database. `.ci/run` with an empty
HOME took 14.0 minutes with CI_CORES=4 on a clean clone of commit
8a0f59e, beside two flow runs (11 passed, 0 failed); both spare cases of
tests/spares failed the floorplan check, the SRAM pin check failed at a
share of 5% and without its inputs, and the wire stage's reader stopped
on each of its bad reports, as they must.

| Command | Result |
|---|---|
| `make src` | Release 1.4.1's sources: the locked RTL, model and bench with eco/reset_*.patch in build/src |
| `make synth` | Synthesis, cell count and the core that the netlist needs |
| `make place` | Floorplan, scan flip-flops, macros, pins, power grid, global placement |
| `make place-report` | Timing, region areas, supplies, global-route overflow, picture |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts` | Clock-gate copies, clock trees, far-sink split, branch alignment, repair at both corners |
| `make route` | Global route with repair, antenna repair, detailed route, fill |
| `make finish` | Final report, netlist and GDS |
| `make eco` | Sign-off timing run, ECO on its parasitics, final report and GDS, in three rounds, best state kept |
| `make eco-limits` | Limits stage: drivers of pins at or near their slew and capacitance limits sized up or buffered, kept where it removes misses |
| `make eco-wires` | Wire stage: nets that signoff's parasitics check reads as open routed again with no cell changed, the check run again, two repairs at most |
| `make handoff` | Hand-off views from the finished block and signoff's parasitics, and their check |
| `make signoff` | All of the above from a clean checkout, then scripts/signoff.sh |
| `make route-picture` | Picture of the routed block |
| `make spare-picture` | Picture of the finished block with the spare cells marked |
| `make spare-table` | Spare cells of the finished block by type and region (build/spare_table.rst) |
| `make metal-trial` | A spare buffer wired into a register file net in metal only, final report and GDS, and signoff's frozen check with base_layers |

Build products go to build/, which can be a link to a cache folder.
