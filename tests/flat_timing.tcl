# Flat timing across both levels

source [file join [file dirname [info script]] flat_load.tcl]

# Report the worst paths of each kind
puts "flat: timing $mode at $corner"
set failed 0
foreach {kind side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set ends [llength [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "flat: %s %s %s worst slack %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $mode $corner $kind [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $ends]

  # Name the worst path by its start and end points
  sta::redirect_string_begin
  report_checks -path_delay $side -format summary -digits 1
  set summary [sta::redirect_string_end]
  set named 0
  foreach line [split $summary "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [string is double [lindex $fields 4]]} {
      puts "flat: $mode $corner $kind worst path [lindex $fields 0] to [lindex $fields 2]"
      set named 1
      break
    }
  }
  if {!$named} {
    puts "flat: FAIL, no worst $kind path in the summary"
    exit 1
  }
  if {$worst < 0} {
    set failed 1
    report_checks -path_delay $side -group_path_count 3 -digits 1
  }
}

if {$failed} {
  puts "flat: FAIL $mode $corner"
  exit 1
}
puts "flat: PASS $mode $corner"
exit 0
