# functional ECO: the new cones come from synthesis without the placement's repair, so their nets are
# repaired and their paths timed on placement estimates before they are routed. The released cells
# are held: only new cells are sized, and buffers go on nets.

foreach lef $::env(OFA_LEFS) { read_lef $lef }
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(OFA_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(OFA_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(OFA_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(OFA_DONT_USE)

# released cells are held where they are and as they are
set added [split [string trim [read [open $::env(OFA_ADDED_REGISTERS)]]] "\n"]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || $name in $added} continue
  set held($name) [$inst getLocation]
  $inst setDoNotTouch 1
}

# a level whose released paths sit below the repair's margins keeps their nets as well, so that
# only the nets of the new cells take buffers
set held_nets {}
if {[info exists ::env(OFA_HOLD_RELEASED_NETS)]} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set released 1
    foreach iterm [$net getITerms] {
      if {![info exists held([[$iterm getInst] getName])]} { set released 0 }
    }
    if {$released} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "eco: [llength $held_nets] nets of released cells held"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design -verbose
repair_timing -setup -setup_margin $::env(OFA_SETUP_MARGIN) -verbose
report_worst_slack -max -digits 1

foreach net $held_nets { $net setDoNotTouch 0 }

# the new cells legalized among the held ones, which go back to their places where the repair's
# legalization shifted them
set locked {}
set restored 0
foreach inst [$block getInsts] {
  if {![info exists held([$inst getName])]} continue
  $inst setDoNotTouch 0
  if {[$inst getLocation] ne $held([$inst getName])} {
    $inst setLocation {*}$held([$inst getName])
    incr restored
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: $restored held cells put back in place"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# the nets of the new cells, for the router, with those that the patch touched
set touched [split [string trim [read [open $::env(OFA_TOUCHED)]]] "\n"]
foreach inst [$block getInsts] {
  if {[info exists held([$inst getName])]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
  }
}
set out [open $::env(OFA_TOUCHED_OUT) w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out

write_db $::env(OFA_OUT)
