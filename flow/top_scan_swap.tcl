# every plain flop of the top becomes a scan flop of the same drive and name, shifting under scan_en
# Synchronizer stages stay plain flops, so that no chain passes through or ends on one. The scan
# flop has two more pins, so the instance is made anew on the same nets.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

proc synchronizer_stage {inst} {
    regexp {sync\.(first|second)_stage} [$inst getName]
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RLS]+)$} $master_name -> drive vt]} {
        continue
    }
    if {[synchronizer_stage $inst]} {
        incr kept
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan swap: no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Any other flop kind would leave a register off the chains.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name] && ![synchronizer_stage $inst]} {
        error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
}
puts "scan swap: $swapped flops, $kept synchronizer stages left plain"
