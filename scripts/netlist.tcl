proc netlist_cells {file} {
  set cells {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*(\[[0-9]+\])*)\s*\(} $line -> master name]} {
      if {$master in {module input output inout wire assign reg logic}} continue
      lappend cells [list $master [string trimleft $name \\]]
    }
  }
  close $in
  return $cells
}

proc lef_areas {files} {
  set areas {}
  foreach file $files {
    set in [open $file]
    set macro ""
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
      if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        dict set areas $macro [expr {$width * $height}]
        set macro ""
      }
    }
    close $in
  }
  return $areas
}
