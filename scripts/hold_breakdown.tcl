# Hold buffers by path class and clock arrivals at the sinks, on a database with clock trees
# Run from the repository root, with DESIGN and FLOW_HOME as for the flow and CORNER FF or SS:
#   CORNER=FF BREAKDOWN_DB=build/nsol_tile/cts.odb BREAKDOWN_OUT=build/nsol_tile/hold_breakdown_ff.txt \
#     openroad -exit -no_init -threads 2 scripts/hold_breakdown.tcl
# Hold buffers are broken down at FF only, so a run at SS reports the clock arrivals alone.
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
set start [clock milliseconds]

set corner $::env(CORNER)
if {$corner ni {FF SS}} {
  error "CORNER is $corner, not FF or SS"
}
set database $::env(BREAKDOWN_DB)
set out $::env(BREAKDOWN_OUT)

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stage [odb::dbStringProperty_find $block flow_stage]
set stage [expr {$stage eq "NULL" ? "unknown" : [$stage getValue]}]
if {$stage in {floorplan global_place place}} {
  error "$database is at stage $stage, before the clock trees"
}

# one corner a session, as sign-off times it
read_timing_views $corner
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_estimate_layer
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $func_sdc

file delete $out
proc report_line {text} {
  report_to $::out -append puts $text
}

# netlist helpers
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# The database escapes the brackets in names, the timer's names are plain.
proc sta_name {name} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}

proc db_inst {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "no single instance $name"
  }
  return [sta::sta_to_db_inst $cell]
}

proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no single timing pin for $name"
  }
  return $pin
}

# Rising edge, late arrival at a clock pin, in ps
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at [get_full_name $pin] ($arrival)"
  }
  return $arrival
}

proc pin_clock {pin} {
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by clocks {$clocks}, not by one"
  }
  return [lindex $clocks 0]
}

proc figures {values} {
  if {![llength $values]} {
    return "min - mean - max - spread -"
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "min %.1f mean %.1f max %.1f spread %.1f" $low $mean $high [expr {$high - $low}]]
}

report_line "database $database, stage $stage, corner $corner, parasitics estimated from placement"
report_line "constraints $func_sdc, propagated clocks, arrivals in ps at the rising edge, late (max) analysis"

# clock sinks
# Macro clock pins are found as the clock tree stage finds them, by name or signal type.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend sinks [list register $pin [sta::sta_to_db_pin $pin]]
}
set macro_masters_seen 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_masters_seen
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in $macro_clock_pin_names} {
      lappend sinks [list macro [sta_pin $iterm] $iterm]
    }
  }
}
if {!$macro_masters_seen} {
  error "no macros in $database"
}

# clock gate above a sink, through the tree's buffers and inverters
set gate_by_net [dict create]
proc clock_gate_above {net} {
  set first [$net getName]
  if {[dict exists $::gate_by_net $first]} {
    return [dict get $::gate_by_net $first]
  }
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      if {![llength [$net getBTerms]]} {
        error "clock net [$net getName] above $first has no driver"
      }
      dict set ::gate_by_net $first ungated
      return ungated
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      dict set ::gate_by_net $first [sta_name [$inst getName]]
      return [sta_name [$inst getName]]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "clock path above $first passes $master [$inst getName]"
    }
    set net [[input_iterm $inst] getNet]
  }
  error "clock path above $first is deeper than 200 cells"
}

# 4 by 4 regions of the core, region_x0_y0 in the south-west corner
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set region_width [expr {[$core dx] / double($dbu) / 4}]
set region_height [expr {[$core dy] / double($dbu) / 4}]
proc region_of {x y} {
  set column [expr {min(3, max(0, int(floor(($x - $::core_x) / $::region_width))))}]
  set row [expr {min(3, max(0, int(floor(($y - $::core_y) / $::region_height))))}]
  return region_x${column}_y${row}
}

set arrival_of [dict create]
set sink_table {}
foreach sink $sinks {
  lassign $sink kind pin iterm
  set clock [pin_clock $pin]
  set arrival [clock_arrival $pin]
  lassign [centre [$iterm getBBox]] x y
  set gate [clock_gate_above [$iterm getNet]]
  dict set arrival_of [get_full_name $pin] $arrival
  lappend sink_table [list $clock $kind $arrival [region_of $x $y] $gate [get_full_name $pin]]
}

