# After detailed routing

# Put the held clock trunks back
::release_trunks
