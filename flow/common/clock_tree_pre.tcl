# Before the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/common/clock_procs.tcl

# Take the SRAM clock pins off the tree builder's nets. It gives macros a
# tree of their own, which clocked the banks 0.76 ns after their read
# registers; the hook after the tree hangs them on the register tree.
set sram_count 0
foreach sram [$block getInsts] {
    set clock_pin [::pin_of $sram A_CLK]
    if {![[$sram getMaster] isBlock] || $clock_pin eq "NULL"} continue
    $clock_pin disconnect
    incr sram_count
}
puts "Clock tree: $sram_count SRAM clock pins taken off the tree"

# Take the hardened blocks' clock pins off the clock ports, so that the tree
# builder makes the register trees alone. The hook after the tree feeds
# the blocks from each port through a tree of their own, and balances the
# register trees against the blocks' insertion delay with one delay chain
# at each register tree's root, which the paths then share.
set ::block_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [::pin_of $inst A_CLK] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getBTerms] {
            if {[$term getName] in $::env(TREE_CLOCK_PORTS)} {
                dict lappend ::block_clock_pins [$term getName] [list [$inst getName] [[$iterm getMTerm] getName]]
                $iterm disconnect
            }
        }
    }
}
dict for {port pins} $::block_clock_pins {
    puts "Clock tree: [llength $pins] block clock pins taken off $port"
}
