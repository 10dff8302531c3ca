# Clock tree helpers

proc ::pin_of {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            return $iterm
        }
    }
    return NULL
}

proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc ::centre_um {box dbu} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Timer pins by database name, one at a time, since a list of names with
# escaped brackets reaches get_pins escaped twice
proc ::sta_pins {names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[get_pins $name]
    }
    return $pins
}
