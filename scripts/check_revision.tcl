# Outline revision targets, checked on a revision database against the base's final database
# Run from the repository root:
#   REVISION_DB=build/nsol_tile_b/final.odb BASE_DB=build/nsol_tile/final.odb openroad -exit -no_init scripts/check_revision.tcl
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc first_few {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set more [expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]
  return ": [join [lrange $items 0 4] {, }]$more"
}

proc finish {} {
  if {$::failures} {
    puts "check_revision: $::failures failed"
    exit 1
  }
  puts "check_revision: all passed"
  exit 0
}

# Targets of the specification
set target_utilization 0.56
set utilization_band 0.01
set added_area_limit 0.02

set revision_path $::env(REVISION_DB)
set base_path $::env(BASE_DB)
puts "revision $revision_path, base $base_path"
foreach path [list $revision_path $base_path] {
  check {[file readable $path]} "$path readable"
}
if {$failures} {
  finish
}

# settings
source flow/$::env(DESIGN)_b/setup.tcl
check {abs($utilization - $target_utilization) < 1e-6} "setting: revision utilization $utilization"

# floorplan and scan targets of the base
# check_floorplan.tcl holds a database to the base's outline: aspect 1.5 and 52% utilization.
# Those two lines are replaced by the revision's own checks below, and every other line counts.
# It runs in a session of its own, because it reads its database and exits.
set replaced {
  {^FAIL  outline [0-9.]+ x [0-9.]+ um, aspect [0-9.]+$}
  {^FAIL  utilization .* \(target 52% \+-1\)$}
}
set ::env(CHECK_DB) $revision_path
catch {exec [info nameofexecutable] -exit -no_init scripts/check_floorplan.tcl 2>@1} output
set floorplan_failures 0
set completed 0
foreach line [split $output \n] {
  if {[string match {\[INFO*} $line]} {
    continue
  }
  if {[regexp {^check_floorplan: } $line]} {
    set completed 1
    continue
  }
  set superseded 0
  foreach pattern $replaced {
    if {[regexp $pattern $line]} {
      set superseded 1
    }
  }
  if {$superseded} {
    puts "info  replaced by the revision's targets: [string range $line 6 end]"
  } elseif {[string match "FAIL  *" $line]} {
    puts $line
    incr floorplan_failures
  } elseif {[regexp {^(pass|info)  } $line]} {
    puts $line
  }
}
check {$completed} "check_floorplan.tcl ran to its end on $revision_path[expr {$completed ? "" : ": [lindex [split [string trim $output] \n] end]"}]"
incr failures $floorplan_failures

# databases
read_db $revision_path
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base_block [[$base_db getChip] getBlock]
set base_stage [odb::dbStringProperty_find $base_block flow_stage]
check {$base_stage ne "NULL" && [$base_stage getValue] eq "final"} "base database is a final stage"

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
set die [$block getDieArea]
set base_die [$base_block getDieArea]
check {[$die yMin] == [$base_die yMin] && [$die yMax] == [$base_die yMax]} \
  "die height [format %.3f [microns [$die dy]]] um, base [format %.3f [microns [$base_die dy]]] um"
check {[$die xMin] == [$base_die xMin]} \
  "west edge at [format %.3f [microns [$die xMin]]] um, base [format %.3f [microns [$base_die xMin]]] um"
set shift [expr {[$die xMax] - [$base_die xMax]}]
check {$shift < 0} "east edge moved by [format %.3f [microns $shift]] um"
set core [$block getCoreArea]
puts "info  die [format %.3f [microns [$die dx]]] x [format %.3f [microns [$die dy]]] um, core [format %.3f [microns [$core dx]]] x [format %.3f [microns [$core dy]]] um"

# utilization, counted as check_floorplan.tcl counts it
set stage [odb::dbStringProperty_find $block flow_stage]
set stage [expr {$stage eq "NULL" ? "unknown" : [$stage getValue]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set still_to_come 0.0
foreach {allowance stages} {
  repair_allowance_um2 {floorplan}
  clock_tree_allowance_um2 {floorplan global_place place}
} {
  set property [odb::dbDoubleProperty_find $block $allowance]
  if {$property ne "NULL" && $stage in $stages} {
    set still_to_come [expr {$still_to_come + [$property getValue]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area + $still_to_come) / $core_area}]
check {abs($utilization - $target_utilization) <= $utilization_band} \
  "utilization [format %.2f [expr {100 * $utilization}]]% with [format %.0f $still_to_come] um2 still to come (target 56% +-1)"

# pins
# West pins must be exactly the base's. East pins keep layer, size, y and order, and stand on
# the revision's east edge.
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set west_faults {}
set east_faults {}
set missing {}
set base_east {}
set revision_east {}
set west_count 0
foreach base_bterm [$base_block getBTerms] {
  if {[$base_bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$base_bterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend missing $name
    continue
  }
  set base_shapes [pin_shapes $base_bterm]
  set shapes [pin_shapes $bterm]
  lassign [lindex $base_shapes 0] layer left bottom right top
  if {$left == [$base_die xMin]} {
    incr west_count
    if {$shapes ne $base_shapes} {
      lappend west_faults "$name at {[join $shapes]}, base {[join $base_shapes]}"
    }
  } elseif {$right == [$base_die xMax]} {
    lappend base_east [list $name $bottom]
    set moved [lmap shape $base_shapes {
      lassign $shape layer left bottom right top
      list $layer [expr {$left + $shift}] $bottom [expr {$right + $shift}] $top
    }]
    if {$shapes ne $moved} {
      lappend east_faults "$name at {[join $shapes]}, wanted {[join $moved]}"
    }
    lassign [lindex $shapes 0] layer left bottom right top
    lappend revision_east [list $name $bottom]
  } else {
    lappend west_faults "$name is on neither edge of the base"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$base_block findBTerm [$bterm getName]] eq "NULL"} {
    lappend missing "[$bterm getName] not in the base"
  }
}
check {[llength $missing] == 0} "signal ports equal to the base's[first_few $missing]"
check {$west_count > 0 && [llength $west_faults] == 0} "$west_count west pins at the base's shape, layer and position[first_few $west_faults]"
check {[llength $base_east] > 0 && [llength $east_faults] == 0} \
  "[llength $base_east] east pins at the base's shape, layer and y, on the new east edge[first_few $east_faults]"
set base_order [lmap entry [lsort -integer -index 1 $base_east] { lindex $entry 0 }]
set revision_order [lmap entry [lsort -integer -index 1 $revision_east] { lindex $entry 0 }]
set order_faults {}
foreach base_name $base_order revision_name $revision_order {
  if {$base_name ne $revision_name} {
    lappend order_faults "$revision_name where the base has $base_name"
  }
}
check {[llength $order_faults] == 0} "east pins in the base's order from south to north[first_few $order_faults]"

# added cells
# Taps follow the rows and fill follows the placement, so neither counts.
proc standard_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    dict set cells [$inst getName] $master
  }
  return $cells
}
set base_cells [standard_cells $base_block]
set revision_cells [standard_cells $block]
set base_area 0.0
set removed 0
set removed_area 0.0
dict for {name master} $base_cells {
  set base_area [expr {$base_area + [master_area $master]}]
  if {![dict exists $revision_cells $name]} {
    incr removed
    set removed_area [expr {$removed_area + [master_area $master]}]
  }
}
set added 0
set added_area 0.0
set resized 0
dict for {name master} $revision_cells {
  if {![dict exists $base_cells $name]} {
    incr added
    set added_area [expr {$added_area + [master_area $master]}]
  } elseif {[[dict get $base_cells $name] getName] ne [$master getName]} {
    incr resized
  }
}
set added_share [expr {$base_area > 0 ? $added_area / $base_area : 1.0}]
check {$base_area > 0 && $added_share < $added_area_limit} \
  [format "added cells %d, %.1f um2, %.2f%% of the base's %.1f um2 (under 2%%)" $added $added_area [expr {100 * $added_share}] $base_area]
puts [format "info  removed cells %d, %.1f um2; resized cells %d" $removed $removed_area $resized]

finish
