# Floorplan, layout and scan targets, checked on a database of any stage and on the flow's settings
# Run from the repository root: CHECK_DB=build/nsol_tile/final.odb openroad -exit -no_init scripts/check_floorplan.tcl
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

proc first_few {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set more [expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]
  return ": [join [lrange $items 0 4] {, }]$more"
}

# Targets of the specification
set target_utilization 0.52
set utilization_band 0.01
set target_aspect 1.5
set slvt_limit 0.35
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
check {$stage ne "unknown"} "flow stage recorded in the database"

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
# The die is the tile's outline in the chip. Rows (0.27 um) and sites (0.054 um) leave it up to
# 0.002 off the aspect.
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
check {abs($aspect - $target_aspect) <= 0.002} \
  "outline [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um, aspect [format %.4f $aspect]"
puts "info  core [format %.2f [microns [$core dx]]] x [format %.2f [microns [$core dy]]] um, aspect [format %.4f [expr {double([$core dy]) / [$core dx]}]]"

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

# threshold voltages
# Taps, fillers and decaps are left out of the count.
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr standard_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$standard_cells ? double($slvt_cells) / $standard_cells : 1.0}]
check {$standard_cells > 0 && $slvt_share <= $slvt_limit} \
  "SLVT cells $slvt_cells of $standard_cells, [format %.1f [expr {100 * $slvt_share}]]% (at most 35%)"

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
set off_edge {}
set off_layer {}
set pin_count 0
set supply_layers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supply_layers $name {}
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        dict lappend supply_layers $name [[$box getTechLayer] getName]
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
    lappend off_edge "$name has [llength $pins] pins"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    set edge inside
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    }
    if {$edge ne $side} {
      lappend off_edge "$name on the $edge edge, wanted $side"
    }
    if {$layer ne $pin_layer} {
      lappend off_layer "$name on $layer"
    }
  }
  incr pin_count
}
check {[llength $off_edge] == 0} "$pin_count signal pins on their edges[first_few $off_edge]"
check {[llength $off_layer] == 0} "signal pins on $pin_layer[first_few $off_layer]"
set supply_faults {}
dict for {name layers} $supply_layers {
  set others [lsearch -all -inline -not -exact $layers $supply_pin_layer]
  if {[llength $layers] == 0 || [llength $others]} {
    lappend supply_faults "$name has [llength $layers] pin shapes, [llength $others] off $supply_pin_layer"
  }
}
check {[dict size $supply_layers] >= 2 && [llength $supply_faults] == 0} \
  "supply pins [join [dict keys $supply_layers] {, }] on $supply_pin_layer[first_few $supply_faults]"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan
