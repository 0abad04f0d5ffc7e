# Widths of generated power vias across their routing direction
#
# The kit's rule M4.W.3 forbids an M4 shape whose width across the layer's
# direction is an even multiple of the minimum width. pdngen sizes the M4
# plate of a via from the M5_M4widePWR0p864 rule to the SRAM's supply bar,
# 0.096 um, four times the minimum of 0.024 um, with two rows of cuts. Where
# the SRAM's bar is drawn, the plate merges into it and the rule holds. Where
# it is not (the SRAM inside the partition's GDS at the top), the plate stands
# alone and breaks the rule. A plate that sticks out of the bar makes the
# merged shape bend (M4.AUX.3) instead. fix_via_widths therefore narrows the
# plate to the next odd multiple inside the bar, with as many rows of cuts as
# still fit, centred as before.
#
# fix_via_widths LAYERS: checks the listed routing layers, fixes the
# generated vias that break the rule, reports the count and fails if any via
# still breaks it afterwards (a fixed via from the technology cannot be
# changed here).

proc via_layer_extent {via layer} {
    # Width of the via's plate on LAYER across the layer's direction
    set extent 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
            set width [expr {[$box yMax] - [$box yMin]}]
        } else {
            set width [expr {[$box xMax] - [$box xMin]}]
        }
        set extent [expr {max($extent, $width)}]
    }
    return $extent
}

proc via_width_breaks_rule {via layer} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set minimum [$tech_layer getWidth]
    set extent [via_layer_extent $via $layer]
    if {$extent == 0 || $extent % $minimum != 0} {
        return 0
    }
    return [expr {($extent / $minimum) % 2 == 0}]
}

proc fix_via_widths {layers} {
    set block [ord::get_db_block]
    set fixed 0
    set left {}
    foreach via [$block getVias] {
        foreach layer $layers {
            if {![via_width_breaks_rule $via $layer]} continue
            if {![$via hasParams]} {
                lappend left "[$via getName] ($layer)"
                continue
            }
            set params [$via getViaParams]
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {[$tech_layer getDirection] ne "HORIZONTAL" || [[$params getBottomLayer] getName] ne $layer} {
                lappend left "[$via getName] ($layer)"
                continue
            }
            set target [expr {[via_layer_extent $via $layer] - [$tech_layer getWidth]}]
            set cut [$params getYCutSize]
            set spacing [$params getYCutSpacing]
            set rows [expr {max(1, ($target + $spacing) / ($cut + $spacing))}]
            set stack [expr {$rows * $cut + ($rows - 1) * $spacing}]
            if {$stack > $target} {
                lappend left "[$via getName] ($layer)"
                continue
            }
            $params setNumCutRows $rows
            $params setYBottomEnclosure [expr {($target - $stack) / 2}]
            $via setViaParams $params
            puts "via_widths: [$via getName] $layer plate now [via_layer_extent $via $layer] dbu across, $rows row(s) of cuts"
            incr fixed
            if {[via_width_breaks_rule $via $layer]} {
                lappend left "[$via getName] ($layer)"
            }
        }
    }
    puts "via_widths: $fixed generated via(s) narrowed"
    if {[llength $left] > 0} {
        error "via_widths: still an even multiple of the minimum width: [join $left {, }]"
    }
    return $fixed
}
