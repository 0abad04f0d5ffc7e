# Clock insertion and skew across both levels

source [file join [file dirname [info script]] flat_load.tcl]
set max_insertion [flat_env CLOCK_MAX_INSERTION_PS 595]
set max_skew [flat_env CLOCK_MAX_SKEW_PS 100]

# Collect every register clock pin and every SRAM clock pin of clk
# Arrivals are the late ones, from the corner pin, with the derates of the SDC.
puts "flat: collecting clock pins"
sta::worst_slack_cmd max
set pins [sta::all_registers -clock_pins]
foreach cell [get_cells -hierarchical *] {
  if {[string match fake* [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
}
set registers {}
set macros {}
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  set edges [::clock_arrival::edges $vertex rise max]
  set late {}
  dict for {key seconds} $edges {
    if {[lindex $key 0] eq "clk"} {
      lappend late $seconds
    }
  }
  if {![llength $late]} {
    continue
  }
  set arrival [expr {[tcl::mathfunc::max {*}$late] * 1e12}]
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  if {[string match fake* $cell]} {
    lappend macros [list $arrival $name]
  } else {
    lappend registers [list $arrival $name]
  }
}
puts "flat: [llength $registers] register pins and [llength $macros] SRAM pins on clk"

# Write every arrival to a file when asked, for the tree's analysis
set dump [flat_env CLOCK_DUMP none]
if {$dump ne "none"} {
  set stream [open $dump w]
  foreach item [concat $registers $macros] {
    puts $stream [format "%.2f %s" {*}$item]
  }
  close $stream
  puts "flat: wrote $dump"
}

# Report the spread by level and in all
set failed 0
set all [lsort -real -index 0 [concat $registers $macros]]
if {![llength $all]} {
  puts "flat: FAIL, no clock pin of clk"
  exit 1
}
foreach {label group} [list registers $registers "SRAM pins" $macros "all pins" $all] {
  if {![llength $group]} continue
  set sorted [lsort -real -index 0 $group]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $sorted {lindex $item 0}]] / [llength $sorted]}]
  puts [format "flat: %s %s, %d: min %.1f ps (%s), mean %.1f ps, max %.1f ps (%s)" $corner $label [llength $sorted] \
    [lindex $sorted 0 0] [lindex $sorted 0 1] $mean [lindex $sorted end 0] [lindex $sorted end 1]]
}
set insertion [lindex $all end 0]
set skew [expr {[lindex $all end 0] - [lindex $all 0 0]}]
puts [format "flat: %s insertion %.1f ps against %s ps, skew %.1f ps against %s ps" $corner $insertion $max_insertion $skew $max_skew]
if {$insertion > $max_insertion} {
  puts "flat: FAIL insertion [lindex $all end 1]"
  set failed 1
}
if {$skew > $max_skew} {
  puts "flat: FAIL skew between [lindex $all 0 1] and [lindex $all end 1]"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "flat: PASS clock insertion and skew at $corner"
exit 0
