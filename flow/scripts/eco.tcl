# ECO stage: the last setup and hold misses of the routed database, repaired on extracted
# parasitics, with only new and resized cells moved and only their nets routed again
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

# repair
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $eco_hold_margin
read_constraints $func_sdc

# Only new and resized cells may move in legalization, so every other wire stays valid.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# nets of the changed cells lose their wires and are routed again
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
global_connect
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose
save_stage eco

# Routed parasitics after the edits. Extraction drops the router's patches, so it follows the
# saved database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_routed_parasitics $build_dir/eco.spef
timing_summary "after the ECO"
puts "eco: [elapsed_since $start]"
