# Clock trunk nets

# The clock pin of a hardened block that carries a clock tree of its own
# (a master named in TREE_BLOCKS) is a tree stage like a buffer: its root
# clock gate and every buffer level of its tree stand behind it. An SRAM's
# clock pin is a sink and never one.
proc ::tree_block_pin {iterm} {
    if {![info exists ::env(TREE_BLOCKS)] || [$iterm getIoType] ne "INPUT"} {
        return 0
    }
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isBlock] && [$master getName] in $::env(TREE_BLOCKS)}]
}

# A trunk net is a net of the tree that drives another tree stage (buffer,
# inverter, delay cell, clock gate or the clock pin of a block in
# TREE_BLOCKS), from the clock port down to the last buffer level. The nets
# that reach the registers and macros are leaves.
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
            if {[::tree_block_pin $iterm]} {
                set drives_tree 1
                continue
            }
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
