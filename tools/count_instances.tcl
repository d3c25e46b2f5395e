lassign $argv top module plusarg out list
set sources [lrange $argv 5 end]

set_thread_count $::env(THREADS)

# kept hierarchy, so every instance of the module is a cell of its own
read_rtl -top $top {*}$sources
set_keep_hierarchy -all
link_design $top

set paths {}
foreach cell [get_cells -hierarchical -quiet *] {
  if {[get_property $cell ref_name] eq $module} {
    lappend paths [string map {/ .} [get_full_name $cell]]
  }
}
set paths [lsort $paths]
if {[llength $paths] == 0} {
  puts stderr "no instance of $module below $top"
  exit 1
}

set handle [open $out w]
puts $handle "+$plusarg=[llength $paths]"
close $handle
set handle [open $list w]
foreach path $paths { puts $handle $path }
close $handle
puts "[llength $paths] instances of $module below $top: [join $paths]"