report_line ""
report_line "Clock arrivals at $corner"
set sink_count 0
foreach clock {clk aclk} {
  set rows [lsearch -all -inline -index 0 $sink_table $clock]
  if {![llength $rows]} {
    error "no sinks on $clock"
  }
  incr sink_count [llength $rows]
  set groups [dict create all {} macro_pins {} register_pins {} gated_registers {} ungated_registers {}]
  set gates [dict create]
  set regions [dict create]
  for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      dict set regions region_x${column}_y${row} {}
    }
  }
  set gated_macros 0
  foreach entry $rows {
    lassign $entry - kind arrival region gate
    dict lappend groups all $arrival
    dict lappend regions $region $arrival
    if {$kind eq "macro"} {
      dict lappend groups macro_pins $arrival
      if {$gate ne "ungated"} {
        incr gated_macros
      }
      continue
    }
    dict lappend groups register_pins $arrival
    if {$gate eq "ungated"} {
      dict lappend groups ungated_registers $arrival
    } else {
      dict lappend groups gated_registers $arrival
      dict lappend gates $gate $arrival
    }
  }
  dict for {group values} $groups {
    report_line [format "skew_group %s %-24s sinks %5d %s" $clock $group [llength $values] [figures $values]]
  }
  dict for {group values} $regions {
    report_line [format "skew_group %s %-24s sinks %5d %s" $clock $group [llength $values] [figures $values]]
  }
  foreach gate [lsort [dict keys $gates]] {
    set values [dict get $gates $gate]
    report_line [format "skew_group %s gate:%s sinks %d %s" $clock $gate [llength $values] [figures $values]]
  }
  report_line "$clock: [llength $rows] sinks, [dict size $gates] clock gates with registers behind them,\
    $gated_macros macro clock pins behind a clock gate"
}
report_line "count clock_sinks $sink_count"

# scan chains
# A chain runs from scan_in to scan_out through SI pins, from each flop's QN through buffers
# only, hold buffers included.
proc scan_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* $master]} {
      lappend found {*}[scan_successors [[output_iterm $inst] getNet]]
    }
  }
  return $found
}

report_line ""
report_line "Scan chain neighbours at $corner: arrival at each flop minus that at the flop before it in the chain"
set chained_flops 0
set neighbour_count 0
set scan_predecessor [dict create]
foreach {index clock} $scan_chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "no port scan_in\[$index\]"
  }
  set net [$port getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "chain $index after [llength $flops] flops reaches [llength $next] scan inputs: $next"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      break
    }
    if {[dict exists $seen [$object getName]]} {
      error "chain $index loops at [$object getName]"
    }
    dict set seen [$object getName] 1
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {![llength $flops]} {
    error "chain $index has no flops"
  }
  incr chained_flops [llength $flops]
  set differences {}
  set previous ""
  set previous_flop ""
  foreach flop $flops {
    if {$previous_flop ne ""} {
      dict set scan_predecessor [sta_name [$flop getName]] [sta_name [$previous_flop getName]]
    }
    set previous_flop $flop
    set pin [get_pins [$flop getName]/CLK]
    set chain_clock [pin_clock $pin]
    if {$chain_clock ne $clock} {
      error "chain $index on $clock holds [$flop getName] on $chain_clock"
    }
    set arrival [dict get $arrival_of [get_full_name $pin]]
    if {$previous ne ""} {
      lappend differences [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  dict lappend chain_differences $clock {*}$differences
  incr neighbour_count [llength $differences]
  report_line [format "skew_group %s scan_chain_%d pairs %d %s, ends at %s" $clock $index \
    [llength $differences] [figures $differences] $object]
}
foreach clock {clk aclk} {
  set values [dict get $chain_differences $clock]
  set magnitudes [lmap value $values { expr {abs($value)} }]
  report_line [format "skew_group %s scan_neighbours pairs %d %s, mean magnitude %.1f" $clock \
    [llength $values] [figures $values] [expr {[tcl::mathop::+ {*}$magnitudes] / [llength $magnitudes]}]]
}
set scan_masters [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
report_line "$chained_flops of $scan_masters scan flops in [expr {[llength $scan_chains] / 2}] chains"
report_line "count scan_neighbours $neighbour_count"

if {$corner ne "FF"} {
  report_line ""
  report_line "Hold buffers are broken down in the run at FF, not in this one."
  puts "hold breakdown at $corner: [elapsed_since $start]"
  exit 0
}

# Hold buffers
# repair_timing -hold names its buffers holdN, and port_hold_buffers port_hold_N with a number
# that insert_buffer may add. The clock match buffers aclk_match_N sit on the aclk tree and are
# not hold buffers.
set hold_patterns {{^hold[0-9]+$} {^port_hold_[0-9]+}}
set hold_buffers [dict create]
set families [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    if {[regexp {^([A-Za-z][A-Za-z_]*?)_?[0-9]} $name -> family] && ![string match *.* $name]} {
      dict incr families $family
    } else {
      dict incr families (netlist)
    }
  }
  foreach pattern $hold_patterns {
    if {[regexp $pattern $name]} {
      if {![string match BUF* $master]} {
        error "$name matches the hold buffer names but is a $master"
      }
      dict set hold_buffers $name $inst
    }
  }
}
if {![dict size $hold_buffers]} {
  error "no hold buffers (names [join $hold_patterns {, }]) in $database"
}

report_line ""
report_line "Hold buffers at FF, scan_en and test_mode free as in hold repair"
set family_text [lmap family [lsort [dict keys $families]] { format "%s %d" $family [dict get $families $family] }]
report_line "buffers by name: [join $family_text {, }]"

# Path timing as in hold repair, with the shift paths unmasked
unset_case_analysis [get_ports {scan_en test_mode}]

# chains of buffers feeding buffers
set parent [dict create]
dict for {name inst} $hold_buffers {
  set driver [driver_iterm [[input_iterm $inst] getNet]]
  if {$driver ne "NULL" && [dict exists $hold_buffers [[$driver getInst] getName]]} {
    dict set parent $name [[$driver getInst] getName]
  }
}
set members [dict create]
dict for {name inst} $hold_buffers {
  set head $name
  while {[dict exists $parent $head]} {
    set head [dict get $parent $head]
  }
  dict lappend members $head $name
}

# Capturing pins below a chain: loads of its buffers, and past other cells (other chains
# included) up to the first sequential cell, macro or output port. The walk stops after 2000
# cells.
proc chain_captures {chain} {
  set captures [dict create]
  set queue {}
  set visited [dict create]
  foreach name $chain {
    lappend queue [dict get $::hold_buffers $name]
    dict set visited $name 1
  }
  set truncated 0
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set captures [sta_name [$bterm getName]] port
        }
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [$next getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
          dict set captures [sta_name [$next getName]]/[[$load getMTerm] getName] pin
        } elseif {![dict exists $visited [$next getName]]} {
          dict set visited [$next getName] 1
          if {[dict size $visited] > 2000 + [llength $chain]} {
            set truncated 1
            break
          }
          lappend queue $next
        }
      }
    }
    if {$truncated} {
      break
    }
  }
  return [list $captures $truncated]
}

