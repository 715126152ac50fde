source flow/common.tcl
set_thread_count $thread_count
load_stage $build_dir/scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# The scan enable is left free, as in every stage up to the reports of placement, so that
# the shift paths count in timing-driven placement too.
unset_case_analysis [get_ports $scan_enable_port]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

write_stage global_place
