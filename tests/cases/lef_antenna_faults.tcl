# Bad inputs for the abstract antenna areas

# Generated input, not a design file. Run it on a level's final database and abstract as
#   env ODB=IN.odb LEF=IN.lef FAULT=NAME OUT_LEF=OUT.lef openroad -exit -no_init tests/cases/lef_antenna_faults.tcl
# Each fault breaks one rule of scripts/lef_antenna.tcl, which must then stop
# with an error and a non-zero exit and leave OUT.lef as the fault wrote it:
#   extra_pin    the LEF gets a pin that the block lacks
#   missing_pin  the LEF loses the block's first output pin
#   no_net       the block's first output pin loses its net
#   no_driver    the driver of the block's first output pin is disconnected
#   no_value     a cell whose input has no antenna area joins the net of the
#                block's first input pin

set fault $::env(FAULT)
set out_lef $::env(OUT_LEF)
read_db $::env(ODB)
set block [ord::get_db_block]

# Find the first input and output pins
set input NULL
set output NULL
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
        continue
    }
    if {$input eq "NULL" && [$bterm getIoType] eq "INPUT"} {
        set input $bterm
    }
    if {$output eq "NULL" && [$bterm getIoType] eq "OUTPUT"} {
        set output $bterm
    }
}
set output_name [$output getName]

# Copy the LEF, with the pin changes of the fault
set source [open $::env(LEF)]
set lines [split [read -nonewline $source] \n]
close $source
set copy {}
set skip 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$fault eq "extra_pin" && [lindex $words 0] eq "OBS"} {
        lappend copy "  PIN spare_probe" "    DIRECTION INPUT ;" "    USE SIGNAL ;" "    PORT" \
            "      LAYER Metal4 ;" "        RECT  1 0 1.2 0.8 ;" "    END" "  END spare_probe"
    }
    if {$fault eq "missing_pin" && [lindex $words 0] eq "PIN" && [lindex $words 1] eq $output_name} {
        set skip 1
    }
    if {!$skip} {
        lappend copy $line
    }
    if {$skip && [lindex $words 0] eq "END" && [lindex $words 1] eq $output_name} {
        set skip 0
    }
}
set target [open $out_lef w]
puts $target [join $copy \n]
close $target

# Break the block in memory
switch -- $fault {
    extra_pin {
        puts "Fault extra_pin: pin spare_probe added to $out_lef"
    }
    missing_pin {
        puts "Fault missing_pin: pin $output_name left out of $out_lef"
    }
    no_net {
        $output disconnect
        puts "Fault no_net: pin $output_name disconnected"
    }
    no_driver {
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                puts "Fault no_driver: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] disconnected from pin $output_name"
                $iterm disconnect
            }
        }
    }
    no_value {
        set lib [lindex [[ord::get_db] getLibs] 0]
        set master [odb::dbMaster_create $lib fault_load]
        $master setWidth 480
        $master setHeight 3780
        odb::dbMTerm_create $master A INPUT SIGNAL
        $master setFrozen
        set inst [odb::dbInst_create $block $master fault_load]
        [$inst findITerm A] connect [$input getNet]
        puts "Fault no_value: fault_load/A, with no antenna area, joined pin [$input getName]"
    }
    default {
        error "Unknown fault $fault"
    }
}

# Annotate, which must fail
source [file join [file dirname [file normalize [info script]]] ../../scripts/lef_antenna.tcl]
annotate_lef_antennas $out_lef
puts "Fault $fault was not found"
