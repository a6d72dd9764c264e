set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# each plain flip-flop becomes the scan flip-flop of its size and threshold,
# under its own name, with the shift enable connected and the shift input open
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
  set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  $inst rename "$name.plain"
  set scan [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    [$scan findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flip-flops replaced"
