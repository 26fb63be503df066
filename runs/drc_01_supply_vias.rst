Supply vias at the bank column's edge
=====================================

Run 21 applied flow/pdn_clean.tcl (commit 71a0c01) to run 19's routed
database (6_1_fill.odb), wrote the final report and GDS again, and ran
``signoff run signoff/pmr.toml --only drc,grid,lvs,antenna,routing,macros``
on it (8 threads).

The script removed 19 supply shapes: nine Metal5-to-TopMetal1 vias of row
rails' stacks that overlapped the via arrays of the SRAMs' Metal5 straps
under the VSS TopMetal1 strap at x = 1,741.2 to 1,745.2 um, and two stacks
(a Metal5 pad and four vias each) whose pad sat 0.12 um below a strap.

::

   PASS  grid         7 of 7 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  macros       11 of 11 items passed, 67 s
   PASS  routing      6 of 6 items passed, 405 s
   PASS  lvs          11 of 11 items passed, 723 s
   PASS  drc          3 of 3 items passed, 1997 s

Run 19 had 7 DRC violations there (M5.b, TV1.a, TV1.b) and run 20, with
only the overlapping vias removed, 2 (M5.b). The current flow runs the
script right after the power grid (POST_PDN_TCL; 9 shapes at that stage in
CI, where no Metal5 pad crowds a strap yet) and again at the end of the ECO.
The other checks were not run on this database; its timing is run 19's.
