# Scan chains ordered again along the clock tree, at the top

# At global placement the chains follow location only, so neighbours can sit
# on clock branches far apart in insertion. Once the tree exists each chain
# keeps its flops but is ordered again: flops on one leaf net run together,
# and leaves under one branch net follow each other.

proc scan_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs and the scan output port that a net reaches through repeaters.
# The repeaters passed are added to the list named by passed.
proc scan_stops {net scan_out passed_name} {
    upvar 1 $passed_name passed
    set stops {}
    set seen {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set following {}
        foreach current $frontier {
            if {$current eq "NULL" || [dict exists $seen [$current getId]]} continue
            dict set seen [$current getId] 1
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $scan_out} {
                    lappend stops $bterm
                }
            }
            foreach iterm [net_loads $current] {
                set inst [$iterm getInst]
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
                    && [string match SDFH* [[$inst getMaster] getName]]} {
                    lappend stops $iterm
                } elseif {[scan_repeater $inst]} {
                    lappend passed $inst
                    lappend following [driven_net $inst]
                }
            }
        }
        set frontier $following
    }
    return $stops
}

# One chain as it stands: its flops in order, the net that feeds the first
# scan input, the pin or port that takes the last output, and every repeater
# on the way. A buffer at either port is kept as the port's own.
proc trace_chain {scan_in scan_out} {
    set block [ord::get_db_block]
    set input [$block findBTerm $scan_in]
    set output [$block findBTerm $scan_out]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        utl::error FLW 171 "Scan ports $scan_in and $scan_out are missing or unconnected."
    }
    set kept {}
    set head [$input getNet]
    set loads [net_loads $head]
    if {[llength $loads] == 1 && [scan_repeater [[lindex $loads 0] getInst]]} {
        set port_buffer [[lindex $loads 0] getInst]
        lappend kept [$port_buffer getName]
        set head [driven_net $port_buffer]
    }
    set tail $output
    set driver [net_driver [$output getNet]]
    if {$driver ne "NULL" && [scan_repeater [$driver getInst]]} {
        set port_buffer [$driver getInst]
        lappend kept [$port_buffer getName]
        foreach iterm [$port_buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set tail $iterm
            }
        }
    }

    set flops {}
    set seen {}
    set passed {}
    set net [$input getNet]
    while 1 {
        set stops [scan_stops $net $scan_out passed]
        if {[llength $stops] != 1} {
            utl::error FLW 172 "Scan chain $scan_in breaks after [llength $flops] flops: [$net getName] reaches [llength $stops] scan inputs or ports."
        }
        set stop [lindex $stops 0]
        if {[$stop getObjectType] == $::odb::dbBTermObj} break
        set flop [$stop getInst]
        if {[dict exists $seen [$flop getName]]} {
            utl::error FLW 172 "Scan chain $scan_in passes [$flop getName] twice."
        }
        dict set seen [$flop getName] 1
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }

    set repeaters {}
    foreach inst $passed {
        if {[$inst getName] ni $kept} {
            dict set repeaters [$inst getName] 1
        }
    }
    return [list $flops $head $tail [dict keys $repeaters]]
}

proc unique_net {name} {
    set block [ord::get_db_block]
    set unique $name
    for {set index 1} {[$block findNet $unique] ne "NULL"} {incr index} {
        set unique ${name}_$index
    }
    return [odb::dbNet_create $block $unique]
}

# Joins the flops in the given order from head to tail. Repeaters that drive
# nothing once the old scan inputs are off are removed with their output nets,
# back from each of those inputs, and the number removed is returned.
proc restitch_chain {flops head tail} {
    set block [ord::get_db_block]
    set loose {}
    foreach iterm [concat [lmap flop $flops {$flop findITerm SI}] [list $tail]] {
        if {[$iterm getNet] ne "NULL"} {
            lappend loose [[$iterm getNet] getName]
        }
        $iterm disconnect
    }

    set removed 0
    while {[llength $loose] > 0} {
        set net [$block findNet [lindex $loose 0]]
        set loose [lrange $loose 1 end]
        if {$net eq "NULL" || $net eq $head || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![scan_repeater [$driver getInst]]} continue
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend loose [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }

    set net $head
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [unique_net "scan_[plain_name $flop]"]
            $output connect $net
        }
    }
    $tail connect $net
    return $removed
}

