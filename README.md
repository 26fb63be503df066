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

![Routed block, run 67](doc/images/pmr_routed.png)

The picture shows the routed block of run 67, release 1.2 (signal and
clock wiring on Metal2 to Metal5, supply straps hidden): the front end in
the west, the column of seven accumulator banks with their Metal5 buses
in the channels, the ground table at the north edge, output scaling east
of the column, and the scan, reset and clock pins on the south edge.

**Status: release 1.3 is signed off and is the current release; release
1.4 is not signed off yet.** Release 1.3 (run 72, commit 44f8fd2) adds
output saturation (STATUS.SAT, SAT_COUNT at 0x028, ID 0x504D5202;
doc/interface.rst) as a functional ECO on release 1.2's routed database,
and gave `SIGNOFF PASS pmr-sat: 30 passed` in its whole run and
`SIGNOFF PASS pmr-sat: 31 passed` with `--release`
(runs/signoff_07_release.rst, doc/release.rst). Main no longer builds it:
release 1.3 is rebuilt from its release commit (doc/release.rst,
Rebuilding a release).

Main now builds release 1.4: release 1.3's function from the RTL (the lock
holds rtl/, model/ and tb/ with release 1.3's change), with 52 clusters of
spare cells for metal-only changes and buffers beside the SRAM data pins
whose driver or loads lie over 100 um away (see Release 1.4 below). Run 78,
an uninterrupted `make signoff` of a clean clone of commit 3ffcbca, gave
`SIGNOFF FAIL pmr: 26 passed; failed: grid, ir, clocks`, and every other
step of scripts/signoff.sh passed. Timing and the electrical limits close
(setup +0.093 ns, hold +0.033 ns, worst SRAM pin at 82% of its slew
limit), but the spare gates' supply pins were on no net in the database
(grid, ir), and one clock pin, bank 2's port_valid, read 217 ps against
the 150 ps bar at typical: the ECO's clock fanout split had counted
antenna diodes as loads. Both have fixes (6f62b17, 4b574b8), and the spare
cells are now fixed after their legalization so the final database keeps
the placed coverage (4b574b8, 201270f). Run 81, a whole run of 201270f
with all of them, routed clean, its first ECO round split no clock net
(hold +0.045 ns, against run 78's -0.156 ns on the split branch), the
second ended at +0.089 ns setup and +0.051 ns hold, and its sign-off run
had passed 28 checks (grid, ir, clocks, electrical, slack and lvs among
them) when the end of a working session stopped it in drc. Its final
block read bank 5's A_ADDR[6] at 95.3% of its slew limit, over the 95%
that release 1.4 holds SRAM pins to; the limits stage now measures every
SRAM pin and buffers those over 95% (e63d8e5; on a copy of run 81's block
the worst went to 83.4% at unchanged slack). Run 83, an uninterrupted
whole run of e63d8e5, was running when this was written. Release 1.4 is not
signed off and release 1.3 stays current (signoff/pending,
runs/signoff_08_release.rst). The table's figures come from run 72.

| Figure | Release 1.3 (run 72) | Release 1.2 (run 67; run 72 the same) | Limit or goal |
|---|---|---|---|
| Setup, slow / typical / fast | +0.189 / +1.379 / +1.716 ns | +0.198 / +1.381 / +1.717 ns | met |
| Hold, fast, both modes | +0.016 ns | +0.051 ns | met |
| Block on the workload (estimate) | 51.80 mW | 51.62 mW | at most 60.0 mW |
| Clock networks (scripts/clock_power.tcl) | 13.87 mW | 13.80 mW | at most 21.0 mW |
| Cells added, moved, removed, resized | 304, 0, 0, 0 | | at most 400 added, none moved |
| Nets rerouted | 1,055 | | recorded |
| Flip-flops, scan chains | 6,748 in chains of 838 to 865 | 6,704 in 8 chains of 838 | 8 chains within 10% |
| Clock-pin slew at typical, clock skew | 123.3 ps, 1.156 ns | 103.3 ps, 0.716 ns | 150 ps |
| Wire, vias | 3.199 m, 442,564 | 3.161 m, 438,479 | Metal2 to Metal5, clean |

Hold is 0.035 ns thinner than in release 1.2. Sign-off's worst hold path
runs from the output register m_axis_tdata[44] into the scan input of lane
2's new flag register, its successor in chain 7, whose leaf of the
register tree arrives 0.157 ns after the launching gated branch. The
latest clk_core register pins are now the ECO's counter (3.399 ns at the
slow corner, against 2.937 ns), which sets the wider clock skew; in
functional mode the port skew stays at 0.328 ns (0.325 ns in 1.2). The ground
table's A_DOUT[11] reads 63.6 fF against its limit of 64 fF, 1.1 fF more
than in 1.2, from coupling to new wires beside its unchanged route.

