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

Not checked
-----------

Neither run was routed. Detailed routing, the ECO rounds, sign-off's
clocks check and the final hold-buffer count come from the next whole run
with the setting. Port skew and the SRAMs' input setup were not measured.