# Manhattan length from the head's driver through every flop to the tail, in
# um, as a point-to-point estimate
proc chain_length {flops head tail} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set points [list [endpoint_location $head]]
    foreach flop $flops {
        lappend points [center [$flop getBBox]]
    }
    lappend points [endpoint_location $tail]
    set total 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr total [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    }
    return [expr {double($total) / $units}]
}

# location of a port, a pin, or the driver of a net
proc endpoint_location {object} {
    set type [$object getObjectType]
    if {$type == $::odb::dbBTermObj} {
        return [center [$object getBBox]]
    }
    if {$type == $::odb::dbITermObj} {
        return [center [[$object getInst] getBBox]]
    }
    set driver [net_driver $object]
    if {$driver ne "NULL"} {
        return [center [[$driver getInst] getBBox]]
    }
    foreach bterm [$object getBTerms] {
        return [center [$bterm getBBox]]
    }
    utl::error FLW 173 "Scan net [$object getName] has neither driver nor port."
}

# The first clock net above a leaf that fans out to more than one load. The
# tree builder's dummy loads, which drive nothing, are not counted.
proc clock_branch {leaf} {
    set net $leaf
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return $net
        }
        set net [$iterm getNet]
        set loads 0
        foreach load [net_loads $net] {
            set load_inst [$load getInst]
            if {!([scan_repeater $load_inst] && [driven_net $load_inst] eq "NULL")} {
                incr loads
            }
        }
        if {$loads > 1} {
            return $net
        }
    }
    return $net
}

