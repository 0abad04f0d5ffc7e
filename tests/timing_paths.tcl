# Worst timing path of each path class

# One run reports, for one level at one corner, the worst path of each class:
# register to register, input to register, register to output, input to
# output, into an SRAM, out of an SRAM, into and out of a partition (the
# partition's Liberty view in the top alone, its ports in flat timing) and,
# in the partition, the merge loop (from the M and F registers to the F
# register's result) and the M stage's fire (from the same registers to the
# fire FIFO and the fire port). Setup is reported at SS and hold at FF.
# Each path is split into its contributors: where its data starts (clock
# latency at the launching flop or the input delay), the cell and wire delays
# of its data path, the clock skew between the capturing and the launching
# clock pins, and the library check.
#
# Inputs come from the environment:
#   PATHS_LEVEL        bank (the partition alone, its SDC), top (the top alone
#                      on the partition's Liberty views, the top's SDC) or
#                      flat (both levels, tests/flat_load.tcl)
#   FLAT_CORNER        SS or FF
#   FLAT_MODE          func or shift
#   FLAT_BANK          sign-off folder of the partition (bank and flat)
#   FLAT_TOP           sign-off folder of the top (top and flat)
#   PATHS_VIEWS        folder of the partition's Liberty views (top)
#   FLAT_BANK_SDC      the partition's SDC, by default constraints/sdu_bank.sdc
#   FLAT_SDC           the top's SDC, by default constraints/sdu_top.sdc
#   PATHS_EXTRA_SDC    optional commands read last
# Output lines start with "paths:", and the last one is the verdict,
# "check: PASS timing paths, ..." or "check: FAIL timing paths, ...".

package require json

proc paths_fail {message} {
  puts "paths: $message"
  puts "check: FAIL timing paths, $message"
  exit 1
}

proc paths_env {name {default ""}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    if {$default ne ""} {
      return $default
    }
    paths_fail "$name is not set"
  }
  return $::env($name)
}

proc paths_need {path} {
  if {![file exists $path]} {
    paths_fail "$path is missing"
  }
  return $path
}

set level [paths_env PATHS_LEVEL]
set corner [paths_env FLAT_CORNER]
set mode [paths_env FLAT_MODE]
set platform [paths_env FLOW_HOME]/platforms/asap7
switch $corner {
  SS {set check setup; set side max; set view slow}
  FF {set check hold; set side min; set view fast}
  default {paths_fail "corner $corner is neither SS nor FF"}
}

# Read the corner's standard-cell libraries
proc paths_read_cells {platform corner} {
  set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavour {L R SL} {
    dict for {group date} $dates {
      set name asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date
      set files [glob -nocomplain $platform/lib/NLDM/$name.lib $platform/lib/NLDM/$name.lib.gz]
      if {![llength $files]} {
        paths_fail "no library $name"
      }
      read_liberty [lindex $files 0]
    }
  }
}

# Load the level
if {$level eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} elseif {$level eq "bank"} {
  set bank_dir [paths_env FLAT_BANK]
  puts "paths: partition alone, $mode at $corner"
  paths_read_cells $platform $corner
  read_liberty [paths_need $platform/lib/NLDM/fakeregfile_128x64.lib]
  read_verilog [paths_need $bank_dir/layout/final.v]
  link_design sdu_bank
  read_spef [paths_need $bank_dir/parasitics/$corner.spef]
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc [paths_need [paths_env FLAT_BANK_SDC constraints/sdu_bank.sdc]]
  set_propagated_clock [all_clocks]
} elseif {$level eq "top"} {
  set top_dir [paths_env FLAT_TOP]
  set views [paths_env PATHS_VIEWS]
  puts "paths: top alone on the partition's $view views, $mode at $corner"
  paths_read_cells $platform $corner
  foreach macro {fakeregfile_64x64 fakeram_256x128} {
    read_liberty [paths_need $platform/lib/NLDM/$macro.lib]
  }
  read_liberty [paths_need $views/sdu_bank_$view.lib]
  read_verilog [paths_need $top_dir/layout/final.v]
  link_design sdu_top
  read_spef [paths_need $top_dir/parasitics/$corner.spef]
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc [paths_need [paths_env FLAT_SDC constraints/sdu_top.sdc]]
  set_propagated_clock [all_clocks]
} else {
  paths_fail "unknown level $level"
}
if {[info exists ::env(PATHS_EXTRA_SDC)] && $::env(PATHS_EXTRA_SDC) ne ""} {
  puts "paths: reading $::env(PATHS_EXTRA_SDC)"
  source [paths_need $::env(PATHS_EXTRA_SDC)]
}

