source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] plan.tcl]

read_verilog $results/1_synth.v
link_design $env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width $env(SITE_WIDTH)

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc scan_master {name} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([RLS]+)$} $name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [string match *clk [[$iterm getMTerm] getName]]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            incr macro_inputs
        }
        continue
    }
    set twin [scan_master [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# port buffers, and about five hold buffers on every memory input
set buffer_area [master_area [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]]
set tap_area [master_area [[ord::get_db] findMaster $env(TAP_CELL)]]
set port_bits 0
foreach term [$block getBTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getName] ne "clk_core"} {
        incr port_bits
    }
}
set placed_area [expr {$cell_area + ($port_bits + 5 * $macro_inputs) * $buffer_area}]

# Release 2.2's inner column holds three counter banks with the inner pins between them, so it sets the
# least height. The derivative's inner column holds two, and its outer column both context banks.
set ctx_master [[ord::get_db] findMaster fakeram_256x64]
set cnt_master [[ord::get_db] findMaster fakeregfile_128x64]
set ctx_height [expr {[$ctx_master getHeight] / double($dbu)}]
set cnt_height [expr {[$cnt_master getHeight] / double($dbu)}]
set inner_pins 0
foreach term [$block getBTerms] {
    if {![string match hdr_* [$term getName]]} {
        incr inner_pins
    }
}
set pin_gap [inner_pin_gap $inner_pins]
if {$env(PRODUCT) eq "wide"} {
    set least_height [expr {max(2 * $ctx_height + 0.096, 2 * $cnt_height + $pin_gap)}]
} else {
    set least_height [expr {max(2 * $ctx_height + $cnt_height, 3 * $cnt_height + $pin_gap)}]
}

# The core was sized at RTL freeze for the target utilization, about twice as tall as wide, in rows of
# sixteens (4.32 um, a common step of the rows and the M2, M4 and M6 tracks), so that memories flush with
# the core's top and bottom stay on the M4 tracks and copies stacked in the top stay on its track grid.
# It stays fixed, and the estimate below only reports the utilization that this netlist gives it.
lassign $env(CORE_SIZE) core_width core_height
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {$rows % 16 != 0 || abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "outline: core $core_width x $core_height um is not a whole number of sites and of sixteen rows"
}
if {$core_height < $least_height} {
    error "outline: the memories and inner pins need $least_height um of core height"
}
set taps [expr {$rows * (2 + int($core_width / $env(TAP_DISTANCE)))}]

lassign $env(CORE_MARGIN) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {$env(PIPE_AREA_LIMIT) ne "" && $die_width * $die_height > $env(PIPE_AREA_LIMIT)} {
    error "outline: die $die_width x $die_height um is over the $env(PIPE_AREA_LIMIT) um2 allowed"
}
initialize_floorplan -site $env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform/openRoad/make_tracks.tcl
read_sdc $env(SDC_FILE)
apply_layout_settings

puts [format "outline: core %.3f x %.3f um, %d rows, %d sites, die %.3f x %.3f um" \
    $core_width $core_height $rows $sites $die_width $die_height]
puts [format "outline: cells %.1f um2, with port and hold buffers %.1f um2, %d taps, macros %.1f um2, %d memory inputs" \
    $cell_area $placed_area $taps $macro_area $macro_inputs]
puts [format "outline: utilization %.1f%% of the core less macros" \
    [expr {100.0 * ($placed_area + $taps * $tap_area) / ($core_width * $core_height - $macro_area)}]]

# scan flops in place of plain ones; the chains are stitched after global placement
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage 2_1_floorplan
