# SLVT and hold-buffer shares, utilization and register-file read slack of one level's database

set level $::env(LEVEL)
set database $::env(DATABASE)
source [file join [file dirname [info script]] check_common.tcl]

proc finish {} {
    finish_checks "DESIGN SHARES" $::level
}

set inputs [list $database]
if {[info exists ::env(SPEF)]} {
    lappend inputs $::env(SPEF)
}
foreach input $inputs {
    if {![file isfile $input]} {
        check inputs 0 "$input is missing"
        finish
    }
}

if {[string match *.def $database]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# cell counts and areas
# Taps, fill and decaps are left out of the cells, and fill and decaps out of
# the utilization, as in the sign-off figures.
set cells 0
set slvt 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set placed_area 0.0
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr clock_buffers
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[regexp {^(DECAP|FILLER)} [$master getName]]} {
        continue
    }
    set placed_area [expr {$placed_area + $area}]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cells == 0} {
    check cells 0 "$database holds no standard cells"
    finish
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts [format "utilization %.1f%% (%.1f um2 of cells, taps and macros in %.1f um2 of core)" \
    [expr {100.0 * $placed_area / $core_area}] $placed_area $core_area]

set share [expr {100.0 * $slvt / $cells}]
check "SLVT share" [expr {$share <= 35.0}] [format "%.1f%% of %d cells, at most 35%%" $share $cells]

if {$level ne "dbf_tile"} {
    finish
}

# The repair names every hold buffer hold<N>.
set share [expr {100.0 * $hold_area / $cell_area}]
check "hold-buffer share" [expr {$share < 8.0}] \
    [format "%d buffers, %.1f of %.1f um2 of cells, %.2f%%, under 8%%" $hold_buffers $hold_area $cell_area $share]

# register-file read slack at SS
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set clock_tree_built [expr {$clock_buffers > 0}]
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "extracted parasitics"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}
append parasitics [expr {$clock_tree_built ? " and propagated clocks" : " and ideal clocks"}]
check_read_slack "" "at SS with $parasitics"
finish
