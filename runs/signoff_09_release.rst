Release 1.4.1 runs (runs 85 to 91)
==================================

Release 1.4.1 is release 1.4's locked RTL with the control port's reset
mend (eco/reset_rtl.patch, runs/reset_01_port.rst), laid out afresh by
the locked flow from the patched copy in build/src. The mend adds two
flip-flops to the core's reset synchronizer and moves the root of the
core's reset tree to the fourth stage; synthesis and placement start
from a netlist that differs from release 1.4's in those cells, so the
placement is new.

Run 85
------

Run 85 is ``make eco-limits NUM_CORES=8`` in a clean clone of f3554fc,
whose flow inputs equal those of the later commits up to 952dd30. It
routed clean. Sign-off's slack on each measured state:

.. list-table::
   :header-rows: 1

   * - State
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Endpoints missing setup
   * - Routed block
     - -0.841
     - -0.064
     - 23
   * - After ECO round 1
     - -0.428
     - +0.035
     - 3
   * - After ECO round 2
     - -0.059
     - +0.050
     - 1
   * - Round 2, then the limits stage (10%)
     - -0.111
     - +0.050
     - 1; the stage was thrown away
   * - Round 3 on round 2's block
     - +0.017
     - +0.051
     - 0
   * - Round 3, then the limits stage (10%)
     - -0.167
     - +0.050
     - the stage was thrown away

The miss after round 2 is one path, from the sequencer's column strobe
to bank 5's memory enable::

   u_front.u_sequencer.fire_column[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   3.139
   place18974/X (sg13g2_buf_8, 342 fF)                               3.371
   ...
   _192613_/Y (sg13g2_nand2_1)                                       6.598
   place18292/X (sg13g2_buf_16, 335 fF)                              6.940
   fanout24756/X (sg13g2_buf_16, 617 fF, 8 loads)                    7.340
   _192658_/Y (sg13g2_nand2_2)                                       8.023
   u_back.u_azimuth.gen_bank[5].u_bank.u_macro/A_MEN                 -0.059 slack

The bank enables leave one broadcast net (fanout24756) that crosses the
bank column, and the wire to bank 5's gate takes most of the last
0.68 ns. A third round on sign-off's parasitics of round 2's block
resized and moved three cells and routed six nets: its estimate read
+0.304 ns and the routed block +0.017 ns. The Makefile now runs three
rounds (PMR_ECO_ROUNDS); a round leaves a block that passes unchanged.

Round 2's and round 3's blocks both held one SRAM pin over its slew
limit, bank 1's A_ADDR[3] at 0.607 ns against 0.595 ns, and bank 5's
A_ADDR[7] at 95.3%. The limits stage, with the flow's margin of 10%,
buffered six SRAM address pins and resized three drivers that met their
limits (among them _148127_, an sg13g2_inv_2 on the column strobe's net,
to sg13g2_inv_8), and the routed block lost 0.18 ns of setup on the
same bank enable path, so scripts/eco_keep.py restored the block before
it. scripts/eco_limits.sh now passes a margin of 5%, the SRAM pins' bar,
so that only the pins over or within 5% of a limit are touched.

On round 3's block, the limits stage with the 5% margin buffered bank 1's
A_ADDR[3] and bank 5's A_ADDR[7] and resized one buffer (place18789,
sg13g2_buf_1 to sg13g2_buf_4); it was kept at +0.018 ns setup and
+0.051 ns hold, with no electrical miss and no SRAM pin over 95%::

   eco_keep: before the limits stage: setup 0.017 ns, hold 0.051 ns, 2 electrical misses, 2 SRAM pins over 95%
   eco_keep: after it: setup 0.018 ns, hold 0.051 ns, 0 electrical misses, 0 SRAM pins over 95%
   kept the limits stage

These trials ran in run 85's folder in the order above, each from the
block that the one before it kept or restored, so the block that the
5% stage started from is the one that three rounds give in one make.

Runs 86 to 89
-------------

Run 86 rebuilt release 1.4 from e63d8e5 beside run 85, for the table of
its clock-gate copies (runs/signoff_08_release.rst, Clock-gate copies).
Runs 87 (952dd30), 88 (1818597) and 89 (8d05312) were whole runs of
release 1.4.1 in clean clones. Runs 87 and 88 were stopped in detailed
routing once run 85's trials showed that their ECO recipe would end with
the misses above. Run 89, with three rounds and the 5% limits stage,
routed clean and measured the routed block at -0.841 / -0.064 ns, as run
85 did, and was stopped at 22:05 in its first ECO round so that CI could
run before the work landed; no whole run of 8d05312 has ended.

