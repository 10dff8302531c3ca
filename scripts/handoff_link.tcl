# Top netlist against the partition's views

# Read a setting from the environment, or stop without it
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_link: set $name"
    }
    return $::env($name)
}

# Stop on a file that is not there
proc input_file {path} {
    set path [file normalize $path]
    if {![file readable $path]} {
        error "handoff_link: no file $path"
    }
    return $path
}

# Load the kit's and the partition's views, then the top's netlist
foreach lef [setting LEFS] {
    read_lef [input_file $lef]
}
foreach lib [setting LIBS] {
    read_liberty [input_file $lib]
}
read_verilog [input_file [setting NETLIST]]
link_design blm_top

# Count the partitions and the instances that have no timing view
set block [ord::get_db_block]
set partitions 0
set without_view 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "blm_channel"} {
        incr partitions
    }
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
        puts "handoff_link: [$inst getName] ([$master getName]) has no Liberty view"
        incr without_view
    }
}
puts "handoff_link: [llength [$block getInsts]] instances, $partitions partitions, $without_view without a Liberty view"
if {$partitions != 4 || $without_view} {
    error "handoff_link: the top does not link to four partitions with views"
}
