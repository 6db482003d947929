# Floorplan and scan targets, checked on a database and on the flow's settings
# Run from the repository root: CHECK_DB=build/nsol_tile/place.odb openroad -exit -no_init scripts/check_floorplan.tcl
source flow/$::env(DESIGN)/setup.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Targets of the specification
set target_utilization 0.52
set utilization_band 0.01
set target_aspect 1.5
set min_halo 2.0
set west_ports {load_* s_axi_* irq clk aclk rst_n aresetn scan_en test_mode scan_in*}
set east_ports {result_* bnd_* scan_out*}
set top_signal_layer M7
set supply_pin_layer M9
set macro_orientations {R0 MY}
set chain_count 8
set chain_clocks {clk 7 aclk 1}

set stage [odb::dbStringProperty_find $block flow_stage]
set stage [expr {$stage eq "NULL" ? "unknown" : [$stage getValue]}]
puts "database $::env(CHECK_DB), stage $stage"

# settings
check {abs($utilization - $target_utilization) < 1e-6} "setting: utilization $utilization"
check {abs($aspect_ratio - $target_aspect) < 1e-6} "setting: aspect ratio $aspect_ratio"
check {$macro_halo >= $min_halo} "setting: macro halo $macro_halo um"
check {[layer_number [lindex $signal_layers 0]] >= 1 && [lindex $signal_layers 1] eq $top_signal_layer} \
  "setting: signal layers [join $signal_layers -]"
check {[layer_number [lindex $clock_layers 0]] >= 1 && [layer_number [lindex $clock_layers 1]] <= [layer_number $top_signal_layer]} \
  "setting: clock layers [join $clock_layers -]"
set planned_chains [dict create]
foreach {chain clock} $scan_chains {
  dict incr planned_chains $clock
}
check {[llength $scan_chains] / 2 == $chain_count && $planned_chains eq $chain_clocks} \
  "setting: [expr {[llength $scan_chains] / 2}] scan chains, by clock: $planned_chains"

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dy]) / [$core dx]}]
check {abs($aspect - $target_aspect) < 0.01} \
  "core [format %.2f [microns [$core dx]]] x [format %.2f [microns [$core dy]]] um, aspect [format %.3f $aspect]"

# utilization
# The core is sized for the final database. Before repair and before the clock tree, their
# allowances (kept in the database by the floorplan) are still to come. Timing-driven global
# placement keeps its buffers and sizes, so it counts as repaired.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set still_to_come 0.0
foreach {allowance stages} {
  repair_allowance_um2 {floorplan}
  clock_tree_allowance_um2 {floorplan global_place place}
} {
  set property [odb::dbDoubleProperty_find $block $allowance]
  check {$property ne "NULL"} "allowance $allowance recorded"
  if {$property ne "NULL" && $stage in $stages} {
    set still_to_come [expr {$still_to_come + [$property getValue]}]
  }
}
set core_area [box_area $core]
set utilization_now [expr {($cell_area + $macro_area) / $core_area}]
set utilization_final [expr {($cell_area + $macro_area + $still_to_come) / $core_area}]
check {abs($utilization_final - $target_utilization) <= $utilization_band} \
  "utilization [format %.2f [expr {100 * $utilization_now}]]% now, [format %.2f [expr {100 * $utilization_final}]]% with [format %.0f $still_to_come] um2 still to come (target 52% +-1)"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# eight factor banks, two register files a lane, injections, machine states, coefficients, sine table
set expected_macros [expr {8 + 2 * $lanes + 4}]
check {[llength $macros] == $expected_macros} "[llength $macros] macros, $expected_macros expected at LANES=$lanes"
set halo_boxes {}
foreach inst $macros {
  set name [$inst getName]
  check {[$inst getOrient] in $macro_orientations} "$name orientation [$inst getOrient]"
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    check 0 "$name has a halo"
    continue
  }
  set smallest [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
  check {$smallest >= $min_halo} "$name halo $smallest um"
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# keep-outs: no row enters a halo, and once legalized no cell does either
proc in_halo {box} {
  foreach halo $::halo_boxes {
    lassign $halo left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      return 1
    }
  }
  return 0
}
set rows_inside 0
foreach row [$block getRows] {
  incr rows_inside [in_halo [$row getBBox]]
}
check {$rows_inside == 0} "rows inside macro halos: $rows_inside"
if {$stage ni {floorplan global_place unknown}} {
  set cells_inside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      incr cells_inside [in_halo [$inst getBBox]]
    }
  }
  check {$cells_inside == 0} "cells inside macro halos: $cells_inside"
}

# pins
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side none
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [$box getTechLayer]
    set edge inside
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
      set edge north/south
    }
    if {$edge ne $side} {
      lappend misplaced "$name on the $edge edge, wanted $side"
    }
    if {[$layer getDirection] ne "HORIZONTAL" || [$layer getRoutingLevel] > [layer_number $top_signal_layer]} {
      lappend misplaced "$name on [$layer getName]"
    }
  }
  incr pin_count
}
check {[llength $misplaced] == 0} "$pin_count signal pins on their edges and layers[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# scan
# Clock and scan enable nets are traced back through clock gates and buffers to their ports.
proc source_port {net input_pins} {
  if {[info exists ::traced($net)]} {
    return $::traced($net)
  }
  set found none
  foreach bterm [$net getBTerms] {
    set found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach pin $input_pins {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set found [source_port [$input getNet] $input_pins]
        break
      }
    }
  }
  set ::traced($net) $found
  return $found
}

set plain_flops 0
set domains [dict create]
set enable_faults 0
set open_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$master getName] ne $scan_flop} {
    incr plain_flops
    continue
  }
  dict incr domains [source_port [[$inst findITerm CLK] getNet] {CLK A}]
  if {[source_port [[$inst findITerm SE] getNet] {A}] ne $scan_enable_port} {
    incr enable_faults
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
set scan_count [tcl::mathop::+ 0 {*}[dict values $domains]]
check {$plain_flops == 0} "flops that are not $scan_flop: $plain_flops"
check {$scan_count > 0 && [lsort [dict keys $domains]] eq {aclk clk}} "scan flops $scan_count by clock port: $domains"
check {$enable_faults == 0} "scan flops whose SE is not on $scan_enable_port: $enable_faults"
check {$open_inputs == 0} "scan flops with SI open: $open_inputs"
if {[dict exists $domains clk] && [dict exists $domains aclk]} {
  puts "info  planned chains: 7 on clk of about [expr {([dict get $domains clk] + 6) / 7}] flops, 1 on aclk of [dict get $domains aclk]"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
