# clock insertion from the block pin clk_core to every register of both levels at one corner, read
# flat, and the skew over all of them and within each partition copy: a register's latency is taken
# midway between its early and late arrival, and the flops that make the divided clocks, at the root
# of those trees, are left out; the SRAMs' clock pins count as registers of the CLK_CORE tree

source $::env(OFA_ROOT)/tests/flat/read_flat.tcl

set core_limit 595.0
set divided_limit 714.0
set skew_limit 100.0

set roots {}
foreach mux [get_cells -hierarchical *u_mux_d*u_cell] {
  foreach flop [get_fanin -to [get_pins -of_objects $mux -filter "direction == output"] -startpoints_only -only_cells] {
    if {[get_property $flop is_sequential]} { lappend roots [get_full_name $flop] }
  }
}

# latency by level and by tree
set latencies {}
foreach pin [all_registers -clock [get_clocks {CLK_CORE CLK_D2 CLK_D2_P* CLK_D4_P*}] -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell in $roots} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { error "flat: $cell has no clock arrival" }
  set tree [expr {[string match CLK_D* [get_name [lindex [get_property $pin clocks] 0]]] ? "divided" : "core"}]
  set level [expr {[regexp {^(u_port[0-3])/} $cell -> partition] ? $partition : "top"}]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} { set tree sram }
  dict lappend latencies "$level $tree" [list [expr {($early + $late) / 2}] $late $cell]
}

set out [open $::env(FLAT_REPORT) a]
puts $out [format "%-2s %-8s %-8s %6s %8s %8s %8s %8s  %s" $::corner level tree sinks min mean max late_max latest]
set all {}
set faults {}
foreach key [lsort [dict keys $latencies]] {
  lassign $key level tree
  set values [lsort -real -index 0 [dict get $latencies $key]]
  set middles [lmap value $values {lindex $value 0}]
  set lates [lsort -real -index 1 $values]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set latest [lindex $lates end]
  puts $out [format "%-2s %-8s %-8s %6d %8.1f %8.1f %8.1f %8.1f  %s" $::corner $level $tree [llength $values] \
    [lindex $middles 0] $mean [lindex $middles end] [lindex $latest 1] [lindex $latest 2]]
  set limit [expr {$tree eq "divided" ? $divided_limit : $core_limit}]
  if {[lindex $latest 1] > $limit} {
    lappend faults [format "%s %s insertion %.1f ps over %.0f ps at %s" $level $tree [lindex $latest 1] $limit [lindex $latest 2]]
  }
  lappend all {*}$values
}

# skew within each partition copy, CORE and divided registers together
set partition_limit 80.0
set partitions [lsearch -all -inline -not [lsort -unique [lmap key [dict keys $latencies] {lindex $key 0}]] top]
if {[llength $partitions] != 4} {
  error "flat: registers of [llength $partitions] partitions found, not 4"
}
puts $out [format "%-2s %-8s %9s %6s %6s  %s" $::corner level registers skew limit "earliest, latest"]
foreach partition $partitions {
  set values {}
  dict for {key group} $latencies {
    if {[lindex $key 0] eq $partition} { lappend values {*}$group }
  }
  set values [lsort -real -index 0 $values]
  set earliest [lindex $values 0]
  set latest [lindex $values end]
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts $out [format "%-2s %-8s %9d %6.1f %6.0f  %s (%.1f), %s (%.1f)" $::corner $partition [llength $values] \
    $spread $partition_limit [lindex $earliest 2] [lindex $earliest 0] [lindex $latest 2] [lindex $latest 0]]
  if {$spread > $partition_limit} {
    lappend faults [format "%s skew %.1f ps over %.0f ps from %s to %s" $partition $spread $partition_limit \
      [lindex $earliest 2] [lindex $latest 2]]
  }
}

set all [lsort -real -index 0 $all]
set skew [expr {[lindex $all end 0] - [lindex $all 0 0]}]
puts $out [format "%-2s skew over every CLK_CORE, CLK_D2 and CLK_D4 register of both levels: %.1f ps (%s to %s)" \
  $::corner $skew [lindex $all 0 2] [lindex $all end 2]]
if {$skew > $skew_limit} {
  lappend faults [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
foreach fault $faults { puts $out "$::corner fault: $fault" }
close $out
if {[llength $faults]} {
  error "flat: [join $faults {; }]"
}
