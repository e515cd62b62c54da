source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 2_4_tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]

# M7 tracks lie at 0.016 + n * 0.064 um. Tracks with n a multiple of four stay empty for the chip's buses.
set m7_offset 0.016
set m7_pitch 0.064
set reserved_pitch [expr {4 * $m7_pitch}]

# The supply pins of the block are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 power is minimum width on free tracks n = 4k + 1 and 4k + 2, with no ring, so no wide wire crowds a reserved track.
set first [expr {int(ceil(($core_left - $m7_offset) / $reserved_pitch)) * 4 + 1}]
set m7_first [expr {$m7_offset + $first * $m7_pitch - $core_left}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing [expr {$m7_pitch - 0.032}] \
    -pitch [expr {$env(TOP_M7_STRAP_PERIOD) * $reserved_pitch}] -offset $m7_first -starts_with POWER

# M8 and M9 carry power only. The kit allows at most 2 um of width on M8, and wants 1 um of spacing
# beside straps wider than 1 um, so the straps are evenly spaced at that.
set upper_width $env(TOP_UPPER_STRAP_WIDTH)
set upper_spacing [expr {$env(TOP_UPPER_STRAP_PITCH) / 2 - $upper_width}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch $env(TOP_UPPER_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch $env(TOP_UPPER_STRAP_PITCH) -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
# The M7 wires end at the edge of the last M8 strap. A cut pitch of 0.08 um keeps the via array 24 nm
# inside the strap, so that the wire still encloses the last cut there.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 straps join the M7 wires that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells eic_pipe -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# memories: their M4 pins join the M5 straps
set halo [list $env(MACRO_HALO_X) $env(MACRO_HALO_Y) $env(MACRO_HALO_X) $env(MACRO_HALO_Y)]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeregfile_64x64} -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}

# The derivative's partitions have header outputs on M6, and the top's pins sit on the same tracks at
# the die edge, so the M6 straps stay out of the header band in the west and east channels. The
# channels' M5 straps still reach M6 above and below the band.
set header_keepouts {}
if {$env(PRODUCT) eq "wide"} {
    set m6 [[ord::get_db_tech] findLayer M6]
    set die [$block getDieArea]
    foreach pipe [instances_of eic_pipe] {
        set box [$pipe getBBox]
        set bottom [$box yMax]
        set top [$box yMin]
        foreach iterm [$pipe getITerms] {
            if {[string match hdr_* [[$iterm getMTerm] getName]]} {
                set bottom [expr {min($bottom, [[$iterm getBBox] yMin])}]
                set top [expr {max($top, [[$iterm getBBox] yMax])}]
            }
        }
        set margin [database_units 1.0]
        if {[$pipe getOrient] eq "R0"} {
            set x1 [$die xMin]
            set x2 [$box xMin]
        } else {
            set x1 [$box xMax]
            set x2 [$die xMax]
        }
        lappend header_keepouts [odb::dbObstruction_create $block $m6 $x1 [expr {$bottom - $margin}] $x2 [expr {$top + $margin}]]
    }
}

pdngen

foreach keepout $header_keepouts {
    odb::dbObstruction_destroy $keepout
}

# routing blockages over the reserved M7 tracks, across the whole die
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {round(0.016 * $dbu)}]
for {set x $m7_offset} {$x * $dbu < [$die xMax]} {set x [expr {$x + $reserved_pitch}]} {
    set centre [expr {round($x * $dbu)}]
    odb::dbObstruction_create $block $m7 [expr {$centre - $half_width}] [$die yMin] [expr {$centre + $half_width}] [$die yMax]
}

save_stage 2_5_pdn
