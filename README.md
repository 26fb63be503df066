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

![Routed block, run 19](doc/images/pmr_routed.png)

The picture shows the routed block of run 19 (signal and clock wiring on
Metal2 to Metal5, supply straps hidden): the front end in the west, the
column of seven accumulator banks with their Metal5 buses in the channels,
the ground table at the north edge, output scaling in the east, and the
scan, reset and clock pins on the south edge. The placed picture of run 7
is doc/images/pmr_placed.png.

**Status: not signed off.** The frozen RTL has been taken to GDS and
through a whole sign-off run in both modes at every corner (run 19, `make
signoff` in a clean clone): 24 checks pass, among them bench, coverage,
gatesim on the final netlist, equiv, rtl, structure, crossings, routing,
antenna, grid, lvs, power, ir, sdc, constrained and exceptions, and clocks
passed every item (clock-pin slew 103.8 ps at typical). Open, with their figures in signoff/pending: setup at the slow corner
(-1.486 ns), slew and capacitance limits on long nets, and the mutants
check (25 of 30). Run 19 also had seven DRC violations at the bank
column's edge, which the current flow removes (on run 19's database the
decks then pass: run 21). The project's own checks of the finished block
(scan chains and scan shift, four-state reset, clocks, TopMetal2) pass.
Figures in this file name their run; the runs' commits are in their
records in runs/.

## RTL freeze and outline

The RTL is frozen at its state of commit 5a92303; a later change needs a
reason from a report, a review or a failing test (runs/rtl_freeze.rst).
The outline gives 54% utilization to the frozen netlist at 1.5:1: core
2,092.32 x 1,394.82 um (369 rows, 4,359 sites), die 2,111.52 x 1,417.50 um,
fixed in flow/config.mk and checked by scripts/check_floorplan.tcl.

## Targets and results

Figures of run 19 come from commit 8940b6e (layout inputs of 8f1ea97);
signoff's figures are on its own extraction, three corners.

