Release 1.4 runs (runs 74 to 84)
================================

Release 1.4 builds release 1.3's function from the RTL, with spare cells
(runs/spares_01_clusters.rst) and SRAM pin buffers
(runs/sram_pins_01_buffers.rst). These are the whole runs toward it, all
``make signoff`` in clones on this machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Reached
     - Result
   * - 74
     - main at a733559 (release 1.3's RTL, no spares), 4 threads
     - detailed route, stopped
     - global-route repair met its 0.2 ns margin; a baseline, stopped to
       free the machine once the spare stage ran
   * - 75
     - working copy with the first spare stage
     - floorplan, stopped
     - replaced by the reviewed stage (doc/design_review.rst, P1 to P11)
   * - 76
     - working copy of 0287424, 8 threads
     - limits stage, then the metal trial's first attempts
     - stopped in ECO round 1 with GRT-0013; fixed and resumed; setup
       +0.093 ns, hold +0.033 ns, no electrical miss
   * - 77
     - clean clone of 10bef50
     - detailed route, stopped
     - would have met the same GRT-0013
   * - 78
     - clean clone of 3ffcbca, 7 threads
     - sign-off, uninterrupted (05:24 to 09:16)
     - as run 76 in every stage; ``SIGNOFF FAIL pmr: 26 passed; failed:
       grid, ir, clocks``; the other 8 steps of scripts/signoff.sh pass
   * - 79
     - clean clone of 6f62b17, 8 threads
     - final report, stopped
     - stopped at 09:33: it could not end before the session, and its
       block would repeat run 78's clock-pin slew miss
   * - 80
     - clean clone of 4b574b8, 14 threads
     - clock tree, stopped by its own stage
     - the spares are now fixed after detailed placement, and the
       clock-gate placement before the tree moved a spare clock gate:
       ``[ERROR ODB-0359] Attempt to change the origin of FIRM instance
       spare_01_slgcp_1_0``; fixed in 201270f
   * - 81
     - clean clone of 201270f, 14 threads
     - started 14:43; stopped in sign-off's drc check by the end of a
       working session
     - the candidate release run with the fixes below; detailed route
       clean at 15:33 (0 violations); sign-off on the routed block -0.995
       ns setup (27 endpoints, lane 5's scaling), -0.023 ns hold (bank 6's
       A_DIN[6]); ECO round 1 split no clock net and gave -0.044 ns setup
       (one endpoint) and +0.045 ns hold, where run 78's round 1 gave
       -0.156 ns hold on the split branch; round 2 (kept) +0.089 ns setup,
       +0.051 ns hold; the limits stage found no electrical miss and left
       the block unchanged. In the sign-off run, lock, design, placement,
       bench, structure, antenna, size, coverage, grid, crossings,
       parasitics, electrical, corners, slack, equiv, macros, mutants,
       constrained, exceptions, clocks, sdc, routing, gatesim, power and
       rtl had passed by 16:22, ir and lvs by 16:38; bank 5 A_ADDR[6]
       at 95.3% of its slew limit (below)
   * - 82
     - clean clone of 201270f, 8 threads
     - global placement, stopped
     - would have repeated run 81's address pin
   * - 83
     - clean clone of e63d8e5, 8 threads
     - sign-off, without a stop (17:41 to 20:45)
     - ``SIGNOFF PASS pmr: 29 passed``, all 9 steps; its folder was
       written during sign-off by a second make (below)
   * - 84
     - clean clone of e63d8e5, 14 threads
     - sign-off, uninterrupted (20:41 to 22:52)
     - the release run: run 83's databases and figures, ``SIGNOFF PASS
       pmr: 29 passed``, all 9 steps; ``--release`` passed on its block

ECO round 1 and GRT-0013
------------------------

Run 76's first ECO round stopped in the repair on global-route estimates::

   [ERROR GRT-0013] Net net22636 is not present in FastRouteCore structures
     when trying to merge with net net23234
   Error: eco.tcl, 169 GRT-0013

The repair's first move removes buffers; removing fanout23244 (a
sg13g2_buf_2 between net22636 and net23234, which feeds eight clock-gate
enables and 16 antenna diodes) merges the two nets, and the incremental
global router had no structures for one of them. The repair now runs with
``-skip_buffer_removal`` (3ffcbca). With it the round repaired 55 setup
endpoints, from -0.997 ns on sign-off's extraction to +0.353 ns on its own
estimate, and routed.

