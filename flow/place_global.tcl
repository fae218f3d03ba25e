source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)

foreach lib $lib_files { read_liberty $lib }
read_db $out_dir/scan.odb
read_constraints $::env(SDC_FILE)
read_timing_setup

global_placement -timing_driven -density $place_density
source flow/spare_cells.tcl

# the timing-driven placer adds buffers, whose supply pins are connected here, as are the spare cells'; the grid is checked once cells are legal
global_connect
check_supplies 0

write_db $out_dir/global.odb
