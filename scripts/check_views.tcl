source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/pin_access.tcl

set design $::env(DESIGN_TOP)
set stage_dir $::env(STAGE_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set signoff_corner [dict get {slow SS fast FF} $corner]
set tolerance 5.0
set faults 0

proc result {name ok detail} {
  global faults
  puts "views $name: [expr {$ok ? "ok" : "FAIL"}], $detail"
  if {!$ok} {
    incr faults
  }
}

# abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  if {[string match *_R_* [file tail $lef]]} {
    read_lef $lef
  }
}
read_lef $view_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "views lef: FAIL, no macro $design in $view_dir/$design.lef"
  exit 1
}
set units [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $units}]
set height [expr {[$master getHeight] / $units}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {$corner eq "slow"} {
  result size [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "%.3f x %.3f um against a die of %.3f x %.3f um" $width $height $die_width $die_height]
}

# stated edge, layer and half of each port group
set ahb_names {hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata}
proc stated_edge {base} {
  if {[string match in_* $base]} { return {west M6 all} }
  if {[string match llr_* $base]} { return {east M6 north} }
  if {[string match apr_* $base]} { return {east M6 south} }
  return {south M5 all}
}

set ports {}
set misplaced {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
  }
  if {$type eq "POWER" || $type eq "GROUND"} {
    dict set supplies $name [lsort -unique $layers]
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  dict set ports $name [list $base $bit [string tolower [$mterm getIoType]]]
  lassign [stated_edge $base] edge layer half
  set ok [expr {[llength $boxes] == 1 && [lindex $layers 0] eq $layer}]
  if {$ok} {
    lassign [lindex $boxes 0] left bottom right top
    switch $edge {
      west { set ok [expr {$left < 0.001}] }
      east { set ok [expr {$right > $width - 0.001}] }
      south { set ok [expr {$bottom < 0.001}] }
    }
    set middle [expr {($bottom + $top) / 2}]
    if {$half eq "north" && $middle < $height / 2} { set ok 0 }
    if {$half eq "south" && $middle > $height / 2} { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced "$name ([join [lsort -unique $layers] /] [join [lindex $boxes 0] { }])"
  }
}
if {$corner eq "slow"} {
  result pins [expr {[llength $misplaced] == 0 && [dict size $ports] > 0}] \
    "[dict size $ports] signal pins, [llength $misplaced] off their stated edge or layer[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"

  set blocked {}
  foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
  }
  set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} { expr {[dict exists $blocked $layer] ? [continue] : $layer} }]
  result obstructions [expr {[llength $missing] == 0}] \
    "on [join [lsort [lmap layer [dict keys $blocked] { expr {[string match M* $layer] ? $layer : [continue]} }]] { }][expr {[llength $missing] ? ", none on [join $missing { }]" : ""}]"

  set supply_faults {}
  foreach net {VDD VSS} {
    if {![dict exists $supplies $net] || "M9" ni [dict get $supplies $net]} {
      lappend supply_faults $net
    }
  }
  result supplies [expr {[llength $supply_faults] == 0}] \
    "[join [lmap {net layers} $supplies { string cat $net " on " [join $layers /] }] {, }][expr {[llength $supply_faults] ? ", no M9 pin for [join $supply_faults { }]" : ""}]"

  # layers of the abstract
  # read from the file, since the reader could drop a layer that it does not know
  set tech [[ord::get_db] getTech]
  set layer_shapes {}
  if {[catch {open $view_dir/$design.lef} stream]} {
    result layers 0 $stream
  } else {
    set layer ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        dict incr layer_shapes $layer 0
      } elseif {[regexp {^\s*(RECT|POLYGON)\s} $line] && $layer ne ""} {
        dict incr layer_shapes $layer
      }
    }
    close $stream
    set foreign {}
    dict for {layer count} $layer_shapes {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL" || [$tech_layer getType] ni {ROUTING CUT}} {
        lappend foreign "$layer ($count [expr {$count == 1 ? "shape" : "shapes"}])"
      }
    }
    result layers [expr {[dict size $layer_shapes] > 0 && [llength $foreign] == 0}] \
      [expr {[llength $foreign] ? "[llength $foreign] outside the routing and cut layers: [join $foreign {, }]" \
        : "only routing and cut layers: [join [lsort -dictionary [dict keys $layer_shapes]] { }]"}]
  }

  # area of bounds that no rectangle covers, and the first open piece
  proc open_area {bounds rects} {
    lassign $bounds left bottom right top
    set clipped {}
    set xs [list $left $right]
    foreach rect $rects {
      lassign $rect rect_left rect_bottom rect_right rect_top
      set rect [list [expr {max($left, $rect_left)}] [expr {max($bottom, $rect_bottom)}] \
        [expr {min($right, $rect_right)}] [expr {min($top, $rect_top)}]]
      lassign $rect rect_left rect_bottom rect_right rect_top
      if {$rect_left < $rect_right && $rect_bottom < $rect_top} {
        lappend clipped $rect
        lappend xs $rect_left $rect_right
      }
    }
    set order [lsort -integer -index 0 $clipped]
    set next 0
    set active {}
    set area 0
    set first {}
    set xs [lsort -integer -unique $xs]
    foreach slab_left [lrange $xs 0 end-1] slab_right [lrange $xs 1 end] {
      while {$next < [llength $order] && [lindex $order $next 0] <= $slab_left} {
        lappend active [lindex $order $next]
        incr next
      }
      set active [lmap rect $active { expr {[lindex $rect 2] > $slab_left ? $rect : [continue]} }]
      set y $bottom
      set length 0
      foreach rect [concat [lsort -integer -index 1 $active] [list [list $left $top $right $top]]] {
        lassign $rect - rect_bottom - rect_top
        if {$rect_bottom > $y} {
          incr length [expr {$rect_bottom - $y}]
          if {$first eq ""} {
            set first [list $slab_left $y $slab_right $rect_bottom]
          }
        }
        set y [expr {max($y, $rect_top)}]
      }
      incr area [expr {($slab_right - $slab_left) * $length}]
    }
    list $area $first
  }

  # cover of the signal layers
  # every point of the die on M1 to M7 is obstructed or lies in the cut-out of
  # a signal pin on its layer, and no obstruction reaches into a cut-out
  set die [list 0 0 [$master getWidth] [$master getHeight]]
  set cutouts {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[catch {pin_cutout $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $die} cutout]} {
          result "cover [$layer getName]" 0 "no cut-out for [$mterm getName]: $cutout"
          continue
        }
        dict lappend cutouts [$layer getName] [list [$mterm getName] $cutout]
      }
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set reached {}
  set cutout_count 0
  set square [expr {$units * $units}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set allowed [expr {[dict exists $cutouts $layer] ? [lmap item [dict get $cutouts $layer] { lindex $item 1 }] : {}}]
    lassign [open_area $die [concat $rects $allowed]] area first
    result "cover $layer" [expr {$area == 0}] [expr {$area ? [format "%.3f um2 open, the first at %.3f %.3f %.3f %.3f" \
      [expr {$area / $square}] {*}[lmap value $first { expr {$value / $units} }]] : "no gap, [llength $allowed] cut-outs"}]
    if {[dict exists $cutouts $layer]} {
      foreach item [dict get $cutouts $layer] {
        lassign $item name cutout
        incr cutout_count
        lassign $cutout left bottom right top
        foreach rect $rects {
          lassign $rect rect_left rect_bottom rect_right rect_top
          if {$rect_left < $right && $rect_right > $left && $rect_bottom < $top && $rect_top > $bottom} {
            lappend reached $name
            break
          }
        }
      }
    }
  }
  result access [expr {$cutout_count > 0 && [llength $reached] == 0}] \
    "$cutout_count cut-outs, [llength $reached] reached by an obstruction[expr {[llength $reached] ? ": [join [lrange $reached 0 9] {, }]" : ""}]"
}

