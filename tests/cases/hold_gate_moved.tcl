# one hold gate of the final top set a stated distance beyond the bound from its register, left unlegalized
foreach variable {CASE_DB CASE_OUT CASE_REACH CASE_BEYOND} {
    if {![info exists env($variable)]} {
        puts "hold gate case: $variable is not set"
        exit 1
    }
}
read_db $env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc feeding_register {gate} {
    set net [[$gate findITerm A] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
        return ""
    }
    return [$driver getInst]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / $::dbu}
}

# the first gate by name that has its register and stands within the bound
set gates {}
foreach inst [$block getInsts] {
    if {[string match *_hold.g_bit* [$inst getName]]} {
        lappend gates [list [$inst getName] $inst]
    }
}
set chosen ""
foreach entry [lsort -index 0 -dictionary $gates] {
    set gate [lindex $entry 1]
    set register [feeding_register $gate]
    if {$register ne "" && [distance $gate $register] <= $env(CASE_REACH)} {
        set chosen $gate
        break
    }
}
if {$chosen eq ""} {
    puts "hold gate case: no gate within $env(CASE_REACH) um of its register"
    exit 1
}
set before [distance $chosen $register]

# along the row, towards the core's middle
set core [$block getCoreArea]
lassign [centre $register] register_x register_y
set offset [expr {($env(CASE_REACH) + $env(CASE_BEYOND)) * $dbu}]
if {$register_x > ([$core xMin] + [$core xMax]) / 2.0} {
    set offset [expr {-$offset}]
}
set box [$chosen getBBox]
set x [expr {round($register_x + $offset - [$box getDX] / 2.0)}]
set y [expr {round($register_y - [$box getDY] / 2.0)}]
$chosen setPlacementStatus PLACED
$chosen setLocation $x $y

puts [format "moved: %s from %.3f to %.3f um from %s" [$chosen getName] $before [distance $chosen $register] \
    [$register getName]]
write_db $env(CASE_OUT)
