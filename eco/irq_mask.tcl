# Release 1.1 ECO on an outline's final database: IRQ_MASK at 0x02C and its interrupt rule
#
# The new and changed logic is written here cell by cell, from the registers that it reads,
# which keep their names from synthesis to layout. Every existing cell stays where it is; the
# new ones go beside the cells that they connect to, and only the nets that changed are routed.
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads
set start [clock milliseconds]

read_db $::env(START_DB)
read_timing_views {SS FF}
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $build_dir/eco_irq_mask.txt
file delete $report

# settings
# Hold margins come from the route loss that run base-8 measured between its routed database
# and its final layout at FF: 1.91 ps on register paths below 20 ps, 3.17 ps on input-port
# paths. Every new path is a register path; the scan links into and out of the new flops take
# the larger figure, rounded up.
set register_hold_margin 2.0
set port_hold_margin 3.5
set setup_margin 3.0
set hold_buffer_cell BUFx2_ASAP7_75t_R
set flop_master SDFHx1_ASAP7_75t_L
set logic_flavour R
# A new flop joins the nearest register clock leaf that has fewer sinks than the tree's
# clusters may hold (flow/nsol_tile/clock.tcl).
source flow/$::env(DESIGN)/clock.tcl
set leaf_sink_limit $clock_cluster_size
set route_attempts 4

# the cells and nets of the change, every one named by this script
# Net and cell names must differ: a SPEF name map that gives a net and an instance the same
# name loses that net's parasitics (STA-1652 on reading it).
set prefix eco_irq_mask_
set net_prefix eco_irq_mask_net_
set new_cells {}
set new_nets {}
set touched_nets [dict create]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no master $name"
  }
  return $found
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in [file tail $::env(START_DB)]"
  }
  return $inst
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# The inverted output of a register (every flop is an SDFHx1, which has QN only)
proc register_qn {name} {
  return [pin_net [find_inst $name] QN]
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findInst $::net_prefix$name] ne "NULL"} {
    error "eco: an instance is named $::net_prefix$name"
  }
  set net [odb::dbNet_create $block $::net_prefix$name]
  if {$net eq "NULL"} {
    error "eco: net $::net_prefix$name exists"
  }
  lappend ::new_nets $net
  touch $net
  return $net
}

