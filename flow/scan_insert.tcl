# ============================================================================
# scan_insert.tcl            swap flops for their scan equivalents
# ============================================================================

set scan_enable_term [$block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL"} {
    error "scan: port $scan_enable_port is missing"
}
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
    $scan_enable_term connect $scan_enable_net
}

set swapped {}
set kept_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_name [scan_equivalent [$master getName]]
    if {$scan_name eq ""} {
        continue
    }
    set name [$inst getName]
    if {[regexp $scan_exclude_regex $name]} {
        lappend kept_out $name
        continue
    }
    lappend swapped [list $inst $scan_name]
}

set swap_count [dict create]
foreach item $swapped {
    lassign $item inst scan_name
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] "${name}_scan_swap"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    # SCD stays open until the chains are stitched after placement
    [$scan_inst findITerm SCE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict incr swap_count $scan_name
}

puts "Scan swap"
dict for {scan_name count} $swap_count {
    puts [format "  %-34s %6d" $scan_name $count]
}
puts [format "  %-34s %6d" "flops swapped" [llength $swapped]]
puts [format "  %-34s %6d" "synchronizer flops kept out" [llength $kept_out]]
foreach name $kept_out {
    puts "    $name"
}
