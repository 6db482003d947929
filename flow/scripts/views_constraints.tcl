# Constraints of one mode as the built tree and the extracted layout resolve them
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads
set start [clock milliseconds]
set views_dir $build_dir/views
set mode $::env(MODE)

read_db $build_dir/final.odb
read_timing_views SS
read_spef $views_dir/$design.spef
set ::clock_tree_built 1
read_constraints constraints/${design}_$mode.sdc
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
puts "constraints $mode: [elapsed_since $start]"
