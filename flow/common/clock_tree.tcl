# After the clock tree: trunk rule, port budgets from the built tree, repair
#
# The flow runs this after clock_tree_synthesis with its own timing repair
# switched off (SKIP_CTS_REPAIR_TIMING), since the port budgets follow the
# tree's latency only once the constraints are read again with the tree
# marked as built.

# Mark every clock trunk net with the long-life rule, leaves keep the default
source $::env(PROJECT_DIR)/flow/longlife_ndr.tcl
source $::env(PROJECT_DIR)/flow/common/trunk_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/common/clock_procs.tcl

# Hang each SRAM's clock pin, which the hook before the tree left open, on
# the register tree one level above the leaf that clocks its read
# registers, through a buffer of its own. The read path needs the SRAM
# clocked a little before its read registers.
set sram_count 0
foreach sram [$block getInsts] {
    set clock_pin [::pin_of $sram A_CLK]
    if {![[$sram getMaster] isBlock] || $clock_pin eq "NULL"} continue
    if {[$clock_pin getNet] ne "NULL"} {
        error "Clock tree: [$sram getName] still has its clock from the tree builder"
    }
    set parent NULL
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![[[$load getInst] getMaster] isSequential]} continue
            set leaf_driver [::driver_of [[::pin_of [$load getInst] CLK] getNet]]
            if {$leaf_driver eq "NULL"} continue
            set input [::pin_of [$leaf_driver getInst] A]
            if {$input ne "NULL"} {
                set parent [$input getNet]
                break
            }
        }
        if {$parent ne "NULL"} break
    }
    if {$parent eq "NULL"} {
        error "Clock tree: no register tree net found for [$sram getName]"
    }

    # Climb further while the net already has the Liberty's fanout limit of 8
    for {set level 0} {$level < 4 && [llength [$parent getITerms]] > 8} {incr level} {
        set driver [::driver_of $parent]
        if {$driver eq "NULL" || [::pin_of [$driver getInst] A] eq "NULL"} break
        set parent [[::pin_of [$driver getInst] A] getNet]
    }
    if {[llength [$parent getITerms]] > 8} {
        error "Clock tree: no net under the fanout limit above [$sram getName]"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_buffer_$sram_count]
    set sram_net [odb::dbNet_create $block sram_clock_net_$sram_count]
    $sram_net setSigType CLOCK
    [::pin_of $buffer A] connect $parent
    [::pin_of $buffer X] connect $sram_net
    $clock_pin connect $sram_net
    lassign [::centre_um [$clock_pin getBBox] $dbu] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr sram_count
}
puts "Clock tree: $sram_count SRAM clock pins moved onto the register tree"
global_connect

# Put the tree's first buffer below a clock gate right beside it where the
# tree builder placed it more than 50 um away. The gate comes in one size
# only, and the partition's root gate drove the long wire to that buffer
# with a slew of 0.76 ns at the slow corner. Moved beside every gate at the
# top, the buffers crowded the running sums' gates until detailed routing
# stalled there.
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_1 [[$gate getMaster] getName]]} continue
    set net [[::pin_of $gate GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $gate || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
        set box [$gate getBBox]
        set distance [expr {(abs([[$load getBBox] xMin] - [$box xMin]) + abs([[$load getBBox] yMin] - [$box yMin])) / double($dbu)}]
        if {$distance < 50.0} continue
        $load setLocation [$box xMax] [$box yMin]
        $load setPlacementStatus PLACED
        puts "Clock tree: [$load getName] moved beside [$gate getName]"
    }
}

