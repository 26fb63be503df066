Where the first ECO round's reroute loses setup (run 48)
=======================================================

The first ECO round of run 48 ended its repair at +0.343 ns of setup slack
("after repair, before routing") and sign-off then read -0.121 ns on the
rerouted block, a loss of 0.464 ns, more than the 0.35 ns setup margin.
This record follows that loss endpoint by endpoint at the slow corner.

The round was repeated from run 48's 5_3_fillcell.odb with a copy of
flow/eco.tcl at commit 0e2e12d that writes the worst paths, the wire
capacitance of every net and the database just before routing, at 3
threads. The instrumented copy and the path and SPEF scripts of this
trace were written for it alone and are not kept in the repository. Its
FLW-0150 lines match run 48's to the picosecond::

  [INFO FLW-0150] ECO on sign-off parasitics: setup WNS -0.862 ns, TNS -11.341 ns; hold WNS -0.003 ns
  [INFO FLW-0150] ECO after repair on sign-off parasitics: setup WNS 0.351 ns, TNS 0.000 ns; hold WNS 0.052 ns
  [INFO FLW-0150] ECO on global-route estimates: setup WNS 0.235 ns, TNS 0.000 ns; hold WNS 0.042 ns
  [INFO FLW-0150] ECO after repair, before routing: setup WNS 0.343 ns, TNS 0.000 ns; hold WNS 0.050 ns
  [INFO FLW-0151] ECO: 204 cells new, resized or moved; 431 nets to route again, 0 of them had wires.

The repeated round went on through routing in 86 minutes, with the same
router iterations, violation counts, wire lengths and antenna repairs as
run 48's. Sign-off's slack run on its 6_1_fill.odb extracts a SPEF equal to
that of run 48's first round, line for line but the date, and gives the
same verdict and the same slack at every endpoint::

  fail setup/func/slow_1p08V_125C: -0.12126 ns (at least 0), u_back.gen_lane[1].u_scale.select_high$_DFF_P_/Q
  to u_back.gen_lane[1].u_scale.product_sum[33]$_DFF_P_/D; 2 of 14301 endpoints miss, by 0.1758 ns in all

The routed side below is run 48's own first-round database, which sign-off
kept as build/signoff-eco-2/layout/final.odb. OpenROAD with the flow's
libraries, flow/flow.sdc and its SPEF reads -0.1213 ns, so the path reports
are on the same footing as sign-off.

Cause
-----

The figure "after repair, before routing" is not on sign-off's wires at
all. The guide repair's ``estimate_parasitics -global_routing`` replaces the
SPEF of every net: at that point 72,662 of the 74,059 nets that existed
before the round carry a global-route estimate, and the estimates read long
nets low. The 1,692 untouched nets over 50 fF add up to 148.9 pF on the
estimate against 180.0 pF in sign-off's extraction (-17%), and the untouched
nets that drive the worst 50 paths after routing to 4.97 pF against
5.87 pF (-15%). Those nets keep their wires, so the routed block reads them
as sign-off did before the round, and the drivers' delays go up by what the
estimate had left out. Along the worst path, lane 1's product_sum[33], the
last gate _180448_ (sg13g2_xnor2_1) drives _088337_ into the register: the
estimate gave that net 59 fF against sign-off's 83 fF before the round and
112 fF after, and the gate went from 0.697 to 1.197 ns. The endpoint read
+1.092 ns to the repair, so nothing on it was sized or buffered.

The reroute also changes more than the 431 nets that FLW-0151 counts. A
further 717 nets had lost their wires by the time routing started and were
routed again. 638 of them are nets of 421 cells that the repair itself
moved while keeping their masters, and eco.tcl takes its positions for
"moved" only after the repair, so it counts none of them. Detailed routing
changed the wires of 1,131 nets it was meant to keep, 694 of them clock nets. The
extra 44 fF on _088337_ is coupling to _094026_, one of those kept nets,
which the router laid alongside it. Clock arrival moved the other way. No
clock buffer was added, moved or resized (five of the tree's clkload cells
are among the 421 that the repair moved, and the legalization afterwards
moved 34 cells, by 4.5 um median and 45.5 um at most, none in the tree).
Ten clock nets were among the touched nets (the repair resized ten
flip-flops) and five among the stripped ones, and launch and capture both
arrived earlier, by 0.052 and 0.031 ns on average on the worst 50 paths.

