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

**Status: release 1.3 is signed off and is the current release.** It
adds output saturation (STATUS.SAT, SAT_COUNT at 0x028, ID 0x504D5202;
doc/interface.rst) as a functional ECO on release 1.2's routed database.
Run 72 is `make signoff NUM_CORES=7` in a clean clone of commit 44f8fd2,
uninterrupted: it rebuilt release 1.2 byte for byte as run 67 had made it
(6_final.def and 6_final.v), signed it off again (`SIGNOFF PASS pmr: 29
passed`), made the ECO on it and signed the result off with
signoff/pmr_sat.toml (`SIGNOFF PASS pmr-sat: 30 passed; not applicable: rebuilt, levels, faults, record`); scripts/signoff.sh passed every
step on both blocks. `signoff run signoff/pmr_sat.toml --release` on run
72's block gave `SIGNOFF PASS pmr-sat: 31 passed; not applicable: rebuilt, levels, faults`, with signoff/pending empty
(runs/signoff_07_release.rst, doc/release.rst). The figures below come
from run 72 at commit 44f8fd2; later commits change documents and records
only.

Release 1.2 (run 67, commit 082469b) stays signed off and buildable, and
is the start of the ECO: rtl/, constraints/, flow/, tb/pmr_tb.sv and
model/pmr_model_pkg.sv are held by the lock at its content.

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

## Release 1.3

Release 1.3 is a functional ECO on release 1.2's routed database, which
stays frozen (doc/plan.rst, Release 1.3):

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
  signoff/pmr_sat.toml, name pmr-sat, which holds the ECO to release 1.2's
  ports, pins, pin order, outline and placement in its [frozen] table).

The ECO's trials (runs 69 to 71) are in runs/eco_05_saturation.rst. Run
72's ECO gave 6_final.def and 6_final.v byte for byte equal to trial 14's
(run 71), so the ECO repeats exactly. The GDS has no fill; the kit's
density deck reads Activ, Metal1 to Metal5 and TopMetal1 under their
minimums over the block's outline, which the chip's fill must cover
(doc/integration.rst, Fill and density).

![ECO cells of release 1.3, run 72](doc/images/pmr_sat_eco.png)

The picture shows the ECO's new cells (green) on the block: the register
file and status logic at the north-west, the lane flags at the east edge
beside output scaling, and single buffers, delay cells and diodes between.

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

`make signoff` builds release 1.2's block from a clean checkout to GDS (synthesis,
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

Beside that script, it runs the ECO on release 1.2's block (`make
eco-sat`) and the same script on the ECO's block with
signoff/pmr_sat.toml, its views in build/handoff-sat and the four-state
reset held to ID 0x504D5202.

Run 72 (release 1.3) took 2 h 40 min on 7 threads: 1 h 44 min to release
1.2's block, then both sign-offs side by side, release 1.2's in about 39 minutes
and, beside it, the ECO in 17 minutes (synthesis, sign-off's parasitics,
eco/sat_eco.tcl, final report and GDS) and release 1.3's scripts/signoff.sh
in 39 minutes, whose sign-off run took 29 minutes with DRC at 1,724 s
(runs/signoff_07_release.rst).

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
an empty HOME took 13 minutes with CI_CORES=8 in a clean clone of commit
1b4f60b (8 passed, 0 failed), after the release run had ended.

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
