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