## Targets and results

Run 72's figures come from scripts/signoff.sh at the end of its `make
signoff` in a clean clone of 44f8fd2 (runs/signoff_07_release.rst); run
67's from the same script on release 1.2 (runs/signoff_06_release.rst),
which run 72 repeated on a byte-identical block. Sign-off's figures are on
its own extraction at three corners. runs/signoff.csv holds run 72's
records of both configurations. Releases 1.0 and 1.1 are in
doc/release.rst.

| Target | Specification | Run 72 (release 1.3) | Run 67 (release 1.2) |
|---|---|---|---|
| Throughput | 1 pixel every 2 core cycles | 2.0 cycles per pixel | 2.0 cycles per pixel |
| Latency | at most 22 cycles, identical for every pixel | exactly 18 (spread 0) | exactly 18 (spread 0) |
| Clock, setup | 137.5 MHz at 1.08 V, 125 C | +0.189 ns at the slow corner, no endpoint misses (typical +1.379, fast +1.716) | +0.198 ns (typical +1.381, fast +1.717) |
| Hold | met at every corner, both modes | +0.016 ns (fast), both modes | +0.051 ns (fast), both modes |
| Electrical | Liberty limits | no slew, capacitance or fanout miss at any corner, both modes; worst SRAM input slew 0.584 ns against 0.595, SRAM output 63.6 fF against 64 (slow) | none; 0.584 ns, 62.5 fF |
| Clock tree | fanout 8 | clk_core insertion 2.19 to 3.40 ns at the registers and 1.74 to 2.16 ns at the SRAMs (slow, clock report); clock-pin slew 123.3 ps at typical | 2.19 to 2.94 ns and 1.73 to 2.16 ns; 103.3 ps |
| Cells | about 31,000 planned, 62,000 locked | 56,555 logic cells, 6,748 flip-flops, 73,432 placed | 56,054 logic cells, 6,704 flip-flops, 73,128 placed |
| Outline | 1.5:1, 54% | core 2,092.32 x 1,394.82 um (unchanged); 60.3% | same core; 60.1% routed |
| Routing | Metal2 to Metal5, clean | 3.20 m of wire, 442,564 vias, no open, short or rule violation, antennas clean | 3.16 m, 438,479 vias, clean |
| DRC | kit deck clean | clean (862 rules) | clean (862 rules) |
| LVS | clean | pass | pass |
| Static IR drop | 2% per rail | 0.118% VDD (1.41 mV), 0.081% VSS | the same |
| Power | estimate | 51.80 mW on the workload (clock network 13.87 mW, SRAMs 5.70 mW) | 51.62 mW (13.80 mW, 5.70 mW) |
| Scan | 8 chains within 10%, lockups, shift | chains of 838, 865, 839, 838, 841, 840, 840 and 847; shift passes through all chains of the final netlist | 8 chains of 838; shift passes |
| Coverage | 90% of lines and branches | 99.6% lines, 98.8% branches (patched RTL) | 99.6% lines, 98.7% branches |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 (pass) | same |

The SRAM figures of power rest on the kit's Liberty views, and the power
figure is an estimate on the workload's activity at the typical corner.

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
- SRAM pins: flow/sram_pins.tcl buffers every SRAM data pin whose driver
  or loads lie over 100 um away (405 inputs, 16 outputs). On run 78's
  final database the worst SRAM input slew is 0.491 ns against 0.595 ns
  (82%, bank 3 A_ADDR[6]) and the worst SRAM output load 29.1 fF against
  64 fF (45%, table A_DOUT[29]), from 98% and 99% in release 1.3
  (runs/sram_pins_01_buffers.rst).
- Metal-only trial: flow/metal_eco.tcl and tests/cases/metal_trial.tcl
  wire a spare buffer into a register file net in metal and vias only,
  and `make metal-trial` runs signoff's frozen check with base_layers on
  the result (signoff/pmr_metal.toml). On run 78's block it passed (`PASS
  frozen 6 of 6 items passed`; 0 cells added, moved, removed or resized,
  165 nets rerouted; runs/eco_06_metal_trial.rst).
- Power on the workload 52.68 mW (clock networks 14.19 mW), clock skew
  0.887 ns, chains of 849 to 866 (run 78, estimates at typical).
- Open (signoff/pending): run 78's sign-off fails grid, ir and clocks as
  above, and the spare coverage on its final database misses by 0.7 um at
  one row position. The fixes are in main; their whole run (run 83) had
  not finished when this was written.

## Sign-off

`make signoff` builds the block from a clean checkout to GDS (synthesis,
floorplan with scan flip-flops and power grid, placement with anchors and
scan stitching, spare cells, SRAM pin buffers, clock-gate copies, clock
trees with the far-sink split, branch alignment and repair at both
corners, global route with repair, detailed route, fill, two ECO rounds on
signoff's own extraction with the best state kept, the limits stage, final
report and GDS), then runs scripts/signoff.sh:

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

Run 72 (release 1.3, at its own commit) took 2 h 40 min on 7 threads.
Run 78 (release 1.4 candidate) took 3 h 52 min on 7 threads on a machine
shared with other whole runs for its first two hours; its sign-off run took
39 minutes, most of it in the 862 DRC rules (2,324 s).

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `pmr` |
| model/ | Reference model of the specification, used by the bench |
| tb/ | Self-checking testbench `pmr_tb` |
| tests/ | NUM_UNITS 4 and 6 script (num_units), four-state reset check (reset_x), scan shift of the final netlist (scan_shift), floorplan check without a spare cluster or with a spare cell not fixed (spares), SRAM pin check on a bad input (sram_pins), ECO parsers (eco_keep, eco_limits), test inputs (cases, fixtures) |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | OpenROAD-flow-scripts settings and the Tcl of each stage, the fitted layer RC, the hand-off view scripts |
| scripts/ | Floorplan and spare-cell check, SRAM pin check, CI sequence, whole sign-off sequence, scan-chain trace, clock report, clock power, TopMetal2 check, view check, layer RC fit, hold-buffer and clock-gate tables |
| signoff/ | Sign-off configurations (pmr for the block, pmr_metal for the metal-only trial), locked limits, open items |
| doc/ | Interface, plan, design review, verification, integration notes, release |
| runs/ | Table of runs, WNS by stage, and a record of each run that decided something |

## Tools

The sign-off tool `signoff` is required; only its SIGNOFF PASS counts as
signed off. The flow also needs OpenROAD and OpenROAD-flow-scripts
($FLOW_HOME), Yosys with read_slang, Verilator, Icarus and the IHP SG13G2 kit
in $PDK_ROOT.

## Building and testing

The test command is `make ci`. It runs the sign-off function checks with
coverage and mutants (`signoff run signoff/pmr.toml --only
lock,design,bench,coverage,mutants`), the four-state reset check
(tests/reset_x/run.sh), the ECO's state choice and limit-report parser on
written inputs (tests/eco_keep, tests/eco_limits), the bench on NUM_UNITS 4
and 6 builds (tests/num_units/run.sh), the flow through global placement
with scan stitching, spare cells and its constraint and floorplan checks
(`make ci-flow`), the floorplan check on a copy of the placed database
without one spare cluster and on one with a spare cell no longer fixed,
which must both fail (tests/spares/run.sh), the SRAM pin check on the
placed database, which must fail at a share of 5% and without its inputs
(tests/sram_pins/run.sh), and `signoff run --early` on the placed
database. `.ci/run` with an empty
HOME took 18 minutes with CI_CORES=4 on a clean clone of commit 01c9090,
beside a whole run on 8 threads (9 passed, 0 failed); both spare cases
of tests/spares failed the floorplan check and the SRAM pin check failed
at a share of 5% and without its inputs, as they must.

| Command | Result |
|---|---|
| `make synth` | Synthesis, cell count and the core that the netlist needs |
| `make place` | Floorplan, scan flip-flops, macros, pins, power grid, global placement |
| `make place-report` | Timing, region areas, supplies, global-route overflow, picture |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts` | Clock-gate copies, clock trees, far-sink split, branch alignment, repair at both corners |
| `make route` | Global route with repair, antenna repair, detailed route, fill |
| `make finish` | Final report, netlist and GDS |
| `make eco` | Sign-off timing run, ECO on its parasitics, final report and GDS, in two rounds, best state kept |
| `make eco-limits` | Limits stage: drivers of pins at or near their slew and capacitance limits sized up or buffered, kept where it removes misses |
| `make handoff` | Hand-off views from the finished block and signoff's parasitics, and their check |
| `make signoff` | All of the above from a clean checkout, then scripts/signoff.sh |
| `make route-picture` | Picture of the routed block |
| `make spare-picture` | Picture of the finished block with the spare cells marked |
| `make spare-table` | Spare cells of the finished block by type and region (build/spare_table.rst) |
| `make metal-trial` | A spare buffer wired into a register file net in metal only, final report and GDS, and signoff's frozen check with base_layers |

Build products go to build/, which can be a link to a cache folder.
