# Global routing stage of the revision: routes without overflow, then repair on routed parasitics
source flow/scripts/flow.tcl
source flow/nsol_tile_b/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/nsol_tile_b/cell_changes.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/place.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# capacity reductions by layer, as in the base
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $repair_dont_use

# routes
pin_access
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_to $build_dir/grt_timing.txt puts "before repair"
report_to $build_dir/grt_timing.txt -append report_worst_slack -max
report_to $build_dir/grt_timing.txt -append report_worst_slack -min
report_to $build_dir/grt_timing.txt -append report_tns

# cells before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# electrical and setup repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Hold repair with scan_en and test_mode free, as after the base's tree
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
read_constraints $func_sdc

# legalization and routes of the repaired nets
# Only new and resized cells may move. Legalizing around them moved 1,770 routed cells in the
# denser core and lost 55 ps of setup slack against repair's estimate.
global_route -start_incremental
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing

# reports, functional mode only: shift mode is timed in a session of its own (make
# timing-reports), since a session that read the functional constraints first misreports it
report_to $build_dir/grt_timing.txt -append puts "after repair"
report_to $build_dir/grt_timing.txt -append report_worst_slack -max
report_to $build_dir/grt_timing.txt -append report_worst_slack -min
report_to $build_dir/grt_timing.txt -append report_tns
report_to $build_dir/grt_setup_ss.txt report_checks -path_delay max -scenes ss \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew}
report_to $build_dir/grt_hold_ff.txt report_checks -path_delay min -scenes ff -format end -group_path_count 20
report_to $build_dir/grt_area.txt report_design_area
report_to $build_dir/grt_area.txt -append cell_changes
report_to $build_dir/grt_drv.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
save_picture $build_dir/grt.png 800
save_stage grt
puts "global route: [elapsed_since $start]"
