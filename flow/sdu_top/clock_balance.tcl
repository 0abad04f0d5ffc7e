# sdu_top clock balance on the extracted parasitics

source $::env(SIGNOFF_SDC_HELPER)
source $::env(TOP_FLOW)/clock_tree.tcl
set block [ord::get_db_block]
set pad_cell $::env(CLOCK_PAD_BUFFER)

# Late arrival at a pin in ps, at one corner
# The skew across both levels is measured on late arrivals at SS, and the
# top's long branches are derated further than the partitions' short feeds,
# so the branches are balanced on late arrivals, not on the midway ones.
proc late_arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set late {}
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 0] eq "clk" && [lindex $key 1] eq $corner} {
      lappend late $seconds
    }
  }
  if {![llength $late]} {
    error "clock_balance: no late clk arrival at $pin_name"
  }
  sta::time_sta_ui [tcl::mathfunc::max {*}$late]
}

# Mean late arrival over at most 200 sinks, taken at an even stride
proc mean_late_ps {iterms corner} {
  set stride [expr {max(1, [llength $iterms] / 200)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $iterms]} {incr index $stride} {
    set total [expr {$total + [late_arrival_ps [iterm_name [lindex $iterms $index]] $corner]}]
    incr count
  }
  expr {$total / $count}
}

# Pads of a branch, the last one driving its buffer
proc branch_pads {inst} {
  set pads {}
  set driver [net_driver [input_net $inst]]
  while {$driver ne "NULL" && [string match "[$inst getName]_pad_*" [$driver getName]]} {
    set pads [linsert $pads 0 $driver]
    set driver [net_driver [input_net $driver]]
  }
  return $pads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Take out the pad next to a branch buffer
proc remove_pad {inst} {
  set pad [lindex [branch_pads $inst] end]
  set output [[output_iterm $pad] getNet]
  set input [input_net $pad]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $output} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  lappend ::balance_nets [$input getName]
}

# Put one more pad in front of a branch buffer
proc add_pad {inst} {
  set pads [branch_pads $inst]
  set index [expr {[llength $pads] + 1}]
  while {[[ord::get_db_block] findInst "[$inst getName]_pad_$index"] ne "NULL"} {
    incr index
  }
  set pad [pad_clock_input $inst $::env(CLOCK_PAD_BUFFER) $index]
  lappend ::balance_nets [[input_net $pad] getName] [[input_net $inst] getName]
}

# Move a branch to its target, one pad at a time, while that brings it nearer
# The first pad of a branch sits on the net that the branch shares with its
# siblings, and a net whose pins change loses its extracted parasitics in this
# session. A trial pad on clk_bank_east that was taken out again left the
# spine net without wire and made the east partitions' clock pins read 22.6 ps
# early for the rest of the session. A branch therefore keeps the pads it was
# built with down to the first, and one built without pads stays so.
proc balance_branch {inst sinks target corner {measure mean_late_ps}} {
  set before [$measure $sinks $corner]
  set now $before
  set moves 0
  if {![llength [branch_pads $inst]]} {
    puts [format "clock_balance: %s at %.1f ps at %s, target %.1f ps, built without pads and left so" \
      [$inst getName] $now $corner $target]
    return $now
  }
  while {$moves < 12} {
    if {$now > $target} {
      if {[llength [branch_pads $inst]] <= 1} {
        break
      }
      remove_pad $inst
      set undo add_pad
    } else {
      add_pad $inst
      set undo remove_pad
    }
    set next [$measure $sinks $corner]
    puts [format "clock_balance: %s with one pad %s, %.1f ps" [$inst getName] [expr {$undo eq "add_pad" ? "less" : "more"}] $next]
    if {abs($next - $target) >= abs($now - $target)} {
      $undo $inst
      break
    }
    set now $next
    incr moves
  }

  # Trim with the drive of the last pad
  set pads [branch_pads $inst]
  if {[llength $pads]} {
    set pad [lindex $pads end]
    set best [[$pad getMaster] getName]
    set best_error [expr {abs($now - $target)}]
    foreach name $::env(CLOCK_TRIM_BUFFERS) {
      $pad swapMaster [[ord::get_db] findMaster $name]
      set trial [$measure $sinks $corner]
      if {abs($trial - $target) < $best_error} {
        set best $name
        set best_error [expr {abs($trial - $target)}]
        set now $trial
      }
    }
    $pad swapMaster [[ord::get_db] findMaster $best]
    lappend ::balance_nets [[input_net $pad] getName] [[[output_iterm $pad] getNet] getName]
  }
  puts [format "clock_balance: %s from %.1f to %.1f ps at %s, target %.1f ps, %d pads now" \
    [$inst getName] $before $now $corner $target [llength [branch_pads $inst]]]
  return $now
}

