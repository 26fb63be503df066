Release 1.0
===========

Release 1.0 of Ruff-PMR is the hard block ``pmr`` on IHP SG13G2 as run 39
built it, with its hand-off views, its constraints and its documents. The
block is not signed off. The sign-off command gave ``SIGNOFF OPEN pmr (not
signed off): 26 passed; open: mutants, slack, electrical`` for run 39, so
``signoff run signoff/pmr.toml --release`` was not run. The views come from
run 39's routed database, the best so far, and you should treat the timing
figures below as those of a block that misses its clock by 0.141 ns at the
slow corner.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen with the register copies of runs/rtl_freeze.rst
     - rtl/, design.json
   * - Constraints of the functional and scan-shift modes
     - constraints/
   * - Flow settings and scripts, from synthesis to the ECO rounds
     - flow/, Makefile
   * - Hand-off views: GDS with the SRAMs merged, abstract LEF, Liberty at
       the slow and fast corners, the final netlist with and without
       physical-only cells, sign-off's SPEF at both corners, both SDCs
     - build/handoff of run 39 (not committed), rebuilt by ``make signoff``
       or ``make handoff``
   * - Interface, plan, integration notes, verification, design review
     - doc/
   * - Run records, WNS by stage and the sign-off figures
     - runs/, runs/signoff.csv

The integration notes (doc/integration.rst) give the pins, supplies, drop,
power, clocks, resets, scan, budgets and latency that a top needs.

Run
---

Run 39 is ``make signoff`` in a clean clone of commit b753954. Its second
ECO round stopped on a tool error in a repair that the next commit,
c358cbc, limits to the first round, and that round was run again with
c358cbc on the same database before the final report, the GDS and
scripts/signoff.sh (runs/signoff_03_closure.rst). The later commits change
documents, records and report scripts only.

.. list-table::
   :header-rows: 1

   * - Check
     - Result, run 39
   * - signoff run --record
     - SIGNOFF OPEN: 26 checks pass, among them drc, lvs, antenna, grid,
       ir, equiv, rtl, gatesim, crossings, clocks, sdc and goals
   * - Scan chains traced in the final database
     - pass, 8 chains of 838
   * - Scan shift of the final netlist
     - pass through every chain
   * - Four-state reset of the final netlist
     - pass
   * - Clock report at three corners and both modes
     - pass; clk_core skew 0.446 ns at slow, 0.254 ns at fast
   * - No TopMetal2 in the GDS
     - pass
   * - Hand-off views held to one another
     - pass; 340 signal pins in the LEF and both models, LEF size equal to
       the GDS

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure, run 39
     - Cause
   * - Setup at the slow corner
     - -0.141 ns on 3 of 14,387 endpoints, TNS -0.28 ns
     - A chain of 17 buffers (2.5 ns) that the repair after the clock tree
       strung on a bank sum path, a bank adder's carry chain left in weak
       cells, and scaling lane 5 spread over 790 um
   * - Slew and capacitance at the slow corner
     - 5 slew misses at bank 1's address pins (up to 0.693 ns against
       0.595) and 5 capacitance misses at SRAM outputs (up to 69.2 fF
       against 64)
     - The read address still runs the length of the bank column, and
       some capture registers sit up to 350 um from the SRAM outputs
   * - Mutants
     - 25 of 30 caught, 20 of 20 in control logic (bar 26 of 30)
     - The five survivors show at no port within the specification
       (doc/verification.rst, Known misses)

At release 1.0 each item was listed in signoff/pending with the same figure;
the README gives what is open on main now.
