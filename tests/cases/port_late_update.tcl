# Top-side driver of u_bank1/upd_valid slowed by 600 ps
# The driver is found by its connection, so the case holds across top runs.
set late_pin [get_pins u_bank1/upd_valid]
set late_pins [$late_pin connected_pin_iterator]
set late_driver {}
while {[$late_pins has_next]} {
  set candidate [$late_pins next]
  if {[$candidate is_leaf] && [$candidate is_driver] && ![string match u_bank1/* [get_full_name $candidate]]} {
    set late_driver $candidate
  }
}
$late_pins finish
if {$late_driver eq ""} {
  error "no top-side driver of u_bank1/upd_valid"
}
set late_inputs [get_pins -of_objects [$late_driver instance] -filter "direction == input"]
puts "port case: 600 ps on [get_full_name $late_driver] from [llength $late_inputs] inputs"
set_assigned_delay -cell -from $late_inputs -to $late_driver 600
