# Verdict lines and register-file read slack for the design checks

set failures {}

proc check {rule passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $rule: $detail"
    if {!$passed} {
        lappend ::failures $rule
    }
}

# last line, for example "FLAT TIMING PASS slow"
proc finish_checks {title subject} {
    puts "$title [expr {[llength $::failures] ? "FAIL" : "PASS"}] $subject"
    exit [expr {[llength $::failures] > 0}]
}

# Read from the address registers to the read data registers of both beams,
# in the tile or in the tile copy named by instance. The condition follows the
# slack in the printed line.
proc check_read_slack {instance condition} {
    if {$instance eq ""} {
        set prefix ""
        set label "read slack"
    } else {
        set prefix $instance/
        set label "read slack $instance"
    }
    foreach beam {0 1} {
        set address [get_cells -quiet ${prefix}u_beam$beam.u_read_port.g_port*select*]
        set data [get_cells -quiet ${prefix}u_beam$beam.u_read_port.digits_*]
        set path {}
        if {[llength $address] > 0 && [llength $data] > 0} {
            set path [find_timing_paths -from $address -to $data -path_delay max -group_path_count 1]
        }
        if {[llength $path] == 0} {
            check "$label beam $beam" 0 \
                "[llength $address] address and [llength $data] data registers, no timed path between them"
            continue
        }
        set slack [expr {[[lindex $path 0] slack] * 1e12}]
        check "$label beam $beam" [expr {$slack >= 0}] [format "%.1f ps %s, %d to %d registers" \
            $slack $condition [llength $address] [llength $data]]
    }
}
