# Clock tree queries for dbf_top

proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Buffers of the tree below a root net, those in skip and their subtrees
# left out
proc tree_buffers {root_name skip} {
    set found {}
    set nets [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst] || [$inst getName] in $skip} continue
            lappend found $inst
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend nets $below
            }
        }
    }
    return $found
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# A buffer of the given cell on a net, driving the given pins; returns the
# new instance
proc add_buffer {net_name load_pins cell location name} {
    set made [insert_buffer -net $net_name -load_pins $load_pins -buffer_cell $cell -location $location \
        -buffer_name $name -net_name $name]
    return [sta::sta_to_db_inst $made]
}

# latest (max) or earliest (min) rising arrival of clk at a pin, in ps
proc clock_arrival {pin corner side} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_corner clock mark]} continue
        if {$path_corner ne $corner || $clock ne "clk" || $mark ne "^"} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# the tile's own insertion from its Liberty view, in ps: the middle of its
# registers, half-way between the earliest and the latest
proc tile_insertion {corner} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        if {[string match *dbf_tile_$corner.lib $lib]} {
            set channel [open $lib]
            set text [read $channel]
            close $channel
            set paths {}
            foreach side {min max} {
                set pattern "timing_type : ${side}_clock_tree_path;"
                append pattern {\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
                if {[regexp $pattern $text -> value]} {
                    lappend paths $value
                }
            }
            if {[llength $paths] == 2} {
                return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
            }
        }
    }
    utl::error FLW 141 "no min_ and max_clock_tree_path for dbf_tile at the $corner corner"
}

proc macro_names {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# mean rising arrival of clk at the top's own registers, in ps
proc register_mean {corner} {
    set total 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in {dbf_tile fakeram7_256x32 fakeram_256x64}} continue
        set time [clock_arrival $pin $corner max]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# mean arrival at the tiles' registers, their own insertion included, in ps
proc tile_mean {corner} {
    set total 0.0
    set names [macro_names dbf_tile]
    foreach tile $names {
        set total [expr {$total + [clock_arrival [get_pins $tile/clk] $corner max]}]
    }
    return [expr {$total / [llength $names] + [tile_insertion $corner]}]
}

# Insertion to each tile clock pin, the tiles' registers against the top's,
# and the SRAM clocks' lead
proc report_clock_tree {name} {
    set report $::build_dir/reports/${name}_clock.txt
    file mkdir [file dirname $report]
    set channel [open $report w]
    foreach corner {slow fast} {
        set arrivals {}
        foreach pin [sta::all_registers -clock_pins] {
            if {[[[$pin instance] cell] name] in {dbf_tile fakeram7_256x32 fakeram_256x64}} continue
            set time [clock_arrival $pin $corner max]
            if {$time ne ""} {
                lappend arrivals $time
            }
        }
        set count [llength $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
        puts $channel [format "%s: top registers on clk %d, arrival min %.1f mean %.1f max %.1f ps" $corner $count \
            [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
        set inside [tile_insertion $corner]
        foreach tile [macro_names dbf_tile] {
            set pin [get_pins $tile/clk]
            set time [clock_arrival $pin $corner max]
            if {$time eq ""} {
                puts $channel "$corner: $tile/clk has no clock"
                continue
            }
            puts $channel [format "%s: %s/clk %.1f ps (limit 330), with the tile's %.1f ps %.1f ps, %+.1f ps from the top's mean" \
                $corner $tile $time $inside [expr {$time + $inside}] [expr {$time + $inside - $mean}]]
        }
        foreach sram [macro_names fakeram*] {
            set time [clock_arrival [get_pins $sram/clk] $corner max]
            if {$time eq ""} {
                puts $channel "$corner: $sram/clk has no clock"
                continue
            }
            puts $channel [format "%s: %s/clk %.1f ps, %+.1f ps from the top's mean" $corner $sram $time [expr {$time - $mean}]]
        }
    }
    close $channel
    puts [exec cat $report]
    report_clock_skew -scenes slow >> $report
    report_clock_skew -scenes fast >> $report
    report_clock_latency -include_internal_latency -scenes slow >> $report
}

# clock pins of the top's own registers
proc top_register_clock_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in {dbf_tile fakeram7_256x32 fakeram_256x64}} continue
        lappend pins $pin
    }
    return $pins
}

# latest rising arrival at the top's registers, in ps
proc register_max {corner} {
    set latest 0.0
    foreach pin [top_register_clock_pins] {
        set time [clock_arrival $pin $corner max]
        if {$time ne "" && $time > $latest} {
            set latest $time
        }
    }
    return $latest
}

# earliest and latest arrival over some pins, in ps
proc arrival_range {pins corner} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $corner max]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {$times eq {}} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Tries a new buffer as each candidate cell and keeps the one whose score is
# lowest. score is a command prefix that returns a number.
proc fit_buffer {inst cells score} {
    set best ""
    set best_score inf
    foreach cell $cells {
        replace_cell [$inst getName] $cell
        estimate_parasitics -placement
        set value [{*}$score]
        if {$value < $best_score} {
            set best $cell
            set best_score $value
        }
    }
    replace_cell [$inst getName] $best
    estimate_parasitics -placement
    return [list $best $best_score]
}

