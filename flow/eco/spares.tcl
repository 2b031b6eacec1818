# spare groups enter the routed level in free sites, inputs tied, and only the new cells are legalized

foreach lef $::env(OFA_LEFS) { read_lef $lef }
read_db $::env(OFA_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
proc dbu {um} { expr {round($um * $::micron)} }

set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { lappend ::touched [$net getName] }
}

# idle cells that the release takes out: each must drive nothing
set removed {}
foreach name $::env(OFA_REMOVE) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spares: $name is not in the database" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      error "spares: $name drives [$net getName]"
    }
    touch $net
  }
  lappend removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# released places, to show that legalization moved none of them
foreach inst [$block getInsts] {
  set released([$inst getName]) [$inst getLocation]
}

# leaf nets of the clock that spare flops join, with the flops on them. A clock gate's leaf is not
# taken: it lies ahead of the gate's own branch, and a flop on it would be clocked early.
set leaves {}
foreach net [$block getNets] {
  if {![string match $::env(OFA_CLOCK_LEAVES) [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}
if {![llength $leaves]} { error "spares: no register on a net matching $::env(OFA_CLOCK_LEAVES)" }
proc nearest_leaf {x y} {
  set best ""
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set tie [$db findMaster $::env(OFA_TIE_CELL)]
set tie_output [lindex [lmap mterm [$tie getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]} }] 0]
set fanout $::env(OFA_TIE_FANOUT)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the groups, each cell at its group's point until legalization spreads them
set new_insts {}
set spares {}
set keepouts {}
set plan [open $::env(OFA_PLAN)]
foreach line [split [read $plan] "\n"] {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    keepout {
      lappend keepouts [lrange $words 1 4]
      continue
    }
    group {}
    default { continue }
  }
  lassign $words - group unit x y
  set x [expr {[dbu $x] / $site_width * $site_width}]
  set y [expr {[dbu $y] / $row_height * $row_height}]
  set clock_net [nearest_leaf $x $y]
  set pins {}
  set index 0
  foreach master_name $::env(OFA_GROUP_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} type
    set inst [odb::dbInst_create $block $master [format "spare_g%s_%02d_%s" $group $index $type]]
    incr index
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set target($inst) [list $x $y]
    lappend new_insts $inst
    lappend spares [list $inst $group $unit]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[$master isSequential] && [$mterm getSigType] eq "CLOCK" && ![string match ICG* $master_name]} {
        $iterm connect $clock_net
        touch $clock_net
      } else {
        lappend pins $iterm
      }
    }
  }
  # each tie cell drives at most its fanout of the group's inputs
  for {set first 0; set count 0} {$first < [llength $pins]} {incr first $fanout; incr count} {
    set name [format "spare_g%s_tie%d" $group $count]
    set inst [odb::dbInst_create $block $tie $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set target($inst) [list $x $y]
    lappend new_insts $inst
    lappend spares [list $inst $group $unit]
    set net [odb::dbNet_create $block [format "spare_g%s_low%d" $group $count]]
    [$inst findITerm $tie_output] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] { $iterm connect $net }
    touch $net
  }
}
close $plan
puts "spares: [llength $new_insts] cells added, [llength $removed] removed"

# fillers make room; every released cell is held, and the keep-outs are blocked while the new cells
# are legalized
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set blockages {}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  lappend blockages [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
detailed_placement
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists released($name)] && [$inst getLocation] ne $released($name)} { incr moved }
}
if {$moved} { error "spares: legalization moved $moved released cells" }

set displacement 0.0
set worst 0.0
foreach inst $new_insts {
  lassign $target($inst) x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($micron)}]
  set displacement [expr {$displacement + $distance}]
  if {$distance > $worst} { set worst $distance }
}
puts [format "spares: legalization moved the new cells %.2f um from their group's point on average, %.2f um at most" \
  [expr {$displacement / [llength $new_insts]}] $worst]

# lists for the router, the sign-off tables and the hand-off
set out [open $::env(OFA_TOUCHED) w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out
set out [open $::env(OFA_REMOVED) w]
foreach entry $removed { puts $out $entry }
close $out
set out [open $::env(OFA_SPARES) w]
foreach entry $spares {
  lassign $entry inst group unit
  set box [$inst getBBox]
  puts $out [format "%s %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $group $unit \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}
close $out

write_db $::env(OFA_OUT)
