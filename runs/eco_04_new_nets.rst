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

Not checked
-----------

Only the second round of one block was run with the change. The first
round now also estimates before its repair on sign-off's wires, and its
effect there, and on the limits stage, is known only from the next whole
run.
