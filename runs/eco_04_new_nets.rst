Second ECO round and the nets its repair adds
=============================================

Run 55's second ECO round took setup from -0.291 to -1.033 ns, behind a
repair buffer on the lanes' multiply clock-gate enable that drove 514 fF
(runs/eco_03_estimate.rst). This record traces that buffer and the change
to flow/eco.tcl that followed.

Cause
-----

The second round repairs on sign-off's extraction only (PMR_ECO_GUIDE_REPAIR
= 0). Its repair_design splits nets over the fanout of 8, which the antenna
diodes of the first round's reroute push over the limit, and every buffer
it inserts drives a new net. Sign-off's SPEF has no such net, and the round
had never called estimate_parasitics, so the timer read each new net as its
pin loads alone. The round's own figures then looked clean (+0.352 ns in run
55), and the routed block did not.

In run 55's folder, fanout24770 (sg13g2_buf_1) is such a buffer: it drives
five o21ai_1 gates of the lanes' multiply gate enables spread over 760 um
from y = 125 um to 885 um, and the routed net read 441 fF at the slow corner
in the next extraction (514 fF on sign-off's report), with a slew of 3.4 ns
at its loads. The net does not exist in the two extractions before it.

Fix
---

flow/eco.tcl now estimates every net from placement before the repair on
sign-off's wires and then reads sign-off's SPEF back, so kept nets keep
their extracted wires and each net that the repair adds or changes gets
an estimate, which the resizer renews as it works. The round also reports
its slew and capacitance misses before routing (FLW-0159).

Runs
----

Both runs start from run 58's block, which is run 55's block after the
first round with PMR_ECO_ESTIMATE = changed, and read the same sign-off
extraction (-0.010 ns, hold -0.037 ns). Each runs the second round as
``make eco`` does, on four threads, then the final report and GDS, and
``signoff run --only slack``. Run 60 uses flow/eco.tcl of 43a42f4, run 61
the fixed one.

.. list-table:: Second round, slow corner
   :header-rows: 1

   * - Figure
     - Run 60 (43a42f4)
     - Run 61 (estimate for new nets)
   * - Design repair
     - 18 buffers in 39 nets
     - 18 buffers in 39 nets
   * - Setup repair
     - 10 resized, 9 pin swaps
     - 18 resized, 2 buffers, 6 pin swaps
   * - Hold repair
     - 6 buffers
     - 6 buffers
   * - Round's estimate before routing
     - +0.355 (hold +0.051)
     - +0.360 (hold +0.051)
   * - Cells new, resized or moved
     - 35
     - 43
   * - Sign-off after the reroute
     - -0.911 (hold +0.050)
     - +0.255 (hold +0.050)

Run 60 repeats run 55's fault. Its worst path runs from
u_back.multiply_valid to lane 6's multiply gate enable through new
sg13g2_buf_1 repair buffers (fanout24761 drives 262 fF at a 1.66 ns slew),
and fanout24765 drives 531 fF. In run 61 the setup repair saw those nets
and sized up eight more cells, and the round passes setup and hold on
sign-off's extraction. fanout24765 still reads 515 fF against its 300 fF
limit and a 3.44 ns slew at one load against 2.51 ns. The placement
estimate read that net as 0.19 pF, against 0.51 pF extracted. The route
also reaches five antenna diodes, and why it carries so much more wire
than the estimate was not traced. That miss is left to the limits stage, which sizes up the drivers of such
pins by name on sign-off's wires.

Whole run 59
------------

Run 59 is ``make signoff NUM_CORES=7`` in a clean clone of 43a42f4, the
first whole run of the power tree. Synthesis to detailed route took
1 h 5 min. The routed block read -0.676 ns (TNS -7.02 ns) and hold
-0.022 ns on sign-off's extraction, against -0.862 ns for release 1.1's
block. The run was stopped at the start of make eco and went on in the
same clone at 89253e6, which holds the fix above, so that the ECO rounds
ran with it. Run 62, a clean clone of 7638348 started beside it with the
same flow, routed to the same -0.676 ns and was stopped in its first round
once run 59's second round had ended.

.. list-table:: Run 59, slow corner (ns)
   :header-rows: 1

   * - Measurement
     - Setup
     - Hold
   * - Routed, before any round
     - -0.676
     - -0.022
   * - First round: estimate before routing, then sign-off
     - +0.320, then +0.002
     - +0.051, then -0.028
   * - Second round: estimate before routing, then sign-off
     - +0.279, then -0.586
     - +0.051, then +0.047

scripts/eco_keep.py kept the second round's state, the only one that
passes hold, and the limits stage found no electrical miss to mend. The
worst path runs from u_back.u_azimuth.read_written to a copy of bank 0's
stored-word clock gate, through two sg13g2_buf_1 buffers that the second
round's repair_design inserted (fanout24872 drives 211 fF at a 1.33 ns
slew, fanout24871 177 fF at 1.12 ns). The estimate on every new net did
not cover them: that repair_design found 18 slew, 6 capacitance and 9
fanout violations with its 20% margins, where the block on sign-off's
wires had none over the limits, and the ECO's own count had 10 nets over
the fanout of 8 only because it counted antenna diodes, which sign-off
sets aside.

Second change
-------------

The round without the guide repair now runs no repair_design, and its
setup repair neither buffers nor removes buffers, so that it only resizes
and swaps pins as intended. Hold buffers are still inserted. What is left
near a limit goes to the limits stage, which sizes drivers up by name on
sign-off's wires and keeps only what passes. The ECO's fanout count sets
antenna diodes aside. The first round is unchanged.

Run 64 repeats runs 60 and 61 on run 58's block with this change (three
threads). Its fanout count read 0 where runs 60 and 61 read 8. The setup
repair resized 11 cells and swapped 9 pins, hold repair inserted 6
buffers, and the estimate before routing read +0.322 ns with hold
+0.051 ns. The round changed 17 cells, against 35 and 43 in runs 60 and
61. Sign-off after the reroute read +0.234 ns and hold +0.050 ns, with no
slew or capacitance miss at the slow corner in func mode (the worst, bank
6's A_DIN[39], at 0.589 ns against 0.595 ns).

.. list-table:: Second round of run 58's block, sign-off after the reroute (ns)
   :header-rows: 1

   * - Run
     - flow/eco.tcl
     - Setup
     - Hold
   * - 60
     - 43a42f4
     - -0.911
     - +0.050
   * - 61
     - new nets estimated (cb6fe91)
     - +0.255
     - +0.050
   * - 64
     - resize and pin swaps only (ddff46f)
     - +0.234
     - +0.050

Not checked
-----------

The first round's estimate on every new net was measured on run 59 only,
and the second change on one second round of run 58's block. The whole
run with both (run 63) measures them together.
