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

Register copies after the freeze
--------------------------------

Run 19's slack report at the slow corner named the cause of its setup
misses: 179 of the 187 failing endpoints started at u_back.gain, one
register that fed all eight output-scaling lanes. Synthesis built shared
gain-decoding gates from it, and those gates drove wires across the lanes
(on the worst path a sg13g2_buf_1 drove 340 fF with 2.14 ns of slew, then
a nand2 drove 290 fF to loads 500 um apart). The lanes' select register and
the azimuth unit's written bit had been merged by synthesis into one
register each, though the RTL wrote one per lane and one per component:
a keep attribute on the wire does not stop Yosys from merging equal
registers, while one on the always_ff process does. The seven bank
SRAMs' address and enable nets came from one mux down the 1 mm bank
column and broke the macros' 0.6 ns input slew limit (8 pins).

The RTL was changed as follows, with no change of function or latency:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Copies in the synthesized netlist
   * - pmr_scale, pmr_back
     - The GAIN and SHIFT copy register moves from pmr_back into each lane,
       with the lane's select register, under a kept process
     - gain 8 x 8, shift 8 x 5, select 8
   * - pmr_azimuth
     - The written-bit copy of each component is a kept process
     - 16
   * - pmr_azimuth
     - Each bank forms its own write, enable and address from its own
       copy of the sum stage's valid, last-line and column registers
     - 7 x (1 + 1 + 8), and the sum stage's own valid and last line

A reading of the change against the plan (doc/design_review.rst, C1 to
C9) found that the sum stage's own valid and last-line registers were
still merged with bank 6's copies, so they too sit under kept processes
now; the banks' column and last-line copies run on each bank's own sum
clock gate rather than one gate for the whole column, and the single-port
assertion watches each bank's own write. The copies were counted in
1_2_yosys.v of ``make synth``. Synthesis now
gives 54,214 logic cells (from 54,485) and 6,704 flip-flops (from 6,529).
The scan cell area without the ABC buffers is 879,817 um2 (from 872,289),
which fills 54.2% of the fixed core, so the outline stays as it is.

Release 1.3's change in the RTL
-------------------------------

From release 1.4 the frozen RTL holds release 1.3's change: output
saturation (STATUS.SAT, SAT_COUNT at 0x028, ID 0x504D5202). In release
1.3 the change was a functional ECO on release 1.2's routed database, with
the RTL, model and bench changes kept as patches. Those patches are now
applied to rtl/ (pmr.sv, pmr_back.sv, pmr_regs.sv, pmr_scale.sv,
pmr_status.sv), model/pmr_model_pkg.sv and tb/pmr_tb.sv, with nothing
else changed, and design.json runs the bench's ``saturation`` test. The
reason is release 1.3's ECO, whose review is S1 to S8 in
doc/design_review.rst.

Synthesis of the changed RTL (``make synth``, 1_3_synth_report of run 74):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 RTL (run 72)
     - Release 1.4 RTL (run 74)
   * - Logic cells, without buffers and ties
     - 56,054
     - 56,555
   * - Flip-flops / clock gates
     - 6,704 / 137
     - 6,748 / 138
   * - Cell area with scan flip-flops, without the ABC buffers
     - 890,317 um2
     - 894,486 um2
   * - Utilization of the fixed core
     - 54.6%
     - 54.7%

The outline stays as it is.

Open
----

Nothing stands in signoff/pending.
