package require json

set design [json::json2dict [read [open [lindex $argv 0]]]]
switch [lindex $argv 1] {
  files { puts [join [dict get $design files]] }
  top { puts [dict get $design top] }
  macros { puts [join [dict get $design macros]] }
  bench_top { puts [dict get $design bench top] }
  bench_files { puts [join [dict get $design bench files]] }
  plusargs { puts [join [dict get $design bench plusargs] \n] }
}
