# functional ECO: the plan's cones enter the routed level, the gates they replace are swept, and
# only the new cells are placed

foreach lef $::env(OFA_LEFS) { read_lef $lef }
read_db $::env(OFA_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the database escapes brackets inside a name, the netlists do not
proc plain {name} { string map {\\[ [ \\] ]} $name }
foreach inst [$block getInsts] { set ::insts([plain [$inst getName]]) $inst }
foreach net [$block getNets] { set ::nets([plain [$net getName]]) $net }

set touched_nets {}
proc touch {net} {
  if {$net ne "NULL"} { lappend ::touched_nets [$net getName] }
}
proc resolve {kind name} {
  if {$kind eq "new"} { return $::created_nets($name) }
  if {![info exists ::nets($name)]} { error "eco: net $name of the plan is not in the database" }
  return $::nets($name)
}

# a gate that drives nothing
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  return 1
}
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} { return 0 }
  if {[string match TAPCELL* [$inst getName]] || [string match FILLER* [$master getName]]} { return 0 }
  return [drives_nothing $inst]
}

# The released layout can hold a gate that drove nothing before the change, such as a clock tree
# leaf whose flops were moved to the root. It is kept, so that the sweep takes only what the change
# leaves dead.
set idle {}
foreach inst [$block getInsts] {
  if {[sweepable $inst]} { dict set idle [$inst getName] 1 }
}
puts "eco: [dict size $idle] gates drove nothing before the change and are kept: [lsort [dict keys $idle]]"

# new cells and nets
set new_insts {}
set plan [open $::env(OFA_PLAN)]
set lines [split [read $plan] "\n"]
close $plan
foreach line $lines {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name origin
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} { error "eco: no master $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      lappend new_insts $inst
    }
    net {
      set name [lindex $words 1]
      set ::created_nets($name) [odb::dbNet_create $block $name]
    }
  }
}

# connections of the new cells, then the changed registers' data pins
set reconnected 0
foreach line $lines {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    connect {
      lassign $words - name pin kind net_name
      set net [resolve $kind $net_name]
      [[$block findInst $name] findITerm $pin] connect $net
      touch $net
    }
    register {
      lassign $words - name pin kind net_name
      if {![info exists ::insts($name)]} { error "eco: register $name is not in the database" }
      set iterm [$::insts($name) findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      set net [resolve $kind $net_name]
      $iterm connect $net
      touch $net
      incr reconnected
    }
  }
}
puts "eco: [llength $new_insts] cells added, $reconnected pins reconnected"

# gates that drive nothing any more, swept until none is left
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {[dict exists $idle [$inst getName]] || ![sweepable $inst]} continue
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] gates removed"

# each new cell starts where its connections pull it: the held cells' pins stay put and the new
# cells move to the mean of their neighbours, a few rounds over the whole cone
foreach inst $new_insts { set position($inst) {} }
set anchors {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![info exists position($neighbour)]} {
        set box [$neighbour getBBox]
        lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
if {![llength $anchors]} { error "eco: the new cells join no placed cell" }
set x_sum 0
set y_sum 0
foreach anchor $anchors {
  set x_sum [expr {$x_sum + [lindex $anchor 0]}]
  set y_sum [expr {$y_sum + [lindex $anchor 1]}]
}
set start [list [expr {$x_sum / [llength $anchors]}] [expr {$y_sum / [llength $anchors]}]]
foreach inst $new_insts { set position($inst) $start }
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[info exists position($neighbour)]} {
          lassign $position($neighbour) x y
        } else {
          set box [$neighbour getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} { set position($inst) [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]] }
  }
}
foreach inst $new_insts {
  lassign $position($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# the fillers make room, every other cell is held while the new ones are legalized
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# an added register takes the clock net of the nearest released register on its clock
set added_registers {}
foreach line $lines {
  set words [split $line " "]
  if {[lindex $words 0] ne "clock"} continue
  set inst [$block findInst [lindex $words 1]]
  lassign [$inst getLocation] x y
  set nearest ""
  set best 0
  foreach name [lrange $words 3 end] {
    lassign [$::insts($name) getLocation] sibling_x sibling_y
    set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  set net [[$::insts($nearest) findITerm CLK] getNet]
  [$inst findITerm [lindex $words 2]] connect $net
  touch $net
  lappend added_registers [$inst getName]
  puts [format "eco: %s clocked from %s, %.2f um away" [$inst getName] [$net getName] [expr {$best / double($micron)}]]
}

set displacement 0.0
set worst 0.0
foreach inst $new_insts {
  lassign $position($inst) x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($micron)}]
  set displacement [expr {$displacement + $distance}]
  if {$distance > $worst} { set worst $distance }
}
if {[llength $new_insts]} {
  puts [format "eco: legalization moved the new cells by %.2f um on average, %.2f um at most" \
    [expr {$displacement / [llength $new_insts]}] $worst]
}

# the touched nets, for the router
set out [open $::env(OFA_TOUCHED) w]
foreach name [lsort -unique $touched_nets] {
  if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out
set out [open $::env(OFA_REMOVED) w]
foreach entry $removed { puts $out $entry }
close $out
set out [open $::env(OFA_ADDED_REGISTERS) w]
foreach name $added_registers { puts $out $name }
close $out

write_db $::env(OFA_OUT)
