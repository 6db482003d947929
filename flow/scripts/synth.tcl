# Synthesis with Yosys: flat, flops on DFFHQNx1, logic mapped by ABC for delay
yosys -import
source flow/scripts/flow.tcl
source flow/$::env(DESIGN)/setup.tcl
set start [clock milliseconds]
file mkdir $build_dir

# cell and macro views
set logic_libs {}
foreach vt $threshold_voltages {
  foreach {kind release} $liberty_releases {
    if {$kind ne "SEQ"} {
      lappend logic_libs [platform_liberty asap7sc7p5t_${kind}_${vt}VT_SS_nldm_$release]
    }
  }
}
set all_libs [concat [cell_liberty_files SS] [macro_liberty_files]]
foreach lib $all_libs {
  read_liberty -lib -overwrite $lib
}

# elaboration
read_slang --ignore-assertions --top $design -G LANES=$lanes {*}$rtl_files
hierarchy -check -top $design

# generic synthesis
# Adders get a Kogge-Stone carry tree in place of the platform's full-adder map.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v

# Flop names follow their registers, so that equivalence and scan reports stay readable.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flops
set flop_lib [platform_liberty asap7sc7p5t_SEQ_LVT_SS_nldm_220123]
dfflibmap -liberty $flop_lib {*}[concat {*}[lmap cell $flop_dont_use { list -dont_use $cell }]]
opt
setundef -zero

# logic
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints

# Mapping from structural choices (&dch) with the delay-driven mapper (&nf), then buffering and
# sizing against the period. ABC's default script for -D adds fraig and scorr passes that took
# 14 minutes here and gave slower logic.
set abc_script {+strash;&get,-n;&dch,-f;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p}
abc -D $clock_period -script $abc_script -constr $build_dir/abc.constr \
  {*}[concat {*}[lmap lib $logic_libs { list -liberty $lib }]] \
  {*}[concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

# clean-up
splitnets
opt_clean -purge
# One tie cell for each constant input, so that no tie net crosses the die
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v

# reports
proc count_cells {pattern} {
  set answer [tee -q -s result.string select -count $::design/t:$pattern]
  return [lindex $answer 0]
}

set stat_args [concat {*}[lmap lib $all_libs { list -liberty $lib }]]
tee -q -o $build_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $build_dir/synth_check.txt check
set stat_json [tee -q -s result.string stat -json {*}$stat_args $design/t:*_ASAP7_75t_*]
regexp {"area":\s*([0-9.eE+-]+)} $stat_json -> cell_area

set cell_count [count_cells *_ASAP7_75t_*]
set buffer_count [count_cells BUF*_ASAP7_75t_*]
set tie_count [count_cells TIE*_ASAP7_75t_*]
set flop_count [count_cells $flop_cell]
set slvt_count [count_cells *_ASAP7_75t_SL]
set macro_count [llength [tee -q -s result.string select -list $design/t:fake*]]
set slvt_share [expr {double($slvt_count) / $cell_count}]

set report [open $build_dir/synth_report.txt w]
puts $report "design            $design, LANES=$lanes"
puts $report "cells             $cell_count"
puts $report "cells w/o buf/tie [expr {$cell_count - $buffer_count - $tie_count}]"
puts $report "flops             $flop_count ($flop_cell)"
puts $report "macros            $macro_count"
puts $report "cell area         [format %.1f $cell_area] um2"
puts $report "SLVT cells        $slvt_count ([format %.1f [expr {100 * $slvt_share}]]%, limit [expr {round(100 * $slvt_share_limit)}]%)"
puts $report "run time          [elapsed_since $start]"
close $report
puts [exec cat $build_dir/synth_report.txt]

if {$slvt_share > $slvt_share_limit} {
  error "SLVT share [format %.3f $slvt_share] is over $slvt_share_limit"
}
