# sdu_top clock tree procedures

proc um_to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu_to_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre_um {box} {
  list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Add a clock buffer at a point in um, driving a new net NAME_net
# Nets and instances never share a name, because Verilog readers refuse it.
proc add_clock_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_tree: no cell $master_name"
  }
  set core [$block getCoreArea]
  set left [expr {max([$core xMin], min([um_to_dbu $x], [$core xMax] - [$master getWidth]))}]
  set bottom [expr {max([$core yMin], min([um_to_dbu $y], [$core yMax] - [$master getHeight]))}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

# Register clock pins and clock-gate clock pins below a net, through buffers
# and clock gates
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend sinks $iterm
          continue
        }
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Arrival at a pin in ps, midway between early and late, at one corner
proc arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk $corner]} {
    error "clock_tree: no clk arrival at $pin_name"
  }
  sta::time_sta_ui [dict get $arrivals clk $corner]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival_ps {iterms corner} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival_ps [iterm_name $iterm] $corner]}]
  }
  expr {$total / [llength $iterms]}
}

# Internal clock latency of a hardened block, from its view's clock tree arcs
# Each max_clock_tree_path group holds a cell_rise and a cell_fall table,
# and the latency is the mean of all their values.
proc view_latency_ps {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set values {}
  set start 0
  while {[set start [string first max_clock_tree_path $text $start]] >= 0} {
    foreach table {cell_rise cell_fall} {
      set pattern [string map [list TABLE $table] {TABLE\s*\([^\x7b]*\x7b\s*values\s*\(([^)]*)\)}]
      if {![regexp -start $start -indices $pattern $text -> range]} {
        error "clock_tree: $liberty has a clock tree path without $table"
      }
      set list [string range $text {*}$range]
      lappend values {*}[regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $list]
    }
    incr start
  }
  if {![llength $values]} {
    error "clock_tree: $liberty has no clock tree path on its clock pin"
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Put a buffer in front of a clock buffer's input, at the same place
proc pad_clock_input {inst master_name index} {
  set block [ord::get_db_block]
  set net [input_net $inst]
  lassign [$inst getLocation] x y
  set name "[$inst getName]_pad_$index"
  set pad [add_clock_buffer $name $master_name [dbu_to_um $x] [dbu_to_um $y] $net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      $iterm disconnect
      $iterm connect [$block findNet ${name}_net]
    }
  }
  return $pad
}

# Delay a branch until the mean arrival of its sinks reaches the target
# The first pad measures the delay of one stage, and each round then adds
# as many as the remaining delay needs at the last measured step.
proc pad_branch {inst sinks target corner master_name} {
  estimate_parasitics -placement
  set before [mean_arrival_ps $sinks $corner]
  set pads 0
  if {$before >= $target} {
    puts [format "clock_tree: %s at %.1f ps, target %.1f ps, no pad" [$inst getName] $before $target]
    return 0
  }
  set after $before
  set step 20.0
  for {set round 0} {$round < 6 && $target - $after > $step / 2} {incr round} {
    set more [expr {$round == 0 ? 1 : max(1, int(round(($target - $after) / $step)))}]
    set last $after
    for {set count 0} {$count < $more} {incr count} {
      pad_clock_input $inst $master_name [incr pads]
    }
    estimate_parasitics -placement
    set after [mean_arrival_ps $sinks $corner]
    set step [expr {max(2.0, ($after - $last) / $more)}]
  }
  puts [format "clock_tree: %s from %.1f to %.1f ps with %d pads of %.1f ps, target %.1f ps" \
    [$inst getName] $before $after $pads $step $target]
  return $pads
}

# SRAM clock pins below a net, through buffers
proc sram_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend pins $iterm
          continue
        }
        set output [output_iterm [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Split clock leaves that run too far
# A leaf net whose sinks are all register clock pins, and whose driver and
# sinks span more than LIMIT um (width plus height), gives its half of the
# registers farther from the driver, cut at the median along the longer side,
# to a copy of the driving buffer at their centroid. The copy hangs on the
# driver's own input net, so that both halves keep the same number of stages.
# Both nets are checked again. The tree builder leaves such leaves in the
# margin strips, where a few registers lie along a long, thin area.
proc leaf_span_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_um [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc split_long_leaves {limit {dummy_loads keep}} {
  set block [ord::get_db_block]
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  set splits 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver NULL
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {$dummy_loads eq "skip" && [dummy_load [$iterm getInst]]} {
          continue
        }
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
          set leaf 0
        }
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL" || !$leaf || [llength $sinks] < 2} {
      continue
    }
    set parent [input_net [$driver getInst]]
    if {$parent eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set span [leaf_span_um $net]
    if {$span <= $limit} {
      continue
    }
    # Cut along the longer side at the median, and move the far half
    lassign [centre_um [[$driver getInst] getBBox]] driver_x driver_y
    set points {}
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [centre_um [[$iterm getInst] getBBox]] x y
      lappend points [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]
    set driver_coordinate [expr {$axis == 1 ? $driver_x : $driver_y}]
    set middle [lindex $points $half $axis]
    set far [expr {$driver_coordinate < $middle ? $high : $low}]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $far {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set name "[$net getName]_split"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set name "${name}_$splits"
    add_clock_buffer $name [[[$driver getInst] getMaster] getName] [expr {$sum_x / [llength $far]}] \
      [expr {$sum_y / [llength $far]}] $parent
    set new_net [$block findNet ${name}_net]
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    puts [format "clock_tree: leaf %s spans %.1f um, %d of %d registers to %s" \
      [$net getName] $span [llength $far] [llength $sinks] $name]
    incr splits
    lappend queue $net $new_net
    lappend ::split_nets [$net getName] ${name}_net
  }
  puts "clock_tree: $splits long leaves split"
  return $splits
}

# A load that the tree builder added to even out a net, whose output drives nothing
proc dummy_load {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Move registers that hang far out on a tree net to the nearest leaf below it
# The tree builder can leave a register on a net that feeds leaf buffers, at
# the end of a long wire, where its clock slew is the trunk's far-end slew.
proc move_registers_off_trunks {limit} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set output [output_iterm [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend buffers [$iterm getInst]
        }
      } elseif {[$iterm isInputSignal] && [$master isSequential]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $buffers] || ![llength $registers]} {
      continue
    }
    lassign [centre_um [[$driver getInst] getBBox]] driver_x driver_y
    foreach iterm $registers {
      lassign [centre_um [[$iterm getInst] getBBox]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        continue
      }
      set nearest NULL
      set best 1e9
      foreach buffer $buffers {
        lassign [centre_um [$buffer getBBox]] buffer_x buffer_y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $buffer
        }
      }
      set leaf [[output_iterm $nearest] getNet]
      $iterm disconnect
      $iterm connect $leaf
      lappend ::split_nets [$net getName] [$leaf getName]
      puts [format "clock_tree: %s from %s to %s, %.1f um from the leaf buffer" \
        [[$iterm getInst] getName] [$net getName] [$leaf getName] $best]
      incr moved
    }
  }
  puts "clock_tree: $moved registers moved off tree nets"
  return $moved
}
