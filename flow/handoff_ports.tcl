# A level's own timing at its ports at one corner, for comparison with its view

source flow/handoff_session.tcl
read_spef $handoff_dir/${level}_$corner.spef
report_parasitic_annotation

# The views carry neither the clock uncertainty nor the on-chip variation
# derate, which the next level sets for itself, so both sides of the
# comparison go without them.
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate

# instances whose timing at this level is an estimate
set estimated {}
foreach inst [get_cells -quiet -filter "ref_name =~ fakeram*"] {
    dict set estimated [get_full_name $inst] sram
}
foreach inst [get_cells -quiet -filter "ref_name == dbf_tile"] {
    dict set estimated [get_full_name $inst] tile
}

proc to_ps {seconds} {
    return [format "%.3f" [expr {$seconds * 1e12}]]
}

# The worst path through a port at one side: its slack, its data arrival at
# the register or port, the estimates it passes and the launch time at an
# input. It is checked against the port's own slack, since a path search
# filtered by port can return an earlier search's path. Path ends are read
# before any other query, which would free them.
proc worst_path {port direction side} {
    set name [get_full_name $port]
    set expected [get_property $port slack_$side]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
        return {}
    }
    set path_end [lindex $ends 0]
    set path [$path_end path]
    set found [list slack [to_ps [$path_end slack]] arrival [to_ps [$path_end data_arrival_time]] \
        kind [path_kind $path_end]]
    if {$direction eq "input"} {
        set start [$path start_path]
        lassign [$start tag] - - - clock edge
        dict set found launch [to_ps [$start arrival]]
    } else {
        set clock [get_name [$path_end target_clk]]
        set edge [[$path_end target_clk_edge] transition]
    }
    dict set found clock $clock
    dict set found edge $edge
    if {abs([dict get $found slack] - $expected) > 0.01} {
        utl::error FLW 160 "$name $side: path search gives [dict get $found slack] ps, the port's slack is $expected ps"
    }
    return $found
}

proc path_kind {path_end} {
    if {[$path_end is_path_delay]} {
        return exception
    }
    set kinds {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [get_full_name [$pin instance]]
        if {[dict exists $::estimated $inst]} {
            lappend kinds [dict get $::estimated $inst]
        }
    }
    if {[llength $kinds] == 0} {
        return plain
    }
    return [join [lsort -unique $kinds] ,]
}

# clocks
# The views give their clock pins the insertion delay as clock tree arcs,
# which the timer counts only on a propagated clock.
set checks $handoff_dir/checks
set sdc [open $checks/view_$corner.sdc w]
set table [open $checks/routed_$corner.txt w]
puts $table "# $level at $corner from final.odb and ${level}_$corner.spef, without clock uncertainty and derate"
puts $table "# port direction check slack_ps arrival_ps paths"
set clock_ports {}
foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
        lappend clock_ports [get_full_name $source]
    }
    puts $sdc "create_clock -name [get_name $clock] -period [to_ps [$clock period]] -waveform {[to_ps [lindex [$clock waveform] 0]] [to_ps [lindex [$clock waveform] 1]]} \[get_ports {$sources}\]"
}
puts $sdc "set_propagated_clock \[all_clocks\]"

# every port's worst paths
# An input's delay in the view's SDC is the launch time at the port, so the
# view's setup and hold arcs meet the same data as the routed registers. An
# output is compared by its arrival, against the routed level's required time.
foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$name in $clock_ports} continue
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {$direction eq "output"} {
        puts $sdc "set_load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]] \[get_ports {$name}\]"
    }
    foreach {side check} {max setup min hold} {
        set found [worst_path $port $direction $side]
        if {[llength $found] == 0} {
            puts $table "$name $direction $check none none -"
            continue
        }
        puts $table "$name $direction $check [dict get $found slack] [dict get $found arrival] [dict get $found kind]"
        set fall [expr {[dict get $found edge] eq "v" ? " -clock_fall" : ""}]
        set delay [expr {$direction eq "input" ? [dict get $found launch] : 0}]
        puts $sdc "set_${direction}_delay -clock [dict get $found clock]$fall -$side -add_delay $delay \[get_ports {$name}\]"
    }
}
close $sdc
close $table

# the view in a wrapper with the level's ports
set directions {}
set bits {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set name $bus
        dict lappend bits $bus $bit
    }
    dict set directions $name [string tolower [$bterm getIoType]]
}
set wrapper [open $checks/view_$corner.v w]
set names [lsort [dict keys $directions]]
puts $wrapper "module ${level}_view ([join $names {, }]);"
set connections {}
foreach name $names {
    set range ""
    if {[dict exists $bits $name]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $wrapper "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
}
puts $wrapper "  $level u_view ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
