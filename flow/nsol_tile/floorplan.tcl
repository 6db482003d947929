# nsol_tile outline, macros, taps, pins and blockages
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc snap {value step {mode round}} {
  set steps [expr {$value / $step}]
  switch $mode {
    ceil {
      set steps [expr {ceil($steps - 1e-6)}]
    }
    floor {
      set steps [expr {floor($steps + 1e-6)}]
    }
    default {
      set steps [expr {round($steps)}]
    }
  }
  return [expr {$steps * $step}]
}

# Macro y positions sit on the least common grid of the rows (0.27 um) and of the M4 tracks
# (0.048 um), so that the macros' M4 pins land on tracks in both orientations.
set macro_grid 2.16
set core_margin $macro_grid

# cell area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[$master getName] eq $flop_cell} {
      incr flop_count
    }
  }
}
set db [ord::get_db]
set scan_growth [expr {[master_area [$db findMaster $scan_flop]] - [master_area [$db findMaster $flop_cell]]}]
set planned_cell_area [expr {$cell_area * (1 + $repair_allowance + $clock_tree_allowance) + $flop_count * $scan_growth}]

# macro roles, found by master and instance name
set factor_banks {}
set solution_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # Flat names keep the generate brackets escaped (g_lane\[0\].u_lane...).
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_lane\[(\d+)\][./]u_lane[./]g_bank\[(\d+)\][./]u_bank[./]u_macro$} $name -> lane bank]} {
    lappend factor_banks [list $lane $bank $inst]
  } elseif {[regexp {g_lane\[(\d+)\][./]u_copy[./]u_rf_bank(\d+)[./]u_macro$} $name -> lane bank]} {
    lappend solution_banks [list $lane $bank $inst]
  } elseif {[regexp {^u_injection_mem[./]u_macro$} $name]} {
    set injection_memory $inst
  } elseif {[regexp {^u_machine_mem[./]u_macro$} $name]} {
    set machine_memory $inst
  } elseif {[regexp {^u_coeff_mem[./]u_macro$} $name]} {
    set coefficient_memory $inst
  } elseif {[regexp {^u_sine_mem[./]u_macro$} $name]} {
    set sine_memory $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[llength $factor_banks] != 8 || [llength $solution_banks] != 2 * $lanes} {
  error "expected 8 factor banks and [expr {2 * $lanes}] solution banks, found [llength $factor_banks] and [llength $solution_banks]"
}
set factor_banks [lsort -integer -index 0 [lsort -integer -index 1 $factor_banks]]

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

# Stacked macros keep at least the gap between them, on the macro grid.
proc stack_pitch {height} {
  return [snap [expr {$height + $::macro_gap}] $::macro_grid ceil]
}

set column_height [expr {4 * [stack_pitch [macro_height $coefficient_memory]] + [macro_height $coefficient_memory]}]

