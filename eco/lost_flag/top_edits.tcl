proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$net getName] has no driver"
}

# The signals that the change reads, found by their function on the released netlist: each drop term as
# the difference that a pipe's request makes to bit 0 of the drop count with the other pipes idle, the
# count's keep term as the difference that bit 15 makes to its own next state with every pipe idle, and
# the status load as the difference that bit 15 of the wait count makes to bit 31 of the response data.
# The second set of vectors holds the command at a status read of index 0, which the load needs.
set netlist $results/$env(ECO_NAME)_start.v
write_verilog -remove_cells $env(FILL_CELLS) $netlist
set requests [lmap pipe {0 1 2 3} {string cat "u_attr$pipe\\.input_request\\\$.*"}]
set signals {}
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set others [join [lreplace $requests $pipe $pipe] ,]
    lappend signals --signal "drop$pipe:term:u_collect\\.drop_count\\\[0\\\]\\\$_DFF_P_:[lindex $requests $pipe]:$others"
}
lappend signals --signal "keep:select:u_collect\\.drop_count\\\[15\\\]\\\$_DFF_P_:u_collect\\.drop_count\\\[15\\\]\\\$_DFF_P_:[join $requests ,]"
lappend signals --signal "status:select:u_builder\\.data\\\[31\\\]\\\$_DFFE_PP_:u_engine\\.wait_count\\\[15\\\]\\\$_DFFE_PP_"
exec python3 flow/eco_find.py --netlist $netlist --liberty {*}$env(SLOW_LIBS) \
    {*}$signals --set {u_engine\.command\[(6[4-9]|7[0-4]|8[78])\].*:0} --set {u_engine\.command\[89\].*:1} \
    --output $results/$env(ECO_NAME)_found.txt >@ stdout
set found [dict create]
set handle [open $results/$env(ECO_NAME)_found.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name net inverted
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        error "eco: no net $net in the database"
    }
    dict lappend found $name [list $db_net $inverted]
}
close $handle

