# Pictures of the release 1.1 ECO's cells and wires on a routed database
set script_dir [file dirname [file normalize [info script]]]
set image $::env(PICTURE_OUT)
set start [clock milliseconds]
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# settings
# PICTURE_PREFIXES names other cells instead, to draw another change the same way.
set prefixes [list eco_irq_mask_ u_sequencer.irq_mask]
if {[info exists ::env(PICTURE_PREFIXES)]} {
  set prefixes $::env(PICTURE_PREFIXES)
}
set cluster_distance [expr {15 * $dbu}]
set window_margin [expr {6 * $dbu}]
set image_height 800
# Nets of more pins than this (clock, scan enable, reset) would cover the die picture.
set die_net_pins 20

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    return filler
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    return tap
  } elseif {[$master isSequential]} {
    return flop
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    return buffer
  }
  return logic
}

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc overlaps {box window} {
  lassign $window x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# the ECO's cells
set eco_cells {}
set prefix_counts [dict create]
foreach inst [$block getInsts] {
  foreach prefix $prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend eco_cells $inst
      dict incr prefix_counts $prefix
      break
    }
  }
}
if {![llength $eco_cells]} {
  error "eco_picture: no instance in $::env(PICTURE_DB) starts with any of: $prefixes"
}
foreach inst $eco_cells {
  if {![$inst isPlaced]} {
    error "eco_picture: [$inst getName] is not placed"
  }
}
puts "eco_picture: [llength $eco_cells] cells, [join [lmap {prefix count} $prefix_counts { list $count $prefix* }] {, }]"

# nets on the ECO's cells
set eco_nets [dict create]
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set eco_nets [$net getName] [llength [$net getITerms]]
    }
  }
}

# clusters
# Two cells are in one cluster when the gap between their outlines is at most cluster_distance,
# directly or through other cells of the cluster.
set count [llength $eco_cells]
for {set index 0} {$index < $count} {incr index} {
  set root($index) $index
}
proc find_root {index} {
  while {$::root($index) != $index} {
    set index $::root($index)
  }
  return $index
}
for {set first 0} {$first < $count} {incr first} {
  set a [[lindex $eco_cells $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
    set b [[lindex $eco_cells $second] getBBox]
    set gap_x [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
    set gap_y [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
    if {hypot($gap_x, $gap_y) <= $cluster_distance} {
      set root([find_root $second]) [find_root $first]
    }
  }
}
set members [dict create]
for {set index 0} {$index < $count} {incr index} {
  dict lappend members [find_root $index] [lindex $eco_cells $index]
}

# windows, numbered from left to right
set die [$block getDieArea]
set clusters {}
foreach cells [dict values $members] {
  set x0 [tcl::mathfunc::min {*}[lmap inst $cells { [$inst getBBox] xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap inst $cells { [$inst getBBox] yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] yMax }]]
  set window [list [expr {max([$die xMin], $x0 - $window_margin)}] [expr {max([$die yMin], $y0 - $window_margin)}] \
    [expr {min([$die xMax], $x1 + $window_margin)}] [expr {min([$die yMax], $y1 + $window_margin)}]]
  lappend clusters [list $window [llength $cells]]
}
set clusters [lsort -real -index {0 1} [lsort -real -index {0 0} $clusters]]
set windows [lmap cluster $clusters { lindex $cluster 0 }]
set database [file tail $::env(PICTURE_DB)]

# one shape file a picture, overview first
set root_name [file rootname $image]
set pictures [list $image]
set files [list [open $image.shapes w]]
set overview [lindex $files 0]
puts $overview "title [$block getName], $database"
puts $overview "title [llength $eco_cells] ECO cells in [llength $clusters] clusters"
puts $overview "title wires of the ECO nets of at most $die_net_pins pins"
puts $overview "window [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $overview [box_line die $die]
puts $overview [box_line core [$block getCoreArea]]
set number 0
foreach cluster $clusters {
  incr number
  lassign $cluster window cells
  set picture ${root_name}_cluster$number.png
  set file [open $picture.shapes w]
  lappend pictures $picture
  lappend files $file
  lassign $window x0 y0 x1 y1
  puts $overview "cluster $window $number"
  puts $file "title [$block getName], $database"
  puts $file "title cluster $number of [llength $clusters], $cells ECO cells"
  puts $file [format "title x %.2f to %.2f um" [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
  puts $file [format "title y %.2f to %.2f um" [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
  puts $file "title other nets' wires faint"
  puts $file "title power grid not drawn"
  puts $file "window $window"
  puts $file [box_line die $die]
  puts $file [box_line core [$block getCoreArea]]
}
set cluster_files [lrange $files 1 end]

# cells
foreach inst $eco_cells {
  set eco([$inst getName]) 1
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set kind [expr {[info exists eco([$inst getName])] ? "eco" : [cell_kind $inst]}]
  set box [$inst getBBox]
  if {$kind eq "eco"} {
    puts $overview [box_line mark $box]
  } elseif {$kind ne "filler"} {
    puts $overview [box_line $kind $box]
  }
  foreach window $windows file $cluster_files {
    if {[overlaps $box $window]} {
      puts $file [box_line $kind $box]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $overview [box_line pin $box]
    }
  }
}

# routed wires
# The ECO's nets are drawn by layer, with their vias. Other nets are drawn where they cross a
# cluster window.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set on_eco [dict exists $eco_nets $name]
  set on_overview [expr {$on_eco && [dict get $eco_nets $name] <= $die_net_pins}]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr wire_count
      if {[$shape isVia]} {
        set kind via
      } else {
        set kind [[$shape getTechLayer] getName]
      }
      if {!$on_eco} {
        if {$kind eq "via"} {
          continue
        }
        set kind other
      } elseif {$on_overview && $kind ne "via"} {
        puts $overview [box_line $kind $shape]
      }
      foreach window $windows file $cluster_files {
        if {[overlaps $shape $window]} {
          puts $file [box_line $kind $shape]
        }
      }
    }
  }
}
foreach file $files {
  close $file
}
puts "eco_picture: [dict size $eco_nets] ECO nets, $wire_count wire shapes read, [expr {([clock milliseconds] - $start) / 1000.0}] s"

# A Qt warning on stderr is no failure; a non-zero exit still is.
foreach picture $pictures {
  exec -ignorestderr $::env(PYTHON_EXE) $script_dir/eco_picture.py $picture.shapes $picture $image_height
  file delete $picture.shapes
  puts "eco_picture: $picture"
}
