# Antenna budget view of a partition for the top's flow

# The top's antenna check reads the gate area behind a partition input from
# the abstract, but not the partition's own wire that already charges that
# gate, and it ignores ANTENNAMAXAREACAR. A gate inside a partition read
# 201.0 in the kit's deck without driver credit: 29.9 from the top's wire,
# the rest from the partition's. The budget view gives each input pin the
# gate area that leaves the top's wire only what the inside leaves of the
# kit's ratio R (200 without a diode):
#
#     G' = G x (R - 1.05 r) / R, and at least G / 20
#
# with r the largest cumulative ratio without diode that the router's check
# reads on the pin's net inside the partition. The factor 1.05 covers the
# router reading ratios up to 2.8% below the kit's deck. The top's flow
# reads this view; the abstract and the hand-off keep the true areas.
source $::env(PROJECT_DIR)/flow/common/antenna_margin.tcl

proc ::write_antenna_budget_lef {lef_file budget_file ratio} {
    set block [ord::get_db_block]
    set port_of [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            dict set port_of [[$bterm getNet] getName] [$bterm getName]
        }
    }
    set inside [dict create]
    foreach entry [::antenna_report_ratios] {
        lassign $entry net pin layer value required
        set net [string map {\\ {}} $net]
        if {$required != $ratio || ![dict exists $port_of $net]} continue
        set port [dict get $port_of $net]
        if {![dict exists $inside $port] || $value > [dict get $inside $port]} {
            dict set inside $port $value
        }
    }

    # Rewrite the input pins' gate areas
    set source [open $lef_file]
    set budget [open $budget_file w]
    set pin ""
    set scaled 0
    set worst 0.0
    set smallest 1.0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [dict exists $inside $pin] &&
                  [regexp {^(\s*ANTENNAGATEAREA )(\S+)( LAYER .*)$} $line -> head area tail]} {
            set r [dict get $inside $pin]
            set factor [expr {max(0.05, ($ratio - 1.05 * $r) / $ratio)}]
            set line [format "%s%.4f%s" $head [expr {$area * $factor}] $tail]
            incr scaled
            set worst [expr {max($worst, $r)}]
            set smallest [expr {min($smallest, $factor)}]
        }
        puts $budget $line
    }
    close $source
    close $budget
    if {$scaled == 0 && [dict size $inside] > 0} {
        error "Antenna budget: no gate area of an input pin found in $lef_file"
    }
    puts [format "Antenna budget: %d gate areas of %d input pins scaled, largest ratio inside %.1f, smallest factor %.3f, into %s" \
        $scaled [dict size $inside] $worst $smallest $budget_file]
}