# Feed each block's clock pin from its port through a chain of its own: a
# buffer every 300 um, up from the port and then along the spine's top to
# the pin. The chains are balanced below with the register trees.
proc ::feed_chain {block dbu net start end name} {
    lassign $start x0 y0
    lassign $end x1 y1
    set turn [expr {$y1 - 20.0}]
    set rise [expr {abs($turn - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set count [expr {max(1, int($length / 300.0))}]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    for {set stage 1} {$stage <= $count} {incr stage} {
        set distance [expr {$stage * $length / ($count + 1)}]
        if {$distance < $rise} {
            set x $x0
            set y [expr {$y0 + ($turn > $y0 ? $distance : -$distance)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise)}]
            set y $turn
        }
        set buffer [odb::dbInst_create $block $master ${name}_$stage]
        set next [odb::dbNet_create $block ${name}_net_$stage]
        $next setSigType CLOCK
        [::pin_of $buffer A] connect $net
        [::pin_of $buffer X] connect $next
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set net $next
    }
    return $net
}

dict for {port pins} $::block_clock_pins {
    set term [$block findBTerm $port]
    set start [::centre_um [[lindex [$term getBPins] 0] getBBox] $dbu]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${port}_block_root]
    set feed [odb::dbNet_create $block ${port}_block_feed]
    $feed setSigType CLOCK
    [::pin_of $root A] connect [$term getNet]
    [::pin_of $root X] connect $feed
    lset start 1 [expr {[lindex $start 1] + 8.0}]
    $root setLocation [expr {round([lindex $start 0] * $dbu)}] [expr {round([lindex $start 1] * $dbu)}]
    $root setPlacementStatus PLACED
    foreach pin $pins {
        lassign $pin name mterm
        set iterm [::pin_of [$block findInst $name] $mterm]
        set end [::centre_um [$iterm getBBox] $dbu]
        set last [::feed_chain $block $dbu $feed $start $end [string map {. _} ${name}_clock_feed]]
        $iterm connect $last
    }
    puts "Clock tree: [llength $pins] block clock pins fed from $port"
}
global_connect
detailed_placement

# Read the constraints again with the tree built, so that port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# The registers' mean latency of each clock, and the latency at which the
# blocks' registers see it: the arrival at the block pin plus the mean of
# the block's shortest and longest insertion delay in its slow Liberty view
proc ::mean_latencies {} {
    set means {}
    foreach port $::env(TREE_CLOCK_PORTS) {
        dict set means $port [mean_clock_arrival $port slow]
    }
    return $means
}

proc ::block_insertion {master pin} {
    set handle [open $::env(BLOCK_SLOW_LIB)]
    set text [read $handle]
    close $handle
    set total 0.0
    foreach kind {min max} {
        set pattern "pin\\(\"?$pin\"?\\) ..*?${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
            error "Clock tree: no $kind insertion delay for $master/$pin in $::env(BLOCK_SLOW_LIB)"
        }
        set total [expr {$total + $value}]
    }
    return [expr {$total / 2.0}]
}

proc ::block_latency {block pin} {
    lassign $pin name mterm
    set inst [$block findInst $name]
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/$mterm] vertices] 0] rise]
    set arrival [expr {1e9 * [dict get [lindex [dict values $times] 0] slow]}]
    return [expr {$arrival + [::block_insertion [[$inst getMaster] getName] $mterm]}]
}

# Insert a delay stage ahead of a list of load pins: a delay cell for a
# large gap, a buffer for a small one, and always a buffer at the loads,
# since a delay cell there drove the clk_axi root with a slew of 0.61 ns.
# The callers measure again after each stage and repeat.
proc ::delay_loads {block loads gap location name} {
    set cells [expr {$gap > 0.5 ? {sg13g2_buf_8 sg13g2_dlygate4sd3_1} : {sg13g2_buf_8}}]
    set pins [::sta_pins $loads]
    foreach cell $cells {
        set load [sta::sta_to_db_pin [lindex $pins 0]]
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
            -buffer_name ${name}_$::delay_count -net_name ${name}_net_$::delay_count
        set stage [[::driver_of [$load getNet]] getInst]
        set pins [::sta_pins [list "[$stage getName]/A"]]
        incr ::delay_count
    }
    return [llength $cells]
}

# The load pins of a port's net other than the block feed: the register
# tree's root
proc ::register_roots {block port} {
    set loads {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] getName] ne "${port}_block_root"} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

