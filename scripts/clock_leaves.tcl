# Clock leaf spans and tree cells

proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "clock_leaves: set $name"
}

set root [file dirname [file dirname [file normalize [info script]]]]
set level [setting LEVEL]
set odb [file normalize [setting ODB]]
set limit [setting LIMIT 400]
set tag "clock_leaves: $level"
if {![file readable $odb]} {
    error "clock_leaves: no file $odb"
}
read_db $odb
source $root/flow/longlife_ndr.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk the clock nets: a leaf drives registers alone, and its span is the
# half-perimeter of its registers and its driver
set leaves 0
set long {}
set longest 0.0
set tree_cells 0
set tree_area 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
            continue
        }
        if {[$iterm getIoType] ne "INPUT"} continue
        if {![$master isSequential] || [$master isBlock] || [$master getName] in $::longlife_tree_cells} {
            set leaf 0
        }
        lappend loads $iterm
    }
    if {$driver eq ""} continue

    # Count the tree's buffers, inverters and delay cells by the nets they drive
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master getName] in $::longlife_tree_cells && ![string match *lgcp* [$driver_master getName]]} {
        incr tree_cells
        set tree_area [expr {$tree_area + [$driver_master getWidth] * [$driver_master getHeight] / double($dbu) / $dbu}]
    }
    if {!$leaf || ![llength $loads]} continue
    incr leaves
    set xs {}
    set ys {}
    foreach iterm [concat $loads [list $driver]] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set longest [expr {max($longest, $span)}]
    if {$span > $limit} {
        lappend long [list $span [$net getName] [llength $loads]]
    }
}
if {$leaves == 0} {
    error "clock_leaves: $level has no clock leaf in $odb"
}

# Report
puts [format "%s: %d leaves, the longest %.1f um, %d over %s um" $tag $leaves $longest [llength $long] $limit]
puts [format "%s: %d tree buffers, inverters and delay cells, %.1f um2" $tag $tree_cells $tree_area]
foreach item [lrange [lsort -real -decreasing -index 0 $long] 0 19] {
    lassign $item span name count
    puts [format "    %.1f um  %s (%d registers)" $span $name $count]
}
if {[llength $long]} {
    puts "$tag: FAIL, [llength $long] leaves over $limit um"
    exit 1
}
puts "$tag: PASS, no leaf over $limit um"
