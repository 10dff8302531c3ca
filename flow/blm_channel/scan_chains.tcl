# Scan chains

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 4
set band_height 30.0

# Find a pin of an instance by name
proc instance_pin {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            return $iterm
        }
    }
    error "Scan: [$inst getName] has no pin $name"
}

# Follow a net through single port buffers to the net that reaches the logic
proc logic_side_net {net} {
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return $net }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $net }
        set next [[instance_pin $inst X] getNet]
        if {$next eq "NULL"} { return $net }
        set net $next
    }
}

# Put a buffer between a port and the net that it shares with the logic,
# at the pin, as buffer_ports does for the functional ports
proc buffer_port {block port} {
    set name [string map {[ _ ] {}} [$port getName]]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set logic_net [$port getNet]
    set port_net [odb::dbNet_create $block "${name}_port"]
    $port disconnect
    $port connect $port_net
    if {[$port getIoType] eq "INPUT"} {
        [instance_pin $buffer A] connect $port_net
        [instance_pin $buffer X] connect $logic_net
    } else {
        [instance_pin $buffer A] connect $logic_net
        [instance_pin $buffer X] connect $port_net
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    set names {}
    foreach mterm [[$inst getMaster] getMTerms] { lappend names [$mterm getName] }
    if {"SCD" in $names && "SCE" in $names} {
        set box [$inst getBBox]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "Scan: only $flop_count scan flops"
}
puts "Scan: $flop_count scan flops in $chain_count chains"

# Order one half strip in bands of rising or falling height, alternating
# direction in each band
proc serpentine {flops y0 band_height rising} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int(($y - $y0) / $band_height)}]
        set across [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list [expr {$rising ? $band : -$band}] $across $flop]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed { lindex $item 2 }]
}

# Split the flops into vertical strips of equal count, and run each chain
# north through the west half of its strip and back south through the
# east half, so that it starts and ends near the pins
set y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
set flops [lsort -real -index 1 $flops]
set scan_enable [logic_side_net [[$block findBTerm scan_en] getNet]]
set total_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set order [concat \
        [serpentine [lrange $strip 0 [expr {$middle - 1}]] $y0 $band_height 1] \
        [serpentine [lrange $strip $middle end] $y0 $band_height 0]]

    # Feed the chain from its scan_in port, through a port buffer
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [logic_side_net [$port getNet]]
    if {$previous eq [$port getNet]} {
        buffer_port $block $port
    }
    set length 0.0
    set last_x {}
    foreach flop $order {
        lassign $flop inst x y
        [instance_pin $inst SCE] connect $scan_enable
        [instance_pin $inst SCD] connect $previous
        set q [instance_pin $inst Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            $q connect $previous
        }
        if {$last_x ne ""} {
            set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
    }

    # Move the scan_out port, or its port buffer, from the tie cell to the
    # last flop, and remove the tie once it drives nothing
    set port [$block findBTerm "scan_out\[$chain\]"]
    set sink $port
    set net [$port getNet]
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set sink [instance_pin [$driver getInst] A]
        set net [$sink getNet]
    }
    $sink disconnect
    $sink connect $previous
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
    if {$sink eq $port} {
        buffer_port $block $port
    }

    set total_length [expr {$total_length + $length}]
    puts [format "Scan: chain %d has %d flops, %.0f um between them" $chain [llength $order] $length]
}
puts [format "Scan: %.0f um of chain wiring" $total_length]

# Connect the supplies of the new port buffers
global_connect
