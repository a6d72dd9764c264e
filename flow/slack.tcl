# worst slack of one corner, over all path groups
proc worst_at {corner delay} {
  with_output_to_variable text [list report_checks -corner $corner -path_delay $delay -format end -group_path_count 1 -digits 1]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
