RTL freeze and outline
======================

The RTL is frozen at its state of commit 5a92303 (rtl/, 20 files in
design.json, NUM_UNITS = 5), unchanged since. From here an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

The frozen netlist (``make synth``, 1_3_synth_report of run 19):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells, without buffers and ties
     - 54,485
   * - Flip-flops / clock gates / SRAMs
     - 6,529 / 137 / 8
   * - Cell area with every flip-flop as its scan twin, without the ABC
       buffers
     - 872,289 um2
   * - Macro area (seven 784.48 x 118.78 um banks, one 416.64 x 118.78 um
       table)
     - 701,752 um2

Outline at 54% and 1.5:1, fixed in flow/config.mk (DIE_AREA, CORE_AREA):
the core needs 2,914,891 um2, 1,394.0 um high, rounded up to 369 rows of
3.78 um (1,394.82 um); 1.5 times that, 2,092.23 um, rounded up to 4,359
sites of 0.48 um (2,092.32 um), for 53.9%. With margins of 9.6 um in x and
11.34 um in y the die is 2,111.52 x 1,417.50 um. scripts/check_floorplan.tcl
checks the placed block against it in CI.

Open against the frozen RTL (signoff/pending): setup at the slow corner
and some slew and capacitance limits on long nets of the routed block,
and the mutants check (25 of 30). The first setup misses start at
registers that synthesis merged across the eight scaling lanes and the
bank components, which the ECO now duplicates (runs/eco_01_register_copies.rst).