| Target | Specification | Result | Source |
|---|---|---|---|
| Throughput | 1 pixel every 2 core cycles | 2.0 cycles per pixel, RTL and final netlist | run 19 (bench, gatesim) |
| Latency | at most 22 cycles, identical for every pixel | 18 (min 18, max 18) in all 11 runs, RTL and final netlist | run 19 (bench, gatesim) |
| Clock, setup | 137.5 MHz at 1.08 V, 125 C | -1.486 ns worst, 187 of 13,770 endpoints (typical +1.234, fast +1.599) | run 19 |
| Hold | met at every corner, both modes | +0.045 ns func; -0.140 ns shift, one reset path, exempted since (passes on run 19 with the exception) | run 19 |
| Clock-pin slew | 150 ps at typical | 103.8 ps | run 19 |
| Clock tree | fanout 8 | clk_core insertion 2.81 ns, skew 0.70 ns, port skew 0.27 ns (slow) | run 19 |
| Cells | about 31,000 planned, 62,000 locked | 54,485 logic cells; 72,977 placed | run 19 |
| Outline | 1.5:1, 54% | core 2,092.32 x 1,394.82 um; 53.9% at synthesis, 62.5% routed | run 19 |
| Routing | Metal2 to Metal5, clean | 3.25 m of wire, no router violation, antennas clean | run 19 |
| DRC | kit deck clean | 7 violations (M5.b, TV1.a, TV1.b at the bank column's edge) in run 19; clean once flow/pdn_clean.tcl removed 19 colliding supply shapes from run 19's database, with grid, lvs and antenna still passing | runs 19, 21 |
| LVS | clean | pass | run 19 |
| Static IR drop | 2% per rail | 0.114% (1.37 mV) | run 19 |
| Power | estimate | 61.9 mW on the workload (clock 24.5 mW, SRAMs 5.7 mW; SRAM figures rest on the kit's Liberty views) | run 19 |
| Scan | 8 chains within 10%, lockups, shift | 816 to 817, 3 lockup latches; shift passes through all chains of the final netlist | run 19 |
| Coverage | 90% of lines and branches | 99.6% lines, 98.7% branches | run 19, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (open), 20 of 20 | run 19 |

Run 20, a second ECO round with register duplication on run 19's
database, was worse (setup -3.94 ns, copies' clock pins at 1,027 ps) and
register duplication is off (runs/signoff_02_copies.rst). Every run is in
runs/runs.csv; the records in runs/ say what each decided.

## Sign-off

`make signoff` builds the block from a clean checkout to GDS (synthesis,
floorplan with scan flip-flops and power grid, placement with scan
stitching, clock trees with the far-sink split and repair at both corners,
global route with repair, detailed route, fill, one ECO round on signoff's
own extraction, final report and GDS), then runs scripts/signoff.sh:

- `signoff run signoff/pmr.toml --record` (every check; only SIGNOFF PASS
  is signed off; the figures go to runs/signoff.csv);
- scripts/scan_chains.tcl: the chains traced in the final database;
- tests/scan_shift/run.sh: a shift through every chain of the final
  netlist in Icarus, and a wrong chain length that must fail;
- tests/reset_x/run.sh --netlist: no control output unknown after reset;
- scripts/clock_report.sh: insertion, skew, clock-network slew per clock,
  corner and mode, and utilization;
- scripts/check_topmetal2.py: no TopMetal2 or TopVia2 shape in the GDS.

Its stages took about two hours on 8 threads in run 19 (not counting the
restarts while the ECO was fixed), the sign-off run about 45 minutes of
it, of which the DRC decks took half an hour.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `pmr` |
| model/ | Reference model of the specification, used by the bench |
| tb/ | Self-checking testbench `pmr_tb` |
| tests/ | NUM_UNITS 4 and 6 script (num_units), four-state reset check (reset_x), scan shift of the final netlist (scan_shift), test inputs (cases, fixtures) |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | OpenROAD-flow-scripts settings and the Tcl of each stage |
| scripts/ | Floorplan check, CI sequence, whole sign-off sequence, scan-chain trace, clock report, TopMetal2 check |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Interface, plan, design review, verification, integration notes |
| runs/ | Table of runs and a record of each run that decided something |

## Tools

The sign-off tool `signoff` is required; only its SIGNOFF PASS counts as
signed off. The flow also needs OpenROAD and OpenROAD-flow-scripts
($FLOW_HOME), Yosys with read_slang, Verilator, Icarus and the IHP SG13G2 kit
in $PDK_ROOT.

## Building and testing

The test command is `make ci`. It runs the sign-off function checks with
coverage and mutants (`signoff run signoff/pmr.toml --only
lock,design,bench,coverage,mutants`), the four-state reset check
(tests/reset_x/run.sh), the bench on NUM_UNITS 4 and 6 builds
(tests/num_units/run.sh), the flow through global placement with scan
stitching and its constraint and floorplan checks (`make ci-flow`), and
`signoff run --early` on the placed database. It took 17.3 minutes on 4
cores, beside other runs, in a clean clone of commit 71a0c01 (5 passed,
0 failed).

| Command | Result |
|---|---|
| `make synth` | Synthesis, cell count and the core that the netlist needs |
| `make place` | Floorplan, scan flip-flops, macros, pins, power grid, global placement |
| `make place-report` | Timing, region areas, supplies, global-route overflow, picture |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts` | Clock trees, far-sink split, repair at both corners |
| `make route` | Global route with repair, antenna repair, detailed route, fill |
| `make finish` | Final report, netlist and GDS |
| `make eco` | Sign-off timing run, ECO on its parasitics, final report and GDS again |
| `make signoff` | All of the above from a clean checkout, then scripts/signoff.sh |
| `make route-picture` | Picture of the routed block |

Build products go to build/, which can be a link to a cache folder.
