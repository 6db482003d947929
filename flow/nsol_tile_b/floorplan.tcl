# Floorplan stage of the revision: the base's final cells in an outline narrowed from the east
source flow/scripts/flow.tcl
source flow/nsol_tile_b/setup.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $base_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set stage [odb::dbStringProperty_find $block flow_stage]
if {$stage eq "NULL" || [$stage getValue] ne "final"} {
  error "$base_db is not a final database"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step {mode round}} {
  if {$mode eq "floor"} {
    return [expr {floor($value / $step + 1e-6) * $step}]
  }
  return [expr {round($value / $step) * $step}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# fill, taps and wires of the base
remove_fillers
tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# base outline
set die [$block getDieArea]
set core [$block getCoreArea]
set base_die_west [$die xMin]
set base_die_east [$die xMax]
set base_core_east [$core xMax]
set base_core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set base_core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set east_margin [microns [expr {[$die xMax] - [$core xMax]}]]
set die_height [microns [$die dy]]

# base cells
# The list of base cells lets later stages count what repair added and removed.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros {}
set cell_list [open $build_dir/base_cells.tsv w]
puts $cell_list "instance\tmaster\tarea"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    puts $cell_list "[$inst getName]\t[$master getName]\t[format %.5f $area]"
  }
}
close $cell_list
file copy -force $base_dir/scan_chains.tsv $build_dir/scan_chains.tsv

# macro groups
# Columns stand against the west and east edges. The one lane reads factor banks in both
# columns, so the spine with its register files stays centred between them, and the channels
# on both sides of it narrow alike. The north-centre pair moves by its own share of the edge
# shift, below.
set groups [dict create]
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set base_x($inst) [microns [$box xMin]]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {[regexp {[./]g_bank\[\d+\][./]u_bank[./]u_macro$} $name] || [regexp {^u_(coeff|sine)_mem[./]u_macro$} $name]} {
    set group [expr {$centre < $base_core_centre ? "west" : "east"}]
  } elseif {[regexp {[./]u_copy[./]u_rf_bank\d+[./]u_macro$} $name]} {
    set group centre
  } elseif {[regexp {^u_(injection|machine)_mem[./]u_macro$} $name]} {
    set group north
  } else {
    error "macro $name has no place in the floorplan"
  }
  dict set groups $inst $group
}

# north pair shift
# The channels beside the north pair are not alike: the machine state memory's 643 pins face
# the north-east channel with their hold buffers and part of the injection logic, while the
# north-west channel holds little more than the pin escapes of the injection and load
# coefficient memories. Split alike, the north-east channel's fullest rows no longer fit, and
# global routing overflowed at the machine state memory's pin edge. The pair therefore moves
# by the share of the edge shift that leaves the fullest band of rows (16 rows) in the two
# channels equally full, measured on the base's final placement, within the edge shift.
set halo_um $macro_halo
set pair_left Inf
set pair_right -Inf
set pair_bottom Inf
foreach inst $macros {
  if {[dict get $groups $inst] ne "north"} continue
  set box [$inst getBBox]
  set pair_left [expr {min($pair_left, [microns [$box xMin]] - $halo_um)}]
  set pair_right [expr {max($pair_right, [microns [$box xMax]] + $halo_um)}]
  set pair_bottom [expr {min($pair_bottom, [microns [$box yMin]] - $halo_um)}]
}
if {$pair_left == Inf} {
  error "no north pair macros"
}
set pair_top [microns [$core yMax]]
set west_edge [microns [$core xMin]]
set east_edge [microns [$core xMax]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[microns [$box yMax]] + $halo_um <= $pair_bottom} continue
  switch [dict get $groups $inst] {
    west { set west_edge [expr {max($west_edge, [microns [$box xMax]] + $halo_um)}] }
    east { set east_edge [expr {min($east_edge, [microns [$box xMin]] - $halo_um)}] }
  }
}
set band [expr {16 * $row_height}]
set bands [expr {int(ceil(($pair_top - $pair_bottom) / $band))}]
set fill_west [lrepeat $bands 0.0]
set fill_east [lrepeat $bands 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set j [expr {int(floor(($y - $pair_bottom) / $band))}]
  if {$j < 0 || $j >= $bands} continue
  set width [expr {[master_area $master] / $band}]
  if {$x >= $west_edge && $x < $pair_left} {
    lset fill_west $j [expr {[lindex $fill_west $j] + $width}]
  } elseif {$x >= $pair_right && $x < $east_edge} {
    lset fill_east $j [expr {[lindex $fill_east $j] + $width}]
  }
}
set fill_west [tcl::mathfunc::max {*}$fill_west]
set fill_east [tcl::mathfunc::max {*}$fill_east]
set channel_west [expr {$pair_left - $west_edge}]
set channel_east [expr {$east_edge - $pair_right}]

