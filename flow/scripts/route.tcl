# Detailed routing stage
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/grt.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set route_iterations 64
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing.
report_to $build_dir/route_antenna.txt check_antennas
save_stage route

# Routed parasitics and timing. Extraction drops the router's patches, so it follows the saved
# database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/route.spef
}
report_to $build_dir/route_timing.txt report_worst_slack -max
report_to $build_dir/route_timing.txt -append report_worst_slack -min
report_to $build_dir/route_timing.txt -append report_tns
report_to $build_dir/route_setup_ss.txt report_checks -path_delay max -scenes ss \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew}
report_to $build_dir/route_hold_ff.txt report_checks -path_delay min -scenes ff -format end -group_path_count 20
puts "detailed route: [elapsed_since $start]"
