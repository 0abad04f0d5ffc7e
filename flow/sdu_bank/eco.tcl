# Over-count detection on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
set block [ord::get_db_block]

# Record every cell with its master, place and orientation
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

set cells_before [cell_record]
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}

# Hold every cell in place, fill included
# No cell is added, so the fill is kept instead of being removed and placed
# again, and the base layers stay exactly as frozen.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Set the routing layers as the frozen flow did
source $::env(FASTROUTE_TCL)
set_routing_layers -clock $::env(CLOCK_LAYERS)

global_route -start_incremental

# Find registers by their names
# Synthesis appends the flop kind to a register's name, and the database
# escapes its brackets, so names are compared without the backslashes.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ {}} [$inst getName]] $inst
  }
}

proc find_registers {pattern count} {
  set found {}
  dict for {name inst} $::registers {
    if {[regexp "^$pattern\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "eco: $count registers expected for $pattern, [llength $found] found"
  }
  return $found
}

# Return the inverted value of a register, which every kit flop here gives on QN
proc inverted_output {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$inst findITerm Q] ne "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no QN output alone"
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName] drives no net"
  }
  return $net
}

proc register_inverted {pattern} {
  return [inverted_output [lindex [find_registers $pattern 1] 0]]
}

# Start registers of the change
set payload_n {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend payload_n [register_inverted "u_coalesce/merge_payload\\\[$bit\\\]\\\$.*"]
}
set bypass_n [register_inverted {u_coalesce/merge_bypass\$.*}]
set update_n [register_inverted {u_coalesce/merge_update\$.*}]
set error_n [register_inverted {u_coalesce/merge_error\$.*}]
set word_state_n [list [register_inverted {u_coalesce/merge_word\[53\]\$.*}] \
  [register_inverted {u_coalesce/merge_word\[54\]\$.*}]]

# Find the F register's state bits, which synthesis may name after the response
set retire_state {}
set retire_state_n {}
foreach bit {53 54} {
  set flop [lindex [find_registers "u_coalesce/(retire_result|response_fields)\\\[$bit\\\]\\\$.*" 1] 0]
  lappend retire_state $flop
  lappend retire_state_n [inverted_output $flop]
}

# Collect the spare gates beside the merge logic
set spare_low [$block findNet u_coalesce_merge_spare_low]
if {$spare_low eq "NULL"} {
  error "eco: no net u_coalesce_merge_spare_low"
}
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^u_coalesce_merge_spare_[a-z0-9]+_([0-9]+)$} [$inst getName] -> index]} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $spare_low} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    lappend spares [list $index $inst]
  }
}
set spares [lmap entry [lsort -integer -index 0 $spares] {lindex $entry 1}]
puts "eco: [llength $spares] free spare gates beside the merge logic"

