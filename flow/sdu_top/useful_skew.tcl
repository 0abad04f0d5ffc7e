# sdu_top: registers clocked later than their branch
#
# Sourced by eco.tcl after clock_balance.tcl, whose procedures it uses.

# Register, and how much later its clock arrives at SS, in ps
# The APB core's response-valid register takes rsp_valid from all four
# partitions through one OR tree that runs from the north margin down the
# column gap to the south margin, about 400 um of wire for u_bank0. On the
# clean run at 480fd26 that port read 778.0 ps against its 705.6 ps budget.
# With its long-wire buffers sized up (port_budgets.tcl) and this register
# 60 ps late it read 645.1 ps, but the register was then the latest flop of
# both levels and the skew 91.8 ps at SS. Its own paths have over 440 ps of
# setup slack, so it is clocked 30 ps late, which keeps it among the other
# flops.
set late_registers {
  {u_apb.u_core.beat_q$_SDFF_PN0_} 30
}

# Put pads in front of a register's clock pin until it is late enough
proc delay_register_clock {name delay} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "useful_skew: no register $name"
  }
  set pin [$inst findITerm CLK]
  set leaf [$pin getNet]
  lappend ::balance_nets [$leaf getName]
  set before [late_arrival_ps "$name/CLK" slow]
  set now $before
  lassign [$inst getLocation] x y
  for {set count 1} {$count <= 8 && $now < $before + $delay - 9.0} {incr count} {
    set pad [add_clock_buffer "[string map {$ _ . _ / _} $name]_late_$count" $::env(CLOCK_PAD_BUFFER) \
      [dbu_to_um $x] [dbu_to_um $y] [$pin getNet]]
    $pin disconnect
    $pin connect [[$pad findITerm Y] getNet]
    lappend ::balance_nets [[[$pad findITerm Y] getNet] getName]
    set now [late_arrival_ps "$name/CLK" slow]
  }
  puts [format "useful_skew: %s from %.1f to %.1f ps at slow with %d pads, %.1f ps asked" \
    $name $before $now [expr {$count - 1}] $delay]
}

foreach {name delay} $late_registers {
  delay_register_clock $name $delay
}
