# sdu_top steps after global placement

source $::env(TOP_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the east column's update repeaters under their partitions' update pins
# Left to the placer, the 125 cells of each repeater spread from the west
# strip to the east edge, and the partition's upd_ready then crossed the die
# to reach them (836 ps outside the partition against its 706 ps budget).
# Each repeater goes to the half of the spine that faces its partition,
# across the span of the partition's update pins, where only the detailed
# placer moves it afterwards. A fence there stops the global placer, which
# counts the spine's soft blockage as fixed area inside the fence (GPL-0305).
lassign $::floorplan_spine spine_bottom spine_top
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set row_height 0.27
foreach {bank half} {1 north 3 south} {
  set pins_x {}
  foreach iterm [[$block findInst u_bank$bank] getITerms] {
    if {[string match upd_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend pins_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    }
  }
  if {![llength $pins_x]} {
    error "repeaters: u_bank$bank has no update pins"
  }
  set x0 [tcl::mathfunc::min {*}$pins_x]
  set x1 [tcl::mathfunc::max {*}$pins_x]
  if {$half eq "north"} {
    set y0 [expr {$spine_middle + $row_height}]
    set y1 [expr {$spine_top - $row_height}]
  } else {
    set y0 [expr {$spine_bottom + $row_height}]
    set y1 [expr {$spine_middle - $row_height}]
  }

  # Keep the placer's order along x
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first "g_update\\\[$bank\\\].g_repeater." [$inst getName]] == 0} {
      lappend cells [list $inst [lindex [$inst getLocation] 0]]
    }
  }
  if {![llength $cells]} {
    error "repeaters: no cells of the update repeater of u_bank$bank"
  }
  set cells [lsort -integer -index 1 $cells]

  # Spread them in columns over the box
  set rows [expr {int(($y1 - $y0) / $row_height)}]
  set columns [expr {([llength $cells] + $rows - 1) / $rows}]
  set index 0
  foreach cell $cells {
    set column [expr {$index / $rows}]
    set row [expr {$index % $rows}]
    set x [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $columns}]
    set y [expr {$y0 + $row_height * $row}]
    [lindex $cell 0] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr index
  }
  puts [format "repeaters: update repeater of u_bank%d, %d cells, moved into %.3f %.3f %.3f %.3f" \
    $bank [llength $cells] $x0 $y0 $x1 $y1]
}

# Stitch the scan chains by location
source $::env(FLOW_COMMON)/scan_stitch.tcl
