# ECO stage: the last setup and hold misses of the routed database, repaired on extracted
# parasitics. Cells move to their twins of another threshold voltage, which changes no wire;
# only where that leaves hold short do buffers go in, and then only new and resized cells move
# and only their nets are routed again.
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/eco.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/route.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use
set block [ord::get_db_block]

proc timing_summary {label} {
  report_to $::build_dir/eco_timing.txt -append puts $label
  report_to $::build_dir/eco_timing.txt -append report_worst_slack -max
  report_to $::build_dir/eco_timing.txt -append report_worst_slack -min
  report_to $::build_dir/eco_timing.txt -append report_tns
}

# routed parasitics, extracted after the route stage saved its database
# Each corner reads the SPEF for itself. On run pass2 a register path then read at FF what a
# session of that corner alone reads (5.13 ps of hold), where one read for both gave 5.46 ps.
proc read_routed_parasitics {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
read_routed_parasitics $build_dir/route.spef
file delete $build_dir/eco_timing.txt
timing_summary "routed"

# aclk matched again on the routed parasitics
# The tree stage matched the trees on estimated wires. Its match buffers change threshold
# voltage here, which keeps their footprint and pins, so no wire changes.
set match_buffers [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match aclk_match_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set offset [expr {[mean_clock_arrival aclk ss] - [mean_clock_arrival clk ss]}]
report_to $build_dir/eco_timing.txt -append puts [format "aclk offset at SS before matching: %.1f ps" $offset]
foreach name $match_buffers {
  if {abs($offset) <= $aclk_match_tolerance} {
    break
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set flavour [expr {$offset > 0 ? $aclk_fast_flavour : $aclk_slow_flavour}]
  regsub {_[A-Z]+$} $master _$flavour swapped
  $inst swapMaster [[ord::get_db] findMaster $swapped]
  set next [expr {[mean_clock_arrival aclk ss] - [mean_clock_arrival clk ss]}]
  if {abs($next) >= abs($offset)} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    break
  }
  puts [format "eco: %s to %s, aclk offset %.1f ps" $name $swapped $next]
  set offset $next
}
report_to $build_dir/eco_timing.txt -append puts [format "aclk offset at SS after matching: %.1f ps" \
  [expr {[mean_clock_arrival aclk ss] - [mean_clock_arrival clk ss]}]]

# cells before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A master's twin at the next slower (SL to L to R) or faster threshold voltage, or "" at the end
# of the list. Twins share their footprint and pin shapes, so a swap between them changes no wire.
proc threshold_twin {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin $stem[lindex $order $index]
  return [expr {[[ord::get_db] findMaster $twin] eq "NULL" ? "" : $twin}]
}

# Repair by threshold voltage, which needs no new wire. For hold, on every path below the hold
# margin, the data-path cell with the most setup slack moves to its slower twin; for setup, on
# every path below the setup margin, the cell with the most hold slack moves to its faster twin.
# A swap that takes the other check at that cell below its margin is undone, and the cell is not
# tried again. Returns the number of swaps kept.
proc repair_by_threshold_voltage {check hold_margin setup_margin rounds {port_hold_margin ""}} {
  if {$port_hold_margin eq ""} {
    set port_hold_margin $hold_margin
  }
  set block [ord::get_db_block]
  if {$check eq "hold"} {
    lassign [list min [expr {max($hold_margin, $port_hold_margin)}] slack_max $setup_margin slower] \
      path_delay margin other other_margin direction
  } else {
    lassign [list max $setup_margin slack_min $hold_margin faster] path_delay margin other other_margin direction
  }
  set own [expr {$check eq "hold" ? "slack_min" : "slack_max"}]
  set swaps 0
  set refused [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    # Paths are read out first: a swap updates the timing, and the path objects die with it.
    set work {}
    foreach end [find_timing_paths -path_delay $path_delay -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set pins {}
      foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend pins $pin
        }
      }
      set end_margin $margin
      if {$check eq "hold"} {
        set end_margin [expr {[is_port_path $end] ? $port_hold_margin : $hold_margin}]
      }
      lappend work [list [get_property $end endpoint] $pins $end_margin]
    }
    set progress 0
    foreach item $work {
      lassign $item endpoint pins margin
      set slack [get_property $endpoint $own]
      if {[string is double -strict $slack] && $slack >= $margin} {
        continue
      }
      set best ""
      set best_slack -1e30
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL" || [dict exists $refused [$inst getName]] || [[$inst getMaster] isSequential]
            || [[$inst getMaster] isBlock] || [threshold_twin [[$inst getMaster] getName] $direction] eq ""} {
          continue
        }
        set slack [get_property $pin $other]
        if {[string is double -strict $slack] && $slack > $best_slack} {
          set best_slack $slack
          set best [list $inst $pin]
        }
      }
      if {$best eq "" || $best_slack < $other_margin} {
        continue
      }
      lassign $best inst pin
      set master [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster [threshold_twin $master $direction]]
      set slack [get_property $pin $other]
      if {![string is double -strict $slack] || $slack < $other_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set refused [$inst getName] 1
        continue
      }
      incr swaps
      incr progress
    }
    if {!$progress} {
      break
    }
  }
  return $swaps
}

