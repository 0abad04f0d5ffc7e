# Counter-bank steps before global routing

source $::env(FLOW_COMMON)/repair_count.tcl
source $::env(FLOW_COMMON)/report_figures.tcl

# Route the clock on the upper layers
set_routing_layers -clock $::env(CLOCK_LAYERS)

# Note the cells before the route stage's repairs
set ::cells_before_route [record_instances]

# Repair hold with the route stage's own margin
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
