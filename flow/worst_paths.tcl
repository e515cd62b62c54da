set name worst_paths

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

foreach variable {PATHS_DB PATHS_LIBS PATHS_SIGNOFF PATHS_OUT} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        finish "FAIL $name: $variable is not set"
    }
}
set signoff $env(PATHS_SIGNOFF)
set sdc $signoff/timing/func/SS/effective.sdc
set spef $signoff/parasitics/SS.spef
set summary $signoff/report.json
foreach file [concat $env(PATHS_DB) $env(PATHS_LIBS) $sdc $spef $summary] {
    if {![file readable $file]} {
        finish "FAIL $name: cannot read $file"
    }
}
set count 10
if {[info exists env(PATHS_COUNT)]} {
    set count $env(PATHS_COUNT)
}
set tolerance 0.5
if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

# Two corners of the same libraries, the second without parasitics. A path's arrival there, through the
# same pins, gives the share of the wires that the net delays alone miss (slower edges and larger loads).
define_corners extracted bare
foreach file $env(PATHS_LIBS) {
    read_liberty -corner extracted $file
    read_liberty -corner bare $file
}
read_db $env(PATHS_DB)
set level [[ord::get_db_block] getName]

# the sign-off's functional constraints as it wrote them back, in ns and fF, and its timing switches
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef -corner extracted $spef

# the tool layer's command that has the layout tool's timer read gates as the sign-off's timer does
if {[info exists env(PATHS_TIMER_COMMAND)] && $env(PATHS_TIMER_COMMAND) ne ""} {
    {*}$env(PATHS_TIMER_COMMAND)
}

# the sign-off's own figure
set handle [open $summary]
set text [read $handle]
close $handle
if {![regexp {"setup_slack_func_SS_ns":\s*(-?[0-9.eE+-]+)} $text -> reported]} {
    finish "FAIL $name: $summary has no setup slack at SS"
}
set reported [expr {1000.0 * $reported}]

proc ps {value} {
    return [format %.1f [expr {1000.0 * $value}]]
}

# The launching clock's arrival at the register or memory, or at an input's reference pin, read from the
# timer's own report of the path because a pin's arrival property takes the worst over both corners.
proc launch_latency {scene start options} {
    sta::redirect_string_begin
    report_checks -path_delay max -scenes $scene {*}$options -format full_clock_expanded -digits 6
    set text [sta::redirect_string_end]
    set previous ""
    set found ""
    foreach line [split $text \n] {
        if {![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*)$} $line -> delay time description]} {
            continue
        }
        if {[string match {*input external delay} $description]} {
            set found $previous
            break
        }
        if {[regexp {^[\^v] (\S+) \(} $description -> pin] && $pin eq $start} {
            set found $previous
            break
        }
        set previous $time
    }
    if {$found eq ""} {
        error "no launch clock in the report of a path from $start"
    }
    return $found
}

# the start as the timer reports it, through options that pin the path down, and the end
proc path_pins {end} {
    set points [get_property $end points]
    set start [get_property [lindex $points 0] pin]
    set through {}
    foreach point [lrange $points 1 end-1] {
        lappend through -through [get_property $point pin]
    }
    return [list $start $through [get_property [lindex $points end] pin]]
}

proc start_object {pin} {
    if {[get_property $pin is_port]} {
        return $pin
    }
    return [get_cells -of_objects $pin]
}

proc start_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

# One path split into its parts, in ns: the stage of a cell is its arc and the net to the next pin.
proc path_parts {end} {
    lassign [path_pins $end] start through finish
    set from [start_object $start]
    set launch [launch_latency extracted [get_full_name $start] [list -from $from -to $finish {*}$through]]
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    if {[get_property $start is_port]} {
        set input [expr {$first - $launch}]
        set cell 0.0
    } else {
        set input 0.0
        set cell [expr {$first - $launch}]
    }
    set net 0.0
    set low 0
    set stages {}
    set previous $first
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set cell [expr {$cell + $step}]
            set instance [get_cells -of_objects $pin]
            lappend stages [list [get_full_name $instance] $step]
            if {[string match *_L [get_property $instance ref_name]]} {
                incr low
            }
        } else {
            set net [expr {$net + $step}]
            if {[llength $stages]} {
                lset stages end 1 [expr {[lindex $stages end 1] + $step}]
            }
        }
        set previous $arrival
    }
    set largest {- 0.0}
    foreach stage $stages {
        if {[lindex $stage 1] > [lindex $largest 1]} {
            set largest $stage
        }
    }
    set master [get_property [get_cells [lindex $largest 0]] ref_name]

    # the same pins without parasitics
    set bare [find_timing_paths -path_delay max -scenes bare -from $from {*}$through -to $finish]
    if {[llength $bare] != 1} {
        error "no path without parasitics from [start_name $start] to [get_full_name $finish]"
    }
    set bare_launch [launch_latency bare [get_full_name $start] [list -from $from -to $finish {*}$through]]
    set bare_data [expr {[get_property $bare arrival] - $bare_launch}]
    set data [expr {[get_property $end arrival] - $launch}]

    set slack [get_property $end slack]
    set required [get_property $end required]
    set capture [expr {1e9 * [$end target_clk_delay]}]
    set crpr [expr {1e9 * [$end check_crpr]}]
    set check [expr {1e9 * [$end margin]}]
    set edge [expr {1e9 * [$end target_clk_time]}]
    set uncertainty [expr {$edge + $capture + $crpr - $check - $required}]
    return [list $slack [get_property $end arrival] $launch $input $cell $net [expr {$data - $bare_data}] \
        $capture $crpr $check $uncertainty [lindex $largest 1] "[lindex $largest 0]($master)" \
        "$low/[llength $stages]" [start_name $start] [get_full_name $finish]]
}