# Bring every clock's register tree to one target: the blocks' register
# latency where blocks hang on the tree, else the latest clock's mean
set ::delay_count 0
for {set round 0} {$round < 8} {incr round} {
    set means [::mean_latencies]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    dict for {port pins} $::block_clock_pins {
        foreach pin $pins {
            set target [tcl::mathfunc::max $target [::block_latency $block $pin]]
        }
    }
    set added 0
    dict for {port mean} $means {
        set gap [expr {$target - $mean}]
        if {$gap < 0.1} continue
        set location [::centre_um [[lindex [[$block findBTerm $port] getBPins] 0] getBBox] $dbu]
        set stages [::delay_loads $block [::register_roots $block $port] $gap \
            [list [expr {[lindex $location 0] + 10.0}] [lindex $location 1]] ${port}_delay]
        incr added $stages
        puts [format "Clock tree: %s registers at %.3f ns, %.3f ns under the target, %d stages added" \
            $port $mean $gap $stages]
    }
    dict for {port pins} $::block_clock_pins {
        foreach pin $pins {
            set gap [expr {$target - [::block_latency $block $pin]}]
            if {$gap < 0.1} continue
            lassign $pin name mterm
            set stages [::delay_loads $block [list $name/$mterm] $gap \
                [::centre_um [[::pin_of [$block findInst $name] $mterm] getBBox] $dbu] [string map {. _} ${name}_clock_delay]]
            incr added $stages
            puts [format "Clock tree: %s %.3f ns under the target, %d stages added" $name $gap $stages]
        }
    }
    if {!$added} break
    detailed_placement
    source $::env(LEVEL_SDC_FILE)
    estimate_parasitics -placement
}
dict for {port mean} [::mean_latencies] {
    puts [format "Clock tree: %s mean register latency %.3f ns at the slow corner" $port $mean]
}
dict for {port pins} $::block_clock_pins {
    foreach pin $pins {
        puts [format "Clock tree: registers of %s at %.3f ns" [lindex $pin 0] [::block_latency $block $pin]]
    }
}

# Bring the registers outside the clock gates back to the gated ones'
# latency. The tree builder delayed them to meet the gates' branches as it
# built them, before the first buffers moved beside the gates, and the
# ports' registers must lie within 0.5 ns of their mean.
proc ::behind_gate {inst} {
    set net [[::pin_of $inst CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [::driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [$driver getInst]
        if {[string match *lgcp* [[$cell getMaster] getName]]} {
            return 1
        }
        set input [::pin_of $cell A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc ::register_split {block} {
    set sums {0 0.0 0 0.0}
    set free {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [::pin_of $inst CLK] eq "NULL" || ![dict exists $corners slow]} continue
            set time [expr {1e9 * [dict get $corners slow]}]
            if {[::behind_gate $inst]} {
                lset sums 0 [expr {[lindex $sums 0] + 1}]
                lset sums 1 [expr {[lindex $sums 1] + $time}]
            } else {
                lset sums 2 [expr {[lindex $sums 2] + 1}]
                lset sums 3 [expr {[lindex $sums 3] + $time}]
                lappend free $inst
            }
        }
    }
    lassign $sums gated gated_sum free_count free_sum
    if {!$gated || !$free_count} {
        return {}
    }
    return [list [expr {$gated_sum / $gated}] [expr {$free_sum / $free_count}] [lindex $free 0]]
}

for {set round 0} {$round < 4} {incr round} {
    set split [::register_split $block]
    if {![llength $split]} break
    lassign $split gated free sample
    puts [format "Clock tree: registers behind gates at %.3f ns, the others at %.3f ns" $gated $free]
    if {$free - $gated < 0.15} break

    # Remove the tree builder's delay buffers above the free registers
    set delays {}
    set net [[::pin_of $sample CLK] getNet]
    while {$net ne "NULL"} {
        set driver [::driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match delaybuf* [$cell getName]]} {
            lappend delays [$cell getName]
        }
        set input [::pin_of $cell A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set count [expr {min([llength $delays], max(1, int(($free - $gated) / 0.12)))}]
    if {!$count} break
    set names [lrange $delays 0 [expr {$count - 1}]]
    remove_buffers {*}$names
    puts "Clock tree: removed $count delay buffers above the free registers"
    source $::env(LEVEL_SDC_FILE)
    estimate_parasitics -placement
}

# Split the loads of tree nets with more than eight, the Liberty fanout
# limit, into groups behind buffers of their own. The tree builder left two
# gated roots of the top driving 32 and 16 registers.
set fanout_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [::driver_of $net] eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [list $iterm [lindex [::centre_um [[$iterm getInst] getBBox] $dbu] 0]]
        }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -real -index 1 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set names {}
        set x 0.0
        set y 0.0
        foreach load [lrange $loads $start [expr {$start + $size - 1}]] {
            set iterm [lindex $load 0]
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lassign [::centre_um [[$iterm getInst] getBBox] $dbu] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set count [llength $names]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [::sta_pins $names] \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] \
            -buffer_name clkbuf_fanout_$fanout_count -net_name clknet_fanout_$fanout_count
        [$iterm getNet] setSigType CLOCK
        incr fanout_count
    }
}
puts "Clock tree: $fanout_count buffers added below nets of more than eight loads"

# Give the registers on a trunk net a buffer of their own. The tree builder
# hangs a few registers on nets that also drive buffers, and the global
# router takes every net with register pins for a leaf, so that such nets
# left Metal4 and Metal5 for up to 130 um in the partition.
set split_count 0
foreach net [::trunk_nets $block] {
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] || [$master getName] in $::longlife_tree_cells
                || [::tree_block_pin $iterm]} continue
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        set first $iterm
        lassign [::centre_um [$inst getBBox] $dbu] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    if {![llength $loads]} continue
    set count [llength $loads]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [::sta_pins $loads] \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name clkbuf_split_$split_count -net_name clknet_split_$split_count
    [$first getNet] setSigType CLOCK
    incr split_count
}
puts "Clock tree: registers on $split_count trunk nets moved behind buffers of their own"

