# sdu_top: the partitions' port budgets as the timing ECO's own requirement
#
# Sourced by eco.tcl after the SDC and the parasitics are read, before the
# repairs. Nothing here reaches the written SDC or the sign-off run: the
# assigned arcs and the moved input reference live in the ECO session only.
#
# Port budgets. The partition's specification splits each register-to-register
# path through a port: at most PORT_OUTPUT_NS (PORT_INPUT_NS) of the period
# lies outside the partition, counted from M, the mean clock arrival at that
# copy's registers, and the outside part is never negative (hold side). The
# top's sign-off times the partition's real views, which use less than their
# share, so it passes paths that take more than theirs. Here every
# clock-to-output arc of each copy is assigned the latest and earliest time
# that the budget lets the partition take, and every setup and hold check of
# its inputs the time that the budget leaves it, so that the top's own setup
# and hold checks at those ports become the budget:
#   output, setup: arrival at the pin = M + T - U(setup) - budget
#   output, hold:  arrival at the pin = M + U(hold) + lower end + hold margin
#   input, setup:  required at the pin = M + budget
#   input, hold:   required at the pin = M + lower end + hold margin
# M is the arrival at the copy's clock pin, midway between early and late as
# the check takes it, plus the view's internal latency, per corner. An arc
# starts from the early (hold) or late (setup) arrival at the clock pin and is
# derated like any cell, so each value is set back by both.
#
# The hold side is split where the project's check splits it. That check
# (tests/port_budgets.tcl) takes the worse side of each pin, which for the
# hold side is the top's load of an output and the top's driver of an input,
# so the wire of a port's net in the top counts as the partition's there.
# Here the view's pin stands at the wire's partition end, so the wire's
# minimum delay on each such net is set to zero. The hold side then also
# keeps PORT_BUDGET_HOLD_MARGIN ps over its lower end, for what this session
# reads otherwise than the check: M from the view's earliest and latest
# register rather than the mean of all of them (0.6 ps high on u_bank1 at FF
# on the re-fire change's top), and the slew of a port net that a repair
# changes, which it reads before the net is routed again.
#
source $::env(SIGNOFF_SDC_HELPER)
source $::env(TOP_FLOW)/clock_tree.tcl

# Early, late and midway arrival of clk at a pin in ps, at one corner
proc budget_arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set found {}
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq "clk" && [lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
        lappend found [sta::time_sta_ui $seconds]
      }
    }
    if {![llength $found]} {
      error "port_budgets: no $side clk arrival at $pin_name at $corner"
    }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  lassign $times early late
  list $early $late [expr {($early + $late) / 2}]
}

# Period and uncertainty as the session has them
set budget_period [get_property [get_clocks clk] period]
set budget_sdc [file tempfile budget_sdc_path]
close $budget_sdc
write_sdc $budget_sdc_path
set budget_uncertainty [dict create setup "" hold ""]
set file [open $budget_sdc_path]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_clock_uncertainty(?: -(setup|hold))? (\S+) (?:\[get_clocks \{?)?clk\M} $line -> which value]} {
    foreach key [expr {$which eq "" ? {setup hold} : $which}] {
      dict set budget_uncertainty $key $value
    }
  }
}
close $file
# Cell derates, which the assigned arcs get too
set budget_derate [dict create early "" late ""]
set file [open $budget_sdc_path]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_timing_derate(?: -cell_delay)? -(early|late) (\S+)$} $line -> which value]} {
    dict set budget_derate $which $value
  }
}
close $file
dict for {key value} $budget_derate {
  if {$value eq ""} {
    error "port_budgets: no $key cell derate for the whole design in the session's SDC"
  }
}
file delete $budget_sdc_path
dict for {key value} $budget_uncertainty {
  if {$value eq ""} {
    error "port_budgets: no $key uncertainty on clk in the session's SDC"
  }
}
# Each budget is a range in ns, its lower end for the hold side
foreach {name variable} {input PORT_INPUT_NS output PORT_OUTPUT_NS} {
  set range [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $::env($variable)]
  if {[llength $range] != 2} {
    error "port_budgets: $variable is not a range of two times: $::env($variable)"
  }
  set budget_low($name) [expr {1000.0 * [lindex $range 0]}]
  set budget_high($name) [expr {1000.0 * [lindex $range 1]}]
}
if {![info exists ::env(PORT_BUDGET_HOLD_MARGIN)]
    || ![string is double -strict $::env(PORT_BUDGET_HOLD_MARGIN)]} {
  error "port_budgets: PORT_BUDGET_HOLD_MARGIN (ps) is not set to a number"
}
set budget_hold_margin $::env(PORT_BUDGET_HOLD_MARGIN)
set budget_input $budget_high(input)
set budget_output $budget_high(output)
puts [format "port_budgets: period %.1f ps, uncertainty %.1f ps setup and %.1f ps hold, budgets %.1f to %.1f ps in and %.1f to %.1f ps out" \
  $budget_period [dict get $budget_uncertainty setup] [dict get $budget_uncertainty hold] \
  $budget_low(input) $budget_input $budget_low(output) $budget_output]

