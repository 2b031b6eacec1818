# latest clock arrival from the partition's own clk_core pin at one corner, directly and through the
# divider, on the routed database and its parasitics

set corner $::env(PARTITION_CORNER)
set direct_limit 350.0
set divided_limit 420.0

foreach lef $::env(PARTITION_LEFS) { read_lef $lef }
foreach lib $::env(PARTITION_LIBS_$corner) { read_liberty $lib }
read_db $::env(PARTITION_DB)
read_spef [dict get $::env(PARTITION_SPEF) $corner]

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

# a net with a load and no parasitics would time as an ideal wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "partition: [llength $missing] nets with loads have no parasitics, such as [lrange $missing 0 4]"
}

# divider flops, which are roots of the divided trees and not sinks
set roots {}
foreach mux [get_cells -hierarchical *u_mux_d*u_cell] {
  foreach flop [get_fanin -to [get_pins -of_objects $mux -filter "direction == output"] -startpoints_only -only_cells] {
    if {[get_property $flop is_sequential]} { lappend roots [get_full_name $flop] }
  }
}
if {[llength $roots] == 0} {
  error "partition: no divider flop found behind the clock muxes"
}

# arrivals by tree: middle of early and late, late, register
# registers of the divided clocks are also registers of CLK_CORE to all_registers, so each goes by the
# clock that reaches its pin
set arrivals {direct {} divided {}}
foreach pin [all_registers -clock [get_clocks {CLK_CORE CLK_D2 CLK_D4}] -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell in $roots} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} { error "partition: $cell is reached by clocks {$clocks}" }
  set tree [expr {$clocks eq "CLK_CORE" ? "direct" : "divided"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { error "partition: $cell has no clock arrival" }
  dict lappend arrivals $tree [list [expr {($early + $late) / 2}] $late $cell]
}

set out [open $::env(PARTITION_REPORT) a]
puts $out [format "%-2s %-8s %6s %8s %8s %8s %8s %6s  %s" $corner tree sinks min mean max latest limit register]
set faults {}
foreach tree {direct divided} {
  set values [dict get $arrivals $tree]
  if {[llength $values] == 0} { error "partition: no $tree clock sinks" }
  set middles [lsort -real [lmap value $values {lindex $value 0}]]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set lates [lsort -real -decreasing -index 1 $values]
  lassign [lindex $lates 0] -> latest register
  set limit [expr {$tree eq "divided" ? $divided_limit : $direct_limit}]
  puts $out [format "%-2s %-8s %6d %8.1f %8.1f %8.1f %8.1f %6.0f  %s" $corner $tree [llength $values] \
    [lindex $middles 0] $mean [lindex $middles end] $latest $limit $register]
  set over 0
  foreach value $lates {
    if {[lindex $value 1] <= $limit} break
    incr over
  }
  if {$over} {
    lappend faults [format "%s insertion %.1f ps over %.0f ps at %s (%d registers over)" $tree $latest $limit $register $over]
  }
}
foreach fault $faults { puts $out "$corner fault: $fault" }
close $out
if {[llength $faults]} {
  error "partition: $corner [join $faults {; }]"
}