# Takes a buffer out again: its loads go back onto its input net.
proc drop_buffer {inst} {
    set out_net [output_net $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set in_net [$iterm getNet]
        }
    }
    set name [$inst getName]
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getInst] getName] eq $name} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    estimate_parasitics -placement
}

# Nets that drive only the top's register clock pins, with those pins. A
# leaf with an SRAM's or a gate's clock on it is left alone.
proc leaf_nets {} {
    set by_net {}
    foreach pin [top_register_clock_pins] {
        dict lappend by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    set leaves {}
    dict for {name pins} $by_net {
        # the tree builder's dummy loads, which drive nothing, don't count
        set loads 0
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            if {[$iterm isInputSignal] && !([is_buffer [$iterm getInst]] && [output_net [$iterm getInst]] eq "NULL")} {
                incr loads
            }
        }
        if {$loads == [llength $pins]} {
            dict set leaves $name $pins
        }
    }
    return $leaves
}

# Leaf nets whose registers are clocked more than the window ahead of the
# latest top register get a delay buffer at their driver, all in one round,
# and then another round for those still ahead. A buffer of the given cell
# adds some 30 ps to a leaf of 4 to 30 registers (top-be-6), less than the
# window, so that no leaf is pushed past the latest register.
proc equalize_leaves {window tolerance cell rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set leaves [leaf_nets]
        set ranges {}
        set latest 0.0
        dict for {name pins} $leaves {
            # leaves of cfg_clk have no arrival of clk
            set range [arrival_range $pins slow]
            if {$range eq {}} continue
            dict set ranges $name $range
            set latest [expr {max($latest, [lindex $range 1])}]
        }
        set floor [expr {$latest - $window}]
        set added 0
        set earliest inf
        dict for {name pins} $leaves {
            if {![dict exists $ranges $name]} continue
            lassign [dict get $ranges $name] early late
            set earliest [expr {min($earliest, $early)}]
            if {$early >= $floor - $tolerance} continue
            set location {}
            foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set location [pin_location $iterm]
                }
            }
            if {$location eq {}} continue
            set loads {}
            foreach pin $pins {
                lappend loads [get_full_name $pin]
            }
            add_buffer $name $loads $cell $location clk_skew
            incr added
        }
        utl::info FLW 147 [format "Skew round %d: leaves %.1f to %.1f ps, window from %.1f ps, %d delay buffers" \
            $round $earliest $latest $floor $added]
        if {$added == 0} break
    }
    estimate_parasitics -placement
}

# Pins clocked more than the tolerance ahead of the latest one get a delay
# cell each, sized to come closest to it; a second round takes those still
# early.
proc equalize_pins {pins spine_y tolerance cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach pin $pins {
            dict set arrivals $pin [clock_arrival [get_pins $pin] slow max]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
        set added 0
        dict for {pin arrival} $arrivals {
            if {$arrival >= $latest - $tolerance} continue
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            lassign [pin_location $iterm] x y
            set y [expr {$y < $spine_y ? $y + 2.0 : $y - 2.0}]
            set delay [add_buffer [[$iterm getNet] getName] [list $pin] [lindex $cells 0] [list $x $y] clk_pin_delay]
            fit_buffer $delay $cells [list apply {{pin latest} {
                return [expr {abs([clock_arrival [get_pins $pin] slow max] - $latest)}]}} $pin $latest]
            incr added
        }
        utl::info FLW 152 [format "Pin round %d: %d pins from %.1f to %.1f ps, %d delay cells" \
            $round [llength $pins] $earliest $latest $added]
        if {$added == 0} break
    }
    estimate_parasitics -placement
}
