# Procedures shared by the flow stages

# A platform Liberty file by name. Gzipped ones are unpacked once into the build's own lib folder.
proc platform_liberty {name} {
  set packed $::platform_dir/lib/NLDM/$name.lib.gz
  if {![file exists $packed]} {
    set plain $::platform_dir/lib/NLDM/$name.lib
    if {![file exists $plain]} {
      error "Liberty file $name not found in $::platform_dir/lib/NLDM"
    }
    return $plain
  }
  set unpacked $::lib_dir/$name.lib
  if {![file exists $unpacked]} {
    file mkdir $::lib_dir
    exec gunzip -c $packed > $unpacked.part
    file rename -force $unpacked.part $unpacked
  }
  return $unpacked
}

# Standard cell Liberty files of one corner (SS, TT or FF), primary threshold voltage first
proc cell_liberty_files {corner {vts ""}} {
  if {$vts eq ""} {
    set vts $::threshold_voltages
  }
  set files {}
  foreach vt $vts {
    foreach {kind release} $::liberty_releases {
      lappend files [platform_liberty asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_$release]
    }
  }
  return $files
}

proc macro_liberty_files {} {
  return [lmap master $::macro_masters { platform_liberty $master }]
}

# LEF views of the technology, the cells and the macros
proc read_physical_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::threshold_voltages {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
}

# Timing views for the named corners. A single corner is read without define_corners.
proc read_timing_views {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  if {[llength $corners] == 1} {
    foreach file [concat [cell_liberty_files $corners] [macro_liberty_files]] {
      read_liberty $file
    }
    return
  }

  # The macros have one typical view, read for each corner. OpenSTA keeps the first copy and
  # serves it to both (STA-1140).
  suppress_message STA 1140
  define_corners {*}[lmap corner $corners { string tolower $corner }]
  foreach corner $corners {
    foreach file [concat [cell_liberty_files $corner] [macro_liberty_files]] {
      read_liberty -corner [string tolower $corner] $file
    }
  }
}

# Read an SDC at the global level, as sign-off does. Any STA warning while reading it (an object
# that matches nothing, say) is an error.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $sdc]} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {$failed} {
    error "$sdc: $message [lindex $warnings 0]"
  }
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Run a report command into a file, -append first to add to it
proc report_to {file args} {
  set options {}
  if {[lindex $args 0] eq "-append"} {
    lappend options -append
    set args [lrange $args 1 end]
  }
  tee -file $file -quiet {*}$options $args
}

# Stage bookkeeping: the stage name is kept in the database for the floorplan check
proc save_stage {stage} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block flow_stage]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block flow_stage $stage
  } else {
    $property setValue $stage
  }
  write_db $::build_dir/$stage.odb
}

# A path that starts or ends at a port takes the port margin for hold, others the register
# margin: the port budgets count from a reference register that this session of two corners
# picks differently from sign-off's sessions of one corner.
proc is_port_path {end} {
  foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {[llength [get_ports -quiet [get_full_name $point]]]} {
      return 1
    }
  }
  return 0
}

# Hold endpoints below their margins, as {endpoint slack margin}
proc hold_shortfall {register_margin port_margin} {
  set short {}
  foreach end [find_timing_paths -path_delay min -slack_max [expr {max($register_margin, $port_margin)}] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set margin [expr {[is_port_path $end] ? $port_margin : $register_margin}]
    if {[get_property $end slack] < $margin} {
      lappend short [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $margin]
    }
  }
  return $short
}

# Hold on port paths by delay buffers at the capturing pins, one buffer a pin and round, while
# setup at the pin keeps the setup margin. A buffer that breaks it is taken out again. Output
# ports get none. Returns the number of buffers kept.
proc port_hold_buffers {port_margin setup_margin buffer_cell rounds} {
  set block [ord::get_db_block]
  set kept 0
  set refused [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $port_margin -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_property $end endpoint]
      set name [get_full_name $endpoint]
      if {![is_port_path $end] || [llength [get_ports -quiet $name]] || [dict exists $refused $name]} {
        continue
      }
      lappend pins $endpoint
    }
    set progress 0
    foreach pin $pins {
      set name [get_full_name $pin]
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack >= $port_margin} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set buffer port_hold_[incr ::port_hold_count]
      lassign [$inst getLocation] x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      # insert_buffer may add a number to the name: the new buffer is the pin's driver now.
      set driver "NULL"
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match ${buffer}* [$driver getName]]} {
        error "port_hold_buffers: no buffer $buffer drives $name"
      }
      set buffer [$driver getName]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $setup_margin} {
        # remove_buffers with a name that matches nothing would strip every buffer
        remove_buffers $buffer
        dict set refused $name 1
        continue
      }
      incr kept
      incr progress
    }
    if {!$progress} {
      break
    }
  }
  return $kept
}

proc elapsed_since {start} {
  return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Picture of the current database, drawn by flow/scripts/layout_image.py
proc save_picture {image height} {
  set block [ord::get_db_block]
  set shapes [open $image.shapes w]
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $shapes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[$master isSequential]} {
      set kind flop
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        # pins are drawn 2 um long and 0.8 um wide, so that they show at this scale
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $shapes "pin [expr {$x - 1000}] [expr {$y - 400}] [expr {$x + 1000}] [expr {$y + 400}]"
      }
    }
  }
  close $shapes
  # A Qt warning on stderr is no failure; a non-zero exit still is.
  exec -ignorestderr $::env(PYTHON_EXE) flow/scripts/layout_image.py $image.shapes $image $height
  file delete $image.shapes
}
