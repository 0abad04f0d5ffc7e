# Route of the ECO nets beside held wiring

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]

# Read the nets to route
set route_nets [dict create]
set list_file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $list_file]] \n] {
  dict set route_nets $name 1
}
close $list_file

# Read the patch rectangles of a wire from its raw data
# The decoder's getRect has no Tcl binding. Opcode 14 is a rectangle, and
# its four offsets sit in it and the next three entries.
proc wire_rects {wire} {
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $rects
}

# List a wire as decoder steps
# Each point and via keeps its junction id, so that branches can be
# encoded again in another database.
set decoder [odb::dbWireDecoder]
set step_names [dict create]
foreach name {PATH JUNCTION POINT POINT_EXT TECH_VIA VIA RECT ITERM BTERM} {
  dict set step_names [set odb::dbWireDecoder_$name] $name
}

proc wire_steps {wire} {
  set decoder $::decoder
  set rects [wire_rects $wire]
  set steps {}
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {![dict exists $::step_names $opcode]} {
      error "eco_route: [[$wire getNet] getName] has wire opcode $opcode, which is not copied"
    }
    switch [dict get $::step_names $opcode] {
      PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      }
      POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      VIA {
        lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      }
      RECT {
        lappend steps [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      }
    }
  }
  return $steps
}

# Turn a routed net into a special net with the same shapes
# The router never rips up or moves special wiring, so every net that is
# not to be routed keeps its wires exactly. Each segment becomes a box
# with a wire shape type, because the router extends a box of type NONE
# by half its width at both ends. The path iterator gives segments and
# vias only, so the patches are added from the decoder steps. The guides
# are set aside, since the router stops on guides of a special net
# (DRT-0218). The pins' access points are dropped, because the router
# renews the access points of routed pins only and would leave the held
# pins with deleted ones.
proc hold_net {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend boxes [list via $via {*}[$shape getViaXY]]
        } else {
          lappend boxes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set origin {}
    foreach step [wire_steps $wire] {
      switch [lindex $step 0] {
        path {
          set layer [[ord::get_db_tech] findLayer [lindex $step 1]]
          set origin {}
        }
        point {
          set origin [lrange $step 2 3]
        }
        rect {
          if {![llength $origin]} {
            error "eco_route: [$net getName] has a patch that does not follow a point"
          }
          lassign $origin x y
          lassign [lrange $step 1 end] x_low y_low x_high y_high
          lappend boxes [list rect $layer [expr {$x + $x_low}] [expr {$y + $y_low}] \
            [expr {$x + $x_high}] [expr {$y + $y_high}]]
        }
        default {
          set origin {}
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set ::held_guides [$net getName] $guides
  $net clearGuides
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
    $iterm clearPrefAccessPoints
  }
  foreach bterm [$net getBTerms] {
    $bterm setSpecial
  }
  if {![llength $boxes]} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    if {[lindex $box 0] eq "via"} {
      lassign $box kind via x y
      odb::dbSBox_create $swire $via $x $y IOWIRE
    } else {
      lassign $box kind layer x_low y_low x_high y_high
      if {($x_high - $x_low) % 2 && ($y_high - $y_low) % 2} {
        error "eco_route: [$net getName] has a box of odd width and length on [$layer getName]"
      }
      odb::dbSBox_create $swire $layer $x_low $y_low $x_high $y_high IOWIRE
    }
  }
}

# Give a held net back to the router, with its guides and without wires
proc release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach record [dict get $::held_guides [$net getName]] {
    lassign $record layer via_layer x_low y_low x_high y_high congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  foreach bterm [$net getBTerms] {
    $bterm clearSpecial
  }
}

# Hold every signal net outside the list
set held 0
set held_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
    continue
  }
  hold_net $net
  incr held
}
puts "eco_route: $held nets held, [dict size $route_nets] to route"

# Route the listed nets
# A pin without an access point (DRT-1231) can stop the router on a held
# net. That net is released without its wires and the route is run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set released {}
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt > 3 || ![llength $pins]} {
    error "eco_route: detailed route failed: $message"
  }
  foreach {line pin_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {![$net isSpecial]} {
      error "eco_route: DRT-1231 on $pin_name of the routed net [$net getName]"
    }
    puts "eco_route: DRT-1231 on $pin_name, net [$net getName] routed again"
    release_net $net
    lappend released [$net getName]
  }
}

# Repair antennas with jumpers alone, since a diode would be a new cell
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
}

# Write the routed nets' wires as decoder steps
set routes [open $::env(ECO_ROUTE_WIRES) w]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco_route: [$net getName] is not routed"
    }
    puts $routes [list [$net getName] 0 0 {}]
    continue
  }
  puts $routes [list [$net getName] [$net hasJumpers] [expr {[$net getName] in $released}] [wire_steps $wire]]
}
close $routes
puts "eco_route: [llength $released] held nets released for pin access"