proc timing_object {name kind} {
  if {$kind eq "port"} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc instance_of_pin {name} {
  return [regsub {/[^/]*$} $name ""]
}

# Path ends last only until the next search, so each is kept as start, clocks and cells.
proc path_record {end} {
  set cells [dict create]
  foreach point [get_property $end points] {
    dict set cells [instance_of_pin [get_full_name [get_property $point pin]]] 1
  }
  set start [get_property $end startpoint]
  return [dict create start [get_full_name $start] start_is_port [get_property $start is_port] \
    start_clock [clock_name [get_property $end startpoint_clock]] \
    end_clock [clock_name [get_property $end endpoint_clock]] cells $cells]
}

proc passes_chain {record chain} {
  foreach name $chain {
    if {[dict exists $record cells $name]} {
      return 1
    }
  }
  return 0
}

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
}

# Classes in order of priority, for a chain whose capturing pins fall into more than one
set class_order {port_input port_output crossing macro shift functional}
proc path_class {record capture kind} {
  if {[dict get $record start_is_port]} {
    return port_input
  }
  if {$kind eq "port"} {
    return port_output
  }
  if {[dict get $record start_clock] ne [dict get $record end_clock]} {
    return crossing
  }
  set inst [db_inst [instance_of_pin $capture]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match */SI $capture]} {
    return shift
  }
  return functional
}

set chain_data [dict create]
set all_captures [dict create]
set truncated_chains {}
dict for {head chain} $members {
  lassign [chain_captures $chain] captures truncated
  dict set chain_data $head $captures
  if {$truncated} {
    lappend truncated_chains $head
  }
  dict for {capture kind} $captures {
    dict set all_captures $capture $kind
  }
}

# worst hold path to every capturing pin, in one search
set objects {}
dict for {capture kind} $all_captures {
  lappend objects {*}[timing_object $capture $kind]
}
set worst_path [dict create]
foreach end [find_timing_paths -path_delay min -to $objects -group_path_count [expr {[llength $objects] + 1}] \
    -endpoint_path_count 1] {
  dict set worst_path [get_full_name [get_property $end endpoint]] [path_record $end]
}

