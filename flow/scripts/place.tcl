# Placement stage: electrical and setup repair at SS, legalization, reports
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/place.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/global_place.odb
read_timing_views {SS FF}
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use

# operand registers beside their loads
# The buffers that timing-driven global placement put on their outputs are removed, and repair
# buffers those nets again from the new positions. Loads are found through buffers and inverters.
proc net_loads {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [net_loads [$output getNet]] inner_buffers inner_loads
      if {[string match BUF* $master]} {
        lappend buffers [$inst getName]
      }
      lappend buffers {*}$inner_buffers
      lappend loads {*}$inner_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads]
}

set block [ord::get_db_block]
set moves {}
set buffers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set matched 0
  foreach pattern $operand_registers {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  lassign [net_loads [[$inst findITerm QN] getNet]] register_buffers loads
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm $loads {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set master [$inst getMaster]
  lappend moves [list $inst [expr {round($x / $count - [$master getWidth] / 2.0)}] \
    [expr {round($y / $count - [$master getHeight] / 2.0)}]]
  lappend buffers {*}$register_buffers
}
if {![llength $moves]} {
  error "no register matches $operand_registers"
}
set buffers [lsort -unique $buffers]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
set distance 0
foreach move $moves {
  lassign $move inst x y
  lassign [$inst getLocation] old_x old_y
  set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "place: %d operand registers moved %.1f um on average, %d buffers removed" \
  [llength $moves] [expr {$distance / double([llength $moves]) / $dbu}] [llength $buffers]]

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
