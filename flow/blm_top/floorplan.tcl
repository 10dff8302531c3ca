# Top floorplan additions

# Swap in scan flops now, since scan_replace crashes once the grid is built
puts "Floorplan: replacing flops with scan flops"
scan_replace