ECO rounds
----------

.. list-table:: Sign-off's slack before each round and after the last (run 78; run 76 the same)
   :header-rows: 1

   * - State
     - Setup, slow
     - Hold, fast
     - Worst
   * - Routed block
     - -0.997 ns (23 endpoints)
     - -0.059 ns
     - bank 2's sum[30] to lane 5's product_sum[21]
   * - After round 1
     - +0.014 ns
     - -0.156 ns
     - hold from bank 2's port_column[1] to port_valid (SCD), whose
       register-tree leaf arrives 0.32 ns after the launching gated branch
   * - After round 2 (kept)
     - +0.096 ns
     - +0.046 ns
     -
   * - After the limits stage
     - +0.093 ns
     - +0.033 ns
     - setup lane 1's shift[1] to window[1]; hold bank 6's sum[4] to
       A_DIN[4]; 6 electrical misses fixed, none left

Typical and fast setup read +1.300 and +1.662 ns.

Sign-off findings
-----------------

Two faults of the project's own stage stopped sign-off checks. Both were
found on run 76's block with ``signoff run --only`` before run 78 reached
its sign-off:

- The tie nets took their tie cells' names, so the final netlist's reading
  in the structure check stopped (``Cannot add cell `\spare_00_tiehi_0'
  because a signal with the same name was already created``). Fixed in
  b3ec9e0, before run 78.
- The spare stage made its gates, buffers, diodes and tie cells
  dont_touch before their supplies were connected, and global_connect
  leaves dont_touch cells alone::

     FAIL  grid  6 of 7 items passed
           fail pins: 1806 supply pins are on no net of their kind (global_connect
           ties cells that were added late): spare_41_dlygate4sd3_1_0/VDD, ...

  CI's placement report found the same on 11c17d9. Run 78 was already
  past placement; commit 6f62b17 connects the supplies before dont_touch,
  and run 79 builds it.

Sign-off of run 78
------------------

scripts/signoff.sh ran every step; only the sign-off run failed::

   SIGNOFF FAIL pmr (not signed off): 26 passed; failed: grid, ir, clocks;
     not applicable: frozen, rebuilt, levels, faults, record
   FAIL  signoff run (both modes, every corner) (2332 s)
   PASS  scan chain structure of the final database (5 s)
   PASS  scan shift of the final netlist (304 s)
   PASS  four-state reset of the final netlist (11 s)
   PASS  clock insertion, skew, slew and utilization (200 s)
   PASS  clock network power (32 s)
   PASS  no TopMetal2 in the GDS (3 s)
   PASS  hand-off views (95 s)
   PASS  hand-off views against one another (147 s)

- grid: the 1,806 spare supply pins above.
- ir: ``the current of spare_41_dlygate4sd3_1_0, spare_41_buf_2_0,
  spare_25_inv_1_0 and 900 more cannot be counted, since their supply pins
  are on no supply net``, the same fault.
- clocks: one clock pin over the 150 ps slew bar at the typical corner,
  ``217.29 ps (at most 150), u_back.u_azimuth.gen_bank[2].port_valid$_DFF_P_/CLK;
  1 of 6850 pins over``. After the tree this register, a port register of
  bank 2 anchored in the channel at y = 881 um, sat on the register-tree
  leaf net clknet_5_30__leaf_clk_core_regs, whose 18 sinks included 12
  antenna diodes placed by the global route's repair near y = 1,175 to
  1,262 um. In the ECO, the clock fanout split (flow/clock_split.tcl), which
  counted the diodes as loads where sign-off and the ECO's own count set
  them aside, split that net of five loads in three by y, and the split
  buffer clkfanout_10000024735 (sg13g2_buf_8, at y =
  1,164 um) drives the register 285 um away together with five diodes. The
  same branch gave the -0.156 ns hold miss after ECO round 1. Run 79 has
  the same block up to the supply connections, so it would miss the same
  bar. The split now sets antenna diodes aside (4b574b8): sourced on run
  78's routed block as the ECO's first round sources it, it splits no
  clock net, where before it split two with five buffers (run 80,
  runs/signoff_09_release.rst).

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, structure, equiv, rtl, crossings, placement, macros, routing,
antenna, power, parasitics, electrical, slack, corners, constrained,
exceptions, sdc, lvs, drc (all 862 rules, 2,324 s) and goals.

.. list-table:: Run 78 against release 1.3 (run 72), sign-off's figures
   :header-rows: 1

   * - Figure
     - Run 78
     - Release 1.3 (run 72)
   * - Setup, slow / typical / fast
     - +0.093 / +1.300 / +1.662 ns
     - +0.189 / +1.379 / +1.716 ns
   * - Hold, fast, both modes
     - +0.033 ns
     - +0.016 ns
   * - Worst SRAM input slew, output load (slow)
     - 0.491 ns against 0.595 (82%); 29.1 fF against 64 (45%)
     - 0.584 ns (98%); 63.6 fF (99%)
   * - Clock-pin slew at typical, clock skew, port skew
     - 217.3 ps (one pin over 150), 0.887 ns, 0.449 ns
     - 123.3 ps, 1.156 ns, 0.787 ns
   * - Power on the workload, clock networks, SRAMs (typical, estimate)
     - 52.68 mW, 14.19 mW, 5.69 mW
     - 51.80 mW, 13.87 mW, 5.70 mW
   * - Logic cells, flip-flops, placed cells
     - 56,555, 6,748 (6,845 with the spares), 75,422
     - 56,555, 6,748, 73,432
   * - Cell area, utilization
     - 1,077,260 um2, 61.0%
     - 1,056,984 um2, 60.3%
   * - Wire, vias
     - 3.233 m, 449,480
     - 3.199 m, 442,564
   * - Scan chains
     - 855, 866, 851, 850, 850, 859, 849, 865
     - 838 to 865
   * - Coverage, mutants
     - 99.6%, 98.8%; 26 of 30, 20 of 20
     - the same

Release 1.2 had +0.198 ns of setup, +0.051 ns of hold and 0.716 ns of
clock skew. Setup is 0.105 ns thinner, on lane 1's round stage (shift[1] to
window[1]), which release 1.3's saturation logic joins; hold is 0.018 ns
thinner, on bank 6's A_DIN[4]. The spares' leakage is in the power figure;
the block's leakage is 0.015 mW in all.

Fixes after run 78
------------------

- Supplies (grid, ir): the spare stage connects the spare cells' supplies
  before it makes them dont_touch (6f62b17). CI's placement report reads
  no cell with a supply pin on no net since.
- Clock-pin slew (clocks): the clock fanout split sets antenna diodes aside
  as sign-off and the ECO's own fanout count do (flow/clock_split.tcl,
  4b574b8). Sourced on run 78's routed block (5_route.odb) as the ECO's
  first round sources it, the split before the fix reported ``Split 2
  clock nets over a fanout of 8 with 5 buffers`` and after it ``Split 0
  clock nets over a fanout of 8 with 0 buffers``: the leaf net of bank 2's
  port_valid keeps its own buffer beside the register.
- Spare coverage: the spare cells are fixed (FIRM) once detailed placement
  has legalized them (flow/detail_place_done.tcl, 4b574b8), so the tree,
  the repairs and the ECO rounds place their cells around them. The
  floorplan check holds it (``spare cells fixed (FIRM) after their
  legalization``), and tests/spares/run.sh sees it fail on a copy of the
  placed database with one spare cell set back to PLACED. On run 80's
  placed database the check passes, 0 of 49,899 row positions uncovered.
- The clock-gate placement before the tree leaves the spare clock gates in
  their clusters (flow/clock_gates.tcl, 201270f), since moving a fixed
  cell stopped run 80.

Run 81 builds all of them. Until a whole run of them passes, release 1.4
is not signed off.

Runs 81 to 83
-------------

Run 81 (a clean clone of 201270f, ``make signoff NUM_CORES=14``) routed
clean; sign-off read -0.995 / -0.023 ns on the routed block, -0.044 /
+0.045 ns after the first ECO round (no clock net split) and +0.089 /
+0.051 ns after the second, which was kept; the limits stage left the
block unchanged. Its sign-off run had passed 28 checks, grid, ir, clocks,
electrical, slack and lvs among them, when the end of the working session
stopped it in drc. It is not an uninterrupted run, so it is not the
release run; scripts/signoff.sh was run again on its finished build.

Its final block passed sign-off's electrical check, but bank 5's A_ADDR[6]
read 0.5674 ns against its 0.5952 ns slew limit, 95.3%, over the 95% that
release 1.4 holds every SRAM pin to; run 78's worst had been 82%. The
cause and the fix (e63d8e5: the limits stage measures every SRAM pin and
buffers those over 95%) are in runs/sram_pins_01_buffers.rst. On a copy of
run 81's block the limits stage of e63d8e5 put three buffers by the address
pins and left setup and hold at +0.089 / +0.051 ns, worst SRAM pin 83.4%.

Run 82, a clean clone of 201270f started beside run 81's sign-off, was
stopped in global placement once the address pin was found, since it
would have repeated it.

Run 83
------

Run 83 is ``make signoff NUM_CORES=8`` in a clean clone of e63d8e5,
from 17:41 to 20:45 (3 h 4 min), without a stop. Every stage up to the
limits stage wrote the same databases as run 81 (the flow's sha1 of each
.odb, from 1_synth to 6_1_fill, and the ECO rounds' figures: -0.995 /
-0.023, -0.044 / +0.045, +0.089 / +0.051 ns). The limits stage then found
bank 5's A_ADDR[6] at 95.3% and put three sg13g2_buf_4 by the address
pins (6 nets rerouted); its final 6_final.def, 6_final.v and 6_final.odb
are byte for byte those of the trial on a copy of run 81's block
(runs/sram_pins_01_buffers.rst)::

   eco_keep: before the limits stage: setup 0.089 ns, hold 0.051 ns, 0 electrical misses, 1 SRAM pins over 95%
   eco_keep: after it: setup 0.089 ns, hold 0.051 ns, 0 electrical misses, 0 SRAM pins over 95%
   kept the limits stage

scripts/signoff.sh::

   SIGNOFF PASS pmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff.sh: summary of signoff/pmr.toml
     PASS  signoff run (both modes, every corner) (2078 s)
     PASS  scan chain structure of the final database (5 s)
     PASS  scan shift of the final netlist (441 s)
     PASS  four-state reset of the final netlist (11 s)
     PASS  clock insertion, skew, slew and utilization (218 s)
     PASS  clock network power (38 s)
     PASS  no TopMetal2 in the GDS (2 s)
     PASS  hand-off views (121 s)
     PASS  hand-off views against one another (165 s)
   signoff.sh: 9 passed, 0 failed

The drc check ran all 862 rules (2,072 s). runs/signoff.csv holds the
figures that its sign-off run recorded.

Run 83's folder was written during its sign-off. From 20:10 to 20:40 a
``make route-picture`` was run in run 83's clone for the layout picture;
that target depends on ``eco-limits``, so make ran the ECO target again
beside scripts/signoff.sh: it wrote the GDS from 6_final.def again at about
20:10, measured the finished block in build/signoff-eco-1 and -2 (which
replaced run 83's own measurements there; their figures stand in the run's
log, above), ran two ECO rounds that found timing and limits passing and
changed nothing (FLW-0153), and wrote 6_final.odb, .def, .v, .spef and the
GDS again from the unchanged 6_1_fill.odb at about 20:20 and 20:33. It was
stopped at 20:40, in its third measurement. The rewritten 6_final.def, .v
and .odb are byte for byte those that the limits stage wrote at 19:49 (the
same md5 as the trial's copy); the GDS and the SPEF were written again from
them. Sign-off's run (19:54 to 20:29) and the later steps read these files
while they were rewritten with the same content, so no figure is expected
to differ, but the run's folder was not left alone. Run 84 is therefore
the release run: ``make signoff NUM_CORES=14`` in a clean clone of
e63d8e5, started at 20:41, with nothing else run in its folder until it
ends. The spare table, the spare picture and the metal trial's start
were taken from run 83's 6_final.odb at 20:09 to 20:10, before it was
written again; the density figures from a copy of its GDS made at about
20:12, which may be the one written again from the same DEF; the route
picture from the trial's folder, whose final database is the same.

Results of run 83
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 83
     - Release 1.3 (run 72)
   * - Setup, slow / typical / fast
     - +0.089 / +1.312 / +1.670 ns
     - +0.189 / +1.379 / +1.716 ns
   * - Hold, fast, both modes
     - +0.051 ns
     - +0.016 ns
   * - Worst SRAM input slew, output load (slow)
     - 0.496 ns against 0.595 (83.4%, bank 1 A_ADDR[5]); 29.0 fF against
       64 (45.3%, table A_DOUT[29])
     - 0.584 ns (98%); 63.6 fF (99%)
   * - Clock-pin slew at typical, clock skew, port skew (slow)
     - 112.8 ps, 0.770 ns, 0.406 ns
     - 123.3 ps, 1.156 ns, 0.787 ns
   * - Power on the workload, clock networks, SRAMs (typical, estimate)
     - 52.74 mW, 14.27 mW, 5.69 mW
     - 51.80 mW, 13.87 mW, 5.70 mW
   * - Logic cells, flip-flops, placed cells
     - 56,555, 6,748 (6,845 with the spares), 75,436
     - 56,555, 6,748, 73,432
   * - Cell area, utilization
     - 1,077,625 um2, 61.0%
     - 1,056,984 um2, 60.3%
   * - Wire, vias
     - 3.233 m, 448,819
     - 3.199 m, 442,564
   * - Static IR drop, VDD / VSS
     - 0.100% (1.20 mV) / 0.076% (0.91 mV)
     - 0.118% / 0.081%
   * - Scan chains
     - 855, 866, 851, 850, 850, 859, 849, 865 flip-flops (6,845)
     - 838 to 865
   * - Spare cells on the final database
     - 1,011 in 52 clusters, all fixed; 0 of 49,899 row positions over
       200 um from a whole cluster
     - none
   * - Coverage, mutants
     - 99.6%, 98.8%; 26 of 30, 20 of 20
     - the same

Setup is 0.109 ns thinner than release 1.2's +0.198 ns; doc/release.rst
gives the path and what bounds it. Hold equals release 1.2's +0.051 ns,
and the clock skew (0.770 ns) is 0.054 ns above release 1.2's 0.716 ns.

Run 84, the release run
-----------------------

Run 84 is ``make signoff NUM_CORES=14`` in a clean clone of e63d8e5,
started at 20:41 and ended at 22:52 (2 h 12 min) without a stop, with
nothing else run in its folder. It built the same block as run 83: the
placed, clock-tree, routed and final databases (3_place.odb, 4_cts.odb,
5_route.odb, 6_final.odb, .def and .v) have run 83's md5, and the GDS
equals run 83's apart from its date records. The thread count (14 against
8) changed no result. The limits stage found bank 5 A_ADDR[6] at 95.3%
of its slew limit, added the same 3 buffers and was kept::

   eco_keep: before the limits stage: setup 0.089 ns, hold 0.051 ns, 0 electrical misses, 1 SRAM pins over 95%
   eco_keep: after it: setup 0.089 ns, hold 0.051 ns, 0 electrical misses, 0 SRAM pins over 95%
   kept the limits stage

scripts/signoff.sh passed every step, and its sign-off run ran all 862 DRC
rules (1,525 s) and LVS (575 s)::

   SIGNOFF PASS pmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

     PASS  signoff run (both modes, every corner) (1530 s)
     PASS  scan chain structure of the final database (5 s)
     PASS  scan shift of the final netlist (184 s)
     PASS  four-state reset of the final netlist (8 s)
     PASS  clock insertion, skew, slew and utilization (145 s)
     PASS  clock network power (23 s)
     PASS  no TopMetal2 in the GDS (1 s)
     PASS  hand-off views (71 s)
     PASS  hand-off views against one another (115 s)
   signoff.sh: 9 passed, 0 failed

Every figure in the table of run 83 above is also run 84's (sign-off's
report.json, the SRAM pin report, the clock reports and the scan chain
list were compared), and the runs/signoff.csv that it recorded equals the
committed one.

With signoff/pending empty (7ddb5bf, whose design, constraints, flow and
sign-off configuration equal e63d8e5's), ``signoff run signoff/pmr.toml
--release -D work=/var/cache/pmr-r84/build/flow -j 14`` ran in a clean
clone of 7ddb5bf on run 84's block after run 84 had ended (03:28 to
03:40 on the next day, 11.5 minutes, with 590 DRC rules: it leaves out
the kit's extra rules at this size)::

   SIGNOFF PASS pmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check found the committed runs/signoff.csv equal to the
block's figures. Release 1.4 is signed off and is the current release.

Clock-gate copies
-----------------

The stage before the clock trees copies each clock gate whose registers
span too far (flow/clock_gates.tcl). runs/clock_gate_copies_86.tsv lists
release 1.4's gates and copies with their clock pins and enable setup
slack at the slow corner, before the copies (3_place.odb, ideal clocks,
placement estimate) and in the final block (sign-off's parasitics). It
was written by scripts/gate_copies.tcl, as in runs/cts_05_power_tree.rst,
on run 86, a rebuild of e63d8e5 by ``make eco-limits NUM_CORES=6`` in a
clean clone on another machine, because run 84's folder was no longer
there. Run 86 measured the same slack as run 84 at every step (routed
block -0.995 / -0.023 ns, ECO rounds -0.044 / +0.045 and +0.089 /
+0.051 ns, limits stage kept at +0.089 / +0.051 ns). Run 84's database
hashes were not recorded, so the byte equality of the two blocks is not
shown. Run 86's md5 are 7fa91de3 (3_place.odb), d8056da4 (4_cts.odb),
94fea84a (5_route.odb), eb35e5a0 (6_final.odb), 14a1b76b (6_final.v) and
774a2e2f (6_final.def).

Of the 149 gates (11 of them spare gates), 66 were copied, with 156
copies in all. Before the copies the worst enable slack was 2.908 ns; in
the final block the worst is 0.581 ns, at a copy of bank 2's sum gate
(u_back.u_azimuth.gen_bank[2].u_sum_gate.u_cell_clone_1).

What failed or went unchecked
-----------------------------

- Run 83's folder was written during its sign-off, as above; run 84 is
  the release run, and run 83's figures stand only as equal to run 84's.
- ``signoff run --release`` ran 590 of the 862 DRC rules; the whole run's
  sign-off (runs 83 and 84) ran all 862.
- The power figures are estimates at the typical corner on the bench's
  workload, and the SRAM part rests on the kit's Liberty views.
