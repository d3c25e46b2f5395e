# worst early path of every endpoint under the listed slack in flat timing,
# to set the repair margins of each level against
source flow/top/flat_load.tcl

set out [open $::env(OUT_DIR)/endpoints.$::env(MODE).$::env(CORNER).tsv w]
puts $out [join {start end slack_ps} \t]
foreach path [find_timing_paths -path_delay min -slack_max $::env(LISTED_SLACK) -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [join [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [format %.1f [get_property $path slack]]] \t]
}
close $out
