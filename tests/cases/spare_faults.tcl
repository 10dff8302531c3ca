# Bad inputs for the spare cell check

# Generated input, not a design file. Run it on a database with spare islands as
#   env ODB=IN.odb FAULT=NAME OUT_ODB=OUT.odb openroad -exit -no_init tests/cases/spare_faults.tcl
# Each fault breaks one rule of the spare cell plan, and the named check of
# scripts/spare_cells.tcl must fail on the copy:
#   far_island  reach            the island nearest to the most cells moves to the core's corner
#   sparse      share            every spare cell but the inverters is removed
#   wrong_tie   ties             one spare input moves to the tie net of another island
#   open_output ties             one spare output drives an input of another island
#   clocked     clocks_and_scan  one spare flop clock moves to a clock net
#   chained     clocks_and_scan  one spare flop scan enable moves to the scan enable port
#   renamed     ties             one spare flop loses its spare name
# On clocked and renamed, scan_flush.py and check_floorplan.tcl must also find a flop unchained.

set fault $::env(FAULT)
read_db $::env(ODB)
set block [ord::get_db_block]

# Collect the islands and their cells
set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^spare([0-9]+)_} [$inst getName] -> island]} {
        dict lappend islands $island $inst
    }
}
if {[dict size $islands] < 2} {
    error "spare_faults: [dict size $islands] islands in $::env(ODB), at least 2 needed"
}
set first [lindex [lsort [dict keys $islands]] 0]
set second [lindex [lsort [dict keys $islands]] 1]
puts "spare_faults: [dict size $islands] islands, fault $fault"

proc island_cell {island pattern} {
    foreach inst [dict get $::islands $island] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "spare_faults: island $island has no $pattern"
}

proc input_pin {inst {name ""}} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
            && ($name eq "" || [[$iterm getMTerm] getName] eq $name)} {
            return $iterm
        }
    }
    error "spare_faults: [$inst getName] has no input $name"
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "spare_faults: [$inst getName] has no output"
}

# Move a pin from its net to another
proc move_pin {iterm net} {
    puts "spare_faults: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
}

switch -- $fault {
    far_island {
        set centres {}
        dict for {island members} $islands {
            dict set centres $island [[lindex $members 0] getLocation]
        }
        set served {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE" || [string match spare* [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set nearest ""
            set best Inf
            dict for {island point} $centres {
                set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $island
                }
            }
            dict incr served $nearest
        }
        set busiest [lindex [lsort -stride 2 -index 1 -integer -decreasing $served] 0]
        set core [$block getCoreArea]
        set anchor [dict get $centres $busiest]
        foreach inst [dict get $islands $busiest] {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x - [lindex $anchor 0] + [$core xMin]}] [expr {$y - [lindex $anchor 1] + [$core yMin]}]
        }
        puts "spare_faults: island $busiest, nearest to [dict get $served $busiest] cells, moved to the core's south-west corner"
    }
    sparse {
        set removed 0
        dict for {island members} $islands {
            foreach inst $members {
                set master [[$inst getMaster] getName]
                if {$master in {sg13g2_tielo sg13g2_tiehi} || [string match sg13g2_inv_* $master]} {
                    continue
                }
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "spare_faults: $removed spare cells removed"
    }
    wrong_tie {
        set tie [island_cell $second sg13g2_tie*]
        move_pin [input_pin [island_cell $first sg13g2_nand2_*]] [[output_pin $tie] getNet]
    }
    open_output {
        set source [output_pin [island_cell $first sg13g2_inv_*]]
        set net [odb::dbNet_create $block spare_fault_output]
        $source connect $net
        move_pin [input_pin [island_cell $second sg13g2_nand2_*]] $net
    }
    clocked {
        set clock ""
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK" && ![string match spare* [$net getName]]} {
                set clock $net
                break
            }
        }
        if {$clock eq ""} {
            error "spare_faults: no clock net in $::env(ODB)"
        }
        move_pin [input_pin [island_cell $first sg13g2_sdf*] CLK] $clock
    }
    chained {
        set port [$block findBTerm scan_en]
        if {$port eq "NULL"} {
            error "spare_faults: no scan_en port in $::env(ODB)"
        }
        move_pin [input_pin [island_cell $first sg13g2_sdf*] SCE] [$port getNet]
    }
    renamed {
        set flop [island_cell $first sg13g2_sdf*]
        puts "spare_faults: [$flop getName] renamed unchained_flop"
        $flop rename unchained_flop
    }
    default {
        error "spare_faults: unknown FAULT $fault"
    }
}

write_db $::env(OUT_ODB)
puts "spare_faults: wrote $::env(OUT_ODB)"
