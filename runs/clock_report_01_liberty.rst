Cross-clock hold in the clock report
====================================

On run 51, scripts/clock_report.tcl read the worst hold from clk_cfg to
clk_core at the fast corner in func mode as 0.038 ns, and sign-off read
0.068 ns on the same block. Both name the same path, from
u_regs.cfg_gain[0] (clk_cfg, behind u_regs.u_gain_gate) to
u_back.gen_lane[5].u_scale.gain[0] (clk_core).

Cause
-----

The clock report read the cell Liberty from the kit's own folder
($PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib, revision 0.1.4), while
the flow, sign-off and the project's other scripts read the platform's copy
($FLOW_HOME/platforms/ihp-sg13g2/lib, revision 0.1.3). The two revisions
differ in delay tables and pin capacitance. The SRAM views, the database,
the SPEF, the SDC, the number of corners and the delay calculator were the
same. Sign-off runs on-chip-variation analysis with CRPR and the report a
single analysis, which changes nothing here, because the two clocks enter
at separate ports and share no clock path.

OpenROAD sessions on run 51's final database and sign-off's fast SPEF, one
setting of the clock report's set-up changed at a time:

.. list-table::
   :header-rows: 1

   * - Change from the clock report's set-up
     - Hold slack (ns)
   * - None
     - 0.0381
   * - SPEF read with sign-off's path divider
     - 0.0381
   * - SPEF also read before the SDC
     - 0.0381
   * - On-chip-variation analysis
     - 0.0381
   * - Cell Liberty from the platform
     - 0.0682
   * - All of sign-off's settings
     - 0.0682

.. list-table:: Where the difference lies on the path (ns)
   :header-rows: 1

   * - Part
     - Kit Liberty
     - Platform Liberty
     - Slack change
   * - Launch clock at cfg_gain[0]/CLK
     - 0.4582
     - 0.4699
     - +0.0117
   * - Clock to D
     - 0.8141
     - 0.8189
     - +0.0048
   * - Capture clock at gain[0]/CLK
     - 1.3432
     - 1.3301
     - +0.0131
   * - Library hold time
     - -0.1590
     - -0.1594
     - +0.0004

Fix
---

The clock report now reads the cell Liberty from the platform and the SRAM
views from the kit, as sign-off does. On run 51's final database in func
mode it reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk_cfg to clk_core hold, fast (ns)
     - 0.038
     - 0.068
   * - clk_core to clk_cfg hold, fast (ns)
     - 0.803
     - 0.840
   * - clk_cfg to clk_core setup, slow (ns)
     - 1.163
     - 1.319
   * - clk_core to clk_cfg setup, slow (ns)
     - 0.645
     - 0.816
   * - clk_core insertion min / mean / max, slow (ns)
     - 2.677 / 2.865 / 3.281
     - 2.651 / 2.834 / 3.258
   * - clk_core insertion min / mean / max, fast (ns)
     - 1.191 / 1.266 / 1.508
     - 1.174 / 1.247 / 1.493

doc/integration.rst now gives the corrected figures.

The whole report, at three corners in both modes, was then run again by
scripts/clock_report.sh on run 53's final database (byte for byte run
51's) with sign-off's parasitics of run 53. It passed at every corner and
mode, and the shift mode reads the same as the functional one:

.. list-table:: clk_core on the platform's Liberty (ns)
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max
     - Skew
     - Worst network slew
     - clk_cfg to clk_core hold
   * - slow
     - 2.651 / 2.834 / 3.258
     - 0.607
     - 0.471
     - 0.416
   * - typ
     - 1.696 / 1.811 / 2.119
     - 0.422
     - 0.396
     - 0.208
   * - fast
     - 1.174 / 1.247 / 1.493
     - 0.319
     - 0.344
     - 0.068
