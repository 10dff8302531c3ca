# Partition stand-in

# Write the partition's outline, pins and blockages from its floorplan
# database. It carries no timing, so paths across its edge stay unconstrained.
read_db $::env(CHANNEL_FLOORPLAN)
write_abstract_lef -bloat_occupied_layers $::env(STAND_IN_LEF)
puts "Wrote $::env(STAND_IN_LEF)"
