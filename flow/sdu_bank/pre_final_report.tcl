# Counter-bank finishing, before the final database is written

# Narrow the M4 plates of the SRAM grid's generated vias (rule M4.W.3)
source $::env(FLOW_COMMON)/via_widths.tcl
fix_via_widths {M4}