# Orders points {x y item} on a path from start to end: nearest neighbour
# first, then 2-opt moves with both ends fixed. Returns the items.
proc path_order {points start end} {
    set count [llength $points]
    if {$count < 2} {
        return [lmap point $points {lindex $point 2}]
    }
    lassign $start x y
    set left $points
    set xs [list $x]
    set ys [list $y]
    set items {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach point $left {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] x y item
        set left [lreplace $left $best $best]
        lappend xs $x
        lappend ys $y
        lappend items $item
    }
    lappend xs [lindex $end 0]
    lappend ys [lindex $end 1]

    # positions 1 to count hold the points, 0 and count + 1 the ends
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count} {incr i} {
            set before [expr {$i - 1}]
            for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
                set after [expr {$j + 1}]
                set gain [expr {abs([lindex $xs $before] - [lindex $xs $i]) + abs([lindex $ys $before] - [lindex $ys $i])
                    + abs([lindex $xs $j] - [lindex $xs $after]) + abs([lindex $ys $j] - [lindex $ys $after])
                    - abs([lindex $xs $before] - [lindex $xs $j]) - abs([lindex $ys $before] - [lindex $ys $j])
                    - abs([lindex $xs $i] - [lindex $xs $after]) - abs([lindex $ys $i] - [lindex $ys $after])}]
                if {$gain > 0} {
                    set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
                    set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
                    set items [lreplace $items [expr {$i - 1}] [expr {$j - 1}] \
                        {*}[lreverse [lrange $items [expr {$i - 1}] [expr {$j - 1}]]]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $items
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Order of one chain's flops by the clock tree. Units are synchronizers, first
# stage first, and single flops, each under the leaf net of its first flop.
# Branches are visited on a path from start to end, then the leaves of each
# branch and the units of each leaf, every time from where the last group
# ended towards the next one. Returns the order and the branch and leaf counts.
proc clock_order {flops start end} {
    set units {}
    set grouped {}
    foreach group [synchronizer_groups $flops] {
        lappend units $group
        foreach flop $group {
            dict set grouped $flop 1
        }
    }
    foreach flop $flops {
        if {![dict exists $grouped $flop]} {
            lappend units [list $flop]
        }
    }

    # units by leaf, leaves by branch
    set leaf_units {}
    set branch_leaves {}
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        set point [mean_point [lmap flop $unit {center [$flop getBBox]}]]
        dict lappend leaf_units [$leaf getName] [list {*}$point $unit]
        set branch [[clock_branch $leaf] getName]
        if {![dict exists $branch_leaves $branch] || [$leaf getName] ni [dict get $branch_leaves $branch]} {
            dict lappend branch_leaves $branch [$leaf getName]
        }
    }
    set leaf_centers {}
    dict for {leaf points} $leaf_units {
        dict set leaf_centers $leaf [mean_point $points]
    }
    set branch_centers {}
    set branch_points {}
    dict for {branch leaves} $branch_leaves {
        set points {}
        foreach leaf $leaves {
            lappend points {*}[dict get $leaf_units $leaf]
        }
        dict set branch_centers $branch [mean_point $points]
        lappend branch_points [list {*}[mean_point $points] $branch]
    }

    set branches [path_order $branch_points $start $end]
    set sequence {}
    set here $start
    for {set b 0} {$b < [llength $branches]} {incr b} {
        if {$b + 1 < [llength $branches]} {
            set branch_target [dict get $branch_centers [lindex $branches $b+1]]
        } else {
            set branch_target $end
        }
        set leaf_points {}
        foreach leaf [dict get $branch_leaves [lindex $branches $b]] {
            lappend leaf_points [list {*}[dict get $leaf_centers $leaf] $leaf]
        }
        set leaves [path_order $leaf_points $here $branch_target]
        for {set l 0} {$l < [llength $leaves]} {incr l} {
            if {$l + 1 < [llength $leaves]} {
                set target [dict get $leaf_centers [lindex $leaves $l+1]]
            } else {
                set target $branch_target
            }
            lappend sequence {*}[path_order [dict get $leaf_units [lindex $leaves $l]] $here $target]
            set here [center [[lindex $sequence end end] getBBox]]
        }
    }

    # A chain never ends on a synchronizer's first stage, so a unit that
    # would is moved ahead of the last one that does not.
    set firsts [lmap group [synchronizer_groups $flops] {lindex $group 0}]
    if {[lindex $sequence end end] in $firsts} {
        for {set index [expr {[llength $sequence] - 2}]} {$index >= 0} {incr index -1} {
            if {[lindex $sequence $index end] ni $firsts} {
                set unit [lindex $sequence $index]
                set sequence [concat [lreplace $sequence $index $index] [list $unit]]
                break
            }
        }
    }

    set order {}
    foreach unit $sequence {
        lappend order {*}$unit
    }
    return [list $order [dict size $branch_leaves] [dict size $leaf_units]]
}

# Orders every chain of one clock again after the clock tree. ports is a list
# of {scan_in scan_out} pairs, as at global placement. Each chain keeps its
# own flops.
proc restitch_by_clock {clock ports} {
    set domain {}
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] 1
    }
    foreach pair $ports {
        lassign $pair scan_in scan_out
        lassign [trace_chain $scan_in $scan_out] flops head tail
        if {[llength $flops] == 0} {
            utl::error FLW 174 "Scan chain $scan_in to $scan_out holds no flops."
        }
        foreach flop $flops {
            if {![dict exists $domain [$flop getName]]} {
                utl::error FLW 174 "Scan chain $scan_in holds [$flop getName], which is not clocked by $clock."
            }
        }
        set before [chain_length $flops $head $tail]
        lassign [clock_order $flops [endpoint_location $head] [endpoint_location $tail]] order branches leaves
        set removed [restitch_chain $order $head $tail]
        utl::info FLW 170 [format "Scan chain %s to %s on %s: %d flops in %d leaf groups under %d branch nets, %d scan repeaters removed, wire %.0f um before and %.0f um after." \
            $scan_in $scan_out $clock [llength $order] $leaves $branches $removed $before [chain_length $order $head $tail]]
    }
}
