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

  # Move the rest of the repeater after its entries
  # The pin cones leave out the registered ready and the push logic, which
  # the placer can put in the east region, 140 um from the entry enables that
  # they drive (-118 ps at the tree stage of the 900 MHz grade). The rest of
  # the repeater's flops and every gate that feeds only the repeater go to the
  # mean x of its moved flops.
  if {[info exists ::env(REPEATER_CONTROL)] && $::env(REPEATER_CONTROL)} {
    set prefix "g_update\\\[$bank\\\].g_repeater."
    set repeater_flops {}
    set anchor 0.0
    set anchored 0
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} {
        continue
      }
      lappend repeater_flops $inst
      if {[dict exists $moved [$inst getName]]} {
        set anchor [expr {$anchor + [lindex [$inst getLocation] 0]}]
        incr anchored
      }
    }
    set anchor [expr {$anchor / $anchored / $dbu}]
    set candidates [dict create]
    foreach flop $repeater_flops {
      dict set candidates [$flop getName] $flop
      foreach iterm [$flop getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]
            && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
          foreach inst [pin_cone $iterm 4] {
            if {![[$inst getMaster] isSequential]} {
              dict set candidates [$inst getName] $inst
            }
          }
        }
      }
    }

    # Keep only gates whose every sink lies in the repeater
    set changed 1
    while {$changed} {
      set changed 0
      foreach name [dict keys $candidates] {
        set inst [dict get $candidates $name]
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal] && ![dict exists $candidates [[$sink getInst] getName]]} {
              dict unset candidates $name
              set changed 1
              break
            }
          }
          if {![dict exists $candidates $name]} {
            break
          }
        }
      }
    }
    # Put each gate at the mean x of the moved cells that it connects to
    # Stacked at one x, the 360 gates overflowed the spine's routing there.
    set columns [dict create]
    set extra 0
    foreach name [dict keys $candidates] {
      if {[dict exists $moved $name]} {
        continue
      }
      set inst [dict get $candidates $name]
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $moved [$neighbour getName]]} {
            set sum [expr {$sum + [lindex [$neighbour getLocation] 0]}]
            incr count
          }
        }
      }
      set x [expr {$count ? $sum / $count / $dbu : $anchor}]
      set column [expr {round($x / 0.432)}]
      set row [expr {[dict exists $columns $column] ? [dict get $columns $column] : 0}]
      dict set columns $column [expr {$row + 1}]
      set x [expr {0.432 * ($column + int($row / $rows))}]
      if {$half eq "north"} {
        set y [expr {$spine_middle + $row_height * (1 + $row % $rows)}]
      } else {
        set y [expr {$spine_middle - $row_height * (2 + $row % $rows)}]
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      dict set moved $name 1
      incr extra
    }
    puts [format "repeaters: update repeater of u_bank%d, %d more cells moved beside the cells that they connect to, %d columns" \
      $bank $extra [dict size $columns]]
  }
  puts [format "repeaters: update repeater of u_bank%d, %d cells with %d flops moved under its update pins" \
    $bank [dict size $moved] $flops]
}

# Stitch the scan chains by location
source $::env(FLOW_COMMON)/scan_stitch.tcl
