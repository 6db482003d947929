# Floorplan stage: outline, macros, pins, taps, scan flops and power grid
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads
set start [clock milliseconds]

read_physical_views
read_timing_views SS
read_verilog $build_dir/synth.v
link_design $design

source flow/$design/floorplan.tcl
source flow/scripts/scan_swap.tcl
source flow/$design/pdn.tcl

# checks and reports
read_constraints $func_sdc
report_to $build_dir/floorplan_area.txt report_design_area
report_to $build_dir/floorplan_checks.txt check_setup -verbose
save_stage floorplan
puts "floorplan: [elapsed_since $start]"
