# Damaged copy of a clock-tree or later database for scripts/check_floorplan.tcl, one case per run
source flow/$::env(DESIGN)/setup.tcl
set good_db $::env(GOOD_DB)
set bad_case $::env(BAD_CASE)
set bad_dir $::env(BAD_DIR)/$bad_case
file mkdir $bad_dir
read_db $good_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$tech getDbUnitsPerMicron]

proc scan_flop_on {chain position} {
  foreach line $::chain_lines {
    lassign $line entry_chain clock entry_position name
    if {$entry_chain == $chain && $entry_position == $position} {
      return [$::block findInst $name]
    }
  }
  error "no flop at position $position of chain $chain"
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc port_net {name} {
  return [[$::block findBTerm $name] getNet]
}

switch $bad_case {
  damaged {
    set channel [open [file join [file dirname $good_db] scan_chains.tsv]]
    gets $channel
    set chain_lines {}
    while {[gets $channel line] >= 0} {
      lappend chain_lines [split $line \t]
    }
    close $channel

    # outline 10 um taller than the rows
    set die [$block getDieArea]
    $block setDieArea [odb::Rect outline [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 10 * $dbu}]]
    set die [$block getDieArea]

    # load_valid on the north edge, result_valid on M5, a VSS pin on M8
    set bterm [$block findBTerm load_valid]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set x [expr {[$die xMin] + 40 * $dbu}]
    odb::dbBox_create $bpin [$tech findLayer M4] [expr {$x - 12}] [expr {[$die yMax] - 240}] [expr {$x + 12}] [$die yMax]
    $bpin setPlacementStatus FIRM

    set bterm [$block findBTerm result_valid]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer M5] {*}$corners
    $bpin setPlacementStatus FIRM

    set bpin [odb::dbBPin_create [$block findBTerm VSS]]
    odb::dbBox_create $bpin [$tech findLayer M8] [expr {20 * $dbu}] [expr {[$die yMax] - 2 * $dbu}] [expr {22 * $dbu}] [$die yMax]
    $bpin setPlacementStatus FIRM

    # unplaced buffers worth 2.5% of the core
    set core [$block getCoreArea]
    set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
    set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
    set extra [expr {int(ceil(0.025 * [$core dx] * [$core dy] / $buffer_area))}]
    for {set i 0} {$i < $extra} {incr i} {
      odb::dbInst_create $block $buffer extra_buffer_$i
    }

    # SLVT for logic cells with two or more inputs, up to 40% of the standard cells. Buffers,
    # inverters and clock gates keep their threshold voltage, so the clock trees keep their delays.
    set standard_cells 0
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
      }
      incr standard_cells
      set inputs [llength [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
      if {![$master isSequential] && $inputs >= 2 && [regexp {^(.*)_(R|L)$} [$master getName] -> base]} {
        lappend candidates [list $inst $base]
      }
    }
    set wanted [expr {int(0.40 * $standard_cells)}]
    if {[llength $candidates] < $wanted} {
      error "only [llength $candidates] cells can become SLVT, $wanted wanted"
    }
    foreach candidate [lrange $candidates 0 [expr {$wanted - 1}]] {
      lassign $candidate inst base
      if {![$inst swapMaster [$db findMaster ${base}_SL]]} {
        error "[$inst getName] can't become ${base}_SL"
      }
    }

    # chain 2 cut at position 10, whose SI goes back to its own QN as before stitching
    set flop [scan_flop_on 2 10]
    reconnect [$flop findITerm SI] [[$flop findITerm QN] getNet]

    # a third flop behind rst_n, one register off its clock, one macro on the clk port net
    reconnect [[scan_flop_on 4 0] findITerm D] [port_net rst_n]
    [[scan_flop_on 3 50] findITerm CLK] disconnect
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        reconnect [$inst findITerm clk] [port_net clk]
        break
      }
    }

    # four buffers between the aclk port and its tree
    set aclk_net [port_net aclk]
    set loads [$aclk_net getITerms]
    set pin_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
    set net $aclk_net
    for {set i 0} {$i < 4} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] aclk_delay_$i]
      $inst setLocation [expr {[$core xMin] + $i * $dbu}] [$pin_box yMin]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block aclk_delay_$i]
      [$inst findITerm Y] connect $net
    }
    foreach iterm $loads {
      reconnect $iterm $net
    }

    # chain list: a renamed column, chain 6 on aclk, chain 5 without position 20, a chain 1 flop
    # repeated at the end of chain 4, chain 0 cut after the core reset's first stage
    set chain_4_length [llength [lsearch -all -index 0 $chain_lines 4]]
    set rows {}
    set cut 0
    foreach line $chain_lines {
      lassign $line chain clock position name
      if {$chain == 0 && $cut} {
        continue
      }
      if {$chain == 0 && [string match *core_reset*stage_first* $name]} {
        set cut 1
      }
      if {$chain == 5 && $position == 20} {
        continue
      }
      if {$chain == 6} {
        set clock aclk
      }
      lappend rows [list $chain $clock $position $name]
      if {$chain == 4 && $position == $chain_4_length - 1} {
        lappend rows [list 4 clk $chain_4_length [[scan_flop_on 1 5] getName]]
      }
    }
    set channel [open $bad_dir/scan_chains.tsv w]
    puts $channel "chain\tclock\tindex\tinstance"
    foreach row $rows {
      puts $channel [join $row \t]
    }
    close $channel
  }

  unstaged {
    # no stage, no chain list, a port that the constraints name renamed, aclk stopped
    odb::dbProperty_destroy [odb::dbStringProperty_find $block flow_stage]
    [$block findBTerm result_last] rename result_end
    foreach iterm [[port_net aclk] getITerms] {
      $iterm disconnect
    }
  }

  default {
    error "unknown case $bad_case"
  }
}

write_db $bad_dir/[file tail $good_db]
puts "$bad_case: $bad_dir/[file tail $good_db]"
