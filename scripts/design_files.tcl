package require json

set design [json::json2dict [read [open [lindex $argv 0]]]]
switch [lindex $argv 1] {
  files { puts [join [dict get $design files]] }
  top { puts [dict get $design top] }
  macros { puts [join [dict get $design macros]] }
}