# Repair without new wires first: setup in the functional mode, then hold with scan_en and
# test_mode free as in the earlier stages, both by threshold voltage. (repair_timing -sequence
# vt_swap, tried for setup on the routed database of run base-3, stopped with signal 11.)
set setup_swaps [repair_by_threshold_voltage setup $eco_hold_margin $eco_setup_margin $eco_repair_rounds]
report_to $build_dir/eco_timing.txt -append puts "setup repair by threshold voltage: $setup_swaps cells to faster twins"
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_swaps [repair_by_threshold_voltage hold $eco_hold_margin $eco_setup_margin $eco_repair_rounds \
  $eco_port_hold_margin]
report_to $build_dir/eco_timing.txt -append puts "hold repair by threshold voltage: $hold_swaps cells to slower twins"
set short [hold_shortfall $eco_hold_margin $eco_port_hold_margin]
report_to $build_dir/eco_timing.txt -append puts "hold endpoints still below their margins, $eco_hold_margin ps or\
  $eco_port_hold_margin ps on port paths (scan_en and test_mode free): [llength $short]"
foreach item [lrange $short 0 49] {
  report_to $build_dir/eco_timing.txt -append puts [format "  %-90s %7.2f  (margin %g)" {*}$item]
}

# Only where that leaves hold below a margin do buffers go in, and their nets are routed.
# Register paths get repair_timing at their own margin; port paths get one delay buffer at a
# time at their capturing pins, as at global route. (repair_timing at the port margin, as run
# base-5's ECO did, buffered every endpoint below 11 ps: 82 buffers for 2 short port paths.)
set buffered 0
if {[llength $short]} {
  set buffered 1
  global_route -start_incremental
  # insert_buffer's legalizer needs the rows read; the placement is legal, so nothing moves.
  detailed_placement
  set register_short 0
  foreach item $short {
    if {[lindex $item 2] == $eco_hold_margin} {
      incr register_short
    }
  }
  if {$register_short} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  set port_buffers [port_hold_buffers $eco_port_hold_margin $eco_setup_margin $eco_hold_buffer $eco_repair_rounds]
  report_to $build_dir/eco_timing.txt -append puts "hold buffers: repair_timing for $register_short register\
    endpoints below $eco_hold_margin ps, $port_buffers at port path pins"
  set still_short [hold_shortfall $eco_hold_margin $eco_port_hold_margin]
  report_to $build_dir/eco_timing.txt -append puts "hold endpoints below their margins after buffering: [llength $still_short]"
  foreach item [lrange $still_short 0 49] {
    report_to $build_dir/eco_timing.txt -append puts [format "  %-90s %7.2f  (margin %g)" {*}$item]
  }
}
read_constraints $func_sdc
timing_summary "after repair"

# Every cell that is new, moved or changed in footprint. Twins by threshold voltage don't count.
proc footprint {master} {
  regsub {_(SL|L|R)$} $master "" stem
  return $stem
}
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]]
          && [list $x $y] eq [$inst getLocation]} {
        continue
      }
    }
    lappend changed $inst
  }
  return $changed
}

set threshold_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr threshold_swaps
  }
}

if {$buffered} {
  # Only new and resized cells may move in legalization, so every other wire stays valid.
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}

# nets of the changed cells lose their wires and are routed again
set changed [changed_cells $before]
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: $threshold_swaps cells changed threshold voltage, [llength $changed] cells new, resized or moved, [dict size $nets] nets to route again"
report_to $build_dir/eco_timing.txt -append puts "cells to threshold voltage twins: $threshold_swaps"
report_to $build_dir/eco_timing.txt -append puts "cells new, resized or moved: [llength $changed], nets routed again: [dict size $nets]"
if {!$buffered && [llength $changed]} {
  error "eco: [llength $changed] cells changed footprint or place without hold buffers, first [[lindex $changed 0] getName]"
}
# With buffers, every signal and clock wire is taken out and the die is routed again from the
# guides, which keep their global routes. A detailed route of only the changed nets over the
# kept wires reported about 450 markers in its first passes (runs base-4 and base-5), which
# trial eco-incremental saw cleared in the fourth pass (36.6 min for 3 buffers); but on run
# base-7 that form stopped 30 minutes in with DRT-1231 (a pin without access point, the SI pin
# of u_injection.u_integrator.sine_next[36], on a net that the ECO had not touched). The
# whole-die route from the same guides ended clean on run base-6 (39.5 min, 2 buffers).
if {$buffered} {
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets taken out for the detailed route"
  global_connect
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement -verbose
save_stage eco

# Routed parasitics after the edits. Extraction drops the router's patches, so it follows the
# saved database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_routed_parasitics $build_dir/eco.spef
timing_summary "after the ECO"
puts "eco: [elapsed_since $start]"
