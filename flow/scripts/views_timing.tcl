# Liberty timing model of the block at one corner
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads
set start [clock milliseconds]
set views_dir $build_dir/views
set corner [string toupper $::env(CORNER)]

# With several corners loaded, every model would get the slow corner's clock-to-output, so a
# session reads one corner alone.
read_db $build_dir/final.odb
read_timing_views $corner
read_spef $views_dir/$design.spef

# The model SDC is the functional one without set_driving_cell, since write_timing_model
# counts the clock port's driver into every arc.
set ::clock_tree_built 1
read_constraints $::env(MODEL_SDC)
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design \
  $views_dir/${design}_[string tolower $corner].lib
puts "timing model $corner: [elapsed_since $start]"