# of a signal's nets in one polarity, the one driven nearest to a point
proc nearest_net {name inverted x y} {
    set best ""
    set best_distance Inf
    foreach entry [dict get $::found $name] {
        lassign $entry net polarity
        if {$polarity != $inverted} {
            continue
        }
        lassign [pin_centre [driver_pin $net]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net carries [expr {$inverted ? "the complement of " : ""}]$name"
    }
    return $best
}

# Each drop term in the form that the netlist has; a pipe whose term exists in both forms takes the
# true one. The set logic below is written for pipes 0 to 2 true and pipe 3 complemented, as release
# 2.0's netlist has them.
set drops {}
set drop_forms {}
foreach pipe {0 1 2 3} {
    set forms [lsort -unique [lmap entry [dict get $found drop$pipe] {lindex $entry 1}]]
    set inverted [lindex $forms 0]
    set net [lindex [lsearch -inline -index 1 [dict get $found drop$pipe] $inverted] 0]
    lappend drops $net
    lappend drop_forms $inverted
    puts "eco: pipe $pipe drop term [expr {$inverted ? "complement " : ""}][$net getName] from\
        [[[driver_pin $net] getInst] getName] ([[[[driver_pin $net] getInst] getMaster] getName])"
}
if {$drop_forms ne {0 0 0 1}} {
    error "eco: drop terms in forms $drop_forms, the change is written for 0 0 0 1"
}
set sx 0
set sy 0
foreach net $drops {
    lassign [pin_centre [driver_pin $net]] x y
    incr sx $x
    incr sy $y
}
set sx [expr {$sx / 4}]
set sy [expr {$sy / 4}]
set keep_n [nearest_net keep 1 $sx $sy]
puts "eco: count keep term complement [$keep_n getName] from [[[driver_pin $keep_n] getInst] getName]"

# bit 32 of the response data
set data_register [find_inst "u_builder.data\\\[32\\\]\$_DFFE_PP_"]
set data_input [$data_register findITerm D]
set data_next [$data_input getNet]
lassign [pin_centre $data_input] dx dy
set load_status [nearest_net status 0 $dx $dy]
puts "eco: status load [$load_status getName] from [[[driver_pin $load_status] getInst] getName]"
puts "eco: response data bit 32 [$data_register getName], next state [$data_next getName]"

# before the change, at SS: the worst paths through each drop term, and through bit 32 of the response
set ::trial_reports {}
foreach net $drops {
    lappend ::trial_reports [list -through "[[[driver_pin $net] getInst] getName]/Y" -path_delay max -scene slow]
}
lappend ::trial_reports [list -to "[$data_register getName]/D" -path_delay max -scene slow]
lappend ::trial_reports [list -to "[$data_register getName]/D" -path_delay min -scene fast]
trial_reports $results/$env(ECO_NAME)_before.rpt

# The flag's set logic: the complement of the drop terms' OR, then the flag kept with the count,
# next = (keep & flag) | drop, as an OAI21 of the keep term's complement, the flop's QN and that OR's
# complement.
set pair [new_net eco_lost_drops_low]
set with_third [new_net eco_lost_drops_three]
set none_dropped [new_net eco_lost_no_drop]
set flag_next [new_net eco_lost_next]
set flag_n [new_net eco_lost_flag_n]
set flag [new_net eco_lost_flag]
set data_loaded [new_net eco_status_bit32]
lassign $drops drop0 drop1 drop2 drop3_n

# An AOI21 or OAI21 serves as a NOR2 or NAND2 with A1 and A2 on one net, so the other input, one pin
# load, takes the later of the two. The pair of the two latest terms takes a NOR2, whose two inputs are
# one pin load each.
proc nor_choices {a b out} {
    return [dict create nor2 [list A $a B $b Y $out] aoi21 [list A1 $a A2 $a B $b Y $out]]
}
proc nand_choices {a b out} {
    return [dict create nand2 [list A $a B $b Y $out] oai21 [list A1 $a A2 $a B $b Y $out]]
}

# the true drop terms by their worst setup slack at SS, the latest first
proc drop_slack {net} {
    set ends [find_timing_paths -through [get_pins "[[[driver_pin $net] getInst] getName]/Y"] -path_delay max -scene slow]
    return [get_property [lindex $ends 0] slack]
}
set true_drops [lsort -command {apply {{a b} {expr {[drop_slack $a] < [drop_slack $b] ? -1 : 1}}}} [lrange $drops 0 2]]
puts "eco: true drop terms by slack: [lmap net $true_drops {format "%s %.1f ps" [$net getName] [drop_slack $net]}]"
lassign $true_drops latest second third

set pair_gate [take_spare [dict create nor2 [list A $second B $latest Y $pair]] [list [driver_pin $latest] [driver_pin $second]]]
set third_gate [take_spare [nand_choices $pair $drop3_n $with_third] [list [driver_pin $drop3_n] [$pair_gate findITerm Y]]]
set none_gate [take_spare [nor_choices $with_third $third $none_dropped] [list [$third_gate findITerm Y] [driver_pin $third]]]
set flop [take_spare [dict create flop [list D $flag_next QN $flag_n]] [list [$none_gate findITerm Y] [driver_pin $keep_n]]]
set next_gate [take_spare [dict create oai21 [list A1 $keep_n A2 $flag_n B $none_dropped Y $flag_next]] \
    [list [driver_pin $keep_n] [$flop findITerm QN] [$none_gate findITerm Y] [$flop findITerm D]]]
set flag_gate [take_spare [dict create inv [list A $flag_n Y $flag]] [list [$flop findITerm QN] $data_input]]

# bit 32 takes the flag on a status load, and the released next state otherwise
take_spare [dict create mux [list A1 $load_status A2 $flag B1 $data_next B2 $data_next Y $data_loaded]] \
    [list [driver_pin $load_status] [$flag_gate findITerm Y] [driver_pin $data_next] $data_input]
move_pin $data_input $data_loaded

# the flag's clock: the drop count's leaf nearest to the flop
set leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^u_collect\.drop_count\\?\[} [$inst getName]]} {
        lappend leaves [[$inst findITerm CLK] getNet]
    }
}
lassign [pin_centre [$flop findITerm CLK]] fx fy
set leaf ""
set leaf_distance Inf
foreach net [lsort -unique $leaves] {
    lassign [pin_centre [driver_pin $net]] lx ly
    set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
    if {$distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}
move_pin [$flop findITerm CLK] $leaf
puts [format "eco: %s clocked from %s (%d sinks before), %.1f um from its buffer; drop count leaves %s" [$flop getName] \
    [$leaf getName] [expr {[llength [$leaf getITerms]] - 2}] [expr {$leaf_distance / 1000.0}] \
    [join [lmap net [lsort -unique $leaves] {$net getName}] ", "]]
join_chain $flop
set chain_next {}
foreach load [$flag_n getITerms] {
    if {[$load isInputSignal] && ([[$load getMTerm] getName] eq "SI" || [regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]])} {
        lappend chain_next "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
}

# after the change: the same paths, and the flag's own set and hold paths
lappend ::trial_reports [list -to "[$flop getName]/D" -path_delay max -scene slow]
lappend ::trial_reports [list -to "[$flop getName]/D" -path_delay min -scene fast]
lappend ::trial_reports [list -to "[$flop getName]/SI" -path_delay min -scene shift_fast]
foreach pin $chain_next {
    lappend ::trial_reports [list -from "[$flop getName]/CLK" -to $pin -path_delay min -scene shift_fast]
}
