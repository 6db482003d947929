# Placement stage of the revision: the base's placement mapped into the narrower core,
# legalized, and repaired where the move broke it
source flow/scripts/flow.tcl
source flow/nsol_tile_b/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/floorplan.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

# x map
# Between two macro edges a cell keeps its share of the channel. Columns run the height of the
# core, so their edges count in every row. A spine or north pair macro's edges count only beside
# it.
set core [$block getCoreArea]
set column_points [list [list [$core xMin] [$core xMin]] \
  [list [[odb::dbIntProperty_find $block base_core_x_max] getValue] [$core xMax]]]
set centre_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set base_x [[odb::dbIntProperty_find $inst base_x] getValue]
  set shift [expr {[$box xMin] - $base_x}]
  set left [expr {$base_x - $halo}]
  set right [expr {$base_x + [$box getDX] + $halo}]
  set points [list [list $left [expr {$left + $shift}]] [list $right [expr {$right + $shift}]]]
  if {[[odb::dbStringProperty_find $inst floorplan_group] getValue] in {centre north}} {
    lappend centre_macros [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}] $points]
  } else {
    lappend column_points {*}$points
  }
}

proc map_x {x y} {
  set points $::column_points
  foreach entry $::centre_macros {
    lassign $entry bottom top macro_points
    if {$y >= $bottom && $y <= $top} {
      lappend points {*}$macro_points
    }
  }
  set points [lsort -integer -index 0 $points]
  lassign [lindex $points 0] from_left to_left
  foreach point [lrange $points 1 end] {
    lassign $point from_right to_right
    if {$x <= $from_right} {
      if {$from_right == $from_left} {
        return $to_right
      }
      return [expr {$to_left + ($x - $from_left) * double($to_right - $to_left) / ($from_right - $from_left)}]
    }
    lassign $point from_left to_left
  }
  return [expr {$x + $to_left - $from_left}]
}

set mapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set x [map_x [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [$box yMin]
  incr mapped
}
puts "place: $mapped cells mapped"

# legalization of the mapped cells
detailed_placement -report_file_name $build_dir/place_displacement.rpt
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_to $build_dir/place_timing.txt puts "mapped and legalized"
report_to $build_dir/place_timing.txt -append report_worst_slack -max
report_to $build_dir/place_timing.txt -append report_worst_slack -min
report_to $build_dir/place_timing.txt -append report_tns

# repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Hold repair with scan_en and test_mode free, as after the base's tree
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
read_constraints $func_sdc
set repaired [clock milliseconds]

# legalization of the repair
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# reports, functional mode only: shift mode is timed in a session of its own (make
# timing-reports), since a session that read the functional constraints first misreports it
report_to $build_dir/place_timing.txt -append puts "after repair"
report_to $build_dir/place_timing.txt -append report_worst_slack -max
report_to $build_dir/place_timing.txt -append report_worst_slack -min
report_to $build_dir/place_timing.txt -append report_tns
report_to $build_dir/place_clock.txt report_clock_skew
report_to $build_dir/place_hold_ff.txt report_checks -path_delay min -scenes ff -format end -group_path_count 20
report_to $build_dir/place_setup_ss.txt report_checks -path_delay max -scenes ss \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew}
report_to $build_dir/place_area.txt report_design_area
report_to $build_dir/place_drv.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/nsol_tile_b/cell_changes.tcl
report_to $build_dir/place_area.txt -append cell_changes
save_picture $build_dir/place.png 800

save_stage place
puts "placement: repair [expr {($repaired - $start) / 1000}] s, total [elapsed_since $start]"
