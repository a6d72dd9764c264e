proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# the timer only warns of names that match nothing, so its warnings stop the flow
proc read_constraints {file} {
  tee -variable text [list read_sdc $file]
  set faults [regexp -all -inline -line {^.*WARNING STA-.*$} $text]
  if {[llength $faults]} {
    flow_fail "$file: [join $faults {; }]"
  }
}

proc check_endpoints {} {
  tee -variable text {check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay}
  if {[regexp -line {^Warning: .*$} $text fault]} {
    flow_fail "constraints: $fault"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    flow_fail "macros: none found"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      flow_fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set near [$other getBBox]
      set width [expr {min([$box xMax], [$near xMax]) - max([$box xMin], [$near xMin])}]
      set height [expr {min([$box yMax], [$near yMax]) - max([$box yMin], [$near yMin])}]
      if {$width > 0 && $height > 0} {
        flow_fail "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] fixed inside the core, on grid, apart"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are not on the grid"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_fail "supply $net: $message"
    }
  }
  puts "supplies: every pin on VDD or VSS, both grids connected"
}
