# spare cell clusters on the free standard-cell rows, for both levels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($env(SITE_WIDTH) * $dbu)}]
set pitch [expr {round($env(SPARE_PITCH) * $dbu)}]
set reach_limit [expr {$env(SPARE_REACH) * $dbu}]

# Each cluster takes four rows, listed west to east as instance suffix and master, or a gap in sites.
# The cells with five or more signal pins stand inside the cluster with a free site on each side,
# because the placer keeps that padding only for the cells that it moves.
set cluster_rows {
    {tielo TIELOx1 inv INVx2 nand2 NAND2x1 nor2 NOR2x1 buffer BUFx2 hold HB1xp67}
    {aoi21 AOI21x1 gap 1 mux AO22x1 gap 1 oai21 OAI21x1}
    {xor2 XOR2x1}
    {gap 1 flop SDFHx1 gap 1}
}
set cluster_widths {}
foreach row $cluster_rows {
    set width 0
    foreach {name master} $row {
        if {$name eq "gap"} {
            incr width [expr {$master * $site}]
        } else {
            incr width [[[ord::get_db] findMaster ${master}_ASAP7_75t_R] getWidth]
        }
    }
    lappend cluster_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$cluster_widths]

# free row spans: rows less fixed cells, macros and blockages, soft ones too
set row_height 0
set spans [dict create]
set orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract {intervals x1 x2} {
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        if {$x2 <= $a || $x1 >= $b} {
            lappend result $interval
            continue
        }
        if {$a < $x1} {
            lappend result [list $a $x1]
        }
        if {$x2 < $b} {
            lappend result [list $x2 $b]
        }
    }
    return $result
}

proc block_area {x1 y1 x2 y2} {
    dict for {y intervals} $::free {
        if {$y < $y2 && $y + $::row_height > $y1} {
            dict set ::free $y [subtract $intervals $x1 $x2]
        }
    }
}

set free $spans
foreach box $obstacles {
    block_area {*}$box
}
set row_ys [lsort -integer [dict keys $free]]

# the free row area before any cluster, for the reach
set sites $free

# starting x of each range where a cluster fits on the rows from y up
proc cluster_ranges {y} {
    set ranges {{-Inf Inf}}
    foreach width $::cluster_widths {
        if {![dict exists $::free $y]} {
            return {}
        }
        set fits {}
        foreach range $ranges {
            foreach interval [dict get $::free $y] {
                set start [expr {max([lindex $range 0], [lindex $interval 0])}]
                set end [expr {min([lindex $range 1], [lindex $interval 1] - $width)}]
                if {$start <= $end} {
                    lappend fits [list $start $end]
                }
            }
        }
        set ranges $fits
        incr y $::row_height
    }
    return $ranges
}

# the cluster origin nearest a point, within a distance, or an empty list
proc nearest_origin {x y distance} {
    set best {}
    set best_distance $distance
    set origin_x [[$::block getCoreArea] xMin]
    foreach row_y $::row_ys {
        set dy [expr {abs($row_y + $::cluster_height / 2 - $y)}]
        if {$dy > $best_distance} {
            continue
        }
        foreach range [cluster_ranges $row_y] {
            lassign $range start end
            set target [expr {min(max($x - $::cluster_width / 2, $start), $end)}]
            set target [expr {$origin_x + ($target - $origin_x) / $::site * $::site}]
            if {$target < $start} {
                incr target $::site
            }
            if {$target > $end} {
                continue
            }
            set distance [expr {hypot($target + $::cluster_width / 2 - $x, $dy)}]
            if {$distance < $best_distance} {
                set best [list $target $row_y]
                set best_distance $distance
            }
        }
    }
    return $best
}

set clusters {}
set instances {}

