Spare cells (runs 76, 78 and 83)
================================

Release 1.4 carries spare cells for metal-only changes (doc/plan.rst,
Spare cells). flow/spares.tcl creates them after the main global placement,
with centres from flow/spare_sites.py, and the floorplan check holds them
on the placed database in CI. Run 76 was the first whole flow with the
stage (from a working copy, stopped by the ECO's GRT-0013 and then finished
with the fix), run 78 the first uninterrupted whole run (3ffcbca), and
runs 83 and 84 whole runs of the release commit (e63d8e5;
run 84 is the release run, with run 83's databases). Runs 76 and 78
placed the same cells: the stage is deterministic and the two placed and
routed databases agree up to the names of the tie nets (below).

Stage log of run 78 (3_3_place_gp.log)::

   spare_sites: 49835 row positions at a step of 10 um
   spare_sites: lattice shifted by 0.67, 0.33 of its pitch: 33 clusters
   spare_sites: 3 register clusters, 8 lane clusters, 41 gate clusters
   [INFO FLW-0246] Placed 1011 spare cells in 52 clusters (1.79% of 56560 logic cells):
     flops 97 clock_gates 11 gates 534 buffers 110 ties 259.
   [INFO FLW-0248] Spliced 97 spare flip-flops into the chains, now 849 to 866 long.

The nine shifts of the lattice gave 33 to 38 lattice clusters. The 41 gate
clusters are those 33 and two in each of the four blocked bands over the
bank column. "ties" counts 245 tie cells and 14 spare antenna diodes.

Spares by type and region
-------------------------

``make spare-table`` on run 83's final database (scripts/check_floorplan.tcl
with PMR_SPARE_TABLE) wrote runs/spare_cells_83.rst; run 78's table was the
same cell for cell. West is the region
west of the bank column and its side halo, column the bank column with its
channels and halos, east the output region.

.. include:: spare_cells_83.rst

Totals: 97 flip-flops (44 needed by the saturation change), 11 clock gates
(1), 534 gates (about 210) and 110 buffers and delay cells (about 45). 26
spare flip-flops lie within 200 um of the register file's or the status
registers' centroid (23 needed) and 40 within 200 um of a lane's centroid
(21 needed).

.. image:: ../doc/images/pmr_spares.png
   :width: 100%

The picture (``make spare-picture``) marks the spare flip-flops and clock
gates in one colour and the other spares in another. The three register
clusters stand at the north-west by the register file and status
registers, the lane clusters by each output lane's registers, two clusters
in each channel window over the bank column, and gate clusters on the
lattice over the rest.

Coverage
--------

On the placed database (3_place.odb, the floorplan check in CI), every one
of 49,899 row positions, 10 um apart, lies within 200 um of a cluster's
flip-flop and of the nearest cell of every type of the gate mix. On the
final database one position, at (875, 304) um beside the west halo of bank
5, lies 200.7 um from the nearest whole cluster::

   FAIL  every one of 49899 row positions (10 um apart) within 200 um of a whole cluster
         (1 not: {(875, 304) at 200.7 um})

The legalizations after the clock tree and the repairs moved spare cells
by a few microns, and the stage's 15 um margin does not cover the cluster's
own width at that point. The item stands in signoff/pending
(own:spare_coverage). Since 4b574b8 the spares are fixed (FIRM) after
detailed placement (flow/detail_place_done.tcl), so that the check of the
placed database holds for the final one, and the floorplan check fails on
a spare cell left PLACED (tests/spares/run.sh). On run 80's placed
database every row position is covered, and on the final databases of
runs 81 and 83 too::

   ok    spare cells fixed (FIRM) after their legalization (0 exceptions)
   ok    every one of 49899 row positions (10 um apart) within 200 um of a whole cluster (0 not: )

(``make spare-table`` on run 83's 6_final.odb; runs/signoff_08_release.rst).

Clock and chains
----------------

The 11 spare clock gates and the 44 flip-flops behind them are gated
branches like any other; the 53 flip-flops of the gate clusters sit on the
register tree. After the tree, clk_core had 392 branches (293 clock gates
and SRAMs) against 398 (283) in run 74, the same RTL without spares, and
the latest branch centre moved from 2.957 ns to 2.970 ns. No spare-only
branch set the alignment's target. The chains hold 849 to 866 flip-flops.

Net names
---------

Run 76 named each tie net as its tie cell. Sign-off's structure check read
the final netlist with Yosys and stopped (``Cannot add cell
`\spare_00_tiehi_0' because a signal with the same name was already
created``), found on run 76's placed database with a trial configuration.
The tie nets take a ``_net`` suffix from commit b3ec9e0, and structure and
equivalence passed on a renamed copy of that database.
