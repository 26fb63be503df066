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

**Status: release 1.2 is signed off and is the current release.**
`signoff run signoff/pmr.toml --release` gave `SIGNOFF PASS pmr: 30
passed; not applicable: frozen, rebuilt, levels, faults` on run 67's block
with signoff/pending empty (doc/release.rst). Run 67 is `make signoff
NUM_CORES=7` in a clean clone of commit 082469b, uninterrupted; its own
sign-off run gave `SIGNOFF PASS pmr: 29 passed` and scripts/signoff.sh
passed every step (runs/signoff_06_release.rst). Setup is met at the slow
corner with +0.198 ns and hold at the fast corner with +0.051 ns, both
wider than 1.1's, with no slew, capacitance or fanout miss in either mode.
The clock trees are sized for power and the SRAM clocks lead their
registers (doc/plan.rst, Clock trees). The block draws 51.62 mW on the
workload against 67.7 mW in release 1.1, its clock networks 13.80 mW
against 29.69 mW, and it has 787 hold buffers against 1,624.

**Release 1.3 (output saturation, STATUS.SAT and SAT_COUNT) is in
progress and not signed off.** It is made as a functional ECO on release
1.2's routed database (doc/plan.rst, Release 1.3): the RTL, model and
testbench changes are patches in eco/, eco/sat_eco.tcl is the ECO on the
database that make rebuilds, and signoff/pmr_sat.toml is its own sign-off
with a [frozen] table. Run 68 showed that make rebuilds release 1.2 byte
for byte (6_final.def and 6_final.v equal run 67's). The ECO's trials on
that database are in runs/eco_05_saturation.rst; the whole release run
(`make signoff` from a clean checkout, both configurations) has not been
made, so release 1.2 stays the current release. See "Release 1.3" below
for the figures of the latest trial and what is open.

Run 63 (ddff46f, the SRAM clocks aligned) passed the same sign-off an
hour earlier with 1,669 hold buffers and was release 1.2 until run 67 met
the hold-buffer target (runs/signoff_05_release.rst). Release 1.1 (commit
aa33bd4) stays buildable.

| Figure | Release 1.1 (run 51 and 53) | Release 1.2 (run 67) | Budget of 1.2 |
|---|---|---|---|
| Clock networks (scripts/clock_power.tcl) | 29.69 mW | 13.80 mW | at most 21.0 mW |
| Block on the workload (sign-off) | 67.7 mW | 51.62 mW | at most 60.0 mW |
| Hold buffers (scripts/hold_buffers.tcl) | 1,624 (0.39 mW) | 787 (0.29 mW) | fewer |
| Setup, hold | +0.145, +0.045 ns | +0.198, +0.051 ns | pass, no thinner |
| Clock-pin slew at typical | 55.1 ps | 103.3 ps | 150 ps |

## Targets and results

Run 67's figures come from scripts/signoff.sh at the end of its `make
signoff` in a clean clone of 082469b (runs/signoff_06_release.rst), run
51's from the same script on release 1.1 (runs/signoff_04_release.rst).
Sign-off's figures are on its own extraction at three corners.
runs/signoff.csv holds run 67's record. Release 1.0 (run 39) is in
doc/release.rst.

| Target | Specification | Run 67 (release 1.2) | Run 51 (release 1.1) |
|---|---|---|---|
| Throughput | 1 pixel every 2 core cycles | 2.0 cycles per pixel | 2.0 cycles per pixel |
| Latency | at most 22 cycles, identical for every pixel | exactly 18 (spread 0) | exactly 18 (spread 0) |
| Clock, setup | 137.5 MHz at 1.08 V, 125 C | +0.198 ns at the slow corner, no endpoint misses (typical +1.381, fast +1.717) | +0.145 ns (typical +1.377, fast +1.703) |
| Hold | met at every corner, both modes | +0.051 ns (fast), both modes | +0.045 ns (fast), both modes |
| Electrical | Liberty limits | no slew, capacitance or fanout miss at any corner, both modes; worst SRAM input slew 0.584 ns against 0.595, SRAM output 62.5 fF against 64 (slow) | none; 0.531 ns, 57.6 fF |
| Clock tree | fanout 8 | clk_core insertion 2.19 to 2.94 ns at the registers and 1.73 to 2.16 ns at the SRAMs (slow, clock report); clock-pin slew 103.3 ps at typical | insertion 2.65 to 3.26 ns, skew 0.607 ns (slow, clock report on run 53's database); 55.1 ps |
| Cells | about 31,000 planned, 62,000 locked | 56,054 logic cells, 6,704 flip-flops, 73,128 placed | 56,054 logic cells, 6,704 flip-flops |
| Outline | 1.5:1, 54% | core 2,092.32 x 1,394.82 um; 60.1% routed | same core; 62.9% routed |
| Routing | Metal2 to Metal5, clean | 3.16 m of wire, 438,479 vias, no open, short or rule violation, antennas clean | 3.25 m, 446,742 vias, clean |
| DRC | kit deck clean | clean (862 rules) | clean (862 rules) |
| LVS | clean | pass | pass |
| Static IR drop | 2% per rail | 0.118% VDD (1.41 mV), 0.081% VSS | 0.143% VDD, 0.119% VSS |
| Power | estimate | 51.62 mW on the workload (clock network 13.80 mW, SRAMs 5.70 mW) | 67.7 mW (clock 29.7 mW, SRAMs 5.7 mW) |
| Scan | 8 chains within 10%, lockups, shift | 8 chains of 838; shift passes through all chains of the final netlist | same |
| Coverage | 90% of lines and branches | 99.6% lines, 98.7% branches | same |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 (pass) | same |

The SRAM figures of power rest on the kit's Liberty views, and the power
figure is an estimate on the workload's activity at the typical corner.

## Release 1.3 (in progress)

Release 1.3 adds STATUS.SAT and SAT_COUNT at 0x028, and ID 0x504D5202
(doc/interface.rst, Output saturation). It is a functional ECO on release
1.2's routed database, which stays frozen: rtl/, constraints/, flow/,
tb/pmr_tb.sv and model/pmr_model_pkg.sv are held by the lock at 1.2's
content.

- eco/rtl.patch, eco/model.patch and eco/tb.patch change the RTL, the model
  and the bench; `make eco-src` applies them to a copy in build/eco/src,
  which eco/design.json names. The patched bench adds the run
  ``saturation`` and extends ``regs``, ``reset_core`` and ``reset_cfg``
  (doc/verification.rst); doc/design_review.rst S1 to S8 hold the review
  of the change.
- `make eco-synth` synthesizes the patched RTL (files.synth of
  signoff/pmr_sat.toml) with release 1.2's settings (eco/synth.mk).
- `make eco-sat` runs the ECO on release 1.2's final database: eco/sat_nets.py
  finds the nets of release 1.2 that the patch reads, by name or by
  simulating each lane's cone; eco/sat_patch.py synthesizes
  eco/sat_patch.sv against them; eco/sat_eco.tcl places the cells on fill
  sites, stitches scan, joins clocks and buffer trees, repairs only new and
  joined nets, routes them and writes the database for the final report
  and GDS. `make eco-picture` marks the new cells (doc/images/pmr_sat_eco.png).
- `make signoff` builds release 1.2, then signs off release 1.2 and runs
  the ECO and signs off its result side by side (scripts/signoff.sh with
  signoff/pmr_sat.toml, name pmr-sat).

Status: the whole release run has not been made, so release 1.3 is not
signed off and 1.2 stays the current release. The latest ECO trial, run 71
on run 67's database (which make rebuilds byte for byte, run 68), gave
`SIGNOFF PASS pmr-sat: 30 passed; not applicable: rebuilt, levels, faults,
record` with signoff/pmr_sat.toml in both modes at every corner, DRC and
LVS included (runs/eco_05_saturation.rst). Against run 67 (release 1.2):

| Figure | Release 1.2 (run 67) | Run 71 (ECO trial) |
|---|---|---|
| Setup (slow), hold (worst) | +0.198, +0.051 ns | +0.189, +0.016 ns |
| Block on the workload | 51.62 mW | 51.80 mW |
| Clock networks (scripts/clock_power.tcl) | 13.80 mW | 13.87 mW |
| Cells added, moved, removed, resized | | 304, 0, 0, 0 (goal: at most 400 added, none moved) |
| Nets rerouted | | 1,055 |
| Scan chains | 8 of 838 | 838 to 865, 6,748 flip-flops; shift passes through every chain |
| Wire | 3.161 m | 3.199 m |

Hold is 0.035 ns thinner than 1.2's, on the chain's entry into the new
counter, whose gated clock arrives 0.53 ns after the launching register's
branch. Every step of scripts/signoff.sh passed on run 71, run one by one
rather than by the script in one go: the chains traced, the scan shift
through every chain of its final netlist, the four-state reset of its
netlist (with ID 0x504D5202), the clock report at every corner and mode
(utilization 60.3%), the clock power, no TopMetal2, and the hand-off
views written and held to one another. runs/signoff.csv holds run 71's
pmr-sat figures beside run 67's.

![ECO cells of release 1.3, run 71](doc/images/pmr_sat_eco.png)

The picture shows the ECO's new cells (green) on run 71's block: the
register file and status logic at the north-west, the lane flags at the
east edge beside output scaling, and single buffers, delay cells and
diodes between.

## Changes in release 1.2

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

## What changed since run 39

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

## Sign-off

`make signoff` builds the block from a clean checkout to GDS (synthesis,
floorplan with scan flip-flops and power grid, placement with anchors and
scan stitching, clock-gate copies, clock trees with the far-sink split,
branch alignment and repair at both corners, global route with repair,
detailed route, fill, two ECO rounds on signoff's own extraction with the
best state kept, the limits stage, final report and GDS), then runs
scripts/signoff.sh:

- `signoff run signoff/pmr.toml --record` (every check; only SIGNOFF PASS
  is signed off; the figures go to runs/signoff.csv);
- scripts/scan_chains.tcl: the chains traced in the final database;
- tests/scan_shift/run.sh: a shift through every chain of the final
  netlist in Icarus, and a wrong chain length that must fail;
- tests/reset_x/run.sh --netlist: no control output unknown after reset;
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

Run 67 (release 1.2) took 2 h 13 min on 7 threads: 45 minutes from
synthesis to the routed block, 30 and 19 minutes for the two ECO rounds
with their measurements, one minute for the limits stage and 33 minutes
for scripts/signoff.sh, whose sign-off run took 24 minutes, most of it in
the DRC decks. The release run beside it took 10 minutes. A second whole
run shared the machine at the same thread count for the first hour.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `pmr` |
| model/ | Reference model of the specification, used by the bench |
| tb/ | Self-checking testbench `pmr_tb` |
| tests/ | NUM_UNITS 4 and 6 script (num_units), four-state reset check (reset_x), scan shift of the final netlist (scan_shift), test inputs (cases, fixtures) |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | OpenROAD-flow-scripts settings and the Tcl of each stage, the fitted layer RC, the hand-off view scripts |
| scripts/ | Floorplan check, CI sequence, whole sign-off sequence, scan-chain trace, clock report, clock power, TopMetal2 check, view check, layer RC fit, hold-buffer and clock-gate tables |
| eco/ | Release 1.3: RTL, model and bench patches, the copy's design file and flow settings, the saturation patch and the ECO scripts |
| signoff/ | Sign-off configurations (pmr for release 1.2, pmr_sat for the ECO), locked limits, open items |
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
and 6 builds (tests/num_units/run.sh), release 1.3's patched bench (`make
eco-src` and `signoff run signoff/pmr_sat.toml --only lock,design,bench`),
the flow through global placement
with scan stitching and its constraint and floorplan checks (`make
ci-flow`), and `signoff run --early` on the placed database. `.ci/run` with
an empty HOME took 11 minutes with CI_CORES=8 in a clean clone of commit
d7106c9 beside a whole run, and 10 minutes with CI_CORES=12 on dc5cdc6
(7 passed, 0 failed each).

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
| `make eco-src` | Release 1.3's sources: the frozen RTL, model and bench with eco/*.patch applied, in build/eco/src |
| `make eco-synth` | Synthesis of the patched RTL (files.synth of signoff/pmr_sat.toml) |
| `make eco-sat` | The saturation ECO on release 1.2's finished block, then its final report and GDS |
| `make eco-picture` | Picture of the ECO's block with the new cells marked |
| `make signoff` | All of the above from a clean checkout, then scripts/signoff.sh on release 1.2 and on the ECO's block side by side |
| `make route-picture` | Picture of the routed block |

Build products go to build/, which can be a link to a cache folder.