# A new cell: connections as pin/net pairs, the output pin last
proc new_cell {master_name name connections} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: a net is named $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc logic {cell} {
  return ${cell}_ASAP7_75t_$::logic_flavour
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The cell behind a net through buffers, with the number of inverters passed
proc net_source {net} {
  set inversions 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [list NULL $inversions]
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell]} {
      set net [pin_net $inst A]
    } elseif {[string match INV* $cell]} {
      set net [pin_net $inst A]
      incr inversions
    } else {
      return [list $inst $inversions]
    }
  }
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# registers that the change reads
# Register names are those of synthesis, escaped as the database keeps them.
proc register {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set sequencer u_sequencer
set status_registers {
  1 step_done$_SDFF_PN0_
  2 cap_end$_SDFF_PN0_
  3 overflow_seen$_SDFF_PN0_
  4 queue_error_seen$_SDFF_PN0_
  5 load_done_seen$_SDFF_PN0_
  6 load_error_seen$_SDFF_PN0_
  7 exchange_error_seen$_SDFF_PN0_
}
set irq_request [find_inst [register u_sequencer.irq_request\$_SDFF_PN0_]]
set irq_enable_qn [register_qn [register u_sequencer.irq_enable\$_SDFFE_PN0P_]]
set phase_sample_qn [register_qn [register u_sequencer.phase_sample\$_SDFF_PN0_]]
set phase_previous_qn [register_qn [register u_sequencer.phase_previous\$_SDFF_PN0_]]
set request_sample_qn [register_qn [register u_sequencer.request_sample\$_SDFF_PN0_]]
set request_write_qn [register_qn [register u_axi.request_write\$_SDFFE_PP1P_]]
set strobe_qn [register_qn [register {u_axi.request_wstrb[0]$_DFFE_PP_}]]
for {set bit 0} {$bit < 10} {incr bit} {
  set address_qn($bit) [register_qn [register "u_axi.request_address\[$bit\]\$_DFFE_PP_"]]
}
for {set bit 1} {$bit <= 7} {incr bit} {
  set data_qn($bit) [register_qn [register "u_axi.request_wdata\[$bit\]\$_DFFE_PP_"]]
  set response($bit) [find_inst [register "u_sequencer.response_data\[$bit\]\$_SDFFCE_PN0P_"]]
}
foreach {bit name} $status_registers {
  set status_qn($bit) [register_qn [register $sequencer.$name]]
}

# The reference netlist names the new registers, and the database must not have them yet.
set reference [read [open $::env(REFERENCE_NETLIST)]]
for {set bit 1} {$bit <= 7} {incr bit} {
  set mask_name($bit) "u_sequencer.irq_mask\[$bit\]\$_SDFFE_PN0P_"
  if {[string first "\\$mask_name($bit) " $reference] < 0} {
    error "eco: $::env(REFERENCE_NETLIST) has no register $mask_name($bit)"
  }
  if {[$block findInst [register $mask_name($bit)]] ne "NULL"} {
    error "eco: the start database already has $mask_name($bit)"
  }
}
unset reference

# release 1.0's irq_request logic
# Its D input is INV(OR3(QN of step_done, QN of irq_enable, core reset asserted)). The check
# below stops the script if synthesis ever gave it another form.
set old_inverter [[driver [pin_net $irq_request D]] getInst]
set old_or [[driver [pin_net $old_inverter A]] getInst]
if {![string match INV* [[$old_inverter getMaster] getName]] || ![string match OR3* [[$old_or getMaster] getName]]
    || [llength [[pin_net $irq_request D] getITerms]] != 2 || [llength [[pin_net $old_inverter A] getITerms]] != 2} {
  error "eco: irq_request's D logic is not INV(OR3) with single fan-out"
}
set reset_net ""
foreach pin {A B C} {
  set net [pin_net $old_or $pin]
  lassign [net_source $net] source inversions
  if {$source ne "NULL" && $inversions == 0 && [string match OA21* [[$source getMaster] getName]]} {
    lassign [net_source [pin_net $source A1]] reset_flop reset_inversions
    if {$reset_flop ne "NULL" && [$reset_flop getName] eq {u_core_reset.stage_second$_DFF_P_} && $reset_inversions == 0} {
      set reset_net $net
    }
  } elseif {$net ne [register_qn [register u_sequencer.step_done\$_SDFF_PN0_]] && $net ne $irq_enable_qn} {
    error "eco: irq_request's OR3 reads [$net getName], which is neither a status register nor the reset"
  }
}
if {$reset_net eq ""} {
  error "eco: no core reset net at irq_request's OR3"
}
# reset_net is high while the core reset is asserted (the reset synchronizer's output, or rst_n
# itself in test mode).
set removed_cells [list [$old_inverter getName] [$old_or getName]]
foreach inst [list $old_inverter $old_or] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# cells before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# incremental global route from here, so that the router keeps every other route
global_route -start_incremental

set old_d [pin_net $irq_request D]
set old_middle [pin_net $old_inverter A]
odb::dbInst_destroy $old_inverter
odb::dbInst_destroy $old_or
foreach net [list $old_d $old_middle] {
  dict unset touched_nets [$net getName]
}
[$irq_request findITerm D] disconnect
odb::dbNet_destroy $old_d
odb::dbNet_destroy $old_middle

# address decode
# access is high in the clk cycle that picks up a register request, as in the sequencer; read
# strobes the response register and write_mask the new register.
set address_upper_a [new_net address_upper_a]
set address_upper_b [new_net address_upper_b]
set address_lower [new_net address_lower]
set address_match [new_net address_match]
set phase_equal [new_net phase_equal]
set access [new_net access]
set read_n [new_net read_n]
set write_n [new_net write_n]
set write [new_net write]
new_cell [logic AND3x1] ${prefix}address_upper_a_and \
  [list A $address_qn(4) B $address_qn(5) C $address_qn(6) Y $address_upper_a]
new_cell [logic AND3x1] ${prefix}address_upper_b_and \
  [list A $address_qn(7) B $address_qn(8) C $address_qn(9) Y $address_upper_b]
new_cell [logic NOR3x1] ${prefix}address_lower_nor \
  [list A $address_qn(0) B $address_qn(1) C $address_qn(3) Y $address_lower]
new_cell [logic AND4x1] ${prefix}address_match_and \
  [list A $address_upper_a B $address_upper_b C $address_lower D $address_qn(2) Y $address_match]
new_cell [logic XNOR2x1] ${prefix}phase_equal_xnor [list A $phase_sample_qn B $phase_previous_qn Y $phase_equal]
new_cell [logic NOR2x1] ${prefix}access_nor [list A $request_sample_qn B $phase_equal Y $access]
new_cell [logic NAND2x1] ${prefix}read_nand [list A $access B $address_match Y $read_n]
new_cell [logic OR3x1] ${prefix}write_n_or [list A $read_n B $request_write_qn C $strobe_qn Y $write_n]
new_cell [logic NOR3x1] ${prefix}write_nor [list A $read_n B $request_write_qn C $strobe_qn Y $write]

# IRQ_MASK bits 7:1, reset by the core reset
# D = !(reset | write & !wdata | !write & !mask), from the QN outputs.
set scan_enable [pin_net $irq_request SE]
for {set bit 1} {$bit <= 7} {incr bit} {
  set mask_qn($bit) [new_net mask_qn_$bit]
  set mask_d($bit) [new_net mask_d_$bit]
  set flop($bit) [new_cell $flop_master [register $mask_name($bit)] \
    [list D $mask_d($bit) SE $scan_enable QN $mask_qn($bit)]]
  new_cell [logic AOI221x1] ${prefix}mask_d_$bit \
    [list A1 $write A2 $data_qn($bit) B1 $write_n B2 $mask_qn($bit) C $reset_net Y $mask_d($bit)]
}

# read data bits 7:1 of RESPONSE gain IRQ_MASK at its address
# Release 1.0 reads 0 there, so the old next value of each bit is kept, ORed with IRQ_MASK when
# the read picks it: D = old D | !(read_n | mask_qn).
for {set bit 1} {$bit <= 7} {incr bit} {
  set old_d [pin_net $response($bit) D]
  set select [new_net response_select_$bit]
  set new_d [new_net response_d_$bit]
  [$response($bit) findITerm D] disconnect
  touch $old_d
  [$response($bit) findITerm D] connect $new_d
  new_cell [logic NOR2x1] ${prefix}response_select_$bit [list A $read_n B $mask_qn($bit) Y $select]
  new_cell [logic OR2x2] ${prefix}response_d_$bit [list A $old_d B $select Y $new_d]
}

# irq_request = !reset & (step_done & (mask[1] | irq_enable) | cap_end & mask[2] | ... |
# exchange_error_seen & mask[7]), from the QN outputs as an OR-AND tree of the inverted terms
set step_enable_n [new_net step_enable_n]
set terms_a [new_net terms_a_n]
set terms_b [new_net terms_b_n]
set terms [new_net terms_n]
set request_d [new_net request_d]
new_cell [logic AND2x2] ${prefix}step_enable_and [list A $mask_qn(1) B $irq_enable_qn Y $step_enable_n]
new_cell [logic OA222x2] ${prefix}terms_a_oa \
  [list A1 $status_qn(1) A2 $step_enable_n B1 $status_qn(2) B2 $mask_qn(2) C1 $status_qn(3) C2 $mask_qn(3) Y $terms_a]
new_cell [logic OA222x2] ${prefix}terms_b_oa \
  [list A1 $status_qn(4) A2 $mask_qn(4) B1 $status_qn(5) B2 $mask_qn(5) C1 $status_qn(6) C2 $mask_qn(6) Y $terms_b]
new_cell [logic OA211x2] ${prefix}terms_oa [list A1 $status_qn(7) A2 $mask_qn(7) B $terms_a C $terms_b Y $terms]
new_cell [logic NOR2x1] ${prefix}request_d_nor [list A $reset_net B $terms Y $request_d]
[$irq_request findITerm D] connect $request_d

# first places
# Each new cell starts at the mean place of the cells that it connects to, over nets of at most
# 20 pins (the reset, scan enable and clock nets would pull everything to their drivers), and
# moves there again in a few rounds while its new neighbours move.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set new_names [lmap inst $new_cells { $inst getName }]
foreach inst $new_cells {
  set place([$inst getName]) [location_um $irq_request]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set name [$other getName]
      lassign [expr {[info exists place($name)] ? $place($name) : [location_um $other]}] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      set place([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign $place([$inst getName]) x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# register clock leaves
# A new flop joins the leaf of the nearest register on the ungated register tree that has room.
proc clock_leaf {inst} {
  lassign [location_um $inst] x y
  set best ""
  set best_distance 1e30
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] getName] ne $::flop_master || [lsearch -exact $::new_cells $other] >= 0} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_*_clk_regs [$net getName]]
        || [llength [$net getITerms]] - 1 >= $::leaf_sink_limit} {
      continue
    }
    lassign [location_um $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "eco: no register clock leaf with room for [$inst getName]"
  }
  return $best
}
for {set bit 1} {$bit <= 7} {incr bit} {
  set leaf [clock_leaf $flop($bit)]
  [$flop($bit) findITerm CLK] connect $leaf
  touch $leaf
}

