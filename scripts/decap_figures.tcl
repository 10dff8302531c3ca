# Decoupling capacitance against switched capacitance

# Read a setting from the environment, or stop without it
proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "decap_figures: set $name"
}

# Stop on a file that is not there
proc input_file {path} {
    set path [file normalize $path]
    if {![file readable $path]} {
        error "decap_figures: no file $path"
    }
    return $path
}

set level [setting LEVEL]
set odb [input_file [setting ODB]]
set power_folder [file normalize [setting POWER build/signoff/$level/power]]
set out [file normalize [setting OUT]]
set target [setting TARGET 10]
set frequency_hz 120e6
set tag "decap_figures: $level"
if {![string is double -strict $target]} {
    error "decap_figures: TARGET must be a number, not $target"
}

# Find the power corner from the Liberty view that the power run read
set power_script [input_file $power_folder/power.tcl]
set handle [open $power_script]
set text [read $handle]
close $handle
if {![regexp {sg13g2_stdcell_(typ|slow|fast)_(\d+)p(\d+)V_(m?\d+)C\.lib} $text -> process whole fraction temperature]} {
    error "decap_figures: no standard cell view named in $power_script"
}
set supply [expr {double("$whole.$fraction")}]
set temperature [string map {m -} $temperature]
set model_corner [dict get {typ mos_tt slow mos_ss fast mos_ff} $process]
puts "$tag: power corner $process, $supply V, $temperature C, from $power_script"

# Sum the dynamic power of every instance in the power report
set table [input_file $power_folder/instances.tsv]
set handle [open $table]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    close $handle
    error "decap_figures: unexpected header in $table: $header"
}
set dynamic_w 0.0
set macro_w 0.0
set rows 0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    lassign $fields instance cell internal switching
    if {[llength $fields] != 6 || ![string is double -strict $internal] || ![string is double -strict $switching]} {
        close $handle
        error "decap_figures: unreadable row [expr {$rows + 2}] in $table: $line"
    }
    set dynamic_w [expr {$dynamic_w + $internal + $switching}]
    if {![string match sg13g2_* $cell]} {
        set macro_w [expr {$macro_w + $internal + $switching}]
    }
    incr rows
}
close $handle
if {$rows == 0 || $dynamic_w <= 0.0} {
    error "decap_figures: no dynamic power in $table"
}
set switched_pf [expr {$dynamic_w / ($supply * $supply * $frequency_hz) * 1e12}]
set cells_pf [expr {($dynamic_w - $macro_w) / ($supply * $supply * $frequency_hz) * 1e12}]
puts [format "%s: dynamic power %.3f mW over %d instances, %.3f mW of it in macros" $tag \
    [expr {$dynamic_w * 1e3}] $rows [expr {$macro_w * 1e3}]]

# Read the decap cells of the kit's SPICE netlist and their gate area
set kit_netlist [input_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice]
set handle [open $kit_netlist]
set text [read $handle]
close $handle
set gate_area {}
set name ""
foreach line [split $text \n] {
    if {[regexp {^\.subckt (sg13g2_decap_\d+) VDD VSS} $line -> name]} {
        dict set gate_area $name 0.0
    } elseif {[string match .ends* $line]} {
        set name ""
    } elseif {$name ne "" && [regexp {w=([\d.]+)([nu]) l=([\d.]+)([nu])} $line -> width width_unit length length_unit]} {
        set scale {n 1e-3 u 1.0}
        set area [expr {$width * [dict get $scale $width_unit] * $length * [dict get $scale $length_unit]}]
        dict set gate_area $name [expr {[dict get $gate_area $name] + $area}]
    }
}
if {[dict size $gate_area] == 0} {
    error "decap_figures: no decap cell in $kit_netlist"
}

# Simulate each decap cell with the kit's MOS models at the power corner.
# The small-signal current at 1 MHz with the supply as bias gives the
# capacitance that the cell adds between VDD and VSS.
set work [file rootname $out]_spice
file mkdir $work
set models $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice
set handle [open $work/.spiceinit w]
puts $handle "osdi '$models/osdi/psp103.osdi'"
puts $handle "osdi '$models/osdi/psp103_nqs.osdi'"
close $handle
set deck [list "* Decap cells at $process $supply V $temperature C" \
    ".lib '$models/models/cornerMOSlv.lib' $model_corner" \
    ".include '$kit_netlist'" \
    ".temp $temperature"]
set probes {}
foreach name [dict keys $gate_area] {
    lappend deck "V$name supply_$name 0 dc $supply ac 1" "X$name supply_$name 0 $name"
    lappend probes "let c_$name = -imag(i(V$name))/(2*pi*1e6)" "print c_$name"
}
lappend deck ".control" "ac lin 1 1e6 1e6" {*}$probes ".endc" ".end"
set handle [open $work/decap.cir w]
puts $handle [join $deck \n]
close $handle
puts "$tag: simulating [dict size $gate_area] decap cells in $work/decap.cir"
set here [pwd]
cd $work
catch {exec ngspice -b decap.cir 2>@1} log
cd $here
set handle [open $work/decap.log w]
puts $handle $log
close $handle
set capacitance {}
foreach name [dict keys $gate_area] {
    if {![regexp -nocase "c_$name = (\\S+)" $log -> farad] || ![string is double -strict $farad] || $farad <= 0} {
        error "decap_figures: no capacitance of $name in $work/decap.log"
    }
    dict set capacitance $name [expr {$farad * 1e15}]
}
dict for {name femtofarad} $capacitance {
    set area [dict get $gate_area $name]
    puts [format "%s: %s %.2f fF, gate area %.2f um2, %.2f fF/um2" $tag $name $femtofarad $area \
        [expr {$femtofarad / $area}]]
}

