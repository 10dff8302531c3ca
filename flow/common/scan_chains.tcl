# Scan chains

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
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

    # Keep the port's name on the net that the port joins, since the
    # netlist writer names a port bit after its net
    if {[$logic_net getName] eq [$port getName]} {
        $logic_net rename "${name}_logic"
    }
    set port_net [odb::dbNet_create $block [$port getName]]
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

# Find the clock port that reaches a flop, through buffers, inverters and
# clock gates
proc clock_domain {block inst} {
    set net [[instance_pin $inst CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set names {}
        foreach mterm [[$cell getMaster] getMTerms] { lappend names [$mterm getName] }
        if {"CLK" in $names} {
            set net [[instance_pin $cell CLK] getNet]
        } elseif {"A" in $names} {
            set net [[instance_pin $cell A] getNet]
        } else {
            break
        }
    }
    error "Scan: no clock port reaches [$inst getName]"
}

# Collect the scan flops with their centres and clock domains
set chains $::env(SCAN_CHAINS)
set domains [lsort -unique [lmap {index domain} $chains {set domain}]]
set flops_by_domain [dict create]
foreach domain $domains { dict set flops_by_domain $domain {} }
set flop_count 0
foreach inst [$block getInsts] {
    set names {}
    foreach mterm [[$inst getMaster] getMTerms] { lappend names [$mterm getName] }
    if {"SCD" in $names && "SCE" in $names} {
        set domain [clock_domain $block $inst]
        if {![dict exists $flops_by_domain $domain]} {
            error "Scan: [$inst getName] is clocked by $domain, which has no chain"
        }
        set box [$inst getBBox]
        dict lappend flops_by_domain $domain [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr flop_count
    }
}
puts "Scan: $flop_count scan flops in [expr {[llength $chains] / 2}] chains"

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

# Name a flop without escapes, and the first stage that a synchronizer's
# second stage follows (empty for any other flop)
proc plain_name {flop} {
    return [string map {\\ {}} [[lindex $flop 0] getName]]
}

proc first_stage {flop} {
    set name [plain_name $flop]
    if {[string first {_sync.stages[1]} $name] < 0} {
        return ""
    }
    return [string map {{_sync.stages[1]} {_sync.stages[0]}} $name]
}

# Keep each synchronizer's second stage right behind its first, so that the
# first stage drives nothing but the second
proc keep_synchronizers {order} {
    set seconds {}
    foreach flop $order {
        set first [first_stage $flop]
        if {$first ne ""} {
            dict set seconds $first $flop
        }
    }
    set result {}
    foreach flop $order {
        if {[first_stage $flop] ne ""} continue
        lappend result $flop
        set name [plain_name $flop]
        if {[dict exists $seconds $name]} {
            lappend result [dict get $seconds $name]
        }
    }
    return $result
}

# Split each domain's flops into vertical strips of equal count, and run
# each chain north through the west half of its strip and back south
# through the east half, so that it starts and ends near the pins
set y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
set scan_enable [logic_side_net [[$block findBTerm scan_en] getNet]]
set total_length 0.0
set strips {}
foreach domain $domains {
    set members [lmap {index chain_domain} $chains {expr {$chain_domain eq $domain ? $index : [continue]}}]
    set domain_flops [lsort -real -index 1 [dict get $flops_by_domain $domain]]
    set count [llength $domain_flops]
    set parts [llength $members]
    if {$count < $parts} {
        error "Scan: only $count scan flops on $domain"
    }
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        dict set strips [lindex $members $part] [lrange $domain_flops $first $last]
    }

    # Move each synchronizer's second stage into the strip of its first
    set homes {}
    dict for {chain strip} $strips {
        foreach flop $strip {
            dict set homes [plain_name $flop] $chain
        }
    }
    dict for {chain strip} $strips {
        foreach flop $strip {
            set first [first_stage $flop]
            if {$first eq "" || ![dict exists $homes $first]} continue
            set home [dict get $homes $first]
            if {$home == $chain} continue
            dict set strips $chain [lsearch -all -inline -not -exact [dict get $strips $chain] $flop]
            dict lappend strips $home $flop
        }
    }
}
foreach {chain domain} $chains {
    set strip [dict get $strips $chain]
    set middle [expr {[llength $strip] / 2}]
    set order [keep_synchronizers [concat \
        [serpentine [lrange $strip 0 [expr {$middle - 1}]] $y0 $band_height 1] \
        [serpentine [lrange $strip $middle end] $y0 $band_height 0]]]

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
    puts [format "Scan: chain %d on %s has %d flops, %.0f um between them" $chain $domain [llength $order] $length]
}
puts [format "Scan: %.0f um of chain wiring" $total_length]

# Connect the supplies of the new port buffers
global_connect