# When the worst path to a pin misses the chain, the worst path through the chain's first buffer
# is taken instead.
set class_buffers [dict create]
set class_chains [dict create]
set class_area [dict create]
foreach class [concat $class_order unclassified] {
  dict set class_buffers $class 0
  dict set class_chains $class 0
  dict set class_area $class 0.0
}
set mixed 0
set mixed_kinds [dict create]
set class_examples [dict create]
set class_detail [dict create]
set through_searches 0
set unclassified_lines {}
set shift_pairs {}
dict for {head chain} $members {
  set captures [dict get $chain_data $head]
  set searched 0
  set chain_shift_pairs {}
  set chain_paths [dict create]
  set through_paths [dict create]
  set classes {}
  set reasons {}
  dict for {capture kind} $captures {
    set record ""
    if {[dict exists $worst_path $capture] && [passes_chain [dict get $worst_path $capture] $chain]} {
      set record [dict get $worst_path $capture]
    } else {
      if {!$searched} {
        set searched 1
        incr through_searches
        set first_input [get_pins $head/[[[input_iterm [dict get $hold_buffers $head]] getMTerm] getName]]
        foreach end [find_timing_paths -path_delay min -through $first_input -group_path_count 10000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
          dict set through_paths [get_full_name [get_property $end endpoint]] [path_record $end]
        }
      }
      if {[dict exists $through_paths $capture]} {
        set record [dict get $through_paths $capture]
      }
    }
    if {$record eq ""} {
      lappend reasons "no timed path to $capture"
      continue
    }
    set class [path_class $record $capture $kind]
    lappend classes $class
    if {![dict exists $chain_paths $class]} {
      dict set chain_paths $class [list [dict get $record start] $capture [dict get $record start_clock] \
        [dict get $record end_clock]]
    }
    if {$class eq "shift"} {
      lappend chain_shift_pairs [list [instance_of_pin [dict get $record start]] [instance_of_pin $capture]]
    }
  }
  if {![dict size $captures]} {
    lappend reasons "no capturing pin"
  }
  if {[llength $truncated_chains] && [lsearch -exact $truncated_chains $head] >= 0} {
    lappend reasons "walk below the chain stopped after 2000 cells"
  }
  set classes [lsort -unique $classes]
  if {![llength $classes]} {
    set chain_class unclassified
    lappend unclassified_lines "  $head ([llength $chain] buffers: [join $chain { }]): [join $reasons {, }]"
  } else {
    set chain_class [lindex $class_order [tcl::mathfunc::min {*}[lmap class $classes { lsearch $class_order $class }]]]
    if {[llength $classes] > 1} {
      incr mixed
      dict incr mixed_kinds [join $classes /]
    }
    lassign [dict get $chain_paths $chain_class] launch capture launch_clock capture_clock
    if {![dict exists $class_examples $chain_class]} {
      dict set class_examples $chain_class "$launch -> $head, chain of [llength $chain] -> $capture"
    }
    # ports by bus, crossings by direction
    switch $chain_class {
      port_input {
        dict incr class_detail port_input,[regsub {\[[0-9]+\]$} $launch ""] [llength $chain]
      }
      port_output {
        dict incr class_detail port_output,[regsub {\[[0-9]+\]$} $capture ""] [llength $chain]
      }
      crossing {
        dict incr class_detail crossing,$launch_clock->$capture_clock [llength $chain]
      }
    }
  }
  if {$chain_class eq "shift"} {
    lappend shift_pairs {*}$chain_shift_pairs
  }
  set area 0.0
  foreach name $chain {
    set area [expr {$area + [master_area [[dict get $hold_buffers $name] getMaster]]}]
  }
  dict incr class_buffers $chain_class [llength $chain]
  dict incr class_chains $chain_class
  dict set class_area $chain_class [expr {[dict get $class_area $chain_class] + $area}]
}

