# Worst setup paths at SS and worst hold at FF: slack, logic depth, start and end. Bits of one
# register bus count as one path here, so that the list shows distinct paths.
proc path_lines {ends count} {
  set rows {}
  set seen {}
  foreach end $ends {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set key [regsub -all {\[\d+\]} "$from $to" {[*]}]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    set depth 0
    foreach point [lrange [get_property $end points] 1 end] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr depth
      }
    }
    lappend rows [list [get_property $end slack] $depth $from $to]
  }
  set lines {}
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack depth from to
    lappend lines [format "%9.1f %5d  %s -> %s" $slack $depth $from $to]
  }
  return $lines
}

set summary [open $build_dir/place_paths.txt w]
puts $summary "worst setup paths at SS (slack in ps, logic depth in cells)"
puts $summary [join [path_lines [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack] 20] \n]
puts $summary "\nworst hold paths at FF"
puts $summary [join [path_lines [find_timing_paths -path_delay min -scenes ff -group_path_count 200 \
  -endpoint_path_count 1 -sort_by_slack] 5] \n]
close $summary
