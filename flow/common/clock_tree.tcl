# After the clock tree: trunk rule, port budgets from the built tree, repair
#
# The flow runs this after clock_tree_synthesis with its own timing repair
# switched off (SKIP_CTS_REPAIR_TIMING), since the port budgets follow the
# tree's latency only once the constraints are read again with the tree
# marked as built.

# Mark every clock trunk net with the long-life rule. A trunk net is a net
# of the tree that drives another tree cell (buffer, inverter or clock
# gate), from the clock port down to the last buffer level; the nets that
# reach the registers and macros are leaves and keep the default rule.
source $::env(PROJECT_DIR)/flow/longlife_ndr.tcl

proc ::trunk_nets {block} {
    set trunks {}
    set visited {}
    set pending {}
    foreach port $::env(TREE_CLOCK_PORTS) {
        set term [$block findBTerm $port]
        if {$term eq "NULL"} {
            error "Clock tree: no port $port"
        }
        lappend pending [$term getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set drives_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master ni $::longlife_tree_cells} continue
            # Enter a clock gate by its clock pin only
            set pin [[$iterm getMTerm] getName]
            if {[string match *lgcp* $master] && $pin ne "CLK"} continue
            set drives_tree 1
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
        if {$drives_tree} {
            lappend trunks $net
        }
    }
    return $trunks
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/common/clock_procs.tcl

# Hang each SRAM's clock pin, which the hook before the tree left open, on
# the register tree one level above the leaf that clocks its read
# registers, through a buffer of its own. The read path needs the SRAM
# clocked a little before its read registers.
set sram_count 0
foreach sram [$block getInsts] {
    set clock_pin [::pin_of $sram A_CLK]
    if {![[$sram getMaster] isBlock] || $clock_pin eq "NULL"} continue
    if {[$clock_pin getNet] ne "NULL"} {
        error "Clock tree: [$sram getName] still has its clock from the tree builder"
    }
    set parent NULL
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![[[$load getInst] getMaster] isSequential]} continue
            set leaf_driver [::driver_of [[::pin_of [$load getInst] CLK] getNet]]
            if {$leaf_driver eq "NULL"} continue
            set input [::pin_of [$leaf_driver getInst] A]
            if {$input ne "NULL"} {
                set parent [$input getNet]
                break
            }
        }
        if {$parent ne "NULL"} break
    }
    if {$parent eq "NULL"} {
        error "Clock tree: no register tree net found for [$sram getName]"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_buffer_$sram_count]
    set sram_net [odb::dbNet_create $block sram_clock_net_$sram_count]
    $sram_net setSigType CLOCK
    [::pin_of $buffer A] connect $parent
    [::pin_of $buffer X] connect $sram_net
    $clock_pin connect $sram_net
    lassign [::centre_um [$clock_pin getBBox] $dbu] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr sram_count
}
puts "Clock tree: $sram_count SRAM clock pins moved onto the register tree"
global_connect

set ndr [$block findNonDefaultRule longlife_trunk]
set trunks [::trunk_nets $block]
foreach net $trunks {
    $net setNonDefaultRule $ndr
}
puts "Clock tree: [llength $trunks] trunk nets on rule longlife_trunk"

# Read the constraints again with the tree built, so that port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)

# Repair setup and hold against the built tree, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