# Hold every leaf's registers within CLOCK_LEAF_SPAN um (half-perimeter,
# buffer included) by giving a long leaf a copy of its buffer. The tree
# builder divides a gated branch by sink count alone and stops at eight
# sinks however far apart they stand; its cluster diameter binds only the
# ports' register nets, which it clusters. The 49 registers behind one
# running-sum gate of the top spread over 1,276 um, and a leaf of six of
# them spanning 638 um reached a clock slew of 157.7 ps at the typical
# corner, over sign-off's 150 ps (trial top-s3).
proc ::leaf_span {items dbu} {
    set xs {}
    set ys {}
    foreach item $items {
        lassign [::centre_um [[$item getInst] getBBox] $dbu] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
# The leaves of the tree whose registers spread over more than a limit, as
# a list of {net span} pairs
proc ::long_leaves {block dbu limit} {
    set long {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [::driver_of $net]
        if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
        if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load_master [[$iterm getInst] getMaster]
            if {![$load_master isSequential] || [$load_master isBlock]
                    || [$load_master getName] in $::longlife_tree_cells} {
                set leaf 0
                break
            }
            lappend loads $iterm
        }
        if {!$leaf || ![llength $loads]} continue
        lassign [::leaf_span [concat $loads [list $driver]] $dbu] width height
        if {$width + $height > $limit} {
            lappend long [list $net [expr {$width + $height}]]
        }
    }
    return [lsort -real -decreasing -index 1 $long]
}

# Split the loads of a tree net between its buffer and a copy of it on the
# same parent net, the copy taking the loads on the far side of the median
# along the longer axis, so that every load keeps its depth in the tree.
# Where the parent already drives eight loads, the parent is split first,
# up to three levels. Returns 1 when the net was split, 0 when it cannot be:
# a single load, a driver that is no buffer, or no room above.
proc ::split_net {block dbu net level} {
    set driver [::driver_of $net]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
        return 0
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    set parent [[::pin_of $buffer A] getNet]
    if {[llength $loads] < 2 || $parent eq "NULL"} {
        return 0
    }
    set parent_loads [llength [lsearch -all -exact [lmap iterm [$parent getITerms] {$iterm getIoType}] INPUT]]
    if {$parent_loads >= 8} {
        if {$level >= 3 || ![::split_net $block $dbu $parent [expr {$level + 1}]]} {
            return 0
        }
        set parent [[::pin_of $buffer A] getNet]
    }

    lassign [::leaf_span [concat $loads [list $driver]] $dbu] width height
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list $iterm [lindex [::centre_um [[$iterm getInst] getBBox] $dbu] $axis]]
    }
    set keyed [lsort -real -index 1 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low [lrange $keyed 0 [expr {$half - 1}]]
    set high [lrange $keyed $half end]
    set buffer_at [lindex [::centre_um [$buffer getBBox] $dbu] $axis]
    set low_mean [expr {([tcl::mathop::+ {*}[lmap item $low {lindex $item 1}]]) / [llength $low]}]
    set high_mean [expr {([tcl::mathop::+ {*}[lmap item $high {lindex $item 1}]]) / [llength $high]}]
    set far [expr {abs($low_mean - $buffer_at) > abs($high_mean - $buffer_at) ? $low : $high}]

    set name $::clone_count
    incr ::clone_count
    set clone [odb::dbInst_create $block $master clkbuf_leaf_$name]
    set clone_net [odb::dbNet_create $block clknet_leaf_$name]
    $clone_net setSigType CLOCK
    [::pin_of $clone A] connect $parent
    [::pin_of $clone X] connect $clone_net
    set x 0.0
    set y 0.0
    foreach item $far {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $clone_net
        lassign [::centre_um [[$iterm getInst] getBBox] $dbu] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    $clone setLocation [expr {round($x / [llength $far] * $dbu)}] [expr {round($y / [llength $far] * $dbu)}]
    $clone setPlacementStatus PLACED

    # Move the buffer to the loads it keeps, since it may stand far from
    # both halves
    set near [expr {$far eq $low ? $high : $low}]
    set x 0.0
    set y 0.0
    foreach item $near {
        lassign [::centre_um [[[lindex $item 0] getInst] getBBox] $dbu] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    $buffer setLocation [expr {round($x / [llength $near] * $dbu)}] [expr {round($y / [llength $near] * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s spans %.0f um, %d of its %d loads moved to %s" \
        [$net getName] [expr {$width + $height}] [llength $far] [llength $loads] [$clone getName]]
    return 1
}

# Split until no leaf stands over the limit or none can be split further. A
# half of a split leaf can still span more than the limit, and legalizing
# the copies stretched leaves to 447 um, so the spans are measured again
# after legalization.
if {$fanout_count || $split_count} {
    detailed_placement
}
set ::clone_count 0
set leaf_limit [expr {[info exists ::env(CLOCK_LEAF_SPAN)] ? $::env(CLOCK_LEAF_SPAN) : 0}]
if {$leaf_limit > 0} {
    set long [::long_leaves $block $dbu $leaf_limit]
    set worst [tcl::mathfunc::max 0 {*}[lmap item $long {lindex $item 1}]]
    puts [format "Clock tree: %d leaves over %s um as built, the longest %.0f um" [llength $long] $leaf_limit $worst]
    for {set round 1} {$round <= 4 && [llength $long]} {incr round} {
        for {set pass 1} {$pass <= 6 && [llength $long]} {incr pass} {
            set made 0
            foreach item $long {
                incr made [::split_net $block $dbu [lindex $item 0] 0]
            }
            set long [::long_leaves $block $dbu $leaf_limit]
            if {!$made} break
        }
        detailed_placement
        set long [::long_leaves $block $dbu $leaf_limit]
        set worst [tcl::mathfunc::max 0 {*}[lmap item $long {lindex $item 1}]]
        puts [format "Clock tree: round %d, %d buffers copied, %d leaves over %s um after legalization, the longest %.0f um" \
            $round $::clone_count [llength $long] $leaf_limit $worst]
    }
    foreach item $long {
        puts [format "Clock tree: leaf %s still spans %.0f um" [[lindex $item 0] getName] [lindex $item 1]]
    }
}
global_connect

set ndr [$block findNonDefaultRule longlife_trunk]
set trunks [::trunk_nets $block]
set feeds 0
foreach net $trunks {
    $net setNonDefaultRule $ndr
    foreach iterm [$net getITerms] {
        if {[::tree_block_pin $iterm]} {
            incr feeds
        }
    }
}
puts "Clock tree: [llength $trunks] trunk nets on rule longlife_trunk, $feeds block clock pins among their loads"

# Keep two sites free on each side of every tree cell. The trunks reach its
# Metal1 pins through via stacks routed ahead of the other nets, and with
# neighbours abutting, their landing pads blocked the neighbours' pin access
# (7 shorts that the router could not clear in the partition).
set tree_cells {}
foreach net $trunks {
    foreach iterm [$net getITerms] {
        if {[::tree_block_pin $iterm]} continue
        dict set tree_cells [[$iterm getInst] getName] 1
    }
}
set padded {}
foreach name [dict keys $tree_cells] {
    lappend padded {*}[get_cells $name]
}
set_placement_padding -instances $padded -left 2 -right 2
puts "Clock tree: [llength $padded] tree cells padded by two sites"

# Repair setup and hold against the built tree, then legalize
source $::env(PROJECT_DIR)/flow/common/repair_margins.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
