Whole sign-off for release 1.1 (run 51)
=======================================

Run 51 is ``make signoff NUM_CORES=7`` in a clean clone of commit cafdd88
on this machine, started at 00:02 UTC. Synthesis to the final report and
GDS ran unchanged and took 1 h 13 min (detailed route done at 01:10). The
first step of make eco then stopped::

   eco_keep: FAIL: build/signoff-eco-1.txt: the slack run failed: fail
   setup/func/slow_1p08V_125C: -0.86244 ns (at least 0), ...

With signoff/pending empty since c6cb473, a slack run on a block that
still misses ends ``SIGNOFF FAIL`` rather than ``OPEN``, and
scripts/eco_keep.py accepted a FAIL verdict only from a stale pending row.
Run 50 had not met this, because it ran only the limits stage on a block
whose slack already passed. Commit 19da3a7 lets eco_keep.py read a FAIL
verdict whose every failure is a measured slack or limit miss, with cases
that pass and fail in tests/eco_keep. The clone took that commit at 02:12
and ``make signoff NUM_CORES=7`` went on in it. Every stage up to the
routed block was up to date and was not run again, and make eco started
from the routed block.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (sign-off, slow corner)
     - Run 51
     - Run 48 and run 50
   * - Stage databases up to detailed route (sha1 in the flow's log)
     - equal to run 48's
     - (run 48)
   * - Routed, before any ECO
     - -0.862 ns, TNS -11.34 ns; hold -0.003 ns
     - the same
   * - First round: estimate, then sign-off
     - +0.343, then -0.121 ns (hold +0.048)
     - the same
   * - Second round: estimate, then sign-off
     - +0.211, then +0.143 ns (hold +0.046), kept
     - the same
   * - Limits stage
     - 8 electrical misses (both modes) to 0; setup +0.145 ns, hold
       +0.045 ns; kept
     - the same (run 50)
   * - Final database
     - 6_final.odb and 6_final.v equal to run 50's byte for byte
     - (run 50)

The ECO rounds took 57 and 41 minutes with their measurements and the
limits stage 33 minutes, beside a second whole run at the same thread
count.

Sign-off
--------

scripts/signoff.sh ran at 04:26 and ``signoff run signoff/pmr.toml
--release -j 7 --out build/signoff-release`` beside it, on the same block.

The release run ended::

   SIGNOFF PASS pmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 18 minutes, with 590 DRC rules (it leaves out the kit's extra rules at
this size). Its 94 figures equal those of run 50's release run on the same
database, made the day before as a trial, except the RTL simulation time.
The sign-off run of scripts/signoff.sh (``--record``) ran all 862 rules and
ended ``SIGNOFF PASS pmr: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, and the runs/signoff.csv it wrote equals the one
committed from run 50.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 51
   * - Setup, slow / typical / fast corner
     - +0.145 / +1.377 / +1.703 ns
   * - Hold, fast corner, both modes
     - +0.045 ns
   * - Slew, capacitance and fanout misses
     - none
   * - Wire, vias
     - 3.2486 m, 446,742
   * - Static drop, VDD and VSS
     - 0.143% and 0.119%
   * - Power on the workload (typical corner, estimate)
     - 67.7 mW, clock network 29.7 mW, SRAMs 5.7 mW
   * - Mutants, control mutants
     - 26 of 30, 20 of 20

The script's own steps all passed (``8 passed, 0 failed``): the chains
traced in the final database (8 of 838), a shift through every chain of
the final netlist (1,708 shift cycles, with a wrong chain length failing),
the four-state reset of the final netlist, the clock report at three
corners and both modes (now with the slacks between the two clocks), no
TopMetal2 in the GDS, and the hand-off views with their self-test of 12
corrupted copies. scripts/signoff.sh took 59 minutes, the sign-off run 41
of them, beside the release run and a second whole run.

What failed or went unchecked
-----------------------------

Run 51 is not one uninterrupted run. It stopped on the eco_keep fault and
went on in the same clone at 19da3a7, which changes only eco_keep.py and
its tests. A clean whole run of 19da3a7 (run 52) was started beside it;
its make eco ran without a stop and read the same figures at each
measurement (-0.862, -0.121 and +0.143 ns), but it ended in the limits
stage with the session that ran it, so it has no verdict.

Run 53 is the uninterrupted whole run of release 1.1: ``make signoff
NUM_CORES=7`` in a clean clone of aa33bd4 (whose flow and scripts equal
19da3a7's), started at 05:58 with the locked limits copied in, ended with
exit code 0 after 4 hours 32 minutes, beside tree trials on the same
machine. Every ECO measurement repeated run 51's (-0.862, -0.121 and
+0.143 ns), the limits stage took the electrical misses from 8 to 0 with
setup +0.145 ns and hold +0.045 ns, and its 6_final.odb equals run 51's
byte for byte (sha1 90429c65e4d9...). scripts/signoff.sh::

   PASS  signoff run (both modes, every corner) (2251 s)
   PASS  scan chain structure of the final database (10 s)
   PASS  scan shift of the final netlist (368 s)
   PASS  four-state reset of the final netlist (13 s)
   PASS  clock insertion, skew, slew and utilization (421 s)
   PASS  no TopMetal2 in the GDS (3 s)
   PASS  hand-off views (138 s)
   PASS  hand-off views against one another (15 s)
   signoff.sh: 8 passed, 0 failed

with ``SIGNOFF PASS pmr: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. The record step wrote its 17 figures to the
clone's runs/signoff.csv, which then equalled the committed file. Every figure of its
report.json equals run 51's except the RTL simulation time (5.98 s
against 6.09 s). Release 1.1 therefore rests on an uninterrupted run
as well.
