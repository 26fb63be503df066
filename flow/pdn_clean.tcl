# Remove supply vias that collide on TopVia1
#
# With the outline fixed at RTL freeze, a VSS strap on TopMetal1 (1741.2 to
# 1745.2 um) straddles the east edge of the bank column (1741.6 um). There a
# standard-cell row's rail, beside the macro, climbs to TopMetal1 through a
# via stack whose top via (Metal5 to TopMetal1) overlaps the via array of
# an SRAM's Metal5 strap to the same TopMetal1 strap. The two arrays' cuts
# broke TV1.a and TV1.b, and the stack's Metal5 pad stuck out of the strap
# (M5.b), at six places (runs/signoff_01_first.rst). Where two supply vias
# of one net from Metal5 overlap, the smaller goes; and a stack's Metal5
# pad that stays closer to a strap than Metal5's spacing goes with the vias
# under it (M5.b remained at two such pads in run 20). The rail keeps its
# other stacks along the row.
#
# Sourced after the power grid (POST_PDN_TCL) and at the end of the ECO;
# with PMR_PDN_CLEAN_DB set it loads, cleans and writes that database.

proc pmr_pdn_clean {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {10 * $dbu}]
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 180 "Supply net $net_name is missing."
    }
    # Vias from Metal5, in buckets of 10 um
    array unset grid
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set bottom [[[$box getTechVia] getBottomLayer] getName]
        } else {
          set bottom [[$via getBottomLayer] getName]
        }
        if {$bottom ne "Metal5"} continue
        lappend vias $box
        for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
          for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
            lappend grid($bx,$by) $box
          }
        }
      }
    }
    # The smaller of two overlapping vias goes
    set doomed [dict create]
    foreach box $vias {
      set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
          foreach other $grid($bx,$by) {
            if {$other eq $box} continue
            if {[$other xMin] >= [$box xMax] || [$other xMax] <= [$box xMin]
                || [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
            set other_area [expr {double([$other xMax] - [$other xMin]) * ([$other yMax] - [$other yMin])}]
            if {$area < $other_area} { dict set doomed $box 1 }
          }
        }
      }
    }
    foreach box [dict keys $doomed] {
      odb::dbSBox_destroy $box
      incr removed
    }

    # A stack's Metal5 pad closer to a strap than Metal5's spacing (M5.b,
    # 0.21 um) goes with the vias under it: the rail keeps its other
    # stacks along the row
    set spacing [expr {int(0.21 * $dbu)}]
    set straps {}
    set pads {}
    set stack_vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend stack_vias $box
          continue
        }
        if {[[$box getTechLayer] getName] ne "Metal5"} continue
        set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
        if {$area >= 2.0} { lappend straps $box } else { lappend pads $box }
      }
    }
    foreach pad $pads {
      set close 0
      foreach strap $straps {
        set dx [expr {max(0, max([$pad xMin], [$strap xMin]) - min([$pad xMax], [$strap xMax]))}]
        set dy [expr {max(0, max([$pad yMin], [$strap yMin]) - min([$pad yMax], [$strap yMax]))}]
        set gap [expr {max($dx, $dy)}]
        if {$gap > 0 && $gap < $spacing} { set close 1; break }
      }
      if {!$close} continue
      foreach via $stack_vias {
        if {[$via xMin] >= [$pad xMin] && [$via xMax] <= [$pad xMax]
            && [$via yMin] >= [$pad yMin] && [$via yMax] <= [$pad yMax]} {
          odb::dbSBox_destroy $via
          incr removed
        }
      }
      odb::dbSBox_destroy $pad
      incr removed
    }
  }
  utl::info FLW 181 "Removed $removed supply shapes: vias from Metal5 that overlapped a larger one, and stacks too close to a Metal5 strap."
  return $removed
}

if {[info exists ::env(PMR_PDN_CLEAN_DB)] && $::env(PMR_PDN_CLEAN_DB) ne ""} {
  read_db $::env(PMR_PDN_CLEAN_DB)
  pmr_pdn_clean
  write_db $::env(PMR_PDN_CLEAN_DB)
} else {
  pmr_pdn_clean
}
