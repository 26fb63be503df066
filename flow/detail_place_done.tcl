# After detailed placement

# Fix the spare cells where legalization put them. Later legalizations
# (the tree, the repairs, the ECO rounds) then place new cells around them,
# so the final database keeps the coverage that the placed one has: in run
# 78 they moved spare cells, and one row position ended 200.7 um from the
# nearest whole cluster against 200 um on the placed block. FIRM also keeps
# a later ECO's legalizer off the spares.
set block [ord::get_db_block]
set fixed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::info FLW 342 "Fixed $fixed spare cells (FIRM) after detailed placement."
