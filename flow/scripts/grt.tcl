# Global routing stage: routes without overflow, then repair on routed parasitics
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/cts.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Capacity reductions by layer. With the platform's stock 0.25 on every layer, run base-3's global
# route put 70% of its demand on M2 and M3 (22.5% and 32.8% used, M4 to M7 1 to 12%), and the
# detailed router's first iteration took 39.7 minutes on 12 threads and left 19,698 violations,
# most of them end-of-line keep-out and spacing on M2 and M3. The same database routed again with
# these reductions (trial drt-adj) moved a quarter of the M2 and M3 demand up, had no overflow,
# and its first detailed iteration took 27.1 minutes and left 15,123.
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

# electrical and setup repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Hold repair with scan_en and test_mode free, as after the tree
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
# Port paths aim higher. Their budgets count from a reference register that a session of two
# corners picks differently from sign-off's sessions of one corner (5.4 ps later at FF for clk
# on run base-3's routed database), and on base-3 an input path lost 10.9 ps of hold from global
# to detailed route. Buffers for them after routing would cost another detailed route.
# insert_buffer legalizes each new buffer, and the legalizer needs its rows read first (without
# that it stopped with signal 8 in pointOffMacro); the placement is legal, so nothing moves.
detailed_placement
set port_buffers [port_hold_buffers $grt_port_hold_margin $setup_margin $port_hold_buffer 4]
report_to $build_dir/grt_timing.txt -append puts "port paths: $port_buffers hold buffers to $grt_port_hold_margin ps"
report_to $build_dir/grt_timing.txt -append puts "hold endpoints below their margins after repair, $hold_margin ps or\
  $grt_port_hold_margin ps on port paths: [llength [hold_shortfall $hold_margin $grt_port_hold_margin]]"
read_constraints $func_sdc

# legalization and routes of the repaired nets
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing

# reports
report_to $build_dir/grt_timing.txt -append puts "after repair"
report_to $build_dir/grt_timing.txt -append report_worst_slack -max
report_to $build_dir/grt_timing.txt -append report_worst_slack -min
report_to $build_dir/grt_timing.txt -append report_tns
report_to $build_dir/grt_setup_ss.txt report_checks -path_delay max -scenes ss \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew}
report_to $build_dir/grt_hold_ff.txt report_checks -path_delay min -scenes ff -format end -group_path_count 20
report_to $build_dir/grt_area.txt report_design_area
report_to $build_dir/grt_drv.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
save_picture $build_dir/grt.png 800
save_stage grt
puts "global route: [elapsed_since $start]"
