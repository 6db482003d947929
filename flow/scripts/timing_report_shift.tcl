# Timing of the shift mode at one corner: timing_report.tcl with the clock gates' test enables
# left free. Environment as for timing_report.tcl, with MODE=shift.
#
# Shift mode holds scan_en at 1, and it reaches the test enable of every clock gate. OpenSTA
# passes no rising edge through an ICG whose enable or test enable is held at 1, so with the
# port held every register behind a gate was left untimed, and the mean clock arrival at the
# port registers, to which the port budgets refer, left out the gated ones. On run base-6 the
# one-mode report then read shift-mode hold 9.3 ps kinder than sign-off at SS. Here the
# constraints' set_case_analysis on such a port is taken over while they are read: the
# constant is held at every other load of the port's buffer tree, and the gates' test enables
# stay free, so that the gates pass the clock as they do on silicon and the constraints' clock
# arrivals see the gated registers. The gating checks on the test enables are set false: the
# mode's constraints hold that pin still, so it has no check to meet.
if {$::env(MODE) ne "shift"} {
  error "timing_report_shift.tcl times the shift mode only, not $::env(MODE)"
}

# Load pins of a port's net and of the buffers and inverters behind it, each with the level
# that the port's value gives it: {pin master level}
proc held_leaves {port value} {
  set leaves {}
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set front [list [list [get_nets [$port_net getName]] $value]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net level
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set out_level [expr {[string match INV* $master] ? 1 - $level : $level}]
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            set out_net [get_nets -quiet -of_objects $out]
            if {[llength $out_net]} {
              lappend next [list $out_net $out_level]
            }
          }
        } else {
          lappend leaves [list $pin $master $level]
        }
      }
    }
    set front $next
  }
  return $leaves
}

set ::shift_ports {}
rename ::set_case_analysis ::flow_port_case_analysis
proc ::set_case_analysis {value objects} {
  set rest {}
  foreach object $objects {
    set name [get_full_name $object]
    if {$name ni {scan_en test_mode} || [llength [get_ports -quiet $name]] != 1} {
      lappend rest $object
      continue
    }
    set leaves [held_leaves $name 1]
    set gates [lmap leaf $leaves { expr {[string match ICG* [lindex $leaf 1]] ? [lindex $leaf 0] : [continue]} }]
    if {![llength $gates]} {
      lappend rest $object
      continue
    }
    if {$value ni {1 one}} {
      error "shift mode: $name held at $value, where the report expects 1"
    }
    foreach level {0 1} {
      set pins [lmap leaf $leaves {
        expr {![string match ICG* [lindex $leaf 1]] && [lindex $leaf 2] == $level ? [lindex $leaf 0] : [continue]}
      }]
      if {[llength $pins]} {
        ::flow_port_case_analysis $level $pins
      }
    }
    set_false_path -to $gates
    dict set ::shift_ports $name [llength $gates]
    puts "shift mode: $name held at [expr {[llength $leaves] - [llength $gates]}] loads, the test enables of [llength $gates] clock gates free"
  }
  if {[llength $rest]} {
    ::flow_port_case_analysis $value $rest
  }
}

source flow/scripts/timing_report.tcl

if {![dict size $::shift_ports]} {
  error "shift mode: the constraints held no port that reaches a clock gate's test enable"
}
