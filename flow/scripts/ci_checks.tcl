# Checks on the globally placed database: constraints, macros and supplies
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads

read_db $build_dir/global_place.odb
read_timing_views {SS FF}
set block [ord::get_db_block]
set failures {}

# constraints
# Functional mode first, so that a clock or port that only the shift file defines can't hide a
# gap in it. Endpoints are judged in functional mode: with scan_en held at 1, OpenSTA passes no
# edge through the clock gates, so their registers look unconstrained in shift mode.
if {[catch {read_constraints $func_sdc} message]} {
  lappend failures $message
} elseif {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend failures "$func_sdc: check_setup found unclocked or unconstrained logic"
}
if {[catch {read_constraints $shift_sdc} message]} {
  lappend failures $message
}

# macros
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name is in orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
    lappend failures "$name is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# supplies
# Cells are not on rows yet, so the grid is checked from its pins to the macros, and every
# cell's supply pins by their nets.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are not connected"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "ci checks passed"
