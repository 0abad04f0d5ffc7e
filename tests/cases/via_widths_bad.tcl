# Bad case for the via width fix

# Build an empty block on the kit's technology
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set chip [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
set block [odb::dbBlock_create $chip bad_vias]

# Add a fixed via whose M4 plate is 0.096 um tall
set via [odb::dbVia_create $block plate_96]
odb::dbBox_create $via [[ord::get_db_tech] findLayer M4] -108 -48 108 48
odb::dbBox_create $via [[ord::get_db_tech] findLayer V4] -12 -12 12 12
odb::dbBox_create $via [[ord::get_db_tech] findLayer M5] -12 -48 12 48

# Expect the fix to refuse it
source flow/common/via_widths.tcl
if {[catch {fix_via_widths {M4}} message]} {
    puts "via_widths bad case: $message"
    exit 0
}
puts "via_widths bad case: the fix passed a plate that it cannot change"
exit 1
