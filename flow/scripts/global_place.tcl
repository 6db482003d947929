# Global placement stage, timing driven
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/floorplan.odb
read_timing_views {SS FF}
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use

# Synthesis buffers go, so that repair buffers the nets from their placement.
remove_buffers

# A global route of a placement without the routability mode ended without overflow, at 16% of
# the M2-M7 resources, so the mode stays off.
global_placement -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
report_to $build_dir/global_place_timing.txt report_tns
report_to $build_dir/global_place_timing.txt -append report_wns
report_to $build_dir/global_place_area.txt report_design_area
save_stage global_place
puts "global placement: [elapsed_since $start]"
