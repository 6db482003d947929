# Clock tree stage: clk and aclk trees, macros on the register tree, repair with propagated clocks
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/place.odb
read_timing_views {SS FF}
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use

# The platform estimates clock wires at 51 ohm/um, the M1 figure. The trees are routed on M4 to
# M7, so they are estimated as M5.
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked well before the registers.
# Their pins are taken off the clock nets here and joined to the register tree's leaves below.
# A clock net is known by its port, or by its name behind a clock gate, since the tree builder
# may replace the net objects.
proc net_key {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return [$net getName]
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in $macro_clock_pin_names} {
      lappend macro_clock_pins [list $iterm [net_key [$iterm getNet]]]
      $iterm disconnect
    }
  }
}

# trees
# clk and aclk come in on their own ports, so the builder gives each its own tree.
# The builder's dummy loads stop it with CTS-0118 on this platform, so none are used.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# macros on leaves of their own
# Each macro clock pin gets its own buffer beside the macro, driven by the net that feeds the
# nearest register leaf or by a net macro_clock_levels_up tree buffers above it, so the macro
# is clocked that many tree levels ahead of its registers. Hung directly on a register leaf,
# two macro pins and their wire raised that leaf's register clock slew to 80 ps at TT, against
# the limit of 60 ps.
proc tree_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [net_key $net]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [net_key $net]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] eq $scan_flop} {
      incr flops
    }
  }
  if {$driver ne "NULL" && $flops > 0 && [string match *clkbuf* [$driver getName]]} {
    lappend leaves [list $net [tree_source $net] {*}[box_centre [$driver getBBox]] $driver]
  }
}

set macro_leaf_master [[ord::get_db] findMaster $macro_clock_buffer]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_offset [expr {round(($macro_halo + 1.0) * $dbu)}]
set index 0
set macro_levels_climbed 0
foreach entry $macro_clock_pins {
  lassign $entry iterm source
  lassign [box_centre [$iterm getBBox]] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_source leaf_x leaf_y driver
    if {$leaf_source ne $source} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $source for [[$iterm getInst] getName], leaves come from [lsort -unique [lmap leaf $leaves { lindex $leaf 1 }]]"
  }

  # Climb from the leaf towards the root by macro_clock_levels_up tree buffers, staying below
  # the tree's source net, so that the macro is clocked that much before its registers.
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_levels_up} {incr level} {
    if {[net_key $feed] eq $source} {
      break
    }
    set driver NULL
    foreach feed_iterm [$feed getITerms] {
      if {[$feed_iterm isOutputSignal]} {
        set driver [$feed_iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  incr macro_levels_climbed $level

  set buffer [odb::dbInst_create $block $macro_leaf_master macro_clock_leaf_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # beside the pin, outside the halo
  set macro_box [[$iterm getInst] getBBox]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - $leaf_offset - [$macro_leaf_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $leaf_offset}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: [llength $macro_clock_pins] macro clock pins on leaves of their own, $macro_levels_climbed tree levels above their register leaves in all"

# scan chains regrouped by leaf
source flow/scripts/scan_reorder.tcl

# propagated clocks
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

# aclk insertion matched to clk at SS
# aclk has a few hundred registers and clk eight thousand, so the aclk tree is the shallower
# one. Buffers go in at its root until the mean arrivals are within one buffer's delay.
set clk_mean [mean_clock_arrival clk ss]
set aclk_mean [mean_clock_arrival aclk ss]
puts [format "cts: mean insertion at SS before matching: clk %.1f ps, aclk %.1f ps" $clk_mean $aclk_mean]
set added 0
while {$clk_mean - $aclk_mean > $clock_match_step / 2} {
  set pin [lindex [[$block findBTerm aclk] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 4.0 + $added}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $clock_match_buffer -net aclk \
    -location [list $x $y] -buffer_name aclk_match_$added -net_name aclk_match_$added
  incr added
  estimate_parasitics -placement
  read_constraints $func_sdc
  set aclk_mean [mean_clock_arrival aclk ss]
  if {$added > 40} {
    error "aclk insertion still [expr {$clk_mean - $aclk_mean}] ps short after $added buffers"
  }
}
puts [format "cts: mean insertion at SS after %d buffers: clk %.1f ps, aclk %.1f ps" $added $clk_mean $aclk_mean]
detailed_placement
estimate_parasitics -placement
read_constraints $func_sdc

# repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Hold repair with scan_en and test_mode free, so that the shift paths between neighbouring
# chain flops, which the functional case analysis hides, get their buffers too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
read_constraints $func_sdc

# legalization
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
read_constraints $func_sdc

# reports
report_to $build_dir/cts_timing.txt report_tns
report_to $build_dir/cts_timing.txt -append report_wns
report_to $build_dir/cts_timing.txt -append report_worst_slack -max
report_to $build_dir/cts_timing.txt -append report_worst_slack -min
report_to $build_dir/cts_clock.txt report_clock_skew
report_to $build_dir/cts_clock.txt -append puts [format "mean insertion at SS: clk %.1f ps, aclk %.1f ps" \
  [mean_clock_arrival clk ss] [mean_clock_arrival aclk ss]]
report_to $build_dir/cts_clock.txt -append puts [format "mean insertion at FF: clk %.1f ps, aclk %.1f ps" \
  [mean_clock_arrival clk ff] [mean_clock_arrival aclk ff]]
report_to $build_dir/cts_hold_ff.txt report_checks -path_delay min -scenes ff -format end -group_path_count 20
report_to $build_dir/cts_setup_ss.txt report_checks -path_delay max -scenes ss \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew}
report_to $build_dir/cts_area.txt report_design_area
report_to $build_dir/cts_drv.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
save_picture $build_dir/cts.png 800

save_stage cts
puts "clock trees: [elapsed_since $start]"
