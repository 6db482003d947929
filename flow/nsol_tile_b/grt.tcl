# Global routing stage of the revision: routes without overflow, then repair on routed parasitics
source flow/scripts/flow.tcl
source flow/nsol_tile_b/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/nsol_tile_b/cell_changes.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $build_dir/place.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# capacity reductions by layer, as in the base
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $repair_dont_use
set block [ord::get_db_block]
estimate_parasitics -placement

# Clock arrival of a register's clock pin at SS, in ps
proc arrival_at_ss {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# The registers of clk furthest from their mean clock arrival at SS, on the stage's estimate.
# Sign-off holds every register on a port path within 5% of the period of the mean at every
# corner (58.8 ps); this report takes every register of clk.
proc register_spread {label} {
  set mean [mean_clock_arrival clk ss]
  set early {}
  set late {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "register_spread: no clock arrival at [get_full_name $pin]"
    }
    set offset [expr {$arrival - $mean}]
    if {$early eq "" || $offset < [lindex $early 0]} {
      set early [list $offset [get_full_name $pin]]
    }
    if {$late eq "" || $offset > [lindex $late 0]} {
      set late [list $offset [get_full_name $pin]]
    }
  }
  report_to $::build_dir/grt_timing.txt -append puts [format \
    "registers of clk %s: mean arrival at SS %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s), port bound %.1f ps" \
    $label $mean {*}$early {*}$late [expr {0.05 * $::clock_period}]]
}

# Registers on a branch net of the tree
# The base's tree hangs u_load_port.word_port[39] on the first branch net of the gated load
# clock, beside that net's nine leaf buffers, so that it is clocked a leaf buffer's delay before
# the registers around it. In run base-10's revision sign-off found it 58.814 ps before the mean
# clock arrival at SS, against a bound of 58.8 ps (port_skew, the one item that failed). Each
# register on a clock net that also drives clock buffers gets a leaf buffer of its own, of the
# master that most of that net's buffers have, beside the register. insert_buffer leaves the
# buffer where it is told, on top of the register (DPL-0033 at the stage's later legalization),
# so the new buffers are legalized with every other cell locked. The legalizer needs the rows
# read first; the placement is legal, so nothing moves there.
file delete $build_dir/grt_timing.txt
detailed_placement
set own_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffer_masters {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend buffer_masters [$master getName]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffer_masters] || ![llength $registers]} {
    continue
  }
  set counts [dict create]
  foreach master $buffer_masters {
    dict incr counts $master
  }
  set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  foreach iterm $registers {
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set arrival_before [arrival_at_ss $pin_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set index [llength $own_leaves]
    insert_buffer -buffer_cell $leaf_master -load_pins [get_pins $pin_name] -buffer_name clkbuf_own_$index \
      -net_name clknet_own_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set leaf_net [$iterm getNet]
    $leaf_net setSigType CLOCK
    # insert_buffer may add a number to the name: the new buffer is the net's driver.
    set driver [lindex [lmap leaf_iterm [$leaf_net getITerms] {
      expr {[$leaf_iterm isOutputSignal] ? [$leaf_iterm getInst] : [continue]}
    }] 0]
    lappend own_leaves [list $driver $leaf_master $pin_name [$net getName] $arrival_before]
  }
}
if {[llength $own_leaves]} {
  set new_buffers [lmap entry $own_leaves { lindex $entry 0 }]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_buffers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  estimate_parasitics -placement
}
foreach entry $own_leaves {
  lassign $entry driver leaf_master pin_name branch arrival_before
  report_to $build_dir/grt_timing.txt -append puts [format \
    "leaf buffer %s (%s) for %s, which was on %s: clock arrival at SS %.1f ps before, %.1f ps after (placement estimate)" \
    [$driver getName] $leaf_master $pin_name $branch $arrival_before [arrival_at_ss $pin_name]]
}
report_to $build_dir/grt_timing.txt -append puts "registers given a leaf buffer of their own: [llength $own_leaves]"
register_spread "before global route"

# routes
pin_access
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_to $build_dir/grt_timing.txt -append puts "before repair"
report_to $build_dir/grt_timing.txt -append report_worst_slack -max
report_to $build_dir/grt_timing.txt -append report_worst_slack -min
report_to $build_dir/grt_timing.txt -append report_tns

# cells before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# electrical and setup repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Hold repair with scan_en and test_mode free, as after the base's tree
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
read_constraints $func_sdc

# legalization and routes of the repaired nets
# Only new and resized cells may move. Legalizing around them moved 1,770 routed cells in the
# denser core and lost 55 ps of setup slack against repair's estimate.
global_route -start_incremental
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing

# reports, functional mode only: shift mode is timed in a session of its own (make
# timing-reports), since a session that read the functional constraints first misreports it
report_to $build_dir/grt_timing.txt -append puts "after repair"
report_to $build_dir/grt_timing.txt -append report_worst_slack -max
report_to $build_dir/grt_timing.txt -append report_worst_slack -min
report_to $build_dir/grt_timing.txt -append report_tns
register_spread "after repair"
report_to $build_dir/grt_setup_ss.txt report_checks -path_delay max -scenes ss \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew}
report_to $build_dir/grt_hold_ff.txt report_checks -path_delay min -scenes ff -format end -group_path_count 20
report_to $build_dir/grt_area.txt report_design_area
report_to $build_dir/grt_area.txt -append cell_changes
report_to $build_dir/grt_drv.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
save_picture $build_dir/grt.png 800
save_stage grt
puts "global route: [elapsed_since $start]"
