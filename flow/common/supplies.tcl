# Supply connections

# Connect the supplies of the buffers that repair_design has added
global_connect