# Place one macro with its lower left corner at core coordinates (x, y), on the site and
# macro grids, and give it its halo.
proc place_in_core {inst x y orientation} {
  set x [expr {$::core_x + [snap $x $::site_width]}]
  set y [expr {$::core_y + [snap $y $::macro_grid floor]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set halo [expr {round($::macro_halo * $::dbu)}]
  if {[$inst getHalo] eq "NULL"} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Macro pins are on the left edge (R0). West macros are mirrored (MY) to face east.
proc place_macros {core_width core_height} {
  set column_pitch [stack_pitch [macro_height $::coefficient_memory]]
  set bank_width [macro_width $::coefficient_memory]
  set west_x $::edge_channel
  set east_x [expr {$core_width - $::edge_channel - $bank_width}]

  # factor columns against the top edge, lane 0's first four banks west
  set column_bottom [expr {$core_height - $::column_height}]
  set position 0
  foreach entry $::factor_banks {
    lassign $entry lane bank inst
    set row [expr {$position % 4}]
    if {$position < 4} {
      place_in_core $inst $west_x [expr {$column_bottom + $row * $column_pitch}] MY
    } else {
      place_in_core $inst $east_x [expr {$column_bottom + $row * $column_pitch}] R0
    }
    incr position
  }
  place_in_core $::coefficient_memory $west_x [expr {$column_bottom + 4 * $column_pitch}] MY
  place_in_core $::sine_memory $east_x [expr {$column_bottom + 4 * $column_pitch}] R0

  # north centre pair, back to back against the top edge
  set pair_width [expr {[macro_width $::injection_memory] + [macro_width $::machine_memory]}]
  set pair_x [expr {($core_width - $pair_width) / 2}]
  place_in_core $::injection_memory $pair_x \
    [expr {$core_height - [macro_height $::injection_memory]}] R0
  place_in_core $::machine_memory [snap [expr {$pair_x + [macro_width $::injection_memory]}] $::site_width ceil] \
    [expr {$core_height - [macro_height $::machine_memory]}] MY

  # centre spine, lane 0's copy facing west and lane 1's facing east
  set spine_bottom 0.0
  set spine_top [expr {$core_height - [macro_height $::machine_memory] - $::macro_gap}]
  set rf_height [macro_height [lindex $::solution_banks 0 2]]
  set rf_width [macro_width [lindex $::solution_banks 0 2]]
  set spine_pitch [stack_pitch $rf_height]
  set spine_y [expr {($spine_bottom + $spine_top - $spine_pitch - $rf_height) / 2}]
  foreach entry $::solution_banks {
    lassign $entry lane bank inst
    set y [expr {$spine_y + $bank * $spine_pitch}]
    if {$lane == 0} {
      place_in_core $inst [snap [expr {$core_width / 2 - $rf_width}] $::site_width floor] $y R0
    } else {
      place_in_core $inst [snap [expr {$core_width / 2}] $::site_width floor] $y MY
    }
  }
}

# Outline with rows, tracks, macros and taps. Rows are cut around every macro by its halo.
proc build_floorplan {core_width core_height} {
  set ::core_x $::core_margin
  set ::core_y $::core_margin
  set die_width [expr {$core_width + 2 * $::core_margin}]
  set die_height [expr {$core_height + 2 * $::core_margin}]
  tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
  foreach inst [concat [lmap entry $::factor_banks { lindex $entry 2 }] [lmap entry $::solution_banks { lindex $entry 2 }] \
      $::coefficient_memory $::sine_memory $::injection_memory $::machine_memory] {
    $inst setPlacementStatus NONE
  }
  initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $::core_x $::core_y [expr {$::core_x + $core_width}] [expr {$::core_y + $core_height}]]
  source $::platform_dir/openRoad/make_tracks.tcl
  place_macros $core_width $core_height
  cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
  tapcell -distance $::tap_distance -tapcell_master $::tap_cell -endcap_master $::tap_cell \
    -tap_prefix TAP_ -endcap_prefix PHY_
}

proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_cell} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# The outline is frozen at the size that the first passes derived for 52% utilization at an
# aspect of 1.5 on the die, so that a change of cell count no longer moves it.
set fixed_area [expr {$planned_cell_area + $macro_area}]
lassign $core_size core_width core_height
build_floorplan $core_width $core_height

set core_area [expr {$core_width * $core_height}]
set sizing [open $build_dir/floorplan_sizing.txt w]
puts $sizing "synthesized cell area   [format %9.1f $cell_area] um2 ($flop_count flops)"
puts $sizing "scan flop growth        [format %9.1f [expr {$flop_count * $scan_growth}]] um2"
puts $sizing "repair allowance        [format %9.1f [expr {$cell_area * $repair_allowance}]] um2 ([expr {round(100 * $repair_allowance)}]% of cells)"
puts $sizing "clock tree allowance    [format %9.1f [expr {$cell_area * $clock_tree_allowance}]] um2 ([expr {round(100 * $clock_tree_allowance)}]% of cells)"
puts $sizing "macro area              [format %9.1f $macro_area] um2"
puts $sizing "tap area                [format %9.1f [tap_area]] um2"
puts $sizing "core                    [format %.2f $core_width] x [format %.2f $core_height] um"
puts $sizing "die                     [format %.2f [expr {$core_width + 2 * $core_margin}]] x [format %.2f [expr {$core_height + 2 * $core_margin}]] um"
puts $sizing "planned utilization     [format %.1f [expr {100 * ($fixed_area + [tap_area]) / $core_area}]]%"
close $sizing
puts [exec cat $build_dir/floorplan_sizing.txt]

# The allowances stay with the database for the floorplan check of later stages.
odb::dbDoubleProperty_create $block repair_allowance_um2 [expr {$cell_area * $repair_allowance}]
odb::dbDoubleProperty_create $block clock_tree_allowance_um2 [expr {$cell_area * $clock_tree_allowance}]

# pins at their frozen positions
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set placed_pins {}
set channel [open $pin_table]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  lassign [split $line \t] name layer x_min y_min x_max y_max
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set wanted [lmap value [list $x_min $y_min $x_max $y_max] { expr {round($value * $dbu)} }]
  if {$placed ne $wanted} {
    error "pin $name placed at $placed, frozen at $wanted"
  }
  lappend placed_pins $name
}
close $channel
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK} && [$bterm getName] ni $placed_pins} {
    error "port [$bterm getName] has no frozen pin"
  }
}

# channel mouths
# The port channels between the factor columns and the edges open to the south-west and
# south-east corners, where the sequencer and the boundary logic sit. Soft blockages at those
# mouths keep global placement from packing the throat that every route into the channel
# passes, while buffers from repair may still go there.
set mouth_height 8.0
foreach inst [list [lindex $factor_banks 0 2] [lindex $factor_banks 4 2]] {
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $dbu - $macro_halo}]
  if {[$inst getOrient] eq "MY"} {
    set left $core_x
    set right [expr {double([$box xMax]) / $dbu + $macro_halo}]
  } else {
    set left [expr {double([$box xMin]) / $dbu - $macro_halo}]
    set right [expr {$core_x + $core_width}]
  }
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] \
    [expr {round(($bottom - $mouth_height) * $dbu)}] [expr {round($right * $dbu)}] [expr {round($bottom * $dbu)}]]
  $blockage setSoft
}