set columns {slack arrival launch input cell net wire capture crpr check uncertainty stage_ps stage lvt start end}
proc row {parts} {
    set numbers [lmap value [lrange $parts 0 11] { ps $value }]
    return [join [concat $numbers [lrange $parts 12 end]] \t]
}

set ends [find_timing_paths -path_delay max -scenes extracted -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$count - 1}]]
if {[llength $ends] == 0} {
    finish "FAIL $name: no setup path in $level"
}
set worst [expr {1000.0 * [get_property [lindex $ends 0] slack]}]
puts [format "%s: %s worst setup %+.2f ps at SS, sign-off %+.2f ps" $name $level $worst $reported]

set out [open $env(PATHS_OUT) w]
puts $out "# $level, functional mode at SS: $env(PATHS_DB) with $sdc and $spef"
puts $out [format "# worst setup %+.2f ps, sign-off %+.2f ps" $worst $reported]
puts $out [join $columns \t]
foreach end $ends {
    set parts [path_parts $end]
    puts $out [row $parts]
    puts [format "%s: %+6.1f ps %s -> %s" $name [ps [lindex $parts 0]] [lindex $parts 14] [lindex $parts 15]]
}

# A register keeps its name between releases but may change its kind (\$_SDFF_PP0_ to \$_DFF_P_), so a name
# that is gone is looked up again with any kind.
proc find_renamed {command name} {
    set found [$command -quiet $name]
    if {$found ne "" || ![regexp {^([^$]*)\$_[A-Z0-9_]+(/.*)?$} $name -> base pin]} {
        return $found
    }
    set pattern "[string map {\[ \\[ \] \\]} $base]\$_*$pin"
    set found [$command -quiet $pattern]
    if {[llength $found] != 1} {
        return ""
    }
    return $found
}

# the worst path between each start and end of another run's list, for a comparison between layouts
if {[info exists env(PATHS_PAIRS)] && $env(PATHS_PAIRS) ne ""} {
    puts $out "# pairs of $env(PATHS_PAIRS)"
    set handle [open $env(PATHS_PAIRS)]
    set lines [split [read $handle] \n]
    close $handle
    set header ""
    foreach line $lines {
        if {[string match #* $line] || $line eq ""} {
            if {[string match "# pairs*" $line]} {
                break
            }
            continue
        }
        set fields [split $line \t]
        if {$header eq ""} {
            set header $fields
            continue
        }
        set start [lindex $fields [lsearch $header start]]
        set finish [lindex $fields [lsearch $header end]]
        set from [get_ports -quiet $start]
        if {$from eq ""} {
            set from [find_renamed get_cells $start]
        }
        set to [get_ports -quiet $finish]
        if {$to eq ""} {
            set to [find_renamed get_pins $finish]
        }
        if {$from eq "" || $to eq ""} {
            puts $out "[join [lrepeat 14 -] \t]\t$start\t$finish"
            continue
        }
        set pair [find_timing_paths -path_delay max -scenes extracted -from $from -to $to]
        if {[llength $pair] != 1} {
            puts $out "[join [lrepeat 14 -] \t]\t$start\t$finish"
            continue
        }
        puts $out [row [path_parts $pair]]
    }
}
close $out

if {abs($worst - $reported) > $tolerance} {
    finish [format "FAIL %s: worst setup %+.2f ps differs from the sign-off's %+.2f ps by more than %.1f ps" \
        $name $worst $reported $tolerance]
}
finish [format "PASS %s: %s worst setup %+.2f ps within %.1f ps of the sign-off, %d paths in %s" \
    $name $level $worst $tolerance [llength $ends] $env(PATHS_OUT)]
