ECO rounds on the power tree and the guide repair's estimate
===========================================================

runs/eco_02_reroute_loss.rst traced most of an ECO round's reroute loss
on run 48 to the guide repair's ``estimate_parasitics -global_routing``,
which puts the global-route estimate on every net in place of sign-off's
extraction and reads long kept nets 15 to 17% low. flow/eco.tcl now has
an option, PMR_ECO_ESTIMATE = changed, that reads sign-off's SPEF back
after that estimate, so that only the nets the first repair added keep
it. This record runs the ECO rounds on run 55's routed block (the power
tree, runs/cts_05_power_tree.rst) and one first round with the option.

Runs
----

Run 55 went on in its folder under /var/cache/pmr-trial from global route
through detailed route, fill and the final report, then through the ECO
rounds of ``make eco`` (a copy of its loop, six threads). Run 58 is a copy
of that folder at the start of the first round, with the round run again
with PMR_ECO_ESTIMATE = changed (two threads). Both read the same
sign-off extraction (setup -1.082 ns, hold -0.030 ns).

.. list-table:: Setup at the slow corner (ns): the round's own estimates and sign-off after it
   :header-rows: 1

   * - Step
     - Run 55, round 1 (estimate on every net)
     - Run 58, round 1 (changed nets only)
     - Run 55, round 2 (resize only)
   * - Sign-off before the round
     - -1.082
     - -1.082
     - -0.291
   * - After the repair on sign-off's wires
     - +0.351
     - +0.351
     - +0.352
   * - Before the guide repair
     - +0.215 (every net estimated)
     - +0.223 (sign-off's wires, new nets estimated)
     - no guide repair
   * - After the guide repair, before routing
     - +0.177
     - +0.229
     - +0.352
   * - Sign-off after the reroute
     - -0.291 (hold -0.033)
     - -0.010 (hold -0.037)
     - -1.033 (hold +0.050)
   * - Loss from the last estimate to sign-off
     - 0.468
     - 0.239
     - 1.385

With sign-off's wires kept on every net the first repair did not add, the
guide repair starts from +0.223 ns instead of +0.215 ns. Its design
repair inserts 12 buffers and its setup repair 4 (stock round: 2 and 19,
and 7 hold buffers), and it ends its estimate at +0.229 ns. Sign-off after the reroute
reads -0.010 ns on one endpoint (a resampler lane's stage_valid[1] to
difference[23]) and hold -0.037 ns on two scan-shift endpoints of bank 3,
where the stock round read -0.291 ns on 6 and hold -0.033 ns. The loss
from the round's last estimate to sign-off falls from 0.468 to 0.239 ns,
and the round ends 0.281 ns better. The first repair on sign-off's wires
is the same in both (+0.351 ns). Run 58's own measurement started on two
threads and was run again on twelve; the run on two was stopped before
it ended.

Run 55's second round, which only resizes on sign-off's wires, took setup
from -0.291 to -1.033 ns while it repaired hold (-0.033 to +0.050 ns).
Sign-off's next run reads the worst path from u_back.multiply_valid to a
lane's multiply clock-gate enable, behind a repair buffer (fanout24770)
that drives 513.7 fF at the slow corner, against a limit of 300 fF, with a
slew of 3.38 ns at its loads. scripts/eco_keep.py kept that state, because
it is the only one that passes hold. The cause of that buffer was not
traced. Run 55's tree also fails sign-off's clock-pin slew
(runs/cts_05_power_tree.rst), so neither run is a release candidate.

Not checked
-----------

Only one round was run with the option, and only on run 55's block. Its
second round, the limits stage and a whole sign-off were not run, and
neither was the option on release 1.1's block, so its effect is known
from one round only. flow/config.mk sets it for the flow on main, which
the next whole run will measure round by round.
