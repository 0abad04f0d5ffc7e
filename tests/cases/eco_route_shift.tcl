# Wire shift for the partition ECO's rule check

# Shift the longest new wire by one M2 track in x and y
# Appended to a copy of the route session, after the wires are written, so
# that the wire copied back into the ECO database overlaps its neighbours.
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set wires_file [open $::env(ECO_ROUTE_WIRES)]
set wire_lines [split [string trim [read $wires_file]] \n]
close $wires_file

set longest 0
for {set index 1} {$index < [llength $wire_lines]} {incr index} {
  if {[llength [lindex $wire_lines $index 3]] > [llength [lindex $wire_lines $longest 3]]} {
    set longest $index
  }
}

set shifted_steps {}
foreach step [lindex $wire_lines $longest 3] {
  if {[lindex $step 0] eq "point"} {
    lset step 2 [expr {[lindex $step 2] + $pitch}]
    lset step 3 [expr {[lindex $step 3] + $pitch}]
  }
  lappend shifted_steps $step
}
lset wire_lines $longest 3 $shifted_steps

set wires_file [open $::env(ECO_ROUTE_WIRES) w]
puts $wires_file [join $wire_lines \n]
close $wires_file
puts "eco_route_shift: [lindex $wire_lines $longest 0] shifted by $pitch database units in x and y"
