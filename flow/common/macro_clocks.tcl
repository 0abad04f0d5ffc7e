# Macro clock pins on the register tree
#
# Usage: source macro_clocks.tcl, then
#   set pins [detach_macro_clocks] before clock_tree_synthesis, and after it
#   hang_macro_clocks $pins BUFFER EARLY_PS CORNER ?PAD?

# Take every macro pin off the clock source nets
# The tree builder would put the macros on a tree of their own, balanced
# apart from the flops. Returns the detached pins.
proc detach_macro_clocks {} {
    set block [ord::get_db_block]
    set detached {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [[$block findBTerm [get_full_name $source]] getNet]
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    $iterm disconnect
                    lappend detached $iterm
                }
            }
        }
    }
    puts "macro_clocks: [llength $detached] macro clock pins taken off the clock nets"
    return $detached
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_arrival_ps {pin corner} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    set total 0.0
    set count 0
    dict for {clock corners} $arrivals {
        if {[dict exists $corners $corner]} {
            set total [expr {$total + [dict get $corners $corner]}]
            incr count
        }
    }
    if {$count == 0} {
        error "macro_clocks: no clock arrival at $pin"
    }
    return [sta::time_sta_ui [expr {$total / $count}]]
}

# Drive each macro's clock pins from a buffer of their own
# The buffer keeps the heavy macro pins off the register tree. Its input
# starts on the input net of the leaf buffer nearest to the macro and climbs
# the tree, one net at a time, until the macro sees the clock at least EARLY
# ps ahead of the mean register arrival at CORNER. Arrivals are measured with
# the budget helpers that the SDC loads, so the SDC must already have been
# read with ::clock_tree_built set.
proc hang_macro_clocks {pins buffer_name early corner {pad_name BUFx2_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    set pad_master [[ord::get_db] findMaster $pad_name]

    # Walk the built trees from the clock ports to their leaf buffers
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [[$block findBTerm [get_full_name $source]] getNet]
        }
    }
    set leaves {}
    set seen {}
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    set driver [net_driver_inst $net]
                    if {$driver ne "NULL" && ![[$driver getMaster] isSequential]} {
                        dict set leaves [$driver getName] $driver
                    }
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    if {[dict size $leaves] == 0} {
        error "macro_clocks: no leaf buffer found below the clock ports"
    }

    # Group the pins by macro
    set macros {}
    foreach pin $pins {
        dict lappend macros [[$pin getInst] getName] $pin
    }

    set clock [get_name [lindex [all_clocks] 0]]
    set target [expr {[mean_clock_arrival $clock $corner] - $early}]
    set index 0
    dict for {macro_name macro_pins} $macros {
        set first [lindex $macro_pins 0]
        lassign [box_centre [$first getBBox]] pin_x pin_y

        # Find the nearest leaf buffer
        set best ""
        set best_distance 0
        dict for {name leaf} $leaves {
            lassign [box_centre [$leaf getBBox]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }

        # List the nets from that leaf's input up to the clock port
        set candidates {}
        set inst $best
        while {$inst ne "NULL"} {
            set input NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            if {$input eq "NULL"} {
                break
            }
            lappend candidates $input
            set inst [net_driver_inst $input]
        }

        # Add the buffer beside the pins and let detailed placement legalize it
        set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
        set output [odb::dbNet_create $block macro_clock_$index]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        foreach pin $macro_pins {
            $pin connect $output
        }
        set core [$block getCoreArea]
        set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$buffer_master getWidth]))}]
        set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$buffer_master getHeight]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index

        # Feed the buffer from a second one beside the driver of the tree net
        # Beside the macro alone, the buffer lengthened the root net of the
        # tree, and the register skew at global route rose from 33 to 84 ps.
        # The feed adds only its input pin to the tree net, and the long wire
        # to the macro is on its own output.
        set feed [odb::dbInst_create $block $buffer_master macro_clock_feed_[expr {$index - 1}]]
        set feed_net [odb::dbNet_create $block macro_clock_feed_[expr {$index - 1}]_net]
        $feed_net setSigType CLOCK
        [$feed findITerm Y] connect $feed_net
        [$buffer findITerm A] connect $feed_net
        $feed setPlacementStatus PLACED

        # Climb until the macro is early enough
        set input_pin [$feed findITerm A]
        foreach net $candidates {
            if {[$input_pin getNet] ne "NULL"} {
                $input_pin disconnect
            }
            $input_pin connect $net
            set driver [net_driver_inst $net]
            if {$driver ne "NULL"} {
                lassign [$driver getLocation] x y
            } else {
                lassign [box_centre [[lindex [[[$block findBTerm [$net getName]] getBPins] 0] getBBox]]] x y
            }
            set x [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}]
            set y [expr {max([$core yMin], min($y, [$core yMax] - [$buffer_master getHeight]))}]
            $feed setLocation $x $y
            estimate_parasitics -placement
            set arrival [clock_arrival_ps [get_full_name [get_pins $macro_name/[[$first getMTerm] getName]]] $corner]
            if {$arrival <= $target} {
                break
            }
        }
        # Pad the buffer's input up to the target
        # One tree level moves the arrival by 20 to 40 ps, so the climb alone
        # would leave the macro far earlier than its hold needs.
        set pads 0
        set step 0.0
        while {$pads < 6} {
            set pad_net [$input_pin getNet]
            set pad [odb::dbInst_create $block $pad_master macro_clock_pad_${index}_$pads]
            set padded [odb::dbNet_create $block macro_clock_pad_${index}_${pads}_net]
            $padded setSigType CLOCK
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            [$pad findITerm A] connect $pad_net
            [$pad findITerm Y] connect $padded
            $input_pin disconnect
            $input_pin connect $padded
            estimate_parasitics -placement
            set padded_arrival [clock_arrival_ps [get_full_name [get_pins $macro_name/[[$first getMTerm] getName]]] $corner]
            set step [expr {$padded_arrival - $arrival}]
            if {$padded_arrival > $target + $step / 2} {
                $input_pin disconnect
                $input_pin connect $pad_net
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $padded
                estimate_parasitics -placement
                break
            }
            set arrival $padded_arrival
            incr pads
        }
        puts [format "macro_clocks: %s on %s through %s and %d pads, %.1f ps at %s against %.1f ps for the registers" \
            $macro_name [$net getName] [$buffer getName] $pads $arrival $corner [expr {$target + $early}]]
    }
}
