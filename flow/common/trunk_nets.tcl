# Clock trunk nets

# A trunk net is a net of the tree that drives another tree cell (buffer,
# inverter or clock gate), from the clock port down to the last buffer
# level. The nets that reach the registers and macros are leaves.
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

            # A dummy load, whose output the tree builder leaves open, is
            # no tree stage
            set outputs {}
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"
                        && [llength [[$out getNet] getITerms]] + [llength [[$out getNet] getBTerms]] > 1} {
                    lappend outputs [$out getNet]
                }
            }
            if {![llength $outputs]} continue
            set drives_tree 1
            lappend pending {*}$outputs
        }
        if {$drives_tree} {
            lappend trunks $net
        }
    }
    return $trunks
}