# Count the placed decap cells of the level
puts "$tag: reading $odb"
read_db $odb
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master] && [$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
        dict incr counts $master
    }
}
set decap_pf 0.0
set mix {}
dict for {master count} $counts {
    if {![dict exists $capacitance $master]} {
        error "decap_figures: $master is not in the kit's SPICE netlist"
    }
    set decap_pf [expr {$decap_pf + $count * [dict get $capacitance $master] / 1e3}]
    lappend mix "$master $count"
}
set decap_count [tcl::mathop::+ 0 {*}[dict values $counts]]
set ratio [expr {$decap_pf / $switched_pf}]

# Find the runs of sites in the rows that hold only filler or nothing and
# are as wide as the narrowest decap of the kit, which the specification
# (Decoupling) says hold a decap. A macro, its halo or a hard blockage
# covers every row that it overlaps.
set block [ord::get_db_block]
set narrowest ""
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_decap_* [$master getName]]} {
            if {$narrowest eq "" || [$master getWidth] < $narrowest} {
                set narrowest [$master getWidth]
            }
        }
    }
}
if {$narrowest eq ""} {
    error "decap_figures: no decap cell in the libraries of $odb"
}
set rows_at {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box yMax] [$box xMin] [$box xMax] [$row getSpacing]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
if {![dict size $rows_at]} {
    error "decap_figures: no rows in $odb"
}
# The cells and areas that cover each row, by the row's lower edge. A cell
# taller than a row covers each row that it spans.
set cover {}
set large {}
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} {
        dict incr fillers [$master getName]
        continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set x_min [$box xMin]; set y_min [$box yMin]; set x_max [$box xMax]; set y_max [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x_min [expr {$x_min - [$halo xMin]}]
            set y_min [expr {$y_min - [$halo yMin]}]
            set x_max [expr {$x_max + [$halo xMax]}]
            set y_max [expr {$y_max + [$halo yMax]}]
        }
        lappend large [list $x_min $y_min $x_max $y_max]
        continue
    }
    if {![dict exists $rows_at [$box yMin]]} {
        error "decap_figures: [$inst getName] does not stand on a row"
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend cover $y [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend large [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set open_runs 0
set open_sites 0
dict for {y_min row_list} $rows_at {
    set spans {}
    if {[dict exists $cover $y_min]} {
        set spans [dict get $cover $y_min]
    }
    foreach row $row_list {
        lassign $row y_max x_min x_max pitch
        set row_spans $spans
        foreach area $large {
            lassign $area a_x_min a_y_min a_x_max a_y_max
            if {$a_y_min < $y_max && $a_y_max > $y_min} {
                lappend row_spans [list $a_x_min $a_x_max]
            }
        }
        lappend row_spans [list $x_max $x_max]
        set x $x_min
        foreach span [lsort -integer -index 0 $row_spans] {
            lassign $span a b
            if {$b <= $x_min} continue
            set first [expr {$x_min + (($x - $x_min + $pitch - 1) / $pitch) * $pitch}]
            set last [expr {$x_min + ((min($a, $x_max) - $x_min) / $pitch) * $pitch}]
            if {$last - $first >= $narrowest} {
                incr open_runs
                incr open_sites [expr {($last - $first) / $pitch}]
            }
            set x [expr {max($x, $b)}]
            if {$x >= $x_max} break
        }
    }
}

# Judge and report
set faults {}
if {$decap_count == 0} {
    lappend faults "no decap cell placed"
}
if {$ratio < $target} {
    lappend faults [format "ratio %.2f below %g" $ratio $target]
}
if {$open_runs > 0} {
    lappend faults "$open_runs runs of free or filler sites take a decap"
}
set filler_mix {}
foreach master [lsort [dict keys $fillers]] {
    lappend filler_mix "$master [dict get $fillers $master]"
}
set lines [list \
    [format "Decap cells: %d (%s), %.1f pF" $decap_count [expr {[llength $mix] ? [join $mix ", "] : "none"}] $decap_pf] \
    [format "Dynamic power: %.3f mW, %.3f mW of it in macros (%s, %g V, %g C)" [expr {$dynamic_w * 1e3}] \
        [expr {$macro_w * 1e3}] $process $supply $temperature] \
    [format "Switched capacitance per cycle: %.1f pF, %.1f pF of it in standard cells" $switched_pf $cells_pf] \
    [format "Ratio: %.2f, target %g" $ratio $target] \
    [format "Filler cells: %s" [expr {[llength $filler_mix] ? [join $filler_mix ", "] : "none"}]] \
    [format "Runs of free or filler sites that take a decap (%.2f um or wider): %d, %d sites" \
        [expr {double($narrowest) / [$block getDbUnitsPerMicron]}] $open_runs $open_sites]]
foreach line $lines {
    puts "$tag: $line"
}
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle "Decoupling of $level in [file tail $odb]"
puts $handle ""
puts $handle "Capacitance per cell, from an AC simulation of the kit's SPICE netlist with its $model_corner MOS models:"
dict for {name femtofarad} $capacitance {
    puts $handle [format "  %s %.2f fF (gate area %.2f um2)" $name $femtofarad [dict get $gate_area $name]]
}
puts $handle "Switched capacitance is the dynamic power of the sign-off power report over V^2 f, f = 120 MHz."
puts $handle ""
foreach line $lines {
    puts $handle $line
}
puts $handle [expr {[llength $faults] ? "FAIL: [join $faults {, }]" : "PASS"}]
close $handle
puts "$tag: figures in $out"
if {[llength $faults]} {
    puts "$tag: FAIL: [join $faults {, }]"
    exit 1
}
puts "$tag: PASS"
