# Hand-off views from the final database: abstract and parasitics
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads
set start [clock milliseconds]
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# parasitics
# Extraction drops the router's patches from the database in memory, and this session writes no
# database for that reason. write_spef writes nothing when extraction finds no wires, and an old
# file is removed first to catch that.
file delete -force $views_dir/$design.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$design.spef
if {![file exists $views_dir/$design.spef]} {
  error "extraction found no wires, so there are no parasitics"
}
puts "layout views: [elapsed_since $start]"