set counted 0
set total_area 0.0
foreach class [concat $class_order unclassified] {
  report_line [format "hold_class %-12s buffers %5d chains %5d area_um2 %8.2f" $class \
    [dict get $class_buffers $class] [dict get $class_chains $class] [dict get $class_area $class]]
  incr counted [dict get $class_buffers $class]
  set total_area [expr {$total_area + [dict get $class_area $class]}]
}
report_line "class priority for chains with capturing pins of several classes: [join $class_order {, }]"
set kind_text [lmap kind [lsort [dict keys $mixed_kinds]] { format "%s %d" $kind [dict get $mixed_kinds $kind] }]
report_line "mixed chains: $mixed[expr {$mixed ? " ([join $kind_text {, }])" : ""}]"
foreach class $class_order {
  if {[dict exists $class_examples $class]} {
    report_line "example $class: [dict get $class_examples $class]"
  }
}
foreach class {port_input port_output crossing} {
  set parts {}
  dict for {key buffers} $class_detail {
    lassign [split $key ,] detail_class detail
    if {$detail_class eq $class} {
      lappend parts [list $detail $buffers]
    }
  }
  set parts [lsort -integer -decreasing -index 1 $parts]
  set text [expr {[llength $parts] ? [join [lmap part $parts { join $part " " }] {, }] : "none"}]
  report_line "$class buffers by [expr {$class eq "crossing" ? "direction" : "port"}]: $text"
}
report_line "chains searched through their first buffer, the worst path to a capturing pin missing them: $through_searches"
report_line "unclassified chains: [llength $unclassified_lines]"
foreach line $unclassified_lines {
  report_line $line
}
if {$counted != [dict size $hold_buffers]} {
  error "classes hold $counted buffers of [dict size $hold_buffers]"
}
set match_buffers [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^aclk_match_[0-9]+$}]]
report_line [format "%d hold buffers in %d chains, %.2f um2, classes add up to %d; %d clock match buffers not counted" \
  [dict size $hold_buffers] [dict size $members] $total_area $counted $match_buffers]
report_line "count hold_buffers [dict size $hold_buffers]"

# shift paths: launching to capturing flop
set distance_bins {5 10 20 40 80}
set difference_bins {-20 -10 -5 0 5 10 20 40}
proc bin_of {value edges} {
  set index 0
  foreach edge $edges {
    if {$value < $edge} {
      return $index
    }
    incr index
  }
  return $index
}
proc bin_labels {edges} {
  set labels [list "<[lindex $edges 0]"]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    lappend labels "[lindex $edges [expr {$index - 1}]]..[lindex $edges $index]"
  }
  lappend labels ">=[lindex $edges end]"
  return $labels
}

report_line ""
report_line "Shift paths of the chains in the shift class at FF: Manhattan distance between the flops (um,\
  rows) against the capturing flop's clock arrival minus the launching flop's (ps, columns)"
set table [dict create]
set distances {}
set differences {}
set not_neighbours 0
foreach pair $shift_pairs {
  lassign $pair launch capture
  if {![dict exists $scan_predecessor $capture] || [dict get $scan_predecessor $capture] ne $launch} {
    incr not_neighbours
  }
  set launch_inst [db_inst $launch]
  set capture_inst [db_inst $capture]
  if {![string match SDFH* [[$launch_inst getMaster] getName]]} {
    error "shift path into $capture starts at $launch, no scan flop"
  }
  lassign [centre [$launch_inst getBBox]] launch_x launch_y
  lassign [centre [$capture_inst getBBox]] capture_x capture_y
  set distance [expr {abs($launch_x - $capture_x) + abs($launch_y - $capture_y)}]
  set difference [expr {[dict get $arrival_of $capture/CLK] - [dict get $arrival_of $launch/CLK]}]
  lappend distances $distance
  lappend differences $difference
  dict incr table [bin_of $distance $distance_bins],[bin_of $difference $difference_bins]
}
set columns [bin_labels $difference_bins]
report_line [format "%-8s%s%8s" um [join [lmap label $columns { format %8s $label }] ""] all]
set row 0
foreach label [bin_labels $distance_bins] {
  set cells {}
  set sum 0
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set value [expr {[dict exists $table $row,$column] ? [dict get $table $row,$column] : 0}]
    lappend cells [format %8d $value]
    incr sum $value
  }
  report_line [format "%-8s%s%8d" $label [join $cells ""] $sum]
  incr row
}
set totals {}
for {set column 0} {$column < [llength $columns]} {incr column} {
  set sum 0
  dict for {key value} $table {
    if {[lindex [split $key ,] 1] == $column} {
      incr sum $value
    }
  }
  lappend totals [format %8d $sum]
}
report_line [format "%-8s%s%8d" all [join $totals ""] [llength $shift_pairs]]
report_line "distance um: [figures $distances]"
report_line "arrival difference ps: [figures $differences]"
report_line "shift paths whose launching flop is not the one before the capturing flop in its chain: $not_neighbours"
if {[llength $shift_pairs] == 0 && [dict get $class_chains shift] > 0} {
  error "shift chains without shift paths"
}
report_line "count shift_paths [llength $shift_pairs]"
puts "hold breakdown at $corner: [elapsed_since $start]"
