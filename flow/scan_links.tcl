# chains of a stitching report, as {chain {flop ..}} in report order, with the names as the database
# writes them
proc read_chains {path} {
    set chains [dict create]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\d+)\s+(\S+)$} $line - chain flop]} {
            dict lappend chains $chain $flop
        }
    }
    close $file
    return $chains
}

# the arrivals listed in one section of a path's JSON report, by pin
proc section_arrivals {text section} {
    set start [string first "\"$section\": \[" $text]
    regexp -start $start -indices {\n\s*\]} $text end
    set end [lindex $end 0]
    set found {}
    foreach {- pin} [regexp -all -inline {"pin": "([^"]+)"} [string range $text $start $end]] \
            {- arrival} [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $text $start $end]] {
        lappend found $pin [expr {$arrival * 1e12}]
    }
    return $found
}

proc path_value {text key} {
    if {![regexp "\"$key\": (\[-0-9.e+\]+)" $text - value]} {
        error "scan link: no $key in the path report"
    }
    expr {$value * 1e12}
}

# Hold of one scan link, from the QN of one flop to the SI of the next, in ps, at a corner or scene given
# as its option (-corner fast). The zero-skew slack takes the launch and capture latency as equal, which
# leaves the clock-to-QN and the wire against the SI hold time and the uncertainty.
proc scan_link {from to where uncertainty} {
    with_output_to_variable text {report_checks -path_delay min -through [get_pins $from/QN] -to [get_pins $to/SI] \
        {*}$where -format json}
    if {[string first "\"source_path\"" $text] < 0} {
        error "scan link: no hold path from $from/QN to $to/SI at $where"
    }
    set launch [lindex [section_arrivals $text source_clock_path] end]
    set capture [lindex [section_arrivals $text target_clock_path] end]
    set qn [lindex [section_arrivals $text source_path] 1]
    set arrival [path_value $text data_arrival_time]
    set required [path_value $text required_time]
    set crpr [path_value $text crpr]
    set slack [path_value $text slack]
    set hold [expr {$required - $capture - $uncertainty - $crpr}]
    set clock_to_qn [expr {$qn - $launch}]
    set wire [expr {$arrival - $qn}]
    dict create from $from to $to slack $slack launch $launch capture $capture crpr $crpr \
        clock_to_qn $clock_to_qn wire $wire hold $hold zero_skew [expr {$clock_to_qn + $wire - $hold - $uncertainty}] \
        length [pin_distance $from/QN $to/SI] \
        same_leaf [expr {[get_full_name [get_nets -of_objects [get_pins $from/CLK]]] eq [get_full_name [get_nets -of_objects [get_pins $to/CLK]]]}]
}

# Manhattan distance between two instance pins' centres, in um
proc pin_distance {a b} {
    set block [ord::get_db_block]
    set points {}
    foreach pin [list $a $b] {
        set cut [string last / $pin]
        set iterm [[$block findInst [string range $pin 0 [expr {$cut - 1}]]] findITerm [string range $pin [expr {$cut + 1}] end]]
        set box [$iterm getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign $points x1 y1 x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$block getDbUnitsPerMicron])}
}

# every link of the chains, written to a table with one line a link
proc scan_link_table {chains where uncertainty path} {
    set links {}
    set file [open $path w]
    puts $file "chain from to slack zero_skew launch capture crpr clock_to_qn wire hold length_um same_leaf"
    dict for {chain flops} $chains {
        foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
            set link [scan_link $from $to $where $uncertainty]
            lappend links $link
            puts $file [format "%s %s %s %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.3f %d" $chain $from $to \
                {*}[lmap key {slack zero_skew launch capture crpr clock_to_qn wire hold length same_leaf} {dict get $link $key}]]
        }
    }
    close $file
    return $links
}

# counts of links under each limit, with the tree and at zero skew
proc scan_link_summary {links margin} {
    set count [llength $links]
    set lines [list "scan links: $count"]
    foreach key {slack zero_skew} {
        set values [lmap link $links {dict get $link $key}]
        set below_zero 0
        set below_margin 0
        foreach value $values {
            incr below_zero [expr {$value < 0}]
            incr below_margin [expr {$value < $margin}]
        }
        lappend lines [format "%s: min %.1f mean %.1f max %.1f ps, %d fail at 0, %d fail at the %s ps margin" $key \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values] \
            $below_zero $below_margin $margin]
        set bins [dict create]
        foreach value $values {
            dict incr bins [expr {int(floor($value / 5.0)) * 5}]
        }
        set row "$key histogram (5 ps bins):"
        foreach bin [lsort -integer [dict keys $bins]] {
            append row " $bin:[dict get $bins $bin]"
        }
        lappend lines $row
    }
    foreach key {clock_to_qn wire hold length} {
        set values [lmap link $links {dict get $link $key}]
        lappend lines [format "%s: min %.2f mean %.2f max %.2f" $key [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values]]
    }
    lappend lines [format "scan link length: %.0f um in all, placement's Manhattan distance from QN to SI" \
        [tcl::mathop::+ {*}[lmap link $links {dict get $link length}]]]
    set skews [lmap link $links {expr {[dict get $link capture] + [dict get $link crpr] - [dict get $link launch]}}]
    lappend lines [format "skew (capture less pessimism, against launch): min %.1f mean %.1f max %.1f ps" [tcl::mathfunc::min {*}$skews] \
        [expr {[tcl::mathop::+ {*}$skews] / $count}] [tcl::mathfunc::max {*}$skews]]
    return $lines
}

# links within one leaf net of the tree, and hold misses within and across leaves
proc scan_leaf_summary {links margin} {
    set counts [dict create]
    foreach link $links {
        set kind [expr {[dict get $link same_leaf] ? "within a leaf" : "across leaves"}]
        dict incr counts "$kind"
        dict incr counts "$kind fail" [expr {[dict get $link slack] < $margin}]
    }
    set lines {}
    foreach kind {"within a leaf" "across leaves"} {
        if {[dict exists $counts $kind]} {
            lappend lines [format "%s: %d links, %d under the %s ps margin" $kind [dict get $counts $kind] \
                [dict get $counts "$kind fail"] $margin]
        }
    }
    return $lines
}
