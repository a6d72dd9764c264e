# puts each signal pin where the pin list ($pin_list, written by
# scripts/pin_list.py from an earlier release's final layout) has it: same
# layer, box and status; a port missing from the list, or a listed name that
# is no port, stops the stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set listed [dict create]
set list_file [open $pin_list]
while {[gets $list_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^units (\d+)$} $line -> units]} {
    if {$units != [$block getDbUnitsPerMicron]} {
      error "pin list $pin_list: $units units a micron, the layout has [$block getDbUnitsPerMicron]"
    }
    continue
  }
  if {[llength $line] != 7} {
    error "pin list $pin_list: unparsed line: $line"
  }
  lassign $line name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin list $pin_list: $name is no port of $design"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin list $pin_list: no layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  # the database writes its FIRM status as DEF's FIXED
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  dict set listed $name 1
}
close $list_file
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pin list $pin_list: [llength $missing] ports not listed: [lrange $missing 0 9]"
}
puts "frozen pins: [dict size $listed] pins placed from $pin_list"
