# Flat load of both levels for OpenSTA

# Inputs come from the environment, so that one script serves every corner,
# mode and test case:
#   FLAT_TOP, FLAT_BANK   signoff output folders of sdu_top and sdu_bank
#   FLAT_CORNER           SS or FF
#   FLAT_MODE             func or shift
#   FLAT_SDC              the top's SDC, by default constraints/sdu_top.sdc
#   FLAT_EXTRA_SDC        optional commands read after it
#   SIGNOFF_SDC_HELPER    the budget helpers that the SDC loads

proc flat_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "flat: $name is not set"
    exit 1
  }
  return $default
}

proc flat_need {path} {
  if {![file exists $path]} {
    puts "flat: FAIL, $path is missing"
    exit 1
  }
  return $path
}

set corner [flat_env FLAT_CORNER]
set mode [flat_env FLAT_MODE]
set top_dir [flat_env FLAT_TOP]
set bank_dir [flat_env FLAT_BANK]
set sdc [flat_env FLAT_SDC constraints/sdu_top.sdc]
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

# Read the corner's cell and SRAM libraries
puts "flat: $mode at $corner, reading libraries"
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {L R SL} {
  dict for {group date} $dates {
    set name asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date
    set files [glob -nocomplain $platform/lib/NLDM/$name.lib $platform/lib/NLDM/$name.lib.gz]
    if {![llength $files]} {
      puts "flat: FAIL, no library $name"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty [flat_need $platform/lib/NLDM/$macro.lib]
}

# Link both final netlists, the partition as a module of the top
puts "flat: reading $bank_dir/layout/final.v and $top_dir/layout/final.v"
read_verilog [flat_need $bank_dir/layout/final.v]
read_verilog [flat_need $top_dir/layout/final.v]
link_design sdu_top

# Read each level's parasitics, the partition's once for each copy
puts "flat: reading parasitics"
read_spef [flat_need $top_dir/parasitics/$corner.spef]
foreach partition $partitions {
  read_spef -path $partition [flat_need $bank_dir/parasitics/$corner.spef]
}

# Read the constraints as sign-off does, with the clocks propagated
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [flat_need $sdc]

# Widen the derate on the counter SRAMs' delays and checks, as the
# partition's SDC does, because the top's SDC names only its own SRAMs and the
# counter SRAMs' Liberty is also a typical view at every corner
set counter_srams [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $counter_srams
set_timing_derate -late 1.10 -cell_delay $counter_srams
set_timing_derate -early 1.10 -cell_check $counter_srams
set_timing_derate -late 1.10 -cell_check $counter_srams
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  puts "flat: reading $::env(FLAT_EXTRA_SDC)"
  source [flat_need $::env(FLAT_EXTRA_SDC)]
}
set_propagated_clock [all_clocks]
puts "flat: [llength [get_cells -hierarchical *]] instances linked"