.. list-table:: Setup change from before routing to the routed block, mean per endpoint (ns)
   :header-rows: 1

   * - Part
     - Worst 50 after routing
     - Worst 50 before routing
   * - Slack, before and after (mean)
     - -0.359
     - +0.086
   * - Clock (capture less launch, with reconvergence)
     - +0.021
     - +0.013
   * - Library setup time
     - -0.015
     - +0.002
   * - Wire delay, touched nets
     - -0.010
     - -0.000
   * - Wire delay, nets stripped before routing
     - -0.002
     - -0.000
   * - Wire delay, kept nets (rerouted by the router / untouched)
     - -0.002 / -0.011
     - +0.000 / +0.001
   * - Cell delay, output on a touched net
     - -0.105
     - -0.038
   * - Cell delay, output on a stripped net
     - -0.049
     - +0.014
   * - Cell delay, output on a kept net (rerouted / untouched)
     - -0.097 / -0.088
     - +0.000 / +0.094

These come from the paths before routing and the paths between the same
startpoint and endpoint after routing (38 and 39 of the 50 take the same
pins). Most of the loss shows in cell delay, because a wire that is longer
than its estimate loads its driver. Timing the database before routing on
mixed parasitics separates the source of the error, on the 32 of the worst
50 endpoints that every report reaches: putting sign-off's wires back on the
kept nets costs 0.34 ns, the changed nets' routed extraction 0.16 ns more,
and the router's changes to the kept nets 0.04 ns (in the other order,
0.21 ns for the changed nets and 0.29 ns for the kept). For the worst
endpoint alone the steps are -0.89, -0.09 and -0.37 ns. The worst slack
at each step::

  mixed: every net on the estimate (check)                            setup WNS 0.5128 ns
  mixed: kept nets on sign-off before, changed nets on the estimate   setup WNS 0.2475 ns
  mixed: kept nets on sign-off before, changed nets on sign-off after setup WNS -0.0268 ns
  mixed: every net on sign-off after (check)                          setup WNS -0.1213 ns

The worst 50 endpoints before routing gained 0.086 ns. The repair had
worked on them, and the loss fell on endpoints in the lanes that the
estimate showed 0.7 to 1.2 ns clear.

Suggested fix
-------------

The flow keeps the 0.35 ns setup margin of the ECO rounds, and the change
below has not been made or tried. Keep sign-off's extraction on the nets
that the repair leaves alone and estimate only the nets it changes. In
flow/eco.tcl the guide repair would set the parasitics source to the global
routes without estimating every net again, so that the resizer estimates
only the nets it changes, and the first repair would do the same, where its
70 new nets now carry no wire at all. The kept nets would then read as they
do after routing, short of the router's own changes (0.04 ns on average
here). Whether OpenROAD's ``est::set_parasitics_src global_routing`` does
this without a full estimate was not tried. Taking the cell positions
before the repair rather than after it would count the 421 cells that the
repair moves, and keeping the router off the kept nets would remove the
rest.

Not measured
------------

- The estimates were read back from a SPEF that the ECO wrote with
  ``estimate_parasitics -global_routing -spef_file`` in a second run that
  stopped before routing. Read back, they time 0.17 ns better than in the
  ECO's session (+0.513 against +0.345 ns), so the mixed-parasitic steps
  are relative to the read-back estimates and their split, not their sum,
  is the finding.
- 18 of the worst 50 endpoints after routing are missing from one of the
  mixed reports, which hold 1,000 paths for each path group.
- Paths that start at an input port are not split correctly by the script,
  and none is among the worst 50.
- A SPEF read in this OpenROAD replaces every parasitic read before it,
  so a first try that read the kept and the changed nets from two files
  timed only the second file. The mixed cases are whole files built from
  the parts.
- The fast corner, hold and the electrical limits were not looked at.
- Which step of the repair moves the 421 cells, and what took the wires
  of the 79 stripped nets that are not on them, was not traced.
