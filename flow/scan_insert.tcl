# ------------------------------------------------------------
# scan_insert.tcl : swap every flop for its scan twin
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------
# Shift enable net
# ------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ------------------------------------------------------------
# Swap
# ------------------------------------------------------------

# Each kit flop has a twin with SCD and SCE whose name adds an s in
# front (dfrtp to sdfrtp, edfxtp to sedfxtp). A new instance takes over
# the old one's nets and then its name, since the master swap of the
# database needs identical pin lists.
set swapped 0
set by_master [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [is_scan_flop $inst]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    set twin_name [regsub "^${::cell_prefix}" $master_name "${::cell_prefix}s"]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name ([$inst getName])"
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $enable_net

    dict incr by_master $twin_name
    incr swapped
}

puts "scan: swapped $swapped flops"
dict for {master count} $by_master {
    puts [format "scan:   %-28s %6d" $master $count]
}
