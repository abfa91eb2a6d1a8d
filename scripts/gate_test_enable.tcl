# Clock-gate test enables of a final database: every gate's SE on the scan_en
# buffer tree, none on the test_mode tree

set database $::env(DATABASE)
if {![file exists $database]} {
    puts "FAIL database: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# buffer trees below a port, inverters excluded
proc buffer_tree {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set nets {}
    set todo [list [$bterm getNet]]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return $nets
}

set scan_nets [buffer_tree scan_en]
set test_nets [buffer_tree test_mode]
set failed 0
foreach {port nets} [list scan_en $scan_nets test_mode $test_nets] {
    if {[dict size $nets] == 0} {
        puts "FAIL tree: no $port port or net"
        set failed 1
    }
}

# every clock gate
set gates 0
set on_scan 0
set on_test {}
set elsewhere {}
foreach inst [$block getInsts] {
    if {![string match $::env(GATE_MASTERS) [[$inst getMaster] getName]]} continue
    incr gates
    set se [$inst findITerm SE]
    set net [expr {$se eq "NULL" ? "NULL" : [$se getNet]}]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[dict exists $scan_nets $name]} {
        incr on_scan
    } elseif {[dict exists $test_nets $name]} {
        lappend on_test [$inst getName]
    } else {
        lappend elsewhere "[$inst getName] ([expr {$name eq {} ? {unconnected} : $name}])"
    }
}
puts "clock gates $gates, SE on the scan_en tree $on_scan, on the test_mode tree [llength $on_test],\
 elsewhere [llength $elsewhere]"
puts "scan_en tree [dict size $scan_nets] nets, test_mode tree [dict size $test_nets] nets"
if {$gates == 0} {
    puts "FAIL gates: no instance of $::env(GATE_MASTERS)"
    set failed 1
}
if {[llength $on_test] > 0} {
    puts "FAIL test_mode: [llength $on_test] gates, first [lrange $on_test 0 4]"
    set failed 1
}
if {[llength $elsewhere] > 0} {
    puts "FAIL other nets: [llength $elsewhere] gates, first [lrange $elsewhere 0 4]"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS every clock gate's SE is on the scan_en tree"
