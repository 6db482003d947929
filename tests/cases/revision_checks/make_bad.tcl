# Damaged copy of a revision database for scripts/check_revision.tcl
set good_db $::env(GOOD_DB)
set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
read_db $good_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$tech getDbUnitsPerMicron]

proc move_pin {name layer dy} {
  set bterm [$::block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set corners [list [$box xMin] [expr {[$box yMin] + $dy}] [$box xMax] [expr {[$box yMax] + $dy}]]
  set layer [expr {$layer eq "" ? [$box getTechLayer] : [$::tech findLayer $layer]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$corners
  $bpin setPlacementStatus FIRM
}

proc pin_bottom {name} {
  return [[lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0] yMin]
}

# outline one row taller
set die [$block getDieArea]
$block setDieArea [odb::Rect outline [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round(0.27 * $dbu)}]]

# load_valid one M4 track higher, s_axi_awvalid on M5, result_valid and result_last swapped
move_pin load_valid "" 48
move_pin s_axi_awvalid M5 0
set valid_y [pin_bottom result_valid]
set last_y [pin_bottom result_last]
move_pin result_valid "" [expr {$last_y - $valid_y}]
move_pin result_last "" [expr {$valid_y - $last_y}]

# unplaced buffers worth 1.5% of the core, which is 5% of the base's cell area
set core [$block getCoreArea]
set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set extra [expr {int(ceil(0.015 * [$core dx] * [$core dy] / $buffer_area))}]
for {set i 0} {$i < $extra} {incr i} {
  odb::dbInst_create $block $buffer extra_buffer_$i
}

# chain 2 cut at position 10, whose SI goes back to its own QN
set channel [open [file join [file dirname $good_db] scan_chains.tsv]]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain clock position name
  if {$chain == 2 && $position == 10} {
    set flop [$block findInst $name]
  }
}
close $channel
set si [$flop findITerm SI]
$si disconnect
$si connect [[$flop findITerm QN] getNet]
file copy -force [file join [file dirname $good_db] scan_chains.tsv] $bad_dir/scan_chains.tsv

write_db $bad_dir/[file tail $good_db]
puts "damaged: $bad_dir/[file tail $good_db]"
