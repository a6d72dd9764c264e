lassign $argv source target prefix

set text [read [open $source]]
set module_start [string first "module " $text]
set header_end [string first ";" $text $module_start]
set header [string range $text $module_start $header_end]
set header [regsub -all "\\s*$prefix\\s*(\\\[\[0-9\]+\\\])?\\s*,?" $header " "]
set header [regsub {,\s*\)} $header ")"]
set body [string range $text [expr {$header_end + 1}] end]
set body [regsub -all -line "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$prefix\\s*;" $body {\1wire\2 __PORT__;}]
set body [string map [list __PORT__ $prefix] $body]
set out [open $target w]
puts -nonewline $out "[string range $text 0 [expr {$module_start - 1}]]$header$body"
close $out
