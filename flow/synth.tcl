# Synthesis for both levels, run by ORFS as SYNTH_SCRIPT

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# wrapper instances
# The scan stages leave the reset synchronizers out and keep each synchronizer's
# stages together in one chain. Module names are gone after flattening, so we
# write every wrapper instance path here, in the flattened naming.
proc instance_paths {module} {
    if {$module eq $::env(DESIGN_NAME)} {
        return [list ""]
    }
    set paths {}
    foreach site [tee -q -s result.string select -list t:$module] {
        set parent [string range $site 0 [expr {[string first / $site] - 1}]]
        set cell [string range $site [expr {[string first / $site] + 1}] end]
        foreach prefix [instance_paths $parent] {
            lappend paths "$prefix[string trimleft $cell \\]."
        }
    }
    return $paths
}

set wrapper_file [open $::env(RESULTS_DIR)/wrappers.txt w]
foreach module {reset_sync sync_bit} {
    foreach module_name [tee -q -s result.string select -list-mod $module $module\$*] {
        foreach path [instance_paths $module_name] {
            puts $wrapper_file "$module $path"
        }
    }
}
close $wrapper_file

# generic synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Registers are named after the wires that they drive, so that the scan
# stages and the equivalence check find them by their RTL names.
yosys rename -wire
opt -purge

techmap -map $::env(LATCH_MAP_FILE)

# clock gates
# The gate's test enable must follow test_mode, so that test_mode forces every
# gate open. clockgate can only tie it, so we tie it low and then move every
# gate's SE pin onto the test_mode port.
set gate_cell [lindex $::env(CLOCK_GATE_CELL) 0]
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE
yosys cd $::env(DESIGN_NAME)
set gates [tee -q -s result.string select -list t:$gate_cell]
foreach gate $gates {
    set name [string range $gate [expr {[string first / $gate] + 1}] end]
    yosys connect -port $name SE test_mode
}
yosys cd ..
puts "Clock gates: [llength $gates], test enables on test_mode"

# flip-flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Hardened blocks are instantiated bare. Their local parameters would
# otherwise be written as overrides, which the netlist readers refuse.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