proc add_cluster {x y} {
    global block clusters instances cluster_rows site row_height orients
    set number [llength $clusters]
    set prefix [format spare_c%02d $number]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set row_y $y
    foreach row $cluster_rows {
        set cell_x $x
        foreach {name master} $row {
            if {$name eq "gap"} {
                incr cell_x [expr {$master * $site}]
                continue
            }
            set cell [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
            set inst [odb::dbInst_create $block $cell ${prefix}_$name]
            $inst setOrient [dict get $orients $row_y]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {[string match TIE* $master]} {
                [$inst findITerm L] connect $tie_net
            }
            # A spare flop takes dont_touch at the end of the clock tree stage, since here it would stop
            # the tree builder.
            if {![string match SDF* $master]} {
                $inst setDoNotTouch 1
            }
            lappend instances $inst
            incr cell_x [$cell getWidth]
        }
        incr row_y $row_height
    }
    lappend clusters [list [expr {$x + $::cluster_width / 2}] [expr {$y + $::cluster_height / 2}]]

    # a site of room round the cluster, so that no two clusters abut
    block_area [expr {$x - $site}] $y [expr {$x + $::cluster_width + $site}] [expr {$y + $::cluster_height}]
}

# sample points every micron along every fourth free row, each with its distance to the nearest cluster
set samples {}
foreach y [lsort -integer [dict keys $sites]] {
    if {($y - [[$block getCoreArea] yMin]) / $row_height % 4} {
        continue
    }
    foreach interval [dict get $sites $y] {
        lassign $interval a b
        for {set x [expr {$a + $dbu / 2}]} {$x < $b} {incr x $dbu} {
            lappend samples [list $x [expr {$y + $row_height / 2}] Inf]
        }
    }
}

proc update_reach {cx cy} {
    set updated {}
    foreach sample $::samples {
        lassign $sample x y distance
        lappend updated [list $x $y [expr {min($distance, hypot($x - $cx, $y - $cy))}]]
    }
    set ::samples $updated
}

# one cluster for each grid square whose rows are at least half free, as near as it fits to their centroid
proc free_centroid {x1 y1 x2 y2} {
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    dict for {y intervals} $::sites {
        if {$y < $y1 || $y + $::row_height > $y2} {
            continue
        }
        foreach interval $intervals {
            set a [expr {max([lindex $interval 0], $x1)}]
            set b [expr {min([lindex $interval 1], $x2)}]
            if {$a < $b} {
                set length [expr {double($b - $a)}]
                set area [expr {$area + $length}]
                set sum_x [expr {$sum_x + $length * ($a + $b) / 2}]
                set sum_y [expr {$sum_y + $length * ($y + $::row_height / 2)}]
            }
        }
    }
    if {$area * $::row_height < 0.5 * ($x2 - $x1) * ($y2 - $y1)} {
        return {}
    }
    list [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}]
}

set core [$block getCoreArea]
set columns [expr {max(1, int(round(double([$core dx]) / $pitch)))}]
set lines [expr {max(1, int(round(double([$core dy]) / $pitch)))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($lines)}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x1 [expr {round([$core xMin] + $column * $step_x)}]
        set y1 [expr {round([$core yMin] + $line * $step_y)}]
        set centroid [free_centroid $x1 $y1 [expr {round($x1 + $step_x)}] [expr {round($y1 + $step_y)}]]
        if {$centroid eq ""} {
            continue
        }
        set origin [nearest_origin {*}$centroid $pitch]
        if {$origin ne ""} {
            add_cluster {*}$origin
            update_reach {*}[lindex $clusters end]
        }
    }
}
set grid_clusters [llength $clusters]

# Rows that the grid leaves out of reach, mostly narrow channels, get clusters one at a time. Each goes
# where it brings the most samples into reach, among spots around the farthest one.
proc farthest {} {
    set worst {0 0 -1}
    foreach sample $::samples {
        if {[lindex $sample 2] > [lindex $worst 2]} {
            set worst $sample
        }
    }
    return $worst
}

lassign [farthest] far_x far_y reach
while {$reach > $reach_limit} {
    set out_of_reach {}
    foreach sample $samples {
        if {[lindex $sample 2] > $reach_limit} {
            lappend out_of_reach $sample
        }
    }
    set best {}
    set best_gain 0
    set spread [expr {0.7 * $reach_limit}]
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 0.7 0.7 0.7 -0.7 -0.7 0.7 -0.7 -0.7} {
        set origin [nearest_origin [expr {round($far_x + $dx * $spread)}] [expr {round($far_y + $dy * $spread)}] $reach_limit]
        if {$origin eq ""} {
            continue
        }
        set cx [expr {[lindex $origin 0] + $cluster_width / 2}]
        set cy [expr {[lindex $origin 1] + $cluster_height / 2}]
        if {hypot($cx - $far_x, $cy - $far_y) > $reach_limit} {
            continue
        }
        set gain 0
        foreach sample $out_of_reach {
            if {hypot([lindex $sample 0] - $cx, [lindex $sample 1] - $cy) <= $reach_limit} {
                incr gain
            }
        }
        if {$gain > $best_gain} {
            set best $origin
            set best_gain $gain
        }
    }
    if {$best eq ""} {
        error [format "spares: no room for a cluster within %.1f um of %.3f %.3f" \
            $env(SPARE_REACH) [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}]]
    }
    add_cluster {*}$best
    update_reach {*}[lindex $clusters end]
    lassign [farthest] far_x far_y reach
}

set kinds [dict create]
set spare_area 0.0
foreach inst $instances {
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "spares: %d clusters, %d on the %.1f um grid and %d added for reach" [llength $clusters] $grid_clusters \
    $env(SPARE_PITCH) [expr {[llength $clusters] - $grid_clusters}]]
puts [format "spares: %d instances, %.1f um2, tie cells included" [llength $instances] $spare_area]
dict for {kind count} $kinds {
    puts "spares: $count $kind"
}
puts [format "spares: sampled free row points within %.1f um of a cluster centre, the farthest at %.3f %.3f" \
    [expr {$reach / $dbu}] [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}]]
set centres {}
foreach cluster $clusters {
    lassign $cluster cx cy
    lappend centres [format "%.1f,%.1f" [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
}
puts "spares: cluster centres [join $centres { }]"
