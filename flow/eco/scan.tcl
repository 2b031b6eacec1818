# functional ECO: the registers that the ECO adds become scan flops on the released chains

foreach lef $::env(OFA_LEFS) { read_lef $lef }
foreach lib $::env(OFA_LIBS_SS) { read_liberty $lib }
read_db $::env(OFA_DB)
read_sdc $::env(OFA_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the scan flop that feeds a pin through the buffers and inverter pairs of its hop, or none at the
# chain's scan_in port
proc scan_feed {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set inst [[output_of_net $net] getInst]
    if {[$inst findITerm SI] ne "NULL"} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set touched {}
proc touch {net} { lappend ::touched [$net getName] }

# clock of each added register, as scan_stitch.tcl splits the chains
set added [split [string trim [read [open $::env(OFA_ADDED_REGISTERS)]]] "\n"]
set ring_flops {}
if {[llength [get_clocks -quiet CLK_RING]]} {
  foreach cell [all_registers -clock [get_clocks CLK_RING] -cells] {
    dict set ring_flops [get_full_name $cell] 1
  }
}

# the SDFH of the same drive and threshold voltage, in the plain flop's place
set flops {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco scan: added register $name is not in the database" }
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
    error "eco scan: added register $name is a $master, which has no scan twin"
  }
  set domain [expr {[dict exists $ring_flops [string map {\\ {}} $name]] ? "RING" : "CORE"}]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  lappend flops [list $scan $domain]
  puts "eco: $name swapped from $master to SDFH$suffix"
}

# the released chains, each flop with the pin that takes its scan data: the next flop's SI, or the
# input of the scan_out buffer, behind the hold buffers of the hop
set chains {}
foreach {domain ports} $::env(OFA_SCAN_CHAINS) {
  foreach index $ports {
    set sink [[[output_of_net [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst] findITerm A]
    set members {}
    while {[set flop [scan_feed $sink]] ne ""} {
      set members [linsert $members 0 [list $flop $sink]]
      set sink [$flop findITerm SI]
    }
    dict set chains $index [list $domain $members]
    puts "eco: chain scan_in\[$index\] has [llength $members] flops"
  }
}

# Each new flop goes into the shorter of the two chains of its clock that pass nearest, after that
# chain's nearest flop, so that the chains stay within a flop or two of each other. It takes the
# hop's end as its SI and drives the hop's old sink from QN, as every released flop does, so the
# chain stays a plain shift with one more inversion.
set stitched {}
foreach entry $flops {
  lassign $entry flop domain
  lassign [centre $flop] x y
  set candidates {}
  dict for {index chain} $chains {
    lassign $chain chain_domain members
    if {$chain_domain ne $domain} continue
    set least Inf
    set nearest -1
    for {set at 0} {$at < [llength $members]} {incr at} {
      lassign [centre [lindex $members $at 0]] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$distance < $least} {
        set least $distance
        set nearest $at
      }
    }
    if {$nearest >= 0} { lappend candidates [list $index $least $nearest [llength $members]] }
  }
  if {![llength $candidates]} { error "eco scan: no $domain chain for [$flop getName]" }
  set candidates [lrange [lsort -real -index 1 $candidates] 0 1]
  lassign [lindex [lsort -integer -index 3 $candidates] 0] index distance at

  lassign [dict get $chains $index] chain_domain members
  lassign [lindex $members $at] before sink
  set after [$sink getInst]
  set net [$sink getNet]
  $sink disconnect
  [$flop findITerm SI] connect $net
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $output
  }
  $sink connect $output
  set enable [[$before findITerm SE] getNet]
  if {$enable eq "NULL"} { error "eco scan: [$before getName] has no scan enable" }
  [$flop findITerm SE] connect $enable
  foreach touched_net [list $net $output $enable] { touch $touched_net }

  set members [lreplace $members $at $at [list $before [$flop findITerm SI]] [list $flop $sink]]
  dict set chains $index [list $chain_domain $members]
  lappend stitched [list [$flop getName] $index [$before getName] [$after getName]]
  puts [format "eco: %s into chain scan_in\[%d\] after %s, ahead of %s, %.2f um away; %d flops" \
    [$flop getName] $index [$before getName] [$after getName] [expr {$distance / $micron}] [llength $members]]
}

# the wider scan flops legalized with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -index 0 $flops $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set before_legal {}
foreach entry $flops { lappend before_legal [[lindex $entry 0] getLocation] }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
foreach entry $flops location $before_legal {
  lassign [lindex $entry 0] flop
  lassign [$flop getLocation] x y
  puts [format "eco: %s legalized %.2f um from the plain flop's place" [$flop getName] \
    [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($micron)}]]
}

# the touched nets, with those of the patch, and the rewired hops for the frozen table
set previous [split [string trim [read [open $::env(OFA_TOUCHED)]]] "\n"]
set out [open $::env(OFA_TOUCHED_OUT) w]
foreach name [lsort -unique [concat $previous $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out
set out [open $::env(OFA_STITCHED) w]
foreach entry $stitched { puts $out [join $entry " "] }
close $out

write_db $::env(OFA_OUT)