# parent of one instance
set mdet u_$design
set widths {}
set directions {}
dict for {name port} $ports {
  lassign $port base bit direction
  dict set directions $base $direction
  if {$bit eq ""} { set bit -1 }
  if {![dict exists $widths $base] || [dict get $widths $base] < $bit} {
    dict set widths $base $bit
  }
}
set parent_file $stage_dir/parent.v
set stream [open $parent_file w]
puts $stream "module parent ([join [dict keys $widths] {, }]);"
dict for {base top} $widths {
  puts $stream "  [dict get $directions $base] [expr {$top >= 0 ? "\[$top:0\] " : ""}]$base;"
}
puts $stream "  $design $mdet ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);"
puts $stream "endmodule"
close $stream

set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libraries {
  if {[string match *INVBUF_RVT* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_liberty $view_dir/${design}_$corner.lib
read_verilog $parent_file
link_design parent

# the parent's constraints as the views state them
read_constraints $view_dir/${design}_budget_$corner.sdc

# port slacks of the sign-off's flat timing, worst per group and check
proc group_of {port} {
  global ahb_names
  regexp {^([^\[]+)} $port -> base
  foreach {group prefix} {input in_ llr llr_ apriori apr_} {
    if {[string match $prefix* $base]} { return $group }
  }
  if {$base in $ahb_names} { return ahb }
  return ""
}
proc keep_worst {variable key slack} {
  upvar $variable table
  if {![dict exists $table $key] || $slack < [dict get $table $key]} {
    dict set table $key $slack
  }
}
set flat_file $::env(SIGNOFF_TIMING)/func/$signoff_corner/sta.tsv
if {[catch {open $flat_file} stream]} {
  puts "views flat: FAIL, $stream"
  exit 1
}
set flat {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role at_port slack end start
  if {$at_port} {
    set group [group_of $end]
    set key "$group output [lindex $role end]"
  } else {
    set group [group_of $start]
    set key "$group input $role"
  }
  if {$group ne "" && $role in {setup hold {output setup} {output hold}}} {
    keep_worst flat $key [expr {1000 * $slack}]
  }
}
close $stream
if {![dict size $flat]} {
  puts "views flat: FAIL, no port slacks in $flat_file"
  exit 1
}

# the parent's port slacks
set parent {}
set input_hold {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set group [group_of $name]
  if {[get_property $port direction] eq "input"} {
    set pin [get_pins $mdet/$name]
    set hold [get_property $pin slack_min]
    if {$hold ne "INF" && $hold < 1e20} {
      keep_worst input_hold worst $hold
      if {$hold < 0} { dict lappend input_hold negative $name }
    }
    if {$group eq ""} continue
    keep_worst parent "$group input setup" [get_property $pin slack_max]
    keep_worst parent "$group input hold" $hold
  } elseif {$group ne ""} {
    keep_worst parent "$group output setup" [get_property $port slack_max]
    keep_worst parent "$group output hold" [get_property $port slack_min]
  }
}

puts "views slack $corner: group check, parent (ps), flat sign-off (ps), difference"
foreach group {input llr apriori ahb} {
  foreach check {{input setup} {input hold} {output setup} {output hold}} {
    set key "$group $check"
    if {![dict exists $parent $key] && ![dict exists $flat $key]} continue
    if {![dict exists $parent $key] || ![dict exists $flat $key]} {
      result "slack $corner $key" 0 "found in only one of parent and flat timing"
      continue
    }
    set difference [expr {[dict get $parent $key] - [dict get $flat $key]}]
    result "slack $corner $key" [expr {abs($difference) <= $tolerance}] \
      [format "%.1f against %.1f, %+.1f" [dict get $parent $key] [dict get $flat $key] $difference]
  }
}
if {$corner eq "fast"} {
  result "hold $corner inputs" [expr {[dict exists $input_hold worst] && ![dict exists $input_hold negative]}] \
    [format "worst %.1f ps%s" [dict get $input_hold worst] \
      [expr {[dict exists $input_hold negative] ? ", negative at [join [lrange [dict get $input_hold negative] 0 9] {, }]" : ""}]]
}

puts "views check [expr {$faults ? "FAIL" : "PASS"}]"
exit [expr {$faults ? 1 : 0}]
