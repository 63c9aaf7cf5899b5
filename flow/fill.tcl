source [file dirname [info script]]/common.tcl

load_stage 8_eco

# plain fill, because decap cells break the Metal1 spacing rule of the kit
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 9_fill
