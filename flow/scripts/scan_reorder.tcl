# Scan chains reordered by clock leaf
# Placement stitched each chain by location, before the tree existed, so neighbours in a chain
# often sit under different leaves, and those shift paths then need hold buffers for the skew
# between the leaves. Each chain keeps its flops, its head and its tail, and its flops are
# regrouped leaf by leaf: the leaves follow in the order of their first flop in the placed
# chain, and the flops of one leaf keep their placed order. A synchronizer's second stage still
# follows its first stage directly.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan inputs and scan_out ports reached from a net through buffers only, each with the pin
# on this net that leads to it
proc scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $::scan_master && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $iterm]
    } elseif {[is_buffer $inst]} {
      foreach entry [scan_sinks [output_net $inst]] {
        lappend found [lreplace $entry 2 2 $iterm]
      }
    }
  }
  return $found
}

# loads of a net through buffers, ports included
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      incr count [load_count [output_net $inst]]
    } else {
      incr count
    }
  }
  return $count
}

set scan_master [[ord::get_db] findMaster $scan_flop]

# chains as placed
set chains {}
for {set index 0} {$index < [expr {[llength $scan_chains] / 2}]} {incr index} {
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set net $head
  set tail ""
  set keep_last 0
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "chain $index: [llength $sinks] scan sinks after [llength $members] flops"
    }
    lassign [lindex $sinks 0] kind object via
    if {$kind eq "port"} {
      # The tail moves to the new last flop. Where repair has put the port on a buffer that
      # also feeds the last flop's functional loads, that flop stays last instead.
      if {[string match *dbITerm* $via] && [load_count [output_net [$via getInst]]] != 1} {
        set keep_last 1
        puts "scan: chain $index keeps [[lindex $members end] getName] last, since the path to [$object getName] also feeds other loads"
      }
      set tail $via
      break
    }
    lappend members $object
    if {[llength $members] == 1} {
      set head [[$object findITerm SI] getNet]
    }
    set net [[$object findITerm QN] getNet]
  }
  lappend chains [list $head $members $tail $keep_last]
}

# synchronizer pairs
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)stage_first(.*)$} [$inst getName] -> prefix suffix]} {
    dict set second_stage [$inst getName] [$block findInst ${prefix}stage_second$suffix]
  }
}

# new order and connections
set moved 0
set leaf_groups 0
set index 0
foreach chain $chains {
  lassign $chain head members tail keep_last
  set groups [dict create]
  set seconds [dict values $second_stage]
  set last [lindex $members end]
  if {$keep_last && ($last in $seconds || [dict exists $second_stage [$last getName]])} {
    error "chain $index: its last flop [$last getName] must stay last but is a synchronizer stage"
  }
  foreach inst $members {
    if {$inst in $seconds || ($keep_last && $inst eq $last)} {
      continue
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  incr leaf_groups [dict size $groups]
  set order {}
  foreach {leaf flops} $groups {
    foreach inst $flops {
      lappend order $inst
      if {[dict exists $second_stage [$inst getName]]} {
        lappend order [dict get $second_stage [$inst getName]]
      }
    }
  }
  if {$keep_last} {
    lappend order $last
  }
  if {[llength $order] != [llength $members]} {
    error "chain $index: reordering gave [llength $order] flops for [llength $members]"
  }

  set previous $head
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
    incr position
  }
  if {[$tail getNet] ne $previous} {
    $tail disconnect
    $tail connect $previous
  }
  incr index
}

# buffers left without a load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [$inst isFixed]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}

# table of the chains
set table [open $build_dir/scan_chains.tsv w]
puts $table "chain\tclock\tposition\tinstance"
set index 0
foreach {chain clock} $scan_chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  while {1} {
    set sinks [scan_sinks $net]
    lassign [lindex $sinks 0] kind object
    if {[llength $sinks] != 1} {
      error "chain $index broken after reordering at position $position"
    }
    if {$kind eq "port"} {
      break
    }
    puts $table "$index\t$clock\t$position\t[$object getName]"
    set net [[$object findITerm QN] getNet]
    incr position
  }
  incr index
}
close $table
puts "scan: chains regrouped into $leaf_groups leaf groups, $moved scan inputs moved, $removed unloaded buffers removed"
