# Counter-bank steps after the clock tree

# Read the SDC again against the built tree
# at_mean_arrival now gives each port delay a reference pin at the mean
# register arrival, as the port budgets require.
set ::clock_tree_built 1
read_sdc $::env(SOURCE_SDC_FILE)

# Hang the SRAM clock pins on the register tree, early for their hold
hang_macro_clocks $::macro_clock_pins $::env(MACRO_CLOCK_BUFFER) $::env(MACRO_CLOCK_EARLY) fast
estimate_parasitics -placement

# Buffer each clock gate's enable beside the gate
# The route stage's repair_design stops with RSZ-3006 when a long enable net
# needs a buffer in front of a dont_touch gate, so the gate gets its own.
set gate_index 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set box [[sta::sta_to_db_inst $gate] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $enable \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name gate_enable_buffer_$gate_index -net_name gate_enable_$gate_index
    incr gate_index
}
puts "post_cts: $gate_index clock gate enables buffered"

# Keep the clock gates as the tree was built
# A clock gate sits in the clock path of its 55 flops, so sizing it or
# swapping its Vt for a setup path into its enable moves their clock and
# breaks hold on the scan paths into and out of them.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# Repair setup and hold, and count the cells added
set cells_before_repair [record_instances]
repair_timing_helper
detailed_placement
check_placement -verbose
report_added_cells $cells_before_repair 4_cts
estimate_parasitics -placement

# Report slack, clock arrival and the hold buffers
report_figures 4_cts

# Give the clock trunk double spacing on the clock layers
# Only nets that drive no register are trunk. The kit's width tables allow
# no double width on M5 and M6, so the wires keep the minimum width.
if {$::env(CLOCK_NDR_LAYERS) ne ""} {
    set tech [ord::get_db_tech]
    set dbu [expr {double([$tech getDbUnitsPerMicron])}]
    set widths {}
    set spacings {}
    foreach layer_name $::env(CLOCK_NDR_LAYERS) {
        set layer [$tech findLayer $layer_name]
        lappend widths $layer_name [expr {[$layer getWidth] / $dbu}]
        lappend spacings $layer_name [expr {2 * [$layer getSpacing] / $dbu}]
    }
    create_ndr -name clock_trunk -width $widths -spacing $spacings
    set trunk 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk
        }
    }
    puts "post_cts: double spacing on $trunk clock trunk nets"
}
