# Partition port budgets in flat timing

# Each partition port of each copy is timed flat and split at the pin. The
# part outside the partition is, with M the mean clock arrival at that copy's
# registers (each register's latency midway between early and late, as the
# budgets count it), T the period and U the clock uncertainty:
#   input, setup side:   latest arrival at the pin - M
#   input, hold side:    earliest arrival at the pin - M
#   output, setup side:  T + M - U(setup) - required time at the pin, which is
#                        the delay from the pin to the capturing register plus
#                        its setup time, less that register's clock arrival
#                        beyond M
#   output, hold side:   M + U(hold) - hold required time at the pin
# The setup side must stay within the budget's maximum and the hold side at or
# above its minimum. The pin is taken on whichever side of it gives the worse
# figure: the partition's own cell for the setup side, so that the wire of
# the port's net counts as outside, and the top's cell for the hold side, so
# that it counts as inside. Required times carry the clock reconvergence
# credit, as in report_checks.

set script_dir [file dirname [info script]]

proc budget_fail {message} {
  puts "port budgets: $message"
  puts "check: FAIL port budgets, $message"
  exit 1
}

proc budget_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    budget_fail "$name is not set"
  }
  return $::env($name)
}

# Read the budgets and check the inputs before the long load
lassign [budget_env PORT_INPUT_NS] input_min_ns input_max_ns
lassign [budget_env PORT_OUTPUT_NS] output_min_ns output_max_ns
set corner [budget_env FLAT_CORNER]
set mode [budget_env FLAT_MODE]
if {$mode ne "func"} {
  budget_fail "the budgets are those of func, not $mode"
}
foreach folder [list [budget_env FLAT_TOP] [budget_env FLAT_BANK]] {
  foreach file [list layout/final.v parasitics/$corner.spef] {
    if {![file exists [file join $folder $file]]} {
      budget_fail "[file join $folder $file] is missing"
    }
  }
}
set budgets [dict create \
  input [list [expr {1000.0 * $input_min_ns}] [expr {1000.0 * $input_max_ns}]] \
  output [list [expr {1000.0 * $output_min_ns}] [expr {1000.0 * $output_max_ns}]]]
puts [format "port budgets: inputs %.1f to %.1f ps, outputs %.1f to %.1f ps outside the partition, %s at %s" \
  {*}[dict get $budgets input] {*}[dict get $budgets output] $mode $corner]
puts "port budgets: outside part of an input = latest (earliest) arrival at the pin - M; of an output = T + M - U(setup) - required at the pin (M + U(hold) - hold required at the pin); M = mean clock arrival at the copy's registers"

source [file join $script_dir flat_load.tcl]

# Leaf pins on one side of a partition pin
proc side_pins {pin copy inside kind} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] && ![$other is_top_level_port]} continue
    set within [string match "$copy/*" [get_full_name $other]]
    if {$within != $inside} continue
    if {($kind eq "driver" && [$other is_driver]) || ($kind eq "load" && [$other is_load])} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# Worst arrival or required time of clk paths at some pins, in ps
# what is arrival or required, side is max or min, pick is max or min.
proc worst_time {pins what side pick} {
  set best {}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:max|min) clk } [$path tag]]} continue
          set time [$path $what]
          if {abs($time) > 1e-6} continue
          set time [sta::time_sta_ui $time]
          if {$best eq "" || ($pick eq "max" ? $time > $best : $time < $best)} {
            set best $time
          }
        }
        $paths finish
      }
    }
  }
  return $best
}

# Time both levels
puts "port budgets: timing the flat design"
sta::find_requireds
set period [get_property [get_clocks clk] period]

# Read the clock uncertainty back from the session
set constraints [file tempfile sdc_copy]
close $constraints
write_sdc $sdc_copy
set uncertainty [dict create setup 0.0 hold 0.0]
set file [open $sdc_copy]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_clock_uncertainty(?: -(setup|hold))? (\S+) (?:\[get_clocks \{?)?clk\M} $line -> which value]} {
    foreach key [expr {$which eq "" ? {setup hold} : $which}] {
      dict set uncertainty $key $value
    }
  }
}
close $file
file delete $sdc_copy
puts [format "port budgets: clk period %.1f ps, uncertainty %.1f ps setup, %.1f ps hold" \
  $period [dict get $uncertainty setup] [dict get $uncertainty hold]]

# Find the copies of the partition
set copies [lsort [lmap cell [get_cells -filter "ref_name == sdu_bank" *] {get_full_name $cell}]]
if {![llength $copies]} {
  budget_fail "the top holds no sdu_bank"
}
puts "port budgets: [llength $copies] copies: [join $copies {, }]"

# Take the mean clock arrival at each copy's registers
# Leave the macros out, as at_mean_arrival does in openroad.
foreach copy $copies {
  set latencies($copy) {}
}
foreach pin [sta::all_registers -clock_pins] {
  set cell [$pin instance]
  if {[string match fake* [get_property $cell ref_name]]} continue
  set copy [lindex [split [get_full_name $cell] /] 0]
  if {$copy ni $copies} continue
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {[dict exists $times clk]} {
    dict for {scene seconds} [dict get $times clk] {
      lappend latencies($copy) $seconds
    }
  }
}
foreach copy $copies {
  set count [llength $latencies($copy)]
  if {!$count} {
    budget_fail "clk reaches no register of $copy"
  }
  set mean($copy) [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$latencies($copy)] / $count}]]
  puts [format "port budgets: %s mean clock arrival %.1f ps over %d registers" $copy $mean($copy) $count]
}

