# The estimate prices an SRAM clock net (one buffer driving one macro pin) as a
# signal wire at the platform's 32 ohm/um, but the router lays its long run on
# M7 and M6 at 12 ohm/um, so a west SRAM's clock read up to 77 ps late and hold
# repair padded its inputs for it. These nets alone are estimated as M7 and
# read back over the platform's estimate of the rest.
proc keep_spef_nets {source target pattern} {
  set file [open $source]
  set text [read $file]
  close $file
  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    flow_fail "sram wires: no net in $source"
  }
  set header [string range $text 0 $first]
  set kept {}
  foreach {line index name} [regexp -all -inline -line {^\*([0-9]+) (\S+)$} $header] {
    if {[string match $pattern $name]} {
      dict set kept $index $name
    }
  }
  set out [open $target w]
  puts -nonewline $out $header
  set found 0
  foreach block [split [string map [list "\n*D_NET " "\x01"] [string range $text $first end]] "\x01"] {
    if {[regexp {^\*([0-9]+) } $block -> index] && [dict exists $kept $index]} {
      puts $out "*D_NET [string trimright $block]\n"
      incr found
    }
  }
  close $out
  if {$found != [dict size $kept] || !$found} {
    flow_fail "sram wires: $found of [dict size $kept] nets $pattern found in $source"
  }
  return $found
}

proc price_wires {} {
  lassign $::clock_sram_wire_rc resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement -spef_file $::stage_dir/sram_wires.spef
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  foreach corner {slow fast} {
    keep_spef_nets $::stage_dir/sram_wires_$corner.spef $::stage_dir/sram_clocks_$corner.spef clknet_sram_*
    read_spef -corner $corner $::stage_dir/sram_clocks_$corner.spef
    file delete $::stage_dir/sram_wires_$corner.spef
  }
}
