# Cells added, removed and resized against the base, from the list that the floorplan wrote
proc cell_changes {} {
  set channel [open $::build_dir/base_cells.tsv]
  gets $channel
  set base [dict create]
  set base_area 0.0
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master area
    dict set base $name [list $master $area]
    set base_area [expr {$base_area + $area}]
  }
  close $channel

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  set added_area 0.0
  set resized 0
  set resized_growth 0.0
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_cell} {
      continue
    }
    set name [$inst getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $base $name]} {
      incr added
      set added_area [expr {$added_area + $area}]
      continue
    }
    dict set present $name 1
    lassign [dict get $base $name] base_master old_area
    if {$base_master ne [$master getName]} {
      incr resized
      set resized_growth [expr {$resized_growth + $area - $old_area}]
    }
  }
  set removed 0
  set removed_area 0.0
  dict for {name entry} $base {
    if {![dict exists $present $name]} {
      incr removed
      set removed_area [expr {$removed_area + [lindex $entry 1]}]
    }
  }
  puts [format "base cells %d, %.1f um2" [dict size $base] $base_area]
  puts [format "added %d cells, %.1f um2 (%.2f%% of the base's cell area)" $added $added_area [expr {100 * $added_area / $base_area}]]
  puts [format "removed %d cells, %.1f um2" $removed $removed_area]
  puts [format "resized %d cells, %+.1f um2" $resized $resized_growth]
}