# Measure every port of every copy
set failures {}
set untimed {}
set results {}
foreach copy $copies {
  set skipped {}
  foreach pin [get_pins $copy/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set inside [side_pins $pin $copy 1 load]
      set outside [side_pins $pin $copy 0 driver]
    } elseif {$direction eq "output"} {
      set inside [side_pins $pin $copy 1 driver]
      set outside [side_pins $pin $copy 0 load]
    } else {
      budget_fail "$copy/$port is $direction"
    }
    if {![llength $inside] || ![llength $outside]} {
      lappend untimed "$copy/$port (unconnected)"
      continue
    }
    if {[sta::is_clock [lindex $inside 0]]} {
      lappend skipped "$port (clock)"
      continue
    }
    if {[sta::pin_sim_logic_value [lindex $inside 0]] in {0 1}} {
      lappend skipped "$port (constant)"
      continue
    }
    lassign [dict get $budgets $direction] low high
    if {$direction eq "input"} {
      set late [worst_time $inside arrival max max]
      set early [worst_time $outside arrival min min]
      set setup [expr {$late eq "" ? "" : $late - $mean($copy)}]
      set hold [expr {$early eq "" ? "" : $early - $mean($copy)}]
    } else {
      set required [worst_time $inside required max min]
      set hold_required [worst_time $outside required min max]
      set setup [expr {$required eq "" ? "" : $period + $mean($copy) - [dict get $uncertainty setup] - $required}]
      set hold [expr {$hold_required eq "" ? "" : $mean($copy) + [dict get $uncertainty hold] - $hold_required}]
    }
    if {$setup eq ""} {
      lappend untimed "$copy/$port (no setup path)"
      continue
    }
    lappend results [list $copy $port $direction $setup $hold]
    if {$setup > $high} {
      lappend failures [format "%s/%s %s setup side %.1f ps over %.1f ps" $copy $port $direction $setup $high]
    }
    if {$hold ne "" && $hold < $low} {
      lappend failures [format "%s/%s %s hold side %.1f ps under %.1f ps" $copy $port $direction $hold $low]
    }
  }
  puts "port budgets: $copy skips [join $skipped {, }]"
}

# Report the worst ports of each copy
proc worst_of {results copy direction index order} {
  set chosen [lsearch -all -inline -index 0 $results $copy]
  set chosen [lsearch -all -inline -index 2 $chosen $direction]
  set chosen [lsearch -all -inline -not -index $index $chosen {}]
  return [lsort -real -$order -index $index $chosen]
}
foreach copy $copies {
  foreach direction {input output} {
    lassign [dict get $budgets $direction] low high
    set ports [worst_of $results $copy $direction 3 decreasing]
    puts [format "port budgets: %s %d %ss, worst setup side:" $copy [llength $ports] $direction]
    foreach item [lrange $ports 0 2] {
      lassign $item - port - setup hold
      puts [format "port budgets:   %-16s %7.1f ps of %.1f (%.0f%%)" $port $setup $high [expr {100.0 * $setup / $high}]]
    }
    set ports [worst_of $results $copy $direction 4 increasing]
    puts [format "port budgets: %s %d %ss with a hold check, worst hold side:" $copy [llength $ports] $direction]
    foreach item [lrange $ports 0 2] {
      lassign $item - port - setup hold
      puts [format "port budgets:   %-16s %7.1f ps, at least %.1f" $port $hold $low]
    }
  }
}

# Write every port's figures when asked
set table [flat_env PORT_TABLE none]
if {$table ne "none"} {
  set stream [open $table w]
  puts $stream "copy,port,direction,setup_side_ps,hold_side_ps"
  foreach item $results {
    lassign $item copy port direction setup hold
    puts $stream [join [list $copy $port $direction [format %.1f $setup] [expr {$hold eq "" ? "" : [format %.1f $hold]}]] ,]
  }
  close $stream
  puts "port budgets: wrote $table"
}

# Judge
set worst [lindex [lsort -real -decreasing -index 3 $results] 0]
set worst_hold [lindex [lsort -real -increasing -index 4 [lsearch -all -inline -not -index 4 $results {}]] 0]
set summary [format "%d ports of %d copies, worst setup side %s/%s %.1f ps, worst hold side %s/%s %.1f ps" \
  [llength $results] [llength $copies] [lindex $worst 0] [lindex $worst 1] [lindex $worst 3] \
  [lindex $worst_hold 0] [lindex $worst_hold 1] [lindex $worst_hold 4]]
foreach item $untimed {
  puts "port budgets: FAIL $item"
}
foreach item $failures {
  puts "port budgets: FAIL $item"
}
if {[llength $failures] || [llength $untimed]} {
  puts "check: FAIL port budgets, [expr {[llength $failures] + [llength $untimed]}] misses, $summary"
  exit 1
}
puts "check: PASS port budgets, $summary"
exit 0
