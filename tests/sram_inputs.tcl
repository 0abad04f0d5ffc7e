# SRAM input timing

# The typical-only SRAMs carry a 10% derate on their setup and hold checks.
# This script reports the worst setup and hold slack at the data, address and
# enable pins of each SRAM kind, in the partition alone (SRAM_LEVEL=bank, the
# partition's SDC) or flat across both levels (SRAM_LEVEL=flat, the top's SDC
# and the derates of tests/flat_load.tcl). FLAT_BANK_SDC and FLAT_SDC name the
# two SDCs, by default constraints/sdu_bank.sdc and constraints/sdu_top.sdc.
# SRAM_EXTRA_SDC is read last.

proc sram_fail {message} {
  puts "sram: $message"
  puts "check: FAIL sram inputs, $message"
  exit 1
}

proc sram_env {name {default ""}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    if {$default ne ""} {
      return $default
    }
    sram_fail "$name is not set"
  }
  return $::env($name)
}

set level [sram_env SRAM_LEVEL]
set corner [sram_env FLAT_CORNER]
set mode [sram_env FLAT_MODE]

# Load the level
if {$level eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} elseif {$level eq "bank"} {
  set bank_dir [sram_env FLAT_BANK]
  set platform [sram_env FLOW_HOME]/platforms/asap7
  puts "sram: partition alone, $mode at $corner, reading libraries"
  set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavour {L R SL} {
    dict for {group date} $dates {
      set name asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date
      set files [glob -nocomplain $platform/lib/NLDM/$name.lib $platform/lib/NLDM/$name.lib.gz]
      if {![llength $files]} {
        sram_fail "no library $name"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach file [list layout/final.v parasitics/$corner.spef] {
    if {![file exists $bank_dir/$file]} {
      sram_fail "$bank_dir/$file is missing"
    }
  }
  read_verilog $bank_dir/layout/final.v
  link_design sdu_bank
  read_spef $bank_dir/parasitics/$corner.spef
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  set bank_sdc [sram_env FLAT_BANK_SDC constraints/sdu_bank.sdc]
  if {![file exists $bank_sdc]} {
    sram_fail "$bank_sdc is missing"
  }
  read_sdc $bank_sdc
  set_propagated_clock [all_clocks]
} else {
  sram_fail "unknown level $level"
}
if {[info exists ::env(SRAM_EXTRA_SDC)] && $::env(SRAM_EXTRA_SDC) ne ""} {
  puts "sram: reading $::env(SRAM_EXTRA_SDC)"
  source $::env(SRAM_EXTRA_SDC)
}

# Time every input pin of each SRAM kind but its clocks
# Slack properties come in the libraries' time unit.
set unit_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
set failed 0
set kinds 0
foreach kind {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  set macros [get_cells -hierarchical -quiet -filter "ref_name == $kind"]
  if {![llength $macros]} {
    continue
  }
  incr kinds
  set pins {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![regexp {clk$} [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  foreach {check property} {setup slack_max hold slack_min} {
    set worst ""
    set worst_pin ""
    foreach pin $pins {
      set slack [get_property $pin $property]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst eq ""} {
      sram_fail "$kind has no timed $check check"
    }
    set worst_ps [expr {$unit_ps * $worst}]
    puts [format "sram: %s %s %s %s %d macros %d pins %s worst %+.1f ps at %s" \
      $level $mode $corner $kind [llength $macros] [llength $pins] $check $worst_ps $worst_pin]
    if {$worst_ps < 0} {
      set failed 1
    }
  }
}
if {!$kinds} {
  sram_fail "no SRAM in the design"
}
if {$failed} {
  puts "check: FAIL sram inputs, $level $mode $corner"
  exit 1
}
puts "check: PASS sram inputs, $level $mode $corner"
exit 0
