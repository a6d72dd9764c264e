# registers by unit, first match wins; names keep an escape before each bracket
set unit_patterns {
  mappers      {^u_detector\.g_lane\\?\[[01]\\?\]\.u_lane\.u_mapper\.}
  lane0        {^u_detector\.g_lane\\?\[0\\?\]\.}
  lane1        {^u_detector\.g_lane\\?\[1\\?\]\.}
  exchange     {^u_detector\.u_exchange\.}
  reorder_in   {^u_reorder_in\.}
  reorder_out  {^u_reorder_out\.}
  ports        {^u_(input_port|apriori_port|llr_port)\.}
  regfile      {^u_regfile\.}
  west_buffers {^u_buf_(gain01|gain23|noise|symbol_lo|symbol_hi)\.}
  east_buffers {^u_buf_apriori[0-2]\.}
}

proc unit_of {name} {
  foreach {unit pattern} $::unit_patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}

proc is_logic {inst} {
  expr {[[$inst getMaster] getType] eq "CORE" && ![is_sequential $inst]}
}

# clock and scan pins are left out, so that neither the tree nor the chains pull a cell into a unit
proc is_data_input {iterm} {
  expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
    && [[$iterm getMTerm] getName] ni {CLK clk SE SI}}
}

# logic cells and nets from these registers forward to the next registers and macros
proc fanout_cone {registers} {
  set cells [dict create]
  set nets {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![is_data_input $iterm]} continue
      set inst [$iterm getInst]
      if {![is_logic $inst] || [dict exists $cells $inst]} continue
      dict set cells $inst 1
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  list [dict keys $cells] [lsort -unique $nets]
}

# logic cells from these registers back to the registers and macros before them
proc fanin_cone {registers} {
  set cells [dict create]
  set nets {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[is_data_input $iterm] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {![is_logic $inst] || [dict exists $cells $inst]} continue
      dict set cells $inst 1
      foreach input [$inst getITerms] {
        if {[is_data_input $input] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  dict keys $cells
}

# every logic cell gets the units of the registers in its fan-in cone (from)
# and in its fan-out cone (to)
proc unit_cones {block} {
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[is_sequential $inst]} {
      dict lappend sources [unit_of [$inst getName]] $inst
    }
  }
  set cones [dict create]
  dict for {unit registers} $sources {
    foreach inst [lindex [fanout_cone $registers] 0] {
      dict set cones from $inst $unit 1
    }
    foreach inst [fanin_cone $registers] {
      dict set cones to $inst $unit 1
    }
  }
  return $cones
}

# a logic cell belongs to the one unit that it drives, else to the one unit that drives it
proc unit_of_logic {cones inst} {
  foreach side {to from} {
    if {[dict exists $cones $side $inst]} {
      set units [dict keys [dict get $cones $side $inst]]
      if {[llength $units] == 1} {
        return [lindex $units 0]
      }
    }
  }
  return other
}