# scan
# The new flops go, nearest first, into the link of a clk chain that they lengthen least: the
# old successor's SI net feeds the first new flop, and the last new flop's QN the successor.
set chain_rows {}
set chain_file [open $::env(START_CHAINS)]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $chain_file
set order {}
set left [lmap bit {1 2 3 4 5 6 7} { set flop($bit) }]
set here [location_um $irq_request]
while {[llength $left]} {
  set best_index 0
  set best_distance 1e30
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [location_um [lindex $left $index]] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
  }
  set next [lindex $left $best_index]
  lappend order $next
  set here [location_um $next]
  set left [lreplace $left $best_index $best_index]
}
set first [location_um [lindex $order 0]]
set last [location_um [lindex $order end]]
set best_cost 1e30
for {set row 1} {$row < [llength $chain_rows]} {incr row} {
  lassign [lindex $chain_rows [expr {$row - 1}]] chain_a clock_a position_a name_a
  lassign [lindex $chain_rows $row] chain_b clock_b position_b name_b
  if {$chain_a ne $chain_b || $clock_a ne "clk"} {
    continue
  }
  lassign [location_um [find_inst $name_a]] xa ya
  lassign [location_um [find_inst $name_b]] xb yb
  set cost [expr {abs($xa - [lindex $first 0]) + abs($ya - [lindex $first 1]) \
    + abs($xb - [lindex $last 0]) + abs($yb - [lindex $last 1]) - abs($xa - $xb) - abs($ya - $yb)}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set link [list $chain_a $name_a $name_b]
  }
}
lassign $link scan_chain scan_before scan_after
set successor [find_inst $scan_after]
set link_net [pin_net $successor SI]
touch $link_net
[$successor findITerm SI] disconnect
[[lindex $order 0] findITerm SI] connect $link_net
for {set index 1} {$index < [llength $order]} {incr index} {
  [[lindex $order $index] findITerm SI] connect [pin_net [lindex $order [expr {$index - 1}]] QN]
}
[$successor findITerm SI] connect [pin_net [lindex $order end] QN]
report_to $report -append puts [format "scan: chain %s, between %s and %s, %.1f um longer" \
  $scan_chain $scan_before $scan_after $best_cost]
