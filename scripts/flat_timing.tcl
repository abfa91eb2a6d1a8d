# Setup, hold, clk insertion and skew of dbf_top and its eight tiles, timed flat at one corner

set corner $::env(CORNER)
set extraction [dict get {slow SS fast FF} $corner]
set tile_out $::env(TILE_OUT)
set top_out $::env(TOP_OUT)
source [file join [file dirname [info script]] check_common.tcl]

proc finish {} {
    finish_checks "FLAT TIMING" $::corner
}

# inputs
set inputs [list $::env(SDC) {*}$::env(LIB_FILES)]
foreach out [list $tile_out $top_out] {
    lappend inputs $out/layout/final.v $out/parasitics/$extraction.spef
}
foreach input $inputs {
    if {![file isfile $input]} {
        check inputs 0 "$input is missing"
    }
}
if {[llength $failures] > 0} {
    finish
}

# flat design
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
# The tile is read last, so that its netlist replaces any empty dbf_tile
# module in the top's.
read_verilog $top_out/layout/final.v
read_verilog $tile_out/layout/final.v
link_design dbf_top
set clock_tree_built 1
read_sdc $::env(SDC)

# parasitics, the tile's once for each copy
read_spef $top_out/parasitics/$extraction.spef
set tiles [get_cells -quiet -filter "ref_name == dbf_tile" *]
check "tile copies" [expr {[llength $tiles] == 8}] "[llength $tiles] instances of dbf_tile"
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_out/parasitics/$extraction.spef
}
# Every driver whose net has a load must have parasitics. Drivers with no
# load (the tree builder's dummy loads, unused SRAM outputs, unread inputs)
# have nothing to annotate and are counted apart.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set reported ""
set unannotated {}
set loadless 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
        set reported $count
        continue
    }
    # The list of partially annotated drivers follows; they are not judged
    # here, as before.
    if {[regexp {^Found (\d+) partially unannotated drivers} $name]} {
        break
    }
    # an input port's net carries the port's name
    set driver [get_pins -quiet $name]
    if {[llength $driver] > 0} {
        set nets [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
        set nets [get_nets -quiet $name]
    } else {
        check "parasitics" 0 "unparsed line in the annotation report: $line"
        finish
    }
    set loads 0
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] in {input inout}} {
                incr loads
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] in {output inout}} {
                incr loads
            }
        }
    }
    if {$loads == 0} {
        incr loadless
    } else {
        lappend unannotated $name
    }
}
if {$reported eq ""} {
    check "parasitics" 0 "no count in the annotation report"
    finish
}
check "parasitics" [expr {[llength $unannotated] == 0}] \
    "[llength $unannotated] drivers with loads lack parasitics [lrange $unannotated 0 4]; $loadless of $reported unannotated drivers have no load"

# setup and hold
set scene [sta::cmd_scene]
foreach {check side} {setup max hold min} {
    set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    check "$check slack" [expr {$slack >= 0}] [format "worst %.1f ps at %s" $slack $corner]
}
report_checks -path_delay min_max -format end -group_path_count 5

# register-file read slack of each tile copy
# The tile's own check times the read from its views alone. In the flat
# design the eight copies differ by the arrival at their clock pins, so each
# copy's read from the address registers to the read data registers is
# timed here, with the derates of sign-off.
foreach tile [lsort -dictionary [lmap cell $tiles {get_full_name $cell}]] {
    check_read_slack $tile "at $corner"
}

# insertion and skew to every register on clk
# Both are taken without the 5% derate, as a clock tree report gives them.
# Latch-based clock gates and the SRAM clock pins are left out, since the SRAMs
# may lead the registers.
unset_timing_derate
set latest 0.0
set earliest 1e9
set registers 0
set tile_registers 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        check "clock arrival" 0 "no arrival at [get_full_name $pin]"
        finish
    }
    incr registers
    if {[string match u_tile* [get_full_name $pin]]} {
        incr tile_registers
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
check "tile registers" [expr {$tile_registers > 0}] "$tile_registers of $registers registers on clk are in the tiles"
if {$registers == 0} {
    finish
}
check "insertion delay" [expr {$latest <= 595.0}] \
    [format "%.1f ps at %s over %d registers, at most 595 ps" $latest $latest_pin $registers]
check "skew" [expr {$latest - $earliest <= 100.0}] \
    [format "%.1f ps, from %.1f ps at %s, at most 100 ps" [expr {$latest - $earliest}] $earliest $earliest_pin]
finish
