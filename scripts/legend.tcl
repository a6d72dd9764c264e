# legend strip under a picture, four entries a row: legend.tcl OUTPUT WIDTH COLOUR LABEL ...
lassign $argv output width
set entries [lrange $argv 2 end]
if {![llength $entries] || [llength $entries] % 2} {
  puts stderr "legend: give pairs of colour and label"
  exit 1
}

set command [list convert -background black -fill white -font DejaVu-Sans -pointsize 13]
set rows 0
for {set first 0} {$first < [llength $entries]} {incr first 8} {
  lappend command (
  foreach {colour label} [lrange $entries $first [expr {$first + 7}]] {
    lappend command ( -size 14x14 xc:$colour -size 6x14 xc:black +size "label:$label" -size 24x14 xc:black +append )
  }
  lappend command +append -gravity west -extent ${width}x22 )
  incr rows
}
lappend command -append +repage $output
exec {*}$command
