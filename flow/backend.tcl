# Shared procedures of the back-end stages (clock tree to final database)

proc set_backend_layers {} {
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
}

proc read_backend_constraints {} {
    read_constraints
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Extracted parasitics for a stage's reports. extract_parasitics alone
# leaves the timer without wires until the SPEF is read back, so the tile's
# routed and final reports up to route-3 were wire-free. One read for each
# corner, since a single read leaves the fast corner's hold a few ps off.
proc read_extracted {stage} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::build_dir/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$stage.spef
    }
}

proc slack_summary {} {
    set fields {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend fields [format "%s setup %.1f ps, hold %.1f ps" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    return [join $fields "; "]
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# instances that are not in an earlier list and still exist
proc new_instances {before} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

proc cell_area {insts} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

proc core_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    return $cells
}

# Clock arrival at every register clock pin. The late arrivals give the
# insertion delay and their spread the skew. report_clock_latency compares the
# early arrival with the late one, so its skew also holds the 10% derate spread.
proc report_clock_tree {stage} {
    set report $::build_dir/reports/$stage.txt
    set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
    set latest 0.0
    set earliest 1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    set line [format "clock insertion (late, slow) %.1f to %.1f ps, skew %.1f ps over %d register clock pins" \
        $earliest $latest [expr {$latest - $earliest}] [llength $pins]]
    set channel [open $report a]
    puts $channel $line
    close $channel
    puts $line
    report_clock_latency -scenes slow >> $report
    report_clock_latency -scenes fast >> $report
}

proc report_hold_share {stage hold_cells} {
    set hold_area [cell_area $hold_cells]
    set total_area [cell_area [core_cells]]
    set line [format "hold repair added %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
        [llength $hold_cells] $hold_area [expr {100.0 * $hold_area / $total_area}] $total_area]
    set channel [open $::build_dir/reports/$stage.txt a]
    puts $channel $line
    close $channel
    puts $line
}
