# Partition feed moved off the trunk layers

# Copy a routed top (IN) to OUT with the wire of one partition clock feed
# replaced by a Metal3 path from its driver to the partition's clock pin.
# scripts/trunk_report.tcl must fail on OUT and list the feed's Metal3 wire.
read_db $::env(IN)
set block [ord::get_db_block]
set metal3 [[ord::get_db_tech] findLayer Metal3]

# Find the first feed in name order
set feed ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "blm_channel"} continue
    set pin [$inst findITerm clk_core]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set feed $pin
        break
    }
}
if {$feed eq ""} {
    error "trunk_feed_faults: no blm_channel clock pin with a net in $::env(IN)"
}
set net [$feed getNet]
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
    }
}
if {$driver eq "" || [$net getWire] eq "NULL"} {
    error "trunk_feed_faults: [$net getName] has no driver or no wire"
}

# Route it again as one L on Metal3
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre [$driver getBBox]] x0 y0
lassign [centre [$feed getBBox]] x1 y1
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $metal3 ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x1 $y0
$encoder addPoint $x1 $y1
$encoder end
puts [format "trunk_feed_faults: %s (%s to %s) moved to Metal3, %.1f um" [$net getName] \
    [[$driver getInst] getName] "[[$feed getInst] getName]/clk_core" \
    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]]
write_db $::env(OUT)