set ::balance_nets {}
set latency [view_latency_ps $::env(TOP_BANK_LIB_SLOW)]

# Collect the partition pins of each pair and the sinks of each top branch
foreach side {west east} {
  set pins($side) {}
  foreach iterm [[$block findNet clk_bank_${side}_net] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sdu_bank"} {
      lappend pins($side) $iterm
    }
  }
}
set taps {}
foreach tap {clk_crossbar clk_spine clk_east clk_gates clk_south clk_north} {
  if {[$block findInst $tap] ne "NULL"} {
    lappend taps $tap
    set sinks($tap) [clock_sinks_below [$block findNet ${tap}_net]]
  }
}
foreach side {west east} {
  puts [format "clock_balance: %s partitions at %.1f ps slow, registers about %.1f ps" $side \
    [mean_late_ps $pins($side) slow] [expr {[mean_late_ps $pins($side) slow] + $latency}]]
}
foreach tap $taps {
  puts [format "clock_balance: %s, %d registers at %.1f ps slow" $tap [llength $sinks($tap)] [mean_late_ps $sinks($tap) slow]]
}

# Find the common target
# A branch that has too few pads to come down to the partitions sets the
# target for the rest, and the partition pairs are then padded up to it.
set target [expr {max([mean_late_ps $pins(west) slow], [mean_late_ps $pins(east) slow]) + $latency}]
foreach tap $taps {
  if {$tap in $::env(CLOCK_BALANCE_FAST)} {
    continue
  }
  set offset [dict get $::env(CLOCK_BALANCE_OFFSETS) $tap]
  set floor [expr {[mean_late_ps $sinks($tap) slow] - 17.0 * [llength [branch_pads [$block findInst $tap]]] - $offset}]
  set target [expr {max($target, $floor)}]
}
puts [format "clock_balance: register target %.1f ps late at slow" $target]

# Bring both partition pairs and every top branch to it
# The margins' fire registers capture the partitions' fire outputs, whose
# hold side binds at FF, so they are balanced at the fast corner against the
# partitions' registers there.
foreach side {west east} {
  balance_branch [$block findInst clk_bank_$side] $pins($side) [expr {$target - $latency}] slow
}
set fast_latency [view_latency_ps $::env(TOP_BANK_LIB_FAST)]
set fast_target [expr {([mean_late_ps $pins(west) fast] + [mean_late_ps $pins(east) fast]) / 2 + $fast_latency}]
puts [format "clock_balance: partition registers about %.1f ps late at fast" $fast_target]
foreach tap $taps {
  set offset [dict get $::env(CLOCK_BALANCE_OFFSETS) $tap]
  if {$tap in $::env(CLOCK_BALANCE_FAST)} {
    balance_branch [$block findInst $tap] $sinks($tap) [expr {$fast_target + $offset}] fast
  } else {
    balance_branch [$block findInst $tap] $sinks($tap) [expr {$target + $offset}] slow
  }
}

# Keep the SRAMs the set time ahead of the registers at SS
# Set at FF, the lead grew to about 50 ps at SS (run 13), and the SRAM pins
# then set the skew across both levels.
set sram_target [expr {$target - $::env(MACRO_CLOCK_EARLY_SLOW)}]
balance_branch [$block findInst clk_srams] [sram_clock_pins [$block findNet clk_srams_net]] $sram_target slow
puts "clock_balance: [llength [lsort -unique $::balance_nets]] clock nets changed"