global_connect

# legalization with every start cell locked
# Fillers go where a new cell lands; the final stage fills the gaps again.
set filler_window 3.0
set bucket_size [expr {10 * $dbu}]
set fillers_removed 0
foreach inst $new_cells {
  lassign [location_um $inst] x y
  set window [lmap value [list [expr {$x - $filler_window}] [expr {$y - $filler_window}] \
    [expr {$x + $filler_window}] [expr {$y + $filler_window}]] { expr {round($value * $dbu)} }]
  lassign $window x0 y0 x1 y1
  for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
    for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
      lappend windows($bx,$by) $window
    }
  }
}
set fillers_here {}
foreach other [$block getInsts] {
  if {![string match FILLER* [[$other getMaster] getName]]} {
    continue
  }
  set box [$other getBBox]
  set key "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]"
  if {![info exists windows($key)]} {
    continue
  }
  foreach window $windows($key) {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend fillers_here $other
      break
    }
  }
}
foreach other $fillers_here {
  odb::dbInst_destroy $other
  incr fillers_removed
}

proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/eco_irq_mask_congestion.rpt

# timing of the new and changed endpoints on global routes
# Hold is judged with scan_en and test_mode free, as in the flow's earlier stages, so that the
# new scan links count too.
proc changed_endpoints {} {
  set pins {}
  foreach inst $::new_cells {
    if {[[$inst getMaster] isSequential]} {
      lappend pins [$inst getName]/D [$inst getName]/SI
    }
  }
  foreach inst [concat [lmap bit {1 2 3 4 5 6 7} { set ::response($bit) }] [list $::irq_request]] {
    lappend pins [$inst getName]/D
  }
  lappend pins [$::successor getName]/SI
  return $pins
}
proc endpoint_slacks {label} {
  set_wire_rc -clock -layer $::clock_estimate_layer
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {scan_en test_mode}]
  set rows {}
  foreach name [changed_endpoints] {
    set pin [get_pins $name]
    lappend rows [list $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  read_constraints $::func_sdc
  foreach name [changed_endpoints] {
    set index [lsearch -exact -index 0 $rows $name]
    lset rows $index 1 [get_property [get_pins $name] slack_max]
  }
  report_to $::report -append puts "$label: setup (func) and hold (scan_en, test_mode free) at each new or changed endpoint, ps"
  foreach row $rows {
    report_to $::report -append puts [format "  %-60s %9.2f %9.2f" {*}$row]
  }
  return $rows
}
set slacks [endpoint_slacks "global route"]

# hold buffers where a new or changed endpoint is below its margin
set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach row $slacks {
    lassign $row name setup hold
    set margin [expr {[string match */SI $name] ? $port_hold_margin : $register_hold_margin}]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      error "eco: no slack at $name"
    }
    if {$setup < $setup_margin} {
      error "eco: setup slack $setup ps at $name is below $setup_margin ps"
    }
    if {$hold < $margin} {
      lappend short $name
    }
  }
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  foreach name $short {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    touch $net
    incr hold_buffers
    lassign [location_um $inst] x y
    insert_buffer -buffer_cell $hold_buffer_cell -load_pins $pin -buffer_name ${prefix}hold_$hold_buffers \
      -net_name ${net_prefix}hold_$hold_buffers -location [list $x $y]
    set buffer [[driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
    if {![string match ${prefix}hold_* [$buffer getName]]} {
      error "eco: no hold buffer drives $name"
    }
    lappend new_cells $buffer
    foreach iterm [$buffer getITerms] {
      touch [$iterm getNet]
    }
  }
  legalize
  global_route -end_incremental -congestion_report_file $build_dir/eco_irq_mask_congestion.rpt
  set slacks [endpoint_slacks "hold buffers, round [expr {$round + 1}]"]
}
check_placement -verbose

# cells added and removed
set added [lmap inst $new_cells { $inst getName }]
report_to $report -append puts "cells added: [llength $added], 7 of them flops and $hold_buffers hold buffers"
report_to $report -append puts [format "  %-50s %-24s %17s %17s %6s" cell master "first place, um" "legal place, um" moved]
foreach inst $new_cells {
  lassign [location_um $inst] x y
  lassign [expr {[info exists place([$inst getName])] ? $place([$inst getName]) : [list $x $y]}] first_x first_y
  report_to $report -append puts [format "  %-50s %-24s %8.2f %8.2f %8.2f %8.2f %6.2f" [$inst getName] \
    [[$inst getMaster] getName] $first_x $first_y $x $y [expr {abs($x - $first_x) + abs($y - $first_y)}]]
}
report_to $report -append puts "cells removed: [join $removed_cells { }]"
report_to $report -append puts "filler cells removed: $fillers_removed"

# detailed route of the changed nets
# Every other wire stays. A pin left without an access point stops the router (DRT-1231), also
# on a net that the change did not touch; that net then loses its wires too and the route runs
# again.
set route_start [clock milliseconds]
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set rerouted [dict keys $touched_nets]
for {set attempt 1} {1} {incr attempt} {
  set log $build_dir/eco_irq_mask_route_$attempt.log
  set failed [catch {
    tee -file $log [list detailed_route -output_drc $build_dir/eco_irq_mask_drc.rpt -droute_end_iter 64 -verbose 1]
  } message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read [open $log]]]
  if {![llength $pins] || $attempt == $route_attempts} {
    error "eco: detailed route attempt $attempt failed: $message"
  }
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set net [pin_net [find_inst $inst_name] $pin_name]
    report_to $report -append puts "route attempt $attempt: DRT-1231 at $pin, net [$net getName] loses its wires"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
}
set rerouted [lsort -unique $rerouted]
set route_time [elapsed_since $route_start]
report_to $report -append puts "nets rerouted: [llength $rerouted], in $attempt detailed route attempts, $route_time"
set net_list [open $build_dir/eco_irq_mask_nets.txt w]
puts $net_list [join $rerouted \n]
close $net_list
check_placement -verbose
save_stage eco

