# Placement stage: electrical and setup repair at SS, legalization, reports
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/global_place.odb
read_timing_views {SS FF}
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use

# scan chains
source flow/scripts/scan_stitch.tcl
read_constraints $func_sdc

# port buffers and electrical repair
# Case analysis holds scan_en and test_mode in both modes, so buffer_ports and repair would
# leave them alone. They are freed for this step, with a fanout limit so that the enable gets a
# tree and not a chain of slew buffers.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin 10 -cap_margin 10

# Setup repair in functional mode. The scan enable is held again: its budget is the shift
# mode's, reported below.
read_constraints $func_sdc
repair_timing -setup -repair_tns 100
set repaired [clock milliseconds]

# legalization
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# reports
report_to $build_dir/place_timing.txt report_tns
report_to $build_dir/place_timing.txt -append report_wns
report_to $build_dir/place_timing.txt -append report_worst_slack -max
report_to $build_dir/place_hold_ff.txt report_checks -path_delay min -scenes ff -format end \
  -group_path_count 20
report_to $build_dir/place_setup_ss.txt report_checks -path_delay max -scenes ss \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew}
report_to $build_dir/place_area.txt report_design_area
report_to $build_dir/place_drv.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/scripts/path_summary.tcl

# threshold voltage mix after repair
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [format %.1f [expr {100.0 * $slvt / $cells}]]
report_to $build_dir/place_area.txt -append puts "cells $cells, SLVT $slvt ($share%, limit [expr {round(100 * $slvt_share_limit)}]%)"
save_picture $build_dir/place.png 800

save_stage place
puts "placement: repair [expr {($repaired - $start) / 1000}] s, total [elapsed_since $start]"