# Sort the design's pins into the classes' start and end sets
set macro_refs {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 sdu_bank}
set sram_refs {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
set macro_pins [dict create]
set sram_clock {}
set sram_input {}
set view_clock {}
set view_input {}
foreach ref $macro_refs {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $ref"] {
    foreach pin [get_pins -of_objects $cell] {
      dict set macro_pins [get_full_name $pin] 1
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set is_clock [regexp {^clk$|clk$} [get_property $pin lib_pin_name]]
      if {$ref in $sram_refs} {
        if {$is_clock} {lappend sram_clock $pin} else {lappend sram_input $pin}
      } else {
        if {$is_clock} {lappend view_clock $pin} else {lappend view_input $pin}
      }
    }
  }
}
proc paths_registers {pins macro_pins} {
  set kept {}
  foreach pin $pins {
    if {![dict exists $macro_pins [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}
set reg_clock [paths_registers [all_registers -clock_pins] $macro_pins]
set reg_data [paths_registers [all_registers -data_pins] $macro_pins]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts [format "paths: %d register clock pins, %d register data pins, %d inputs, %d outputs, %d SRAM inputs, %d SRAM clock pins" \
  [llength $reg_clock] [llength $reg_data] [llength $inputs] [llength $outputs] [llength $sram_input] [llength $sram_clock]]
if {![llength $reg_clock] || ![llength $reg_data]} {
  paths_fail "no register found"
}

# Classes: name, then the report_checks options that select them
set classes [list \
  reg_to_reg [list -from $reg_clock -to $reg_data] \
  in_to_reg [list -from $inputs -to $reg_data] \
  reg_to_out [list -from $reg_clock -to $outputs] \
  in_to_out [list -from $inputs -to $outputs] \
  into_sram [list -to $sram_input] \
  out_of_sram [list -from $sram_clock]]
if {$level eq "top"} {
  if {![llength $view_input]} {
    paths_fail "no partition view in the top"
  }
  lappend classes into_partition [list -to $view_input] out_of_partition [list -from $view_clock]
}
if {$level eq "flat"} {
  set port_in {}
  set port_out {}
  foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
    foreach pin [get_pins $instance/*] {
      if {[lindex [split [get_full_name $pin] /] end] eq "clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {lappend port_in $pin} else {lappend port_out $pin}
    }
  }
  if {![llength $port_in] || ![llength $port_out]} {
    paths_fail "no partition port in flat timing"
  }
  puts [format "paths: %d partition input pins, %d partition output pins" [llength $port_in] [llength $port_out]]
  lappend classes into_partition [list -through $port_in] out_of_partition [list -through $port_out]
}
if {$level eq "bank"} {
  # The merge loop: from the M register and the F register's result to the
  # F register's result (retire_result in sdu_coalesce, named
  # response_fields in the netlist after the output that it drives)
  set m_clock {}
  set f_clock {}
  set f_data {}
  foreach pin $reg_clock {
    set name [get_full_name $pin]
    if {[regexp {^u_coalesce[/.]merge_} $name]} {lappend m_clock $pin}
    if {[regexp {^u_coalesce[/.]response_fields\\?\[} $name]} {lappend f_clock $pin}
  }
  foreach pin $reg_data {
    if {[regexp {^u_coalesce[/.]response_fields\\?\[\d+\\?\][^/]*/D$} [get_full_name $pin]]} {lappend f_data $pin}
  }
  # The M stage's other end, the fire FIFO and the fire port
  set fire_data {}
  foreach pin $reg_data {
    if {[regexp {^u_fire_output[/.]} [get_full_name $pin]]} {lappend fire_data $pin}
  }
  puts [format "paths: merge loop from %d M and %d F register clock pins to %d F register data pins, %d fire output data pins" \
    [llength $m_clock] [llength $f_clock] [llength $f_data] [llength $fire_data]]
  if {![llength $m_clock] || ![llength $f_clock] || ![llength $f_data] || ![llength $fire_data]} {
    paths_fail "the merge loop's registers are not found"
  }
  lappend classes merge_loop [list -from [concat $m_clock $f_clock] -to $f_data]
  lappend classes merge_to_fire [list -from [concat $m_clock $f_clock] -to $fire_data]
}

# Sum the contributors of one path from its JSON report
proc paths_last_arrival {points} {
  if {![llength $points]} {
    return ""
  }
  return [dict get [lindex $points end] arrival]
}

proc paths_split {path} {
  set launch ""
  if {[dict exists $path source_clock_path]} {
    set launch [paths_last_arrival [dict get $path source_clock_path]]
  }
  set capture ""
  if {[dict exists $path target_clock_path]} {
    set capture [paths_last_arrival [dict get $path target_clock_path]]
  }
  set cell 0.0
  set wire 0.0
  set start ""
  set previous $launch
  foreach point [dict get $path source_path] {
    set arrival [dict get $point arrival]
    if {$previous eq ""} {
      set start $arrival
    } elseif {[dict exists $point capacitance]} {
      set cell [expr {$cell + $arrival - $previous}]
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  if {$start eq ""} {
    set start $launch
  }
  if {$launch ne "" && $capture ne ""} {
    set skew [format "%+.1f ps" [expr {1e12 * ($capture - $launch)}]]
  } else {
    set skew "none"
  }
  return [list [expr {1e12 * $start}] [expr {1e12 * $cell}] [expr {1e12 * $wire}] $skew]
}

# Report the worst path of each class
set failed 0
set found 0
foreach {class options} $classes {
  if {[llength $options] < 2 || ![llength [lindex $options 1]]} {
    puts "paths: $level $mode $corner $check $class none"
    continue
  }
  sta::redirect_string_begin
  report_checks -path_delay $side -format json -group_path_count 1 {*}$options
  set text [sta::redirect_string_end]
  # Warnings that the search prints land ahead of the report
  set begin [string first "\{\"checks\"" $text]
  if {$begin < 0} {
    paths_fail "$class report has no checks: [string range $text 0 200]"
  }
  if {$begin > 0} {
    foreach line [split [string trim [string range $text 0 [expr {$begin - 1}]]] "\n"] {
      puts "sta: $line"
    }
    set text [string range $text $begin end]
  }
  if {[catch {set report [json::json2dict $text]} message]} {
    paths_fail "$class report is not JSON: $message"
  }
  set paths [dict get $report checks]
  if {![llength $paths]} {
    puts "paths: $level $mode $corner $check $class none"
    continue
  }
  # One path per path group comes back; keep the worst of them
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  foreach key {slack startpoint endpoint margin source_path} {
    if {![dict exists $worst $key]} {
      paths_fail "$class report has no $key"
    }
  }
  set slack [expr {1e12 * [dict get $worst slack]}]
  set margin [expr {1e12 * [dict get $worst margin]}]
  lassign [paths_split $worst] start cell wire skew
  puts [format "paths: %s %s %s %s %s slack %+.1f ps from %s to %s; start %.1f ps, cell %.1f ps, wire %.1f ps, skew %s, check %.1f ps" \
    $level $mode $corner $check $class $slack [dict get $worst startpoint] [dict get $worst endpoint] \
    $start $cell $wire $skew $margin]
  incr found
  if {$slack < 0} {
    set failed 1
  }
}
if {!$found} {
  paths_fail "no path in any class"
}
if {$failed} {
  puts "check: FAIL timing paths, $level $mode $corner $check"
  exit 1
}
puts "check: PASS timing paths, $level $mode $corner $check"
exit 0
