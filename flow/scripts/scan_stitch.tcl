# Scan chains stitched by placement
# The clk flops are cut into horizontal bands of equal flop count, one band a chain, and each
# band is walked west to east in columns that alternate up and down. The aclk flops form the
# last chain in the same way. A reset synchronizer's second stage follows its first stage
# directly, so the first stage feeds only the second one in both modes and never ends a chain.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width 4.0

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm CLK] getNet]
  }
  return ""
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# serpentine order of a list of {inst x y}
proc walk_columns {flops} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {int(floor([lindex $flop 1] / $::column_width))}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap flop $members { lindex $flop 0 }]
    set upward [expr {!$upward}]
  }
  return $order
}

# flops by clock
set flops_by_clock [dict create clk {} aclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_by_clock $root]} {
    error "scan flop [$inst getName] is clocked from '$root', not from clk or aclk"
  }
  dict lappend flops_by_clock $root [list $inst {*}[flop_location $inst]]
}

# chains
set chains {}
set clk_chains [llength [lsearch -all $scan_chains clk]]
set clk_flops [lsort -real -index 2 [dict get $flops_by_clock clk]]
set band_size [expr {double([llength $clk_flops]) / $clk_chains}]
for {set band 0} {$band < $clk_chains} {incr band} {
  set first [expr {round($band * $band_size)}]
  set last [expr {round(($band + 1) * $band_size) - 1}]
  lappend chains [list clk [walk_columns [lrange $clk_flops $first $last]]]
}
lappend chains [list aclk [walk_columns [dict get $flops_by_clock aclk]]]

# synchronizer stages kept together
set synchronizers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)stage_first(.*)$} $name -> prefix suffix]} {
    set second [$block findInst ${prefix}stage_second$suffix]
    if {$second eq "NULL"} {
      error "synchronizer $name has no second stage"
    }
    lappend synchronizers $inst $second
  }
}
foreach {first second} $synchronizers {
  set index 0
  foreach chain $chains {
    lassign $chain clock members
    set members [lsearch -all -inline -not -exact $members $second]
    set position [lsearch -exact $members $first]
    if {$position >= 0} {
      set members [linsert $members [expr {$position + 1}] $second]
    }
    lset chains $index [list $clock $members]
    incr index
  }
}

# connections
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

set table [open $build_dir/scan_chains.tsv w]
puts $table "chain\tclock\tposition\tinstance"
set index 0
foreach chain $chains {
  lassign $chain clock members
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $table "$index\t$clock\t$position\t[$inst getName]"
    incr position
  }

  # The synthesized netlist ties scan_out low, and after buffer removal the ports share the
  # tie net with constant macro inputs. The port moves onto the last flop's output net, and
  # port buffering later isolates it from the functional load.
  set output_term [$block findBTerm "scan_out\[$index\]"]
  set output [$output_term getNet]
  set tied 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    error "scan_out\[$index\] is not tied low"
  }
  if {[llength [$previous getBTerms]]} {
    error "the last flop of chain $index already drives a port"
  }
  $output_term connect $previous

  # A tie cell left with no load goes. One that still feeds other inputs keeps its net, which
  # may carry the port's name and would then read as the port in a written netlist.
  set loads [lmap iterm [$output getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {![llength $loads] && ![llength [$output getBTerms]]} {
    foreach iterm [$output getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $output
  } elseif {[$output getName] eq [$output_term getName]} {
    $output rename "scan_out_tie_$index"
  }
  puts "scan: chain $index on $clock, [llength $members] flops"
  incr index
}
close $table
