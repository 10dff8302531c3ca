# Repair margins after placement

# Repair the tree and the routed design with margins, since sign-off's
# extraction of the routed layout read up to 0.03 ns less setup slack and
# SRAM input slews up to 1.4 times those of the flow's estimates. Placement
# keeps the flow's own settings. Each level sets its slew margin and may
# set its hold margin.
set ::env(SETUP_SLACK_MARGIN) 0.08
set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(REPAIR_HOLD_MARGIN)] ? $::env(REPAIR_HOLD_MARGIN) : 0.05}]
set ::env(SLEW_MARGIN) $::env(REPAIR_SLEW_MARGIN)
set ::env(CAP_MARGIN) 20

# Scale the wire capacitance at the slow and fast corners as sign-off's
# extraction does, at 1.12 and 0.88 times the kit's nominal rules. With the
# nominal value at both, the flow read the top's slowest path, a chain of
# small buffers, 0.4 ns better than sign-off did.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file

# Take a level's Metal5 factors for capacitance and resistance, if it sets them
set metal5_factors {1.0 1.0}
if {[info exists ::env(REPAIR_METAL5_RC)]} {
    set metal5_factors $::env(REPAIR_METAL5_RC)
}

foreach {corner corner_factor} {slow 1.12 fast 0.88} {
    foreach line $rc_lines {
        if {![regexp {^set_(layer|wire)_rc\s} $line]} continue
        set words [regexp -all -inline {\S+} $line]
        set index [lsearch -exact $words -capacitance]
        if {$index < 0} continue
        lassign {1.0 1.0} capacitance_factor resistance_factor
        if {[lindex $words [lsearch -exact $words -layer]+1] eq "Metal5"} {
            lassign $metal5_factors capacitance_factor resistance_factor
        }
        incr index
        lset words $index [expr {[lindex $words $index] * $corner_factor * $capacitance_factor}]
        set index [lsearch -exact $words -resistance]
        if {$index >= 0} {
            incr index
            lset words $index [expr {[lindex $words $index] * $resistance_factor}]
        }
        {*}$words -corner $corner
    }
}
