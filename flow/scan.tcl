# Scan insertion by odb: flop swap at the floorplan, stitching after placement

# wrapper instance paths written by synthesis
proc wrapper_paths {module} {
    set paths {}
    set channel [open $::build_dir/wrappers.txt]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq $module} {
            lappend paths [lindex $line 1]
        }
    }
    close $channel
    return $paths
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc inside_any {inst paths} {
    set name [plain_name $inst]
    foreach path $paths {
        if {[string first $path $name] == 0} {
            return 1
        }
    }
    return 0
}

# DFFHQNx* to SDFHx*
# The two masters differ in pin count, so odb cannot swap them in place. Each
# flop is replaced by a new scan instance under the same name, with SE on
# scan_en and SI left open for the stitching.
proc swap_to_scan {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set reset_syncs [wrapper_paths reset_sync]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        if {[inside_any $inst $reset_syncs]} {
            incr kept
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename "${name}_plain"
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        odb::dbInst_destroy $inst
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    utl::info FLW 101 "Scan swap: $swapped flops to SDFH, $kept reset synchronizer flops left plain."
}

# Each synchronizer's stages, first stage first. A stage follows the one whose
# output reaches its D input within two gates.
proc synchronizer_groups {flops} {
    set groups {}
    foreach path [wrapper_paths sync_bit] {
        set members {}
        foreach flop $flops {
            if {[inside_any $flop [list $path]]} {
                lappend members $flop
            }
        }
        if {[llength $members] == 0} {
            continue
        }
        set ordered {}
        while {[llength $members] > 0} {
            set next [lindex $members 0]
            foreach candidate $members {
                set earlier 0
                foreach other $members {
                    if {$other ne $candidate && [feeds $other $candidate]} {
                        set earlier 1
                    }
                }
                if {!$earlier} {
                    set next $candidate
                    break
                }
            }
            lappend ordered $next
            set members [lsearch -all -inline -exact -not $members $next]
        }
        lappend groups $ordered
    }
    return $groups
}

proc feeds {source sink} {
    set output [[$source findITerm QN] getNet]
    set frontier [list [[$sink findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set drivers {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            if {$net eq $output} {
                return 1
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    foreach input [[$iterm getInst] getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend drivers [$input getNet]
                        }
                    }
                }
            }
        }
        set frontier $drivers
    }
    return 0
}

# Order one domain's scan flops into chains by location: equal strips across
# x, and in each strip down the west half and back up the east half, in
# serpentine bands. Chains start and end near the north edge, where the scan
# pins are.
proc order_chains {flops count} {
    set units {}
    set grouped {}
    foreach group [synchronizer_groups $flops] {
        lappend units $group
        lappend grouped {*}$group
    }
    foreach flop $flops {
        if {[lsearch -exact $grouped $flop] < 0} {
            lappend units [list $flop]
        }
    }

    set placed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        lappend placed [list $x $y $unit]
    }
    set placed [lsort -integer -index 0 $placed]
    set band [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]

    set chains {}
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order {}
        foreach {side rows} [list down [lrange $strip 0 [expr {$half - 1}]] up [lrange $strip $half end]] {
            set bands {}
            foreach item $rows {
                dict lappend bands [expr {[lindex $item 1] / $band}] $item
            }
            set band_keys [lsort -integer [dict keys $bands]]
            if {$side eq "down"} {
                set band_keys [lreverse $band_keys]
            }
            set flip 0
            foreach key $band_keys {
                set row [lsort -integer -index 0 [dict get $bands $key]]
                if {$flip} {
                    set row [lreverse $row]
                }
                set flip [expr {!$flip}]
                foreach item $row {
                    lappend order {*}[lindex $item 2]
                }
            }
        }
        lappend chains $order
    }
    return $chains
}

proc scan_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Join one chain between its ports. The scan output port was tied low in the
# RTL, so its old driver is removed with any tie cell left without loads.
proc stitch_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]
    set input_net [[$block findBTerm $scan_in] getNet]
    [[lindex $flops 0] findITerm SI] connect $input_net
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set previous [lindex $flops [expr {$index - 1}]]
        set net [scan_net [$previous findITerm QN] "scan_[plain_name $previous]"]
        [[lindex $flops $index] findITerm SI] connect $net
    }
    set last [lindex $flops end]
    set output [$block findBTerm $scan_out]
    set old_net [$output getNet]
    $output disconnect
    $output connect [scan_net [$last findITerm QN] "scan_[plain_name $last]"]
    remove_dead_drivers $old_net
}

proc remove_dead_drivers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

# Stitch every chain of one clock. ports is a list of {scan_in scan_out} pairs.
proc stitch_domain {clock ports} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set chains [order_chains $flops [llength $ports]]
    foreach chain $chains pair $ports {
        stitch_chain $chain {*}$pair
        utl::info FLW 102 "Scan chain [lindex $pair 0] to [lindex $pair 1] on $clock: [llength $chain] flops."
    }
}
