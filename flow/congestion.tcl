source flow/common.tcl
set_thread_count $thread_count
read_db $build_dir/place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustment

# GLOBAL ROUTE
# An estimate only: the database is not written back, and the tree is not built yet.
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt -verbose