set touched [dict create]
set spare_count [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Connect a free spare gate of a kind to the nets given, in pin order
# The gate nearest to the drivers of its inputs is taken, or to the cell
# given.
proc spare_gate {kind inputs name {near ""}} {
  set points {}
  if {$near ne ""} {
    lappend points [$near getLocation]
  } else {
    foreach net $inputs {
      set point [driver_location $net]
      if {$point ne ""} {
        lappend points $point
      }
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / double([llength $points])}]
    set y [expr {$y + [lindex $point 1] / double([llength $points])}]
  }
  set best ""
  set best_distance 0
  foreach inst $::spares {
    if {![string match "${kind}_*" [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind for $name"
  }
  set ::spares [lsearch -all -inline -not -exact $::spares $best]
  dict incr ::spare_count $kind

  set pins [dict get {INVx2 {A} BUFx2 {A} NAND2x1 {A B} NOR2x1 {A B} AND2x2 {A B} OR2x2 {A B}
    AOI22x1 {A1 A2 B1 B2} OAI22x1 {A1 A2 B1 B2}} $kind]
  if {[llength $pins] != [llength $inputs]} {
    error "eco: $kind takes [llength $pins] inputs, [llength $inputs] given for $name"
  }
  # Lift dont_touch while the pins are wired, since odb refuses to connect a
  # dont_touch cell (ODB-0369)
  set output [odb::dbNet_create [ord::get_db_block] $name]
  $best setDoNotTouch 0
  foreach pin $pins net $inputs {
    set iterm [$best findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  [$best findITerm Y] connect $output
  $best setDoNotTouch 1
  touch $::spare_low
  touch $output
  puts "eco: [$best getName] ([[$best getMaster] getName]) drives $name"
  return $output
}

# Move one sink pin to another net
proc move_sink {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$old getName] to [$net getName]"
}

# Build the increment test: zero when every increment bit is zero
# The payload flops give inverted bits, so the tree is an AND of them.
set pair_nonzero {}
for {set pair 0} {$pair < 10} {incr pair} {
  set low [lindex $payload_n [expr {2 * $pair}]]
  set high [lindex $payload_n [expr {2 * $pair + 1}]]
  if {$pair < 6} {
    lappend pair_nonzero [spare_gate NAND2x1 [list $low $high] u_coalesce/increment_pair_$pair]
  } else {
    # Use an OAI22 as a two-input NAND, each input on two pins
    lappend pair_nonzero [spare_gate OAI22x1 [list $low $low $high $high] u_coalesce/increment_pair_$pair]
  }
}
set quad_zero {}
for {set quad 0} {$quad < 5} {incr quad} {
  lappend quad_zero [spare_gate NOR2x1 [lrange $pair_nonzero [expr {2 * $quad}] [expr {2 * $quad + 1}]] \
    u_coalesce/increment_quad_$quad]
}

# Use each AOI22 as a two-input NAND, both inputs on both products
set octet_nonzero {}
for {set octet 0} {$octet < 2} {incr octet} {
  set first [lindex $quad_zero [expr {2 * $octet}]]
  set second [lindex $quad_zero [expr {2 * $octet + 1}]]
  lappend octet_nonzero [spare_gate AOI22x1 [list $first $second $first $second] u_coalesce/increment_octet_$octet]
}
set high_zero [spare_gate NOR2x1 $octet_nonzero u_coalesce/increment_low16_zero]
set increment_zero [spare_gate AND2x2 [list $high_zero [lindex $quad_zero 4]] u_coalesce/increment_zero]

# Select the current state as the settings are selected
set bypass [spare_gate INVx2 [list $bypass_n] u_coalesce/state_bypass]
set bypass_copy_n [spare_gate INVx2 [list $bypass] u_coalesce/state_bypass_n]
set state_1 [spare_gate AOI22x1 [list $bypass [lindex $retire_state_n 1] $bypass_copy_n [lindex $word_state_n 1]] \
  u_coalesce/current_state_1]
set state_0 [spare_gate AOI22x1 [list $bypass [lindex $retire_state_n 0] $bypass_copy_n [lindex $word_state_n 0]] \
  u_coalesce/current_state_0]

# Detect the over-count: an update of a fired counter by a non-zero increment
set update_not_state_0 [spare_gate NOR2x1 [list $update_n $state_0] u_coalesce/overcount_update]
set update_fired_n [spare_gate NAND2x1 [list $update_not_state_0 $state_1] u_coalesce/overcount_fired_n]
set overcount [spare_gate NOR2x1 [list $update_fired_n $increment_zero] u_coalesce/overcount]
set overcount_n [spare_gate OR2x2 [list $update_fired_n $increment_zero] u_coalesce/overcount_n]

# Form the error fire in both polarities
set error_fire [spare_gate NAND2x1 [list $error_n $overcount_n] u_coalesce/error_fire]
set error_fire_n [spare_gate AND2x2 [list $error_n $overcount_n] u_coalesce/error_fire_n]

# Poison the entry: force both state bits of the F register's input
foreach flop $retire_state bit {53 54} {
  set d_pin [$flop findITerm D]
  set result [$d_pin getNet]
  set poisoned [spare_gate OR2x2 [list $result $overcount] u_coalesce/result_state_$bit $flop]
  move_sink $d_pin $poisoned
}

# Follow a net through inverters and buffers to the gates that read it
# Returns pairs of sink pin and inversion (1 where the pin sees the net inverted).
proc logic_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] && [regexp {^(INV|BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
        lappend sinks {*}[logic_sinks $output $flip]
      }
      continue
    }
    lappend sinks [list $iterm $inverted]
  }
  return $sinks
}

# Give the fire and its class the error fire in place of the uncorrectable flag
# Inside the merge stage the flag feeds only the fire and the class. Its
# code bit leaves for the fire FIFO unchanged.
set error_moves 0
foreach sink [logic_sinks $error_n 1] {
  lassign $sink iterm inverted
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || ![string match u_coalesce/* [$inst getName]]} {
    continue
  }
  if {[string match u_coalesce_merge_spare_* [$inst getName]]} {
    continue
  }
  move_sink $iterm [expr {$inverted ? $error_fire_n : $error_fire}]
  incr error_moves
}
if {$error_moves == 0} {
  error "eco: the uncorrectable flag reaches no fire or class gate"
}

# Find code bit 1: the tied net behind the kept flops of the fire FIFO
proc tied_source {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} {
    return [list $net 0]
  }
  if {[regexp {^(INV|BUF|HB)} $master]} {
    set input [[$inst findITerm A] getNet]
    lassign [tied_source $input] source inversions
    return [list $source [expr {$inversions + [string match INV* $master]}]]
  }
  error "eco: [$net getName] is driven by $master, not by a tied chain"
}

set code_high_flops [find_registers {u_fire_output/g_slot\[[0-9]+\]\.u_code_high\.u_flop} 8]
lappend code_high_flops {*}[find_registers {u_fire_output/u_port_code_high\.u_flop} 1]
set code_net ""
foreach flop [lrange $code_high_flops 0 7] {
  lassign [tied_source [[$flop findITerm D] getNet]] source inversions
  if {$inversions % 2 != 1} {
    error "eco: [$flop getName] does not take code bit 1 inverted"
  }
  if {$code_net ne "" && $source ne $code_net} {
    error "eco: the kept slot flops take code bit 1 from different nets"
  }
  set code_net $source
}

# Check that the port flop reads the same net within a few gates
proc reaches {iterm target depth} {
  set net [[[$iterm getInst] findITerm Y] getNet]
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    if {[$sink getInst] eq $target} {
      return 1
    }
    if {![[[$sink getInst] getMaster] isSequential] && [reaches $sink $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set code_sinks {}
foreach iterm [$code_net getITerms] {
  if {[$iterm isInputSignal] && [string match u_fire_output/* [[$iterm getInst] getName]]} {
    lappend code_sinks $iterm
  }
}
set port_flop [lindex $code_high_flops 8]
if {![llength [lmap iterm $code_sinks {if {[reaches $iterm $port_flop 3]} {set iterm} else continue}]]} {
  error "eco: the port's kept flop does not read [$code_net getName]"
}

# Drive code bit 1 with the over-count through a buffer of its own, because
# the fire FIFO lies far from the merge logic
set code_high [spare_gate BUFx2 [list $overcount] u_coalesce/fire_code_high]
foreach iterm $code_sinks {
  move_sink $iterm $code_high
}

# Report the change
dict for {kind count} $spare_count {
  puts "eco: $count spare $kind used"
}
puts "eco: [dict size $touched] nets touched, [llength $spares] spare gates left"

# Unroute every touched net
foreach name [lsort [dict keys $touched]] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route the touched nets in a session of their own
# The router rips up and changes the wires of untouched neighbours while it
# repairs violations, even when they are FIXED or dont_touch. The other
# session holds every untouched net as special wiring, which the router
# leaves alone, and only the touched nets' new wires are copied back here.
set ::env(ECO_ROUTE_DB) $::env(OBJECTS_DIR)/6_eco_route.odb
set ::env(ECO_ROUTE_NETS) $::env(OBJECTS_DIR)/6_eco_route_nets.txt
set ::env(ECO_ROUTE_WIRES) $::env(OBJECTS_DIR)/6_eco_route_wires.txt
write_db $::env(ECO_ROUTE_DB)
set list_file [open $::env(ECO_ROUTE_NETS) w]
puts $list_file [join [lsort [dict keys $touched]] \n]
close $list_file
exec {*}$::env(OPENROAD_CMD) -no_splash $::env(BANK_FLOW)/eco_route.tcl >@ stdout 2>@ stderr

# Copy the new wires into the touched nets
# A net that the other session released for pin access is counted as
# touched, and its frozen wire is replaced too.
set tech [[ord::get_db] getTech]
set rerouted_extra {}
set encoder [odb::dbWireEncoder]
set routes [open $::env(ECO_ROUTE_WIRES)]
while {[gets $routes line] >= 0} {
  lassign $line name jumpers released steps
  set net [$block findNet $name]
  if {$released} {
    lappend rerouted_extra $name
    touch $net
  }
  if {![dict exists $touched $name]} {
    error "eco: the route session returned $name, which was not touched"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $steps]} {
    continue
  }
  set junctions [dict create]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $values layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $values junction type
        $encoder newPath [dict get $junctions $junction] $type
      }
      point {
        dict set junctions [lindex $values 0] [$encoder addPoint {*}[lrange $values 1 end]]
      }
      tech_via {
        lassign $values junction via
        dict set junctions $junction [$encoder addTechVia [$tech findVia $via]]
      }
      via {
        lassign $values junction via
        if {[$block findVia $via] eq "NULL"} {
          error "eco: via $via of $name is not in the database"
        }
        dict set junctions $junction [$encoder addVia [$block findVia $via]]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        lassign $values inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $values 0]]
      }
    }
  }
  $encoder end
  $net setJumpers $jumpers
}
close $routes

# Check that every touched net with two pins or more is routed
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: $name came back without a wire"
  }
}

# Check the new wires against their neighbours
# The route session saw the untouched nets only as special wiring, so the
# router's rule check runs again here over the touched nets' extent. A
# marker between a touched net and any other object stops the change.
# Markers within one net are left out, because that session checked each
# touched net against itself in full, while a single check reports false
# ones of that kind where its tiles cut a wire.
set extent {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![llength $extent]} {
        set extent [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      lassign $extent x_low y_low x_high y_high
      set extent [list [expr {min($x_low, [$shape xMin])}] [expr {min($y_low, [$shape yMin])}] \
        [expr {max($x_high, [$shape xMax])}] [expr {max($y_high, [$shape yMax])}]]
    }
  }
}
set check_file $::env(REPORTS_DIR)/6_eco_check_drc.rpt
drt::check_drc -box $extent -output_file $check_file -marker_name eco_check
odb::dbMarkerCategory_destroy [$block findMarkerCategory eco_check]
set touched_names [lmap name [dict keys $touched] {string map {\\ {}} $name}]
set check_report [open $check_file]
set markers 0
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $check_report]] {
  set sources [lsort -unique [lmap source $sources {string map {\\ {}} [regsub {^net:} $source {}]}]]
  if {[llength $sources] < 2} {
    continue
  }
  foreach source $sources {
    if {$source in $touched_names} {
      incr markers
      break
    }
  }
}
close $check_report
puts "eco: $markers rule markers between touched nets and others in [join $extent { }]"
if {$markers} {
  error "eco: the new wires break rules against their neighbours, see $check_file"
}

# Check the antennas of the whole partition
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# Connect the supplies
global_connect

# Give every cell its frozen status again
foreach inst [$block getInsts] {
  if {[dict exists $status_before [$inst getName]]} {
    $inst setPlacementStatus [dict get $status_before [$inst getName]]
  }
}
check_placement -verbose

# Compare the cells with the frozen database
set cells_after [cell_record]
set added 0
set moved 0
set removed 0
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts "eco: cell added: $name [lindex $entry 0]"
    incr added
  } elseif {[dict get $cells_before $name] ne $entry} {
    puts "eco: cell moved or changed: $name [dict get $cells_before $name] -> $entry"
    incr moved
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts "eco: cell removed: $name [lindex $entry 0]"
    incr removed
  }
}
puts "eco: cells added $added, moved $moved, removed $removed"
puts "eco: nets rerouted [dict size $touched] ([llength $rerouted_extra] for pin access)"
if {$added || $moved || $removed} {
  error "eco: the base layers changed"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
