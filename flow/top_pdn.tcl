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

# In each header band a pair of minimum-width M6 straps every 5.4 um, on tracks free of header pins,
# joins the channel's M5 straps to the M7 straps that cross it. Without them the band's port buffers
# hung on M5 alone and dropped 6.6% of VDD at full load. pdngen finds no via to a minimum-width M6
# wire, so the straps and their VIA56 and VIA67 vias are drawn here, as in the partition.
set bands {}
foreach keepout $header_keepouts {
    set box [$keepout getBBox]
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $keepout
}
if {[llength $bands]} {
    set tech [ord::get_db_tech]
    set m5 [$tech findLayer M5]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set via56 [$tech findVia VIA56]
    set via67 [$tech findVia VIA67]
    set m6_offset [database_units 0.016]
    set m6_pitch [database_units 0.064]
    set half_width [database_units 0.016]
    set pin_tracks [dict create]
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $m6} {
                    dict set pin_tracks [expr {(([$box yMin] + [$box yMax]) / 2 - $m6_offset) / $m6_pitch}] 1
                }
            }
        }
    }
    set core [$block getCoreArea]
    set drawn 0
    foreach band $bands {
        # the straps end 0.3 um short of the partition, clear of its header pins' line ends
        lassign $band x1 y1 x2 y2
        set x1 [expr {$x1 > [$core xMin] ? $x1 + [database_units 0.3] : [$core xMin]}]
        set x2 [expr {$x2 < [$core xMax] ? $x2 - [database_units 0.3] : [$core xMax]}]
        set track [expr {($y1 - $m6_offset) / $m6_pitch + 1}]
        for {set y [expr {$y1 + [database_units 2.7]}]} {$y < $y2} {incr y [database_units 5.4]} {
            set track [expr {max($track, ($y - $m6_offset) / $m6_pitch)}]
            foreach net_name {VDD VSS} {
                while {[dict exists $pin_tracks $track]} {
                    incr track
                }
                set centre [expr {$m6_offset + $track * $m6_pitch}]
                incr track 2
                if {$centre + $half_width > $y2} {
                    continue
                }
                set swire [lindex [[$block findNet $net_name] getSWires] 0]
                odb::dbSBox_create $swire $m6 $x1 [expr {$centre - $half_width}] $x2 [expr {$centre + $half_width}] STRIPE
                incr drawn
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box yMin] > $centre || [$box yMax] < $centre} {
                        continue
                    }
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$x - [database_units 0.03] < $x1 || $x + [database_units 0.03] > $x2} {
                        continue
                    }
                    if {[$box getTechLayer] eq $m5} {
                        odb::dbSBox_create $swire $via56 $x $centre STRIPE
                    } elseif {[$box getTechLayer] eq $m7} {
                        odb::dbSBox_create $swire $via67 $x $centre STRIPE
                    }
                }
            }
        }
    }
    puts "grid: $drawn minimum-width M6 straps in the header bands"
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
