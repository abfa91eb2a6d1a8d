# A level's Liberty view timed at its ports against the routed level's own timing

set level $::env(LEVEL)
set corner $::env(HANDOFF_CORNER)
set tolerance $::env(HANDOFF_TOLERANCE)
set lines {}
set failures {}

proc say {line} {
    puts $line
    lappend ::lines $line
}

proc check {rule passed detail} {
    say "[expr {$passed ? "PASS" : "FAIL"}] $rule: $detail"
    if {!$passed} {
        lappend ::failures $rule
    }
}

proc finish {} {
    say "VIEW CHECK [expr {[llength $::failures] ? "FAIL" : "PASS"}] $::level $::corner"
    set channel [open $::env(REPORT) w]
    puts $channel [join $::lines \n]
    close $channel
    exit [expr {[llength $::failures] > 0}]
}

# inputs
set view $::env(VIEW_LIB)
set routed $::env(ROUTED_TABLE)
set view_sdc $::env(VIEW_SDC)
set view_netlist $::env(VIEW_NETLIST)
foreach input [list $view $routed $view_sdc $view_netlist] {
    if {![file isfile $input]} {
        check inputs 0 "$input is missing"
    }
}
if {[llength $failures] > 0} {
    finish
}
say "view $view"
say "routed timing $routed"

# the view alone, with the routed level's launch and capture times at its ports
read_liberty $view
read_verilog $view_netlist
link_design ${level}_view
read_sdc $view_sdc

# An input's slack comes from the view's own check arcs. An output's is the
# routed level's required time less the view's arrival.
proc slack_in_view {port direction side routed_slack routed_arrival} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
        return none
    }
    set slack [expr {[[lindex $ends 0] slack] * 1e12}]
    set arrival [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
    if {abs($slack - [get_property $port slack_$side]) > 0.01} {
        check "path search" 0 "[get_full_name $port] $side gives [format %.3f $slack] ps, the port's slack is [get_property $port slack_$side] ps"
        finish
    }
    if {$direction eq "input" || $routed_slack eq "none"} {
        return [format %.3f $slack]
    }
    if {$side eq "max"} {
        return [format %.3f [expr {$routed_slack + $routed_arrival - $arrival}]]
    }
    return [format %.3f [expr {$routed_slack + $arrival - $routed_arrival}]]
}

# port by port
# Every view has one clock-to-output arc for each output, taken from the
# latest arrival, so a hold check at the next level reads the latest arrival
# as the earliest. That gap is measured and reported, not compared.
set classes {{input setup} {input hold} {output setup} {output hold}}
foreach class $classes {
    dict set compared $class 0
    dict set largest $class {0 -}
}
set worst {}
set other_side {}
set estimates {}
set channel [open $routed]
set table [split [read $channel] \n]
close $channel
foreach line $table {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 6} {
        check "routed timing" 0 "unparsed line: $line"
        finish
    }
    lassign $line name direction check routed_slack routed_arrival kind
    set numbers [expr {[string is double -strict $routed_slack] && [string is double -strict $routed_arrival]}]
    if {$direction ni {input output} || $check ni {setup hold}
        || !($numbers || ($routed_slack eq "none" && $routed_arrival eq "none"))} {
        check "routed timing" 0 "unparsed line: $line"
        finish
    }
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        check "ports" 0 "$name is not a port of the view"
        continue
    }
    set side [dict get {setup max hold min} $check]
    set view_slack [slack_in_view $port $direction $side $routed_slack $routed_arrival]
    # A port timed only under a path exception (the resets' set_max_delay)
    # has no arc in the view, which carries no exceptions.
    if {$kind eq "exception"} {
        say "NOTE $name $check is timed under a path exception, not compared: routed $routed_slack ps, view $view_slack"
        continue
    }
    if {$routed_slack eq "none" || $view_slack eq "none"} {
        if {$routed_slack ne $view_slack} {
            lappend other_side "$name $check (routed $routed_slack, view $view_slack)"
        }
        continue
    }
    if {$kind ne "plain"} {
        dict lappend estimates $kind "$name $check"
    }
    set class [list $direction $check]
    dict incr compared $class
    set difference [expr {$view_slack - $routed_slack}]
    if {abs($difference) > abs([lindex [dict get $largest $class] 0])} {
        dict set largest $class [list $difference $name]
    }
    set group [regsub {\[\d+\]$} $name ""]
    if {![dict exists $worst $group $check]
        || $routed_slack < [lindex [dict get $worst $group $check] 0]} {
        dict set worst $group $check [list $routed_slack $view_slack]
    }
}

# worst slack by port group
say ""
say [format "%-16s %-6s %12s %12s" group check routed_ps view_ps]
foreach group [lsort [dict keys $worst]] {
    foreach check {setup hold} {
        if {![dict exists $worst $group $check]} continue
        lassign [dict get $worst $group $check] routed_slack view_slack
        say [format "%-16s %-6s %12.1f %12.1f" $group $check $routed_slack $view_slack]
    }
}
say ""

check "constrained ports" [expr {[llength $other_side] == 0}] \
    [string trim "[llength $other_side] port checks timed on one side only [lrange $other_side 0 4]"]
foreach class $classes {
    lassign [dict get $largest $class] difference name
    set detail [format "%d ports compared, largest difference of the view %+.3f ps (%s)" \
        [dict get $compared $class] $difference $name]
    if {$class eq {output hold}} {
        say "NOTE $class: $detail, the view's clock-to-output being its latest arrival"
        continue
    }
    check $class [expr {[dict get $compared $class] > 0 && abs($difference) <= $tolerance}] \
        "$detail, tolerance $tolerance ps"
}
dict for {kind ports} $estimates {
    say "NOTE [llength $ports] port checks have their worst path through [dict get {sram "an SRAM (typical-only timing)" tile "a tile's view" sram,tile "an SRAM and a tile's view"} $kind], first [lrange $ports 0 2]"
}
finish
