# Clock trunks routed alone

# Runs in a session of its own: in the session of the global or detailed
# routing stage, the router ignored the layer range or ran 30 times slower
# on its next call
read_db $::env(TRUNKS_IN)
source $::env(PROJECT_DIR)/flow/longlife_ndr.tcl
source $::env(PROJECT_DIR)/flow/common/trunk_nets.tcl
set block [ord::get_db_block]
set trunks [::trunk_nets $block]
set names {}
foreach net $trunks {
    dict set names [$net getName] 1
}

# Start the trunks from their global routes alone
foreach net $trunks {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Take the global routes off every other net, so the router leaves it
set others 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[dict exists $names [$net getName]]} continue
    $net clearGuides
    incr others
}
puts "Trunks: routing [llength $trunks] trunk nets alone on [join $::longlife_trunk_layers { and }], $others nets wait"

# Route on the trunk layers alone, down to the pins through via stacks
set layers [join $::longlife_trunk_layers -]
set_routing_layers -signal $layers -clock $layers
detailed_route -output_drc $::env(TRUNKS_DRC) -droute_end_iter 64 -verbose 1

# Stop on any violation or antenna left among the trunks
set markers 0
set handle [open $::env(TRUNKS_DRC)]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $handle
if {$markers} {
    error "Trunks: $markers routing violations among the trunks, see $::env(TRUNKS_DRC)"
}
if {[check_antennas]} {
    error "Trunks: antenna violations on the trunks"
}
write_db $::env(TRUNKS_OUT)
