# spare cells: the level's rows, macros, blockages and registers, for the plan

foreach lef $::env(OFA_LEFS) { read_lef $lef }
read_db $::env(OFA_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box {rect} {
  format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $::micron}] [expr {[$rect yMin] / $::micron}] \
    [expr {[$rect xMax] / $::micron}] [expr {[$rect yMax] / $::micron}]
}

set out [open $::env(OFA_SITES) w]
puts $out "core [box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $out "row [box [$row getBBox]]"
}
foreach blockage [$block getBlockages] {
  puts $out "blockage [box [$blockage getBBox]] [expr {[$blockage isSoft] ? "soft" : "hard"}]"
}

# registers by unit: the first level of the instance name, or the level itself
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [box [$inst getBBox]]"
    continue
  }
  if {![$master isSequential] || [string match spare_* [$inst getName]]} continue
  set name [$inst getName]
  set unit level
  if {[regexp {^(u_[A-Za-z0-9_]+)[./\\]} $name -> top_unit]} { set unit $top_unit }
  set bbox [$inst getBBox]
  puts $out [format "register %s %s %.3f %.3f %s" $name [$master getName] \
    [expr {([$bbox xMin] + [$bbox xMax]) / 2 / $micron}] [expr {([$bbox yMin] + [$bbox yMax]) / 2 / $micron}] $unit]
  incr registers
}
close $out
puts "spares: $registers registers"
