# Bad inputs for the decap check

# Generated input, not a design file. Run it on a final database as
#   env ODB=IN.odb FAULT=NAME OUT_ODB=OUT.odb openroad -exit -no_init tests/cases/decap_run_faults.tcl
# Each fault leaves a run of sites that takes a decap without one, and
# scripts/decap_figures.tcl must fail on the copy with a run that takes a
# decap:
#   removed  one sg13g2_decap_8 is taken out and its sites left free
#   filled   one sg13g2_decap_4 is taken out and sg13g2_fill_4 put in its
#            place

set fault $::env(FAULT)
read_db $::env(ODB)
set block [ord::get_db_block]
set wanted [dict get {removed sg13g2_decap_8 filled sg13g2_decap_4} $fault]

# The first decap of the kind in the database's order
set chosen ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $wanted} {
        set chosen $inst
        break
    }
}
if {$chosen eq ""} {
    error "decap_run_faults: no $wanted in $::env(ODB)"
}
lassign [$chosen getLocation] x y
set orient [$chosen getOrient]
set name [$chosen getName]
odb::dbInst_destroy $chosen
if {$fault eq "filled"} {
    set filler [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_fill_4] FAULT_FILL]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
}
write_db $::env(OUT_ODB)
puts "decap_run_faults: $fault: $name ($wanted) at $x $y taken out, wrote $::env(OUT_ODB)"
