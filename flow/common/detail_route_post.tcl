# After detailed routing

# Put the held clock trunks back
::release_trunks

# Take out decaps that the antenna diodes landed on, and put a decap in
# every run of free sites that they leave
::remove_covered_decaps
::fill_decap_runs