# Internal latency of the partition's registers at each corner, from its views
# A view gives its earliest and latest register (min_ and max_clock_tree_path);
# the mean lies midway between them: on the clean run at 480fd26, the fast
# view's 97.6 and 135.8 ps put u_bank1's mean at 245.6 ps, where flat timing
# measured 245.4.
proc budget_view_latency_ps {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set means {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set values {}
    set start 0
    while {[set start [string first "timing_type : $type" $text $start]] >= 0} {
      foreach table {cell_rise cell_fall} {
        set pattern [string map [list TABLE $table] {TABLE\s*\([^\x7b]*\x7b\s*values\s*\(([^)]*)\)}]
        if {![regexp -start $start -indices $pattern $text -> range]} {
          error "port_budgets: $liberty has a $type without $table"
        }
        lappend values {*}[regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [string range $text {*}$range]]
      }
      incr start
    }
    if {![llength $values]} {
      error "port_budgets: $liberty has no $type"
    }
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  expr {([lindex $means 0] + [lindex $means 1]) / 2}
}
set budget_latency(slow) [budget_view_latency_ps $::env(TOP_BANK_LIB_SLOW)]
set budget_latency(fast) [budget_view_latency_ps $::env(TOP_BANK_LIB_FAST)]
set budget_copies [lsort [lmap cell [get_cells -filter "ref_name == sdu_bank" *] {get_full_name $cell}]]
if {![llength $budget_copies]} {
  error "port_budgets: the top holds no sdu_bank"
}

set budget_counts [dict create output 0 input 0]
set early_derate [dict get $budget_derate early]
set late_derate [dict get $budget_derate late]
set setup_u [dict get $budget_uncertainty setup]
set hold_u [dict get $budget_uncertainty hold]
foreach copy $budget_copies {
  set clock_pin [get_pins $copy/clk]
  foreach corner {slow fast} {
    lassign [budget_arrival_ps $copy/clk $corner] early late mid
    set mean [expr {$mid + $budget_latency($corner)}]
    puts [format "port_budgets: %s registers about %.1f ps at %s (clock pin %.1f to %.1f, internal %.1f)" \
      $copy $mean $corner $early $late $budget_latency($corner)]
    set out_late [expr {($mean + $budget_period - $setup_u - $budget_output - $late) / $late_derate}]
    set out_early [expr {($mean + $hold_u + $budget_low(output) + $budget_hold_margin - $early) / $early_derate}]
    set in_setup [expr {$early + $budget_period - $setup_u - $mean - $budget_input}]
    set in_hold [expr {$mean + $budget_low(input) + $budget_hold_margin - $late - $hold_u}]
    foreach edge [get_timing_edges -from $clock_pin] {
      set to [get_pins [get_full_name [$edge to_pin]]]
      # Scan ports carry no data in func, where the budgets apply
      if {[string match scan_* [get_property $to lib_pin_name]]} {
        continue
      }
      switch [$edge role] {
        "Reg Clk to Q" {
          set_assigned_delay -cell -scene $corner -max -from $clock_pin -to $to $out_late
          set_assigned_delay -cell -scene $corner -min -from $clock_pin -to $to $out_early
          if {$corner eq "slow"} {dict incr budget_counts output}
        }
        setup {
          set_assigned_check -setup -scene $corner -from $clock_pin -to $to $in_setup
          if {$corner eq "slow"} {dict incr budget_counts input}
        }
        hold {
          set_assigned_check -hold -scene $corner -from $clock_pin -to $to $in_hold
        }
      }
    }
  }
}
puts "port_budgets: [dict get $budget_counts output] output and [dict get $budget_counts input] input arcs of [llength $budget_copies] copies set to their budgets"

# Give the top's wire of each port net no minimum delay
# Such a wire can carry several ps at FF: 9.2 ps from u_bank1/fire_task[0]
# to its one load on the re-fire change's top.
proc budget_other_side {pin direction} {
  set found {}
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_full_name $other] eq [get_full_name $pin]} {
      continue
    }
    set other_direction [get_property $other direction]
    if {($direction eq "output" && $other_direction eq "input")
        || ($direction eq "input" && $other_direction eq "output")} {
      lappend found $other
    }
  }
  if {$direction eq "input"} {
    foreach port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {$port ne "NULL" && [get_property $port direction] eq "input"} {
        lappend found $port
      }
    }
  }
  return $found
}
set budget_wires 0
foreach copy $budget_copies {
  foreach pin [get_pins $copy/*] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$port eq "clk" || [string match scan_* $port] || $direction ni {input output}} {
      continue
    }
    # The views give the supply pins as inputs
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} {
      error "port_budgets: no instance pin [get_full_name $pin] in the database"
    }
    set db_net [$iterm getNet]
    if {$db_net eq "NULL" || [$db_net isSpecial]} {
      continue
    }
    foreach other [budget_other_side $pin $direction] {
      if {$direction eq "output"} {
        set from $pin
        set to $other
      } else {
        set from $other
        set to $pin
      }
      foreach corner {slow fast} {
        set_assigned_delay -net -scene $corner -min -from $from -to $to 0.0
      }
      incr budget_wires
    }
  }
}
puts [format "port_budgets: %d wires of port nets with no minimum delay, hold side kept %.1f ps over its lower end" \
  $budget_wires $budget_hold_margin]

# Size up the long-wire buffers on paths that miss
# A buffer keeps its nets' extraction when it is resized, so these moves are
# timed exactly, while a buffer that a later repair adds is timed without its
# wire. On the clean run's top the response path of u_bank0 kept its three
# long-wire buffers through the ECO's repairs and stayed 7.2 ps over its
# budget; BUFx16f on the 38 fF run down the column gap alone gained 10.7 ps.
proc budget_net_span_um {net} {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  if {[llength $boxes] < 2} {
    return 0.0
  }
  set xs [concat {*}[lmap box $boxes {list [$box xMin] [$box xMax]}]]
  set ys [concat {*}[lmap box $boxes {list [$box yMin] [$box yMax]}]]
  dbu_to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc budget_endpoint_slack {pin} {
  sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
}

set budget_drives {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set budget_block [ord::get_db_block]

# Collect each missing endpoint's long-wire buffers first, because a new
# search frees the paths of the last one
set budget_candidates {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$budget_block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![string match BUFx* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [budget_net_span_um $net] >= 40.0} {
      lappend names [$inst getName]
    }
  }
  lappend budget_candidates [get_full_name [$path_end pin]] $names
}

set budget_sized 0
foreach {end_name names} $budget_candidates {
  set end_pin [get_pins $end_name]
  foreach name $names {
    set inst [$budget_block findInst $name]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set best_master [$inst getMaster]
    set best [budget_endpoint_slack $end_pin]
    set start $best
    if {$best >= 0} {
      break
    }
    foreach stronger [lrange $budget_drives [expr {[lsearch $budget_drives $drive] + 1}] end] {
      set master [[ord::get_db] findMaster ${stronger}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      set slack [budget_endpoint_slack $end_pin]
      if {$slack > $best + 0.5} {
        set best $slack
        set best_master $master
      }
    }
    $inst swapMaster $best_master
    if {$best > $start} {
      incr budget_sized
      puts [format "port_budgets: %s sized to %s, %s from %.1f to %.1f ps" $name \
        [$best_master getName] $end_name $start $best]
    }
  }
}
puts "port_budgets: $budget_sized long-wire buffers sized up on paths that miss"
