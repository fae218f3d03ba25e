source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)

foreach lib $lib_files { read_liberty $lib }
read_db $out_dir/scan.odb
read_constraints $::env(SDC_FILE)
read_timing_setup

global_placement -timing_driven -density $place_density

# the timing-driven placer buffers and resizes, so its new cells need their supplies
global_connect
check_supplies

write_db $out_dir/global.odb
