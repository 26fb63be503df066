SRAM clocks left out of the alignment
=====================================

Run 59, the power tree's first whole run, ended with 1,669 hold buffers
against release 1.1's 1,624. scripts/hold_buffers.tcl puts 686 of them on
the azimuth banks' A_DIN and 139 on their A_ADDR, 66 more than in 1.1.

Cause
-----

Sign-off's fast-corner hold report of run 59 shows the pattern on bank 5's
A_DIN[6]. The launching register sum[6] is clocked at 1.055 ns. The bank's
A_CLK arrives at 1.361 ns, behind ten sg13g2_buf_2 that the alignment
(pmr_align_clock_branches in flow/clock_split.tcl) added to bring the SRAM
branch up to the latest branch centre. The macro's library hold time is
0.376 ns, so the data must not change before 1.728 ns, and the path carries
two sg13g2_dlygate4sd3_1 (0.53 ns) to get there::

   1.0548 ^ u_back.u_azimuth.gen_bank[5].sum[6]$_DFF_P_/CLK
   1.5231 ^ hold24625/X (sg13g2_dlygate4sd3_1)
   1.7768 ^ hold23495/X (sg13g2_dlygate4sd3_1)
   1.3612 ^ u_back.u_azimuth.gen_bank[5].u_bank.u_macro/A_CLK
   0.3758    1.7276   library hold time
   0.0499   slack (MET)

A later SRAM clock helps setup only on the SRAM's inputs, which have time
to spare, and costs time on its read path, which binds. The alignment is
there for the register and clock-gate branches.

Change
------

With PMR_CLOCK_ALIGN_SRAMS = 0 the alignment leaves SRAM clock pins out,
both when it finds the latest centre and when it delays early branches,
so each SRAM keeps the arrival that the tree builder gave it. flow/config.mk
sets it.

Runs
----

Both runs start from run 59's placed block (3_place.odb) in a trial folder
and run the tree stage and global route on four threads. Run 66 is the
flow of ddff46f as it stands and repeats run 59's tree stage exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 66 (SRAMs aligned)
     - Run 65 (SRAMs left out)
   * - clk_core branches aligned
     - 431
     - 423
   * - Alignment buffers, clk_core
     - 463
     - 401
   * - Hold buffers after the tree
     - 1,534 (1,032 endpoints)
     - 667 (663 endpoints)
   * - Hold buffers at global route
     - 114
     - 77
   * - Global-route setup repair, worst slack
     - +0.145 ns, 1 endpoint left short of the margin
     - +0.200 ns, the margin
   * - Global-route overflow, wire
     - 0, 4.266 m
     - 0, 4.221 m

Whole run 67
------------

Run 67 is ``make signoff NUM_CORES=7`` in a clean clone of 082469b, which
sets PMR_CLOCK_ALIGN_SRAMS = 0, run without a stop. Its tree stage and
global route repeat run 65 (667 and 77 hold buffers). It became release
1.2 (runs/signoff_06_release.rst).

.. list-table:: Sign-off at the slow corner (ns), against run 63 (SRAMs aligned)
   :header-rows: 1

   * - Step
     - Run 63
     - Run 67
   * - Routed, setup / hold
     - -0.676 / -0.022
     - -0.779 / -0.053
   * - First ECO round
     - +0.002 / -0.028
     - +0.192 / -0.018
   * - Second ECO round (kept)
     - +0.177 / +0.049
     - +0.198 / +0.051
   * - Hold buffers in the final block
     - 1,669
     - 787
   * - Clock skew, port skew (sign-off, slow)
     - 1.116, 0.773
     - 0.716, 0.338
   * - Clock networks, block (mW)
     - 14.14, 52.05
     - 13.80, 51.62

The routed block starts further from closure (its worst paths are in lane
5's output scaling, not at the SRAMs), but both ECO rounds end better. The
bank enables did not bind: the worst setup path of the final block runs
inside lane 5's output scaling (+0.198 ns). The SRAM pins sit closer to
their electrical limits than in run 63: bank 1's A_DIN[4] reads a slew of
0.584 ns against 0.595 ns, and the ground table's A_DOUT[11] 62.5 fF
against 64 fF, both at the slow corner.

Not checked
-----------

The SRAMs' arrival against the latest centre is still not reported by the
alignment (doc/design_review.rst C6).