# chains traced from the database, for the scan shift run
# From each scan input, through buffers, to the next SI pin or scan output.
proc next_in_chain {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [pin_net $inst Y]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: net [$net getName] reaches [llength $found] scan pins"
  }
  return [lindex $found 0]
}
array set chain_clock {}
foreach row $chain_rows {
  set chain_clock([lindex $row 0]) [lindex $row 1]
}
set chains [open $build_dir/scan_chains.tsv w]
puts $chains "chain\tclock\tposition\tinstance"
foreach chain [lsort -integer [array names chain_clock]] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while {1} {
    set next [next_in_chain $net]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        error "eco: chain $chain ends at $next"
      }
      break
    }
    puts $chains "$chain\t$chain_clock($chain)\t$position\t[$next getName]"
    incr position
    set net [pin_net $next QN]
  }
  report_to $report -append puts "scan chain $chain: $position flops"
}
close $chains

# routed parasitics and timing
# Every new and changed endpoint must meet its margin on the extracted wires; the stage fails
# otherwise, since a repair here would need another route.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {ss ff} {
  sta::redirect_string_begin
  read_spef -corner $corner $build_dir/eco.spef
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {STA-1652} $messages]} {
    error "eco: eco.spef names pins that the database lacks"
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set holds [dict create]
foreach name [changed_endpoints] {
  dict set holds $name [get_property [get_pins $name] slack_min]
}
read_constraints $func_sdc
report_to $report -append puts "routed: setup (func) and hold (scan_en, test_mode free) at each new or changed endpoint, ps"
set below {}
foreach name [changed_endpoints] {
  set setup [get_property [get_pins $name] slack_max]
  set hold [dict get $holds $name]
  report_to $report -append puts [format "  %-60s %9.2f %9.2f" $name $setup $hold]
  set margin [expr {[string match */SI $name] ? $port_hold_margin : $register_hold_margin}]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup < $setup_margin || $hold < $margin} {
    lappend below $name
  }
}
report_to $report -append report_worst_slack -max
report_to $report -append report_worst_slack -min
report_to $report -append report_tns
if {[llength $below]} {
  error "eco: [llength $below] new or changed endpoints below their margins after the route, first [lindex $below 0]"
}
puts "eco: [elapsed_since $start]"
