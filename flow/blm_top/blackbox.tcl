# Partition blackbox

# Clear the parameters that the frontend leaves on the partition's
# instances. It passes the generate loop's variables of the blackboxed
# module as parameters, which the netlist readers downstream reject.
set instances blm_top/t:blm_channel
foreach line [split [tee -q -s result.string dump $instances] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
        puts "Clearing parameter $name of the partition instances"
        setparam -unset $name $instances
    }
}