Sign-off of run 85's block
--------------------------

scripts/signoff.sh ran on run 85's folder after the 5% limits stage, with
the folder's checkout moved to 8d05312 (its flow inputs are unchanged
since f3554fc) and ``make src`` run again for the bench patches::

   SIGNOFF FAIL pmr (not signed off): 27 passed; failed: parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

The other eight steps of scripts/signoff.sh passed: the chains traced in
the final database, the shift through every chain of the final netlist,
the four-state reset of the final netlist, the clock report, clock
network power, the TopMetal2 check, and the hand-off views with their
check. The folder had no ../shared/lock, so lock was not compared there
(CI compares it). Every other check passed, among them slack, electrical,
clocks, routing, antenna, drc (all 862 rules), lvs, ir, gatesim, bench,
coverage and mutants. The parasitics check failed at all three corners
on one net::

   fail slow_1p08V_125C: 1 of 75143 loaded nets have no or partial parasitics (unrouted or open?): spare_35_tielo_2_net

In the slow SPEF the net's resistor network joins the tie cell's L_LO to
seven of its eight spare loads, while spare_35_dlygate4sd3_1_0/A hangs on
a node with coupling capacitance only. The net is routed in the DEF, and
the routing and LVS checks pass, so the router's wire and the extraction
disagree at that pin. The same check on run 85's 5_route.odb, before any
ECO round (``signoff run signoff/pmr.toml -D work=... --only
parasitics``, with the routed database in place of 6_final.odb), fails
on the same net, so the fault comes from the flow's detailed routing of
the new placement and not from the ECO stages. The DEF puts a Via1 at
(754.56, 670.74) um inside the cell's A pin, at the end of a Metal2 run
that joins the rest of the net.

The open net and the wire stage
-------------------------------

The routed wire of spare_35_tielo_2_net is stored as 31 separate paths
(segments, vias and patches), and the extraction joins them by where they
meet. The path to the delay cell's A pin is a Metal2 run from (754.56,
667.38) to (754.56, 670.74) um with a Via1 at its north end, inside the
pin. Its south end lies on a point where five other shapes of the net
meet: the end of a Metal2 run from the south, the start of a Metal2 run
to the east, a Via2 from the Metal3 run from the west, a Via1 down to the
xor cell's A pin and a Metal2 patch. OpenROAD's extraction of run 85's
final database, with sign-off's rules and via resistances (20 s), wrote
the same SPEF for the net as sign-off: the A pin joined only to the Metal2
run (node 77, 21.6 ohm) and that run joined to nothing at its south end.
Which rule of the extraction's joining drops that end was not traced.

Routed again around the finished block (flow/metal_eco.tcl with a change
that only names the net, 13 minutes on 4 threads, no DRC violation), the
net took another path: the delay cell's pin is reached from the east over
(755.04, 667.38) to (755.04, 670.74) um, and the same extraction joins all
nine pins in one network. The wire stage (make eco-wires, after the limits
stage; scripts/eco_wires.sh and flow/wire_repair.tcl) does this by rule:
it runs signoff's parasitics check, routes the nets that it names again
with no cell changed, writes the final report and GDS again and runs the
check again, twice at most. scripts/eco_wires.py reads the check's items
from report.json and stops the stage on a report that it cannot read or
whose count does not match the names (tests/eco_wires, in CI).

