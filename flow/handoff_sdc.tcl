# One mode's SDC written from a level's final database, then read back alone

source flow/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set written $handoff_dir/${level}_$mode.sdc
set figures $handoff_dir/checks/sdc_$mode.txt

read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
foreach {corner extraction} {slow SS fast FF} {
    read_spef -corner $corner $handoff_dir/${level}_$extraction.spef
}

# The written SDC names the registers that the port budgets count from, so it
# needs neither the signoff command's sdc.tcl nor a timing run to pick them.
if {$::env(HANDOFF_STEP) eq "write"} {
    read_constraints
} else {
    read_sdc $written
}

# worst and total slack at each corner, and every port's slack
set lines {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        lappend lines [format "%s %s wns %.3f tns %.3f" $corner $check \
            [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
}
# The timer's slack property of a port with no timed path is no path's: the
# tile's scan_en under case analysis read -608 ps in one session and INF in
# another from the same SDC, and so did the top's unread cfg_wdata bits. Each
# port's slack is therefore that of its worst path, and a port that case
# analysis holds is compared by its value.
proc port_slack {port direction side} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    }
    if {[llength $ends] == 0} {
        return none
    }
    return [format %.3f [expr {[[lindex $ends 0] slack] * 1e12}]]
}
foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        lappend lines "$name case $value"
        continue
    }
    lappend lines "$name setup [port_slack $port $direction max] hold [port_slack $port $direction min]"
}

if {$::env(HANDOFF_STEP) eq "write"} {
    write_sdc -no_timestamp $written
    set channel [open $figures w]
    puts $channel [join $lines \n]
    close $channel
    exit
}

# read back
set channel [open $figures]
set expected [split [string trimright [read $channel] \n] \n]
close $channel
set differences {}
foreach line $lines other $expected {
    if {$line ne $other} {
        lappend differences "written SDC: $line / source: $other"
    }
}
foreach line [lrange $differences 0 9] {
    puts $line
}
if {[llength $differences] > 0} {
    utl::error FLW 161 "$written gives [llength $differences] of [llength $expected] figures unlike its source SDC"
}
utl::info FLW 162 "$written gives all [llength $expected] figures of its source SDC at slow and fast"
