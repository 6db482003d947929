# Setup and hold slack at each endpoint that sign-off timed, in the flow's own session of one
# mode at one corner: timing_report.tcl (timing_report_shift.tcl in shift mode), then one line
# per endpoint. The endpoints are the sign-off's, read from its table of one mode and corner,
# so that scripts/slack_residual.py can set the flow's slacks beside sign-off's endpoint by
# endpoint. Environment: as for timing_report.tcl, and SIGNOFF_TSV (sign-off's sta.tsv of the
# same mode and corner) and ENDPOINTS_OUT. An endpoint that the flow cannot find, or at which it
# reads no slack, stops the script.
foreach name {SIGNOFF_TSV ENDPOINTS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "endpoint_slacks.tcl: $name is not set"
  }
}
source flow/scripts/[expr {$::env(MODE) eq "shift" ? "timing_report_shift.tcl" : "timing_report.tcl"}]

set endpoints [dict create]
set in [open $::env(SIGNOFF_TSV)]
while {[gets $in line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "slack"} {
    dict set endpoints [lindex $fields 5] 1
  }
}
close $in
if {![dict size $endpoints]} {
  error "endpoint_slacks.tcl: no slack lines in $::env(SIGNOFF_TSV)"
}

set out [open $::env(ENDPOINTS_OUT).part w]
puts $out "# endpoint\tsetup_ps\thold_ps (flow session: mode $::env(MODE), corner $::env(CORNER))"
foreach name [dict keys $endpoints] {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    error "endpoint_slacks.tcl: endpoint $name not found in the flow's session"
  }
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "endpoint_slacks.tcl: no slack at $name (setup '$setup', hold '$hold')"
  }
  puts $out [format "%s\t%.4f\t%.4f" $name $setup $hold]
}
close $out
file rename -force $::env(ENDPOINTS_OUT).part $::env(ENDPOINTS_OUT)
puts "endpoint_slacks: [dict size $endpoints] endpoints written to $::env(ENDPOINTS_OUT)"