On run 85's final block (the 5% limits stage's), ``NUM_CORES=4 bash
scripts/eco_wires.sh`` took 22 minutes: the check named
spare_35_tielo_2_net, flow/wire_repair.tcl routed it again with no DRC
violation and no antenna, and the second check passed at all three
corners. ``signoff run signoff/pmr.toml --only
routing,antenna,lvs,slack,electrical`` on that block then passed all five
checks, with setup +0.017 ns and hold +0.051 ns (from +0.018 and +0.051
before the stage: the net's new wire couples to other nets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 85's block (release 1.4.1)
     - Release 1.4 (run 84)
   * - Setup, slow / typical / fast
     - +0.018 / +1.326 / +1.695 ns
     - +0.089 / +1.312 / +1.670 ns
   * - Hold, fast corner
     - +0.051 ns
     - +0.051 ns
   * - Power on the workload, clock networks (typical, estimate)
     - 52.72 mW, 14.10 mW (sign-off's figure)
     - 52.74 mW, 14.27 mW
   * - Static IR drop, VDD / VSS
     - 0.115% / 0.095%
     - 0.100% / 0.076%
   * - Placed cells, cell area, utilization
     - 75,611, 1,081,941 um2, 61.1%
     - 75,436, 1,077,625 um2, 61.0%
   * - Wire, vias
     - 3.208 m, 448,251
     - 3.233 m, 448,819
   * - Scan chains
     - 850, 851, 865, 857, 854, 854, 853 and 863 (6,847)
     - 855, 866, 851, 850, 850, 859, 849 and 865 (6,845)

Setup ends 0.071 ns thinner than release 1.4's, on the bank enable path
above.

Run 90, the release run
-----------------------

Run 90 is ``make signoff NUM_CORES=10`` in a clean clone of 289c8fa, the
commit that added the wire stage, from 23:31. Every stage through the
limits stage gave what run 85 gave: 3_place.odb and 5_route.odb have the
same md5 as run 85's (fa9e7a2e and 9f9ff663), the measured states were
-0.841 / -0.064, -0.428 / +0.035, -0.059 / +0.050 and +0.017 / +0.051 ns,
state 4 (the third round's) was kept, and the limits stage was kept at
+0.018 / +0.051 ns with no electrical miss and no SRAM pin over 95%.

At 01:33 the make stopped in the wire stage. signoff/pending still held
the row of the open tie net, so signoff gave its parasitics check the
status "open" (a failure that a pending row lists) with the same failing
items, and scripts/eco_wires.py, which knew only "pass" and "fail",
stopped the stage as it must on a status that it cannot read. 8b30a88
reads "open" as a failure with named nets (tests/eco_wires:
open_pending.json, and open_no_names.json, which must stop) and takes the
row out of signoff/pending; its design, constraints, flow and sign-off
configuration equal 289c8fa's (``git diff 289c8fa 8b30a88`` touches none
of flow/, rtl/, eco/, constraints/, design.json, signoff/pmr.toml, the
Makefile or scripts/eco_limits.sh).

In run 90's folder, moved to 8b30a88, the two steps that ``make signoff``
has left after the limits stage then ran from 01:46 to 02:43 on 7
threads: ``bash scripts/eco_wires.sh``, then ``bash scripts/signoff.sh``.
The wire stage named spare_35_tielo_2_net, routed it again and passed its
second check. scripts/signoff.sh gave::

   SIGNOFF PASS pmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  signoff run (both modes, every corner) (1823 s)
   PASS  scan chain structure of the final database (7 s)
   PASS  scan shift of the final netlist (346 s)
   PASS  four-state reset of the final netlist (9 s)
   PASS  clock insertion, skew, slew and utilization (179 s)
   PASS  clock network power (27 s)
   PASS  no TopMetal2 in the GDS (2 s)
   PASS  hand-off views (87 s)
   PASS  hand-off views against one another (145 s)
   signoff.sh: 9 passed, 0 failed

The clone has no ../shared/lock, so lock was not compared there (CI and
the ``--release`` run below compare it). DRC ran all 862 rules (1,815 s).
Run 90's figures (sign-off's report.json, runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 90 (release 1.4.1)
     - Release 1.4 (run 84)
   * - Setup, slow / typical / fast
     - +0.017 / +1.326 / +1.695 ns, no endpoint misses
     - +0.089 / +1.312 / +1.670 ns
   * - Hold, fast corner, both modes
     - +0.051 ns
     - +0.051 ns
   * - Worst SRAM input slew, output load (slow)
     - 0.562 ns of 0.595 (94.5%, bank 3 A_ADDR[5]); 19.0 fF of 64
       (29.7%)
     - 0.496 ns (83.4%); 29.0 fF (45.3%)
   * - Clock-pin slew (typical), clock skew, port skew (slow, func)
     - 103.1 ps, 0.706 ns, 0.320 ns (clk_core) and 0.135 ns (clk_cfg)
     - 112.8 ps, 0.770 ns, 0.406 ns and 0.139 ns
   * - Power on the workload, clock networks (typical, estimate)
     - 52.72 mW (SRAMs 5.69, leakage 0.015), 14.10 mW
     - 52.74 mW, 14.27 mW
   * - Static IR drop, VDD / VSS
     - 0.115% (1.37 mV) / 0.095% (1.14 mV)
     - 0.100% / 0.076%
   * - DRC, LVS, routing, antennas
     - 862 rules clean; pass; no open, short or rule violation; clean
     - the same
   * - Logic cells, flip-flops, placed cells, cell area, utilization
     - 56,551, 6,750, 75,611, 1,081,941 um2, 61.1%
     - 56,555, 6,748, 75,436, 1,077,625 um2, 61.0%
   * - Wire, vias
     - 3.208 m, 448,235
     - 3.233 m, 448,819
   * - Scan chains
     - 850, 851, 865, 857, 854, 854, 853 and 863 flip-flops (6,847),
       lockup latches in chains 1 to 4; shift passes
     - 855, 866, 851, 850, 850, 859, 849 and 865 (6,845)
   * - Coverage, mutants, latency
     - 99.6% lines, 98.2% branches; 26 of 30, 20 of 20; 18 cycles,
       spread 0
     - 99.6%, 98.8%; 26 of 30, 20 of 20; 18

The wire stage moved setup from +0.018 to +0.017 ns (the tie net's new
wire couples to other nets); the worst path is still the sequencer's
column strobe to bank 5's memory enable over the bank enable broadcast.
The two flip-flops more than release 1.4 are the core's reset
synchronizer's third and fourth stages. The worst SRAM pin is at 94.5% of
its slew limit, within the 95% bar.

Clock-gate copies
-----------------

runs/clock_gate_copies_90.tsv was written by scripts/gate_copies.tcl, as
for release 1.4 (runs/signoff_08_release.rst): before the copies on run
90's 3_place.odb (ideal clocks, placement estimate), after them on its
6_final.odb with the parasitics of scripts/signoff.sh's run. Of the 149
gates (11 of them spare gates), 61 were copied, with 162 copies in all.
Before the copies the worst enable slack was 3.095 ns (lane 2's multiply
gate); in the final block the worst is 0.580 ns, at a copy of the output
data gate (u_back.u_output.u_data_gate.u_cell_clone_3).

The signed-off block
--------------------

Release 1.4.1 is run 90's block. With signoff/pending empty (8a0f59e,
whose design, constraints, flow and sign-off configuration equal
8b30a88's), ``signoff run signoff/pmr.toml --release -D
work=/var/cache/pmr-r90/build/flow -j 7`` ran in a clean clone of 8a0f59e
on run 90's block after run 90 had ended (02:59 to 03:11, with 590 DRC
rules)::

   SIGNOFF PASS pmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

A first try in the same clone failed its design check because
``make src`` had not written build/src there (22 named files missing);
after ``make src`` it passed as above. Its lock check compared the
lock's files and its record check found runs/signoff.csv equal to the
block's figures. Release 1.4.1 is signed off and is the current release.

What failed or went unchecked
-----------------------------

- Run 90's make stopped at the wire stage, as above; the wire stage and
  scripts/signoff.sh ran by hand in its folder at 8b30a88. Run 91,
  ``make signoff NUM_CORES=8`` in a clean clone of 8b30a88 from 01:47,
  ran without a stop through the wire stage (04:14), which again routed
  spare_35_tielo_2_net and passed its second check: its 3_place.odb,
  4_cts.odb, 5_route.odb, 6_final.odb, 6_final.def and 6_final.v have
  the same md5 as run 90's (fa9e7a2e, 4eedd499, 9f9ff663, 6417109b,
  217d0e20, e71caf9b), so 8b30a88 rebuilds release 1.4.1's block byte
  for byte in one make. Its scripts/signoff.sh had not ended when the
  work landed, and it gave no verdict.
- Which rule of the extraction's joining drops the Metal2 run's end was
  not traced; the wire stage routes such a net again and the parasitics
  check judges the result.
- The sign-off of run 85's block ran in a folder whose ECO stages were
  run one by one, in the order above, not by one make.
- ``signoff run --release`` ran 590 of the 862 DRC rules; scripts/signoff.sh's
  run on the same block ran all 862.
- The power figures are estimates at the typical corner on the bench's
  workload, and their SRAM part rests on the kit's Liberty views.
