# Final stage: filler cells, supply connections, DEF and netlist for streaming
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/eco.odb

# The picture is taken before the fill. save_picture would draw the fillers as logic over every gap.
save_picture $build_dir/final.png 800

# filler cells
# Decaps would have to go in ahead of detailed routing, because their M1 shapes can break spacing
# to routed wires and pin patches. Only plain fillers go in here. Every flavour is offered, and
# the placer gives each gap the implant of its neighbour.
set filler_masters {}
foreach vt $threshold_voltages {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# fill count
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    incr fillers
  }
}
report_to $build_dir/final_area.txt report_design_area
report_to $build_dir/final_area.txt -append puts "filler cells $fillers"

save_stage final
write_def $build_dir/final.def

# Fillers and taps have no Liberty view and are left out of the netlist.
write_verilog -remove_cells [concat $filler_masters $tap_cell] $build_dir/final.v
puts "final: [elapsed_since $start]"
