# Bad inputs for the reader of the router's antenna report

# Generated input, not a design file. Run it on a routed database as
#   env ODB=IN.odb FAULT=NAME PROJECT_DIR=. openroad -exit -no_init tests/cases/antenna_margin_faults.tcl
# Each fault changes the report that flow/common/antenna_margin.tcl reads
# after the router's check has written it; the reader must then stop with
# an error, and the script exits with status 1 and the word "stopped":
#   unknown_line  a line that the reader does not know joins the report
#   empty         the report is emptied
#   no_layer      the first layer line of the report is taken out
#   none          no change; the reader must return the pins over the margin

set fault $::env(FAULT)
set ::env(ANTENNA_RATIO_MARGIN) 10
read_db $::env(ODB)
source $::env(PROJECT_DIR)/flow/common/antenna_margin.tcl

rename ::check_antennas ::kit_check_antennas
proc ::check_antennas {args} {
    set found [::kit_check_antennas {*}$args]
    set path [lindex $args [expr {[lsearch $args -report_file] + 1}]]
    set report [open $path]
    set lines [split [read -nonewline $report] \n]
    close $report
    switch -- $::fault {
        unknown_line {
            set lines [linsert $lines 3 "    Unexpected ratio: 12.5"]
        }
        empty {
            set lines {}
        }
        no_layer {
            set first [lsearch -regexp $lines {^\s*Layer: }]
            set lines [lreplace $lines $first $first]
        }
        none {
        }
        default {
            error "antenna_margin_faults: unknown fault $::fault"
        }
    }
    set report [open $path w]
    puts -nonewline $report [join $lines \n]
    close $report
    return $found
}

if {[catch {::antenna_margin_pins} pins]} {
    puts "antenna_margin_faults: $fault: stopped: $pins"
    exit 1
}
puts "antenna_margin_faults: $fault: not stopped, [dict size $pins] pins over the margin"
