# After detailed routing

# Put the held clock trunks back
::release_trunks

# Take out decaps that the antenna diodes landed on
::remove_covered_decaps