# Clock and scan enable nets are traced back through clock gates and buffers to their ports.
proc source_port {net input_pins} {
  if {$net eq "NULL"} {
    return none
  }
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
set scan_flops {}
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
  lappend scan_flops $inst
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

# stitched chains
# A link is followed from an SI pin back to the flop or port that drives it, through the
# buffers and inverters that repair may have put on it.
proc scan_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} {
      return [$driver getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}

set chain_file [file join [file dirname $::env(CHECK_DB)] scan_chains.tsv]
if {[info exists ::env(CHECK_CHAINS)]} {
  set chain_file $::env(CHECK_CHAINS)
}
if {$stage in {floorplan global_place}} {
  puts "info  chains are stitched by placement, not traced at stage $stage"
} elseif {![file readable $chain_file]} {
  check 0 "chain list $chain_file readable"
} else {
  set channel [open $chain_file]
  set header [gets $channel]
  set chain_clock [dict create]
  set chain_members [dict create]
  set unknown {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain clock position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend unknown "$name not in the database"
      continue
    }
    dict set chain_clock $chain $clock
    dict lappend chain_members $chain [list $position $inst]
  }
  close $channel
  check {$header eq "chain\tclock\tposition\tinstance"} "chain list $chain_file has the columns chain, clock, position, instance"

  set stitched [dict create]
  dict for {chain clock} $chain_clock {
    dict incr stitched $clock
  }
  check {[lsort [dict keys $chain_clock]] eq {0 1 2 3 4 5 6 7} && [lsort -stride 2 $stitched] eq [lsort -stride 2 $chain_clocks]} \
    "stitched chains by clock: $stitched"

  # links, from scan_in through every SI pin to scan_out
  foreach chain [lsort [dict keys $chain_members]] {
    set members [lsort -integer -index 0 [dict get $chain_members $chain]]
    set clock [dict get $chain_clock $chain]
    set faults {}
    set previous "port scan_in\[$chain\]"
    set expected_position 0
    foreach member $members {
      lassign $member position inst
      set name [$inst getName]
      if {$position != $expected_position} {
        lappend faults "position $position where $expected_position was expected"
      }
      incr expected_position
      if {[$inst findITerm SI] eq "NULL"} {
        lappend faults "$name has no SI"
        set previous $name
        continue
      }
      set from [scan_driver [[$inst findITerm SI] getNet]]
      if {$from ne $previous} {
        lappend faults "SI of $name from $from, not $previous"
      }
      set root [source_port [[$inst findITerm CLK] getNet] {CLK A}]
      if {$root ne $clock} {
        lappend faults "$name clocked from $root"
      }
      set previous $name
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set from [expr {$output eq "NULL" ? "no port" : [scan_driver [$output getNet]]}]
    if {$from ne $previous} {
      lappend faults "scan_out\[$chain\] from $from, not $previous"
    }
    check {[llength $faults] == 0} \
      "chain $chain on $clock, [llength $members] flops from scan_in\[$chain\] to scan_out\[$chain\][first_few $faults]"
  }

  # membership
  set listed [dict create]
  dict for {chain members} $chain_members {
    foreach member $members {
      dict incr listed [lindex $member 1]
    }
  }
  set membership_faults $unknown
  dict for {inst count} $listed {
    if {$count > 1} {
      lappend membership_faults "[$inst getName] listed $count times"
    }
    if {[[$inst getMaster] getName] ne $scan_flop} {
      lappend membership_faults "[$inst getName] is no scan flop"
    }
  }
  foreach inst $scan_flops {
    if {![dict exists $listed $inst]} {
      lappend membership_faults "[$inst getName] in no chain"
    }
  }
  check {[llength $membership_faults] == 0} \
    "[llength $scan_flops] scan flops, each in exactly one chain[first_few $membership_faults]"

  # reset synchronizers
  # The first stage of a synchronizer is the flop whose D comes from the rst_n or aresetn port.
  set first_stages {}
  foreach inst $scan_flops {
    if {[scan_driver [[$inst findITerm D] getNet]] in {"port rst_n" "port aresetn"}} {
      lappend first_stages $inst
    }
  }
  check {[llength $first_stages] == 2} \
    "reset synchronizer first stages, found from rst_n and aresetn[first_few [lmap inst $first_stages { $inst getName }]]"
  set chain_ends {}
  dict for {chain members} $chain_members {
    set last [lindex [lsort -integer -index 0 $members] end 1]
    if {$last in $first_stages} {
      lappend chain_ends "chain $chain ends on [$last getName]"
    }
  }
  check {[llength $chain_ends] == 0} "no chain ends on a reset synchronizer first stage[first_few $chain_ends]"
}

# clock trees
if {$stage in {floorplan global_place place}} {
  puts "info  no clock tree at stage $stage, insertion delay not measured"
} else {
  source flow/scripts/flow.tcl
  read_timing_views SS
  set clock_tree_built 1
  set constraints_read [expr {![catch {read_constraints $func_sdc} message]}]
  check {$constraints_read} "$func_sdc read[expr {$constraints_read ? "" : ": $message"}]"

  # Insertion delay is taken without the derates, as the tree builder reports it.
  unset_timing_derate
  source $platform_dir/setRC.tcl
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # OpenSTA takes the extracted parasitics only from a SPEF file.
    set channel [file tempfile spef .spef]
    close $channel
    set extracted [expr {![catch {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
    } message]}]
    file delete $spef
    check {$extracted} "parasitics extracted from the routed wires[expr {$extracted ? "" : ": $message"}]"
  } else {
    source flow/$design/clock.tcl
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
    puts "info  parasitics estimated from placement, clock wires as $clock_estimate_layer"
  }

  # sinks: register and macro clock pins, by the port that their tree starts from
  proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
  }
  # whether buffers on net reach, after depth more buffer stages, a net that clocks registers
  proc reaches_registers {net depth} {
    foreach sibling [$net getITerms] {
      if {[$sibling isOutputSignal] || [[$sibling getMTerm] getName] ne "A"
          || ![string match BUF* [[[$sibling getInst] getMaster] getName]]} {
        continue
      }
      set sibling_net [[[$sibling getInst] findITerm Y] getNet]
      if {$sibling_net eq "NULL"} {
        continue
      }
      if {$depth > 0} {
        if {[reaches_registers $sibling_net [expr {$depth - 1}]]} {
          return 1
        }
        continue
      }
      foreach other [$sibling_net getITerms] {
        if {[is_register [$other getInst]] && [[$other getMTerm] getSigType] eq "CLOCK"} {
          return 1
        }
      }
    }
    return 0
  }
  source flow/$design/clock.tcl

  set arrivals [dict create clk {} aclk {}]
  set sink_count [dict create]
  set unreached {}
  set macro_faults {}
  set macro_pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![is_register $inst]} {
      continue
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set root [source_port $net {CLK A}]

      # A macro has a leaf of its own, macro_clock_levels_up tree levels above the register
      # level (the clock tree settings): its buffer is fed by a net from which that many more
      # buffer stages reach a net that clocks registers (none more for the register level).
      if {$kind eq "macro"} {
        incr macro_pins
        set leaf 0
        set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set leaf [reaches_registers [[[$driver getInst] findITerm A] getNet] $macro_clock_levels_up]
        }
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
          lappend macro_faults "$name on the port net"
        } elseif {$root ne "clk"} {
          lappend macro_faults "$name from $root"
        } elseif {!$leaf} {
          lappend macro_faults "$name not $macro_clock_levels_up levels above the register level"
        }
      }

      if {[catch {get_property [sta::find_pin $name] arrival_max_rise} arrival]} {
        set arrival none
      }
      if {![dict exists $arrivals $root] || ![string is double -strict $arrival] || abs($arrival) > 1e5} {
        lappend unreached "$name from $root"
        continue
      }
      dict lappend arrivals $root $arrival
      dict incr sink_count "$root $kind"
    }
  }
  check {[llength $unreached] == 0} "clock pins reached by the clk or aclk tree[first_few $unreached]"
  check {$macro_pins > 0 && [llength $macro_faults] == 0} \
    "$macro_pins macro clock pins on leaves of their own, $macro_clock_levels_up levels above the register level of the clk tree[first_few $macro_faults]"

  foreach clock {clk aclk} {
    set values [dict get $arrivals $clock]
    set registers [expr {[dict exists $sink_count "$clock register"] ? [dict get $sink_count "$clock register"] : 0}]
    set macros [expr {[dict exists $sink_count "$clock macro"] ? [dict get $sink_count "$clock macro"] : 0}]
    set figures ""
    if {$registers} {
      set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set figures [format ", insertion at SS mean %.1f, min %.1f, max %.1f ps" \
        $mean($clock) [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    check {$registers > 0} "$clock tree, $registers register and $macros macro clock pins$figures"
  }

  # The aclk tree is matched to the clk tree at SS. The integration notes let the chip deliver
  # the two pins up to 20 ps apart, and the tile's own offset comes on top of that at its
  # registers. We hold it to half of the pin alignment, so that the registers of the two
  # clocks stay within 30 ps, the hold uncertainty of the crossings.
  set offset_limit 10.0
  if {![info exists mean(clk)] || ![info exists mean(aclk)]} {
    check 0 "offset between the aclk and clk trees measured"
  } else {
    set offset [expr {$mean(aclk) - $mean(clk)}]
    check {abs($offset) <= $offset_limit} \
      [format "aclk tree mean insertion %.1f ps against clk %.1f ps, offset %.1f ps (at most %.0f)" \
      $mean(aclk) $mean(clk) $offset $offset_limit]
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
