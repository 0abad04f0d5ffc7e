# sdu_top steps after global placement

source $::env(TOP_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the east column's update repeaters under their partitions' update pins
# Left to the placer, the repeater's cells spread from the west strip to the
# east edge, and the partition's upd_ready then crossed the die to reach them
# (945.6 ps outside the partition against its 705.6 ps budget in run 11,
# where only the flops were moved and the gates between them and the pins
# stayed where the placer had put them). Every cell on a path between an
# update pin and a repeater flop now goes to the half of the spine that
# faces the partition, at the pin's x, where only the detailed placer moves
# it afterwards. A fence there stops the global placer, which counts the
# spine's soft blockage as fixed area inside the fence (GPL-0305).
proc pin_cone {iterm depth} {
  set cells {}
  set nets [list [$iterm getNet]]
  set output [$iterm isOutputSignal]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$other isOutputSignal] != !$output} {
          continue
        }
        lappend cells $inst
        if {[$master isSequential]} {
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin getNet] ne "NULL" && [$pin isOutputSignal] == $output && ![[$pin getNet] isSpecial]} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

lassign $::floorplan_spine spine_bottom spine_top
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set row_height 0.27
foreach {bank half} {1 north 3 south} {
  set rows [expr {int(($spine_top - $spine_middle) / $row_height) - 2}]
  set moved {}
  set flops 0
  foreach iterm [[$block findInst u_bank$bank] getITerms] {
    if {![string match upd_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set row 0
    foreach inst [pin_cone $iterm 4] {
      if {[dict exists $moved [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        if {[string first "g_update\\\[$bank\\\].g_repeater." [$inst getName]] != 0} {
          continue
        }
        incr flops
      }
      if {$half eq "north"} {
        set y [expr {$spine_middle + $row_height * (1 + $row % $rows)}]
      } else {
        set y [expr {$spine_middle - $row_height * (2 + $row % $rows)}]
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      dict set moved [$inst getName] 1
      incr row
    }
  }
  if {$flops == 0} {
    error "repeaters: no flop of the update repeater of u_bank$bank below its pins"
  }
  puts [format "repeaters: update repeater of u_bank%d, %d cells with %d flops moved under its update pins" \
    $bank [dict size $moved] $flops]
}

# Stitch the scan chains by location
source $::env(FLOW_COMMON)/scan_stitch.tcl
