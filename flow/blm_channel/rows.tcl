# Standard-cell rows

# Cut the rows around the banks. The halo stays small, so that the read
# registers can sit right beside the DOUT pins.
cut_rows -halo_width_x 2 -halo_width_y 2
