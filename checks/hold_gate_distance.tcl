set name hold_gate_distance

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

foreach variable {CHECK_DB CHECK_REPORT CHECK_HOLD_GATE_REACH} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        finish "FAIL $name: $variable is not set"
    }
}
set reach $env(CHECK_HOLD_GATE_REACH)
if {![string is double -strict $reach] || $reach <= 0} {
    finish "FAIL $name: CHECK_HOLD_GATE_REACH must be a distance in um, not '$reach'"
}
if {![file readable $env(CHECK_DB)]} {
    finish "FAIL $name: cannot read $env(CHECK_DB)"
}
if {[info exists env(CHECK_THREADS)]} {
    set_thread_count $env(CHECK_THREADS)
}
if {[catch {read_db $env(CHECK_DB)} message]} {
    finish "FAIL $name: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
puts "$name: $design from $env(CHECK_DB)"

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc hop {from to} {
    lassign [centre $from] from_x from_y
    lassign [centre $to] to_x to_y
    expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / $::dbu}
}

# The register behind one of a gate's inputs, through buffers, inverters (clock inverters among them,
# which repair uses for data too) and hold cells, with the cells between and the length of the path
# through their centres. Where there is no register, the place at which the search stopped is returned
# instead.
proc feeding_register {gate pin} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return [list "" "an unconnected $pin pin"]
    }
    set previous $gate
    set between 0
    set path 0.0
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set cell [$driver getInst]
        set path [expr {$path + [hop $previous $cell]}]
        set previous $cell
        incr between
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list "" "[$cell getName] with an unconnected A pin"]
        }
        set driver [$net getFirstOutput]
    }
    if {$driver eq "NULL"} {
        return [list "" "net [$net getName], which no cell drives"]
    }
    set source [$driver getInst]
    if {![[$source getMaster] isSequential]} {
        return [list "" "[$source getName] ([[$source getMaster] getName])"]
    }
    return [list $source "" $between [expr {$path + [hop $previous $source]}]]
}

# Both inputs are traced, since repair may swap them. The enable is the register that most gates of one
# hold_low instance share, and the data register is the other one.
set gates {}
set shared [dict create]
foreach inst [$block getInsts] {
    if {![string match *_hold.g_bit* [$inst getName]]} {
        continue
    }
    set group [regsub {\.g_bit.*$} [$inst getName] ""]
    set traces {}
    foreach pin {A B} {
        set trace [feeding_register $inst $pin]
        lappend traces $trace
        set register [lindex $trace 0]
        if {$register ne ""} {
            dict incr shared "$group [$register getName]"
        }
    }
    lappend gates [list $inst $group $traces]
}

set rows {}
set unfed {}
foreach entry $gates {
    lassign $entry inst group traces
    set best ""
    set best_count -1
    foreach trace $traces {
        set register [lindex $trace 0]
        if {$register eq ""} {
            continue
        }
        set count [dict get $shared "$group [$register getName]"]
        if {$best eq "" || $count < $best_count} {
            set best $trace
            set best_count $count
        }
    }
    if {$best eq "" || $best_count > 1} {
        set stop [expr {$best eq "" ? [lindex $traces 0 1] : "the enable register alone"}]
        lappend unfed [list [$inst getName] [[$inst getMaster] getName] $stop]
        continue
    }
    lassign $best register stop between path
    lassign [centre $inst] x y
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [$register getName] [hop $inst $register] \
        $between $path [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set rows [lsort -index 0 -dictionary $rows]
set unfed [lsort -index 0 -dictionary $unfed]

# report, one gate a line
set report [open $env(CHECK_REPORT) w]
puts $report [format "# %s hold gates from %s, Manhattan distance between cell centres, bound %.3f um" \
    $design $env(CHECK_DB) $reach]
puts $report "# gate master register distance_um cells_between path_um gate_x_um gate_y_um"
foreach row $rows {
    lassign $row gate master register distance between path x y
    puts $report [format "%s %s %s %.3f %d %.3f %.3f %.3f" $gate $master $register $distance $between $path $x $y]
}
foreach row $unfed {
    lassign $row gate master stop
    puts $report "$gate $master - no register, the search stops at $stop"
}
close $report

set count [llength $rows]
set beyond {}
set worst 0.0
set worst_gate ""
set total 0.0
set detours 0
set longest 0.0
foreach row $rows {
    lassign $row gate master register distance between path
    set total [expr {$total + $distance}]
    if {$path > $reach} {
        incr detours
    }
    if {$path > $longest} {
        set longest $path
    }
    if {$distance > $worst} {
        set worst $distance
        set worst_gate $gate
    }
    if {$distance > $reach} {
        lappend beyond $row
    }
}

if {$count + [llength $unfed] == 0} {
    finish "FAIL $name: no hold gate (*_hold.g_bit*) in $design"
}
if {$count} {
    puts [format "%s: %d gates with a register, maximum %.3f um (%s), mean %.3f um, bound %.3f um" $name $count \
        $worst $worst_gate [expr {$total / $count}] $reach]
    puts [format "%s: %d gates with a path through buffers, inverters and hold cells over the bound, the longest %.3f um, not judged" \
        $name $detours $longest]
}

# the farthest faults, every one of them in the report
set beyond [lsort -index 3 -real -decreasing $beyond]
foreach row [lrange $beyond 0 9] {
    lassign $row gate master register distance
    puts [format "beyond: %s lies %.3f um from %s" $gate $distance $register]
}
foreach row [lrange $unfed 0 9] {
    lassign $row gate master stop
    puts "unfed: $gate has no register feeding it, the search stops at $stop"
}
set unlisted [expr {max([llength $beyond] - 10, 0) + max([llength $unfed] - 10, 0)}]
if {$unlisted} {
    puts "$unlisted more in $env(CHECK_REPORT)"
}

# every gate of the synthesized netlist must still be there under its own name
set expected 0
if {[info exists env(CHECK_SYNTH_NETLIST)] && $env(CHECK_SYNTH_NETLIST) ne ""} {
    set netlist [open $env(CHECK_SYNTH_NETLIST)]
    while {[gets $netlist line] >= 0} {
        if {[regexp {_hold\.g_bit\\?\[[0-9]+\\?\]\.u_cell } $line]} {
            incr expected
        }
    }
    close $netlist
    puts "$name: [expr {$count + [llength $unfed]}] of $expected gates of the synthesized netlist found by name"
}

set faults {}
if {$expected && $count + [llength $unfed] < $expected} {
    lappend faults "[expr {$expected - $count - [llength $unfed]}] of the $expected hold gates of the synthesized netlist are gone from $design"
}
if {[llength $beyond]} {
    lappend faults [format "%d of %d hold gates of %s lie beyond %.3f um of their registers, the farthest %.3f um" \
        [llength $beyond] $count $design $reach $worst]
}
if {[llength $unfed]} {
    lappend faults "[llength $unfed] hold gates of $design have no register feeding them, the first [lindex $unfed 0 0]"
}
if {[llength $faults]} {
    finish "FAIL $name: [join $faults {, and }]"
}
finish [format "PASS %s: all %d hold gates of %s lie within %.3f um of their registers, the farthest %.3f um" \
    $name $count $design $reach $worst]
