# Timing of one mode at one corner, in a session of its own as sign-off times it
# Environment: REPORT_DB, MODE (func or shift), CORNER (SS, TT or FF), REPORT_OUT, and REPORT_SPEF
# for a routed database (without it, parasitics are estimated from placement).
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT_OUT)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set clock_slew_limit 60.0

read_db $::env(REPORT_DB)
read_timing_views $corner
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set stage [odb::dbStringProperty_find $block flow_stage]
set stage [expr {$stage eq "NULL" ? "unknown" : [$stage getValue]}]
if {$stage ni {floorplan global_place place}} {
  set ::clock_tree_built 1
}
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted ([file tail $::env(REPORT_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
read_constraints $sdc

# register clock pins, macros apart
set worst_slew 0.0
set worst_pin ""
set over 0
set macro_slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[[[$pin instance] cell] name] in $macro_masters} {
    set macro_slew [expr {max($macro_slew, $slew)}]
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $clock_slew_limit} {
    incr over
  }
}
set clk_mean [mean_clock_arrival clk]
set aclk_mean [mean_clock_arrival aclk]

# summary
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
file delete $out
report_to $out -append puts "database $::env(REPORT_DB), stage $stage, mode $mode, corner $corner, parasitics $parasitics"
report_to $out -append puts [format "summary mode %s corner %s setup_ps %.1f tns_ps %.1f hold_ps %.1f clk_insertion_ps %.1f aclk_insertion_ps %.1f aclk_offset_ps %.1f clock_slew_ps %.1f clock_slew_over %d" \
  $mode $corner $setup $tns $hold $clk_mean $aclk_mean [expr {$aclk_mean - $clk_mean}] $worst_slew $over]
report_to $out -append puts [format "worst register clock pin slew at %s, macro clock pins at most %.1f ps" $worst_pin $macro_slew]
report_to $out -append report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout}
report_to $out -append report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout}
report_to $out -append report_clock_skew
