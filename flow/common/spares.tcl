# Spare cells
#
# Usage: SPARE_SCOPES="u_coalesce/merge_* u_fire_output/*" SPARE_CLOCK=clk
#        SPARE_GATE_SETS=N source spares.tcl (ORFS: POST_GLOBAL_PLACE_TCL,
#        before scan_stitch.tcl)
#   SPARE_SCOPES holds instance-name patterns, one group of spares each, and
#   each group has N sets of the twelve-gate mix

set block [ord::get_db_block]
set db [ord::get_db]

# Take the flavour (Vt) of the flops
set ::spare_flavour ""
foreach inst [$block getInsts] {
    if {[regexp {^SDFH.*(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> ::spare_flavour]} {
        break
    }
}
set spare_mix {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 AOI22x1 OAI22x1 XOR2x1 AND2x2 OR2x2 BUFx2}
set spare_gates {}
for {set copy 0} {$copy < $::env(SPARE_GATE_SETS)} {incr copy} {
    lappend spare_gates {*}$spare_mix
}
set spare_flops {SDFHx1 SDFHx1 SDFHx1 SDFHx1}
set spare_clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set site_step [expr {1.08 * [$block getDbUnitsPerMicron]}]
set row_step [expr {0.27 * [$block getDbUnitsPerMicron]}]

proc add_spare {name master_name x y} {
    set master [[ord::get_db] findMaster ${master_name}$::spare_flavour]
    if {$master eq "NULL"} {
        error "spares: no cell ${master_name}$::spare_flavour"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set ::spare_gate_insts {}
foreach scope $::env(SPARE_SCOPES) {
    # Find the scope's cells
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $scope [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        error "spares: no instance matches $scope"
    }
    set centre_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set centre_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set prefix [string trim [string map {/ _ . _ * {}} $scope] _]_spare

    # Tie the spare inputs low
    set low [odb::dbNet_create $block ${prefix}_low]
    set tie [add_spare ${prefix}_tie TIELOx1 $centre_x $centre_y]
    [$tie findITerm L] connect $low
    lappend ::spare_gate_insts $tie

    # Add the gates in a small cluster at the scope's median cell
    set index 0
    foreach gate $spare_gates {
        set x [expr {int($centre_x + ($index % 4) * $site_step)}]
        set y [expr {int($centre_y + ($index / 4 + 1) * $row_step)}]
        set inst [add_spare ${prefix}_[string tolower [regsub {x[0-9p]+$} $gate {}]]_$index $gate $x $y]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend ::spare_gate_insts $inst
        incr index
    }

    # Add the flops, clocked and free
    # dont_touch on a flop stops the clock tree builder, so the flops stay
    # free, and scan_stitch.tcl takes them into the chains.
    set index 0
    foreach flop $spare_flops {
        set x [expr {int($centre_x + $index * $site_step)}]
        set y [expr {int($centre_y - 2 * $row_step)}]
        set inst [add_spare ${prefix}_flop_$index $flop $x $y]
        [$inst findITerm CLK] connect $spare_clock
        [$inst findITerm D] connect $low
        [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_flop_${index}_q]
        incr index
    }
    puts "spares: [llength $spare_gates] gates and [llength $spare_flops] flops beside $scope"
}

# Connect supplies before dont_touch, which global_connect skips
global_connect
foreach inst $::spare_gate_insts {
    $inst setDoNotTouch 1
}