proc north_shift {shift} {
  set share [expr {($::fill_west * ($::channel_east + $shift) - $::fill_east * $::channel_west) / ($::fill_west + $::fill_east)}]
  return [snap [expr {min(0.0, max($shift, $share))}] $::site_width]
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

# Outline with rows, tracks, macros and taps for a core width. Every macro keeps its row and
# orientation. The east column moves with the edge, the spine by half as much and the north
# pair by its share.
proc build_floorplan {core_width} {
  set shift [expr {$core_width - $::base_core_width}]
  set centre_shift [snap [expr {$shift / 2}] $::site_width]
  tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
  initialize_floorplan -site $::site \
    -die_area [list 0 0 [expr {$::core_x + $core_width + $::east_margin}] $::die_height] \
    -core_area [list $::core_x $::core_y [expr {$::core_x + $core_width}] [expr {$::core_y + $::core_height}]]
  source $::platform_dir/openRoad/make_tracks.tcl
  dict for {inst group} $::groups {
    set x $::base_x($inst)
    switch $group {
      east {
        set x [expr {$x + $shift}]
      }
      north {
        set x [expr {$x + [north_shift $shift]}]
      }
      centre {
        set x [expr {$x + $centre_shift}]
      }
    }
    # odb refuses to move a FIRM instance (ODB-0359)
    $inst setPlacementStatus PLACED
    $inst setLocation [to_dbu $x] [lindex [$inst getLocation] 1]
    $inst setPlacementStatus FIRM
  }
  cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
  tapcell -distance $::tap_distance -tapcell_master $::tap_cell -endcap_master $::tap_cell \
    -tap_prefix TAP_ -endcap_prefix PHY_
}

# sizing
# The width is the largest on the site grid at which cells, taps and macros fill the target
# share of the core. The taps follow the rows, so each width is built and its taps counted
# until the width no longer changes.
set fixed_area [expr {$cell_area + $macro_area}]
set sizing [open $build_dir/floorplan_sizing.txt w]
puts $sizing "base core               [format %.2f $base_core_width] x [format %.2f $core_height] um"
puts $sizing "base cells              [format %9.1f $cell_area] um2 ($cells cells, fill and taps removed)"
puts $sizing "macro area              [format %9.1f $macro_area] um2"
set tap_estimate 0.0
set core_width 0.0
for {set round 1} {$round <= 6} {incr round} {
  set width [snap [expr {($fixed_area + $tap_estimate) / ($utilization * $core_height)}] $site_width floor]
  puts $sizing "width round $round          [format %9.3f $width] um = ([format %.1f $fixed_area] + [format %.1f $tap_estimate] um2 taps) / ($utilization x [format %.2f $core_height] um), on the site grid"
  if {abs($width - $core_width) < 1e-6} {
    break
  }
  set core_width $width
  build_floorplan $core_width
  set tap_estimate [tap_area]
}
if {abs($width - $core_width) > 1e-6} {
  error "core width still changing after $round rounds"
}
set core_area [expr {$core_width * $core_height}]
set occupied [expr {$fixed_area + [tap_area]}]
if {$occupied / $core_area < $utilization} {
  error "utilization [expr {$occupied / $core_area}] below $utilization at $core_width um"
}
set die_width [expr {$core_x + $core_width + $east_margin}]
set shift [expr {$core_width - $base_core_width}]
puts $sizing "tap area                [format %9.1f [tap_area]] um2"
puts $sizing "core                    [format %.3f $core_width] x [format %.2f $core_height] um"
puts $sizing "die                     [format %.3f $die_width] x [format %.2f $die_height] um"
puts $sizing "east edge shift         [format %.3f $shift] um, spine [format %.3f [snap [expr {$shift / 2}] $site_width]] um"
puts $sizing "north pair shift        [format %.3f [north_shift $shift]] um: fullest band [format %.2f $fill_west] um of [format %.2f $channel_west] um west, [format %.2f $fill_east] um of [format %.2f $channel_east] um east"
puts $sizing "utilization             [format %.2f [expr {100 * $occupied / $core_area}]]%"
close $sizing
puts [exec cat $build_dir/floorplan_sizing.txt]

# The base's repair and clock tree are in its cells, so nothing is still to come.
foreach allowance {repair_allowance_um2 clock_tree_allowance_um2} {
  [odb::dbDoubleProperty_find $block $allowance] setValue 0.0
}

# x map for placement
# Each macro keeps its base x for the placement stage, which maps the cells between macros.
dict for {inst group} $groups {
  odb::dbIntProperty_create $inst base_x [to_dbu $base_x($inst)]
  odb::dbStringProperty_create $inst floorplan_group $group
}
odb::dbIntProperty_create $block base_core_x_max $base_core_east

# pins
# West pins are left exactly as they are. East pins keep their shape, layer and y, and move
# with the edge.
set shift_dbu [to_dbu $shift]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set status [$bpin getPlacementStatus]
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == $base_die_west} {
        continue
      }
      if {[$box xMax] != $base_die_east} {
        error "pin [$bterm getName] is on neither the west nor the east edge"
      }
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $shapes]} {
      continue
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer left bottom right top
      odb::dbBox_create $bpin $layer [expr {$left + $shift_dbu}] $bottom [expr {$right + $shift_dbu}] $top
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "floorplan: $moved east pins moved by [format %.3f $shift] um"

# channel mouths
# The base's soft blockages close the port channels under the columns. The east one moves with
# the east column.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == $base_core_east} {
    set left [expr {[$box xMin] + $shift_dbu}]
    set right [expr {[$box xMax] + $shift_dbu}]
    set soft [$blockage isSoft]
    set bottom [$box yMin]
    set top [$box yMax]
    odb::dbBlockage_destroy $blockage
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    if {$soft} {
      $blockage setSoft
    }
  }
}

source flow/$design/pdn.tcl

save_picture $build_dir/floorplan.png 800
save_stage floorplan
puts "floorplan: [elapsed_since $start]"
