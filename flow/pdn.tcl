source [file join [file dirname [info script]] setup.tcl]
load_stage 2_4_tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# M6 tracks lie at 0.016 + n * 0.064 um. Tracks with n a multiple of four stay empty for the chip's buses.
set m6_offset 0.016
set m6_pitch 0.064
set reserved_pitch [expr {4 * $m6_pitch}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# In release 2.2's partition the offset puts the VSS strap of the pair at x 34.30 um inside the rows of
# the channel between the SRAM columns, which start at 34.02 um. At 0.3 um that strap fell 0.18 um short
# of the rows beside the context banks, and the grid dropped it as floating. The derivative's offset puts
# two pairs in its counter channel and one in every other row segment.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $env(M5_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 0.5
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -failed_via_report $results/2_5_pdn_failed_vias.rpt

# M6 power is minimum width on free tracks n = 4k + 1 (VDD) and 4k + 2 (VSS), with no ring, so that
# no wide wire crowds a reserved track. pdngen finds no via from M5 to a minimum-width M6 wire, so
# these straps, their VIA56 vias and the partition's supply pins are drawn here.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set core [$block getCoreArea]
set half_width [expr {round(0.016 * $dbu)}]
set strap_pitch [expr {$env(M6_STRAP_PERIOD) * $reserved_pitch}]
foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m5} {
        set via_reach [$box yMax]
    }
}
foreach net_name {VDD VSS} track {1 2} type {POWER GROUND} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set verticals {}
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5} {
            lappend verticals [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType $type
    $term setIoType INOUT
    $term setSpecial
    set first [expr {int(ceil(($core_bottom - $m6_offset) / $reserved_pitch)) * 4 + $track}]
    for {set y [expr {$m6_offset + $first * $m6_pitch}]} {($y + 0.027) * $dbu < [$core yMax]} {set y [expr {$y + $strap_pitch}]} {
        set centre [expr {round($y * $dbu)}]

        # A via goes only where an M5 stripe runs under the strap with room for its enclosure, and a
        # strap with no via at all is left out.
        set landing {}
        foreach vertical $verticals {
            lassign $vertical x bottom top
            if {$bottom <= $centre - $via_reach && $top >= $centre + $via_reach} {
                lappend landing $x
            }
        }
        if {![llength $landing]} {
            continue
        }
        odb::dbSBox_create $swire $m6 [$core xMin] [expr {$centre - $half_width}] [$core xMax] [expr {$centre + $half_width}] STRIPE
        foreach x $landing {
            odb::dbSBox_create $swire $via $x $centre STRIPE
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m6 [$core xMin] [expr {$centre - $half_width}] [$core xMax] [expr {$centre + $half_width}]
        $pin setPlacementStatus FIRM
    }
}

# routing blockages over the reserved M6 tracks, across the whole die
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
for {set y $m6_offset} {$y * $dbu < [$die yMax]} {set y [expr {$y + $reserved_pitch}]} {
    set centre [expr {round($y * $dbu)}]
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {$centre - $half_width}] [$die xMax] [expr {$centre + $half_width}]
}

save_stage 2_5_pdn
