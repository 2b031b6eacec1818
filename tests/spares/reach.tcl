# cost at SS of a detour through one spare: the register drives a wire of d um to the spare, and the
# spare drives d um back to the register's old load; wires are the platform's average signal layer

foreach lib $::env(REACH_LIBS) { read_liberty $lib }
set cells $::env(REACH_CELLS)
set lengths $::env(REACH_LENGTHS)
set ohm_per_um 32.3
set ff_per_um 0.173

# one register, one spare of each type, one capturing register
set netlist [open $::env(REACH_NETLIST) w]
puts $netlist "module reach(input clk, input d);"
puts $netlist "  wire q;"
set index 0
foreach cell $cells {
  puts $netlist "  wire out$index;"
  incr index
}
puts $netlist "  SDFHx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .SI(1'b0), .SE(1'b0), .QN(q));"
puts $netlist "  SDFHx1_ASAP7_75t_R direct (.CLK(clk), .D(q), .SI(1'b0), .SE(1'b0));"
set index 0
foreach cell $cells {
  set master [lindex [get_lib_cells */$cell] 0]
  set inputs {}
  set output ""
  foreach port [get_lib_pins -of_objects $master] {
    set direction [get_property $port direction]
    set name [get_property $port name]
    if {$direction eq "input"} { lappend inputs $name } elseif {$direction eq "output"} { set output $name }
  }
  # side inputs at the values that let the first input through
  set pins [list ".[lindex $inputs 0](q)"]
  foreach name [lrange $inputs 1 end] {
    set value 0
    if {[regexp {^(NAND|AND)} $cell] || ($name eq "A2" && [regexp {^(AO|AOI)} $cell]) || ($name eq "B" && [regexp {^OAI} $cell])} {
      set value 1
    }
    lappend pins ".$name\(1'b$value)"
  }
  lappend pins ".$output\(out$index)"
  puts $netlist "  $cell spare$index ([join $pins {, }]);"
  puts $netlist "  SDFHx1_ASAP7_75t_R capture$index (.CLK(clk), .D(out$index), .SI(1'b0), .SE(1'b0));"
  incr index
}
puts $netlist "endmodule"
close $netlist

read_verilog $::env(REACH_NETLIST)
link_design reach
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 20 [get_ports {clk d}]

puts [format "%-22s %6s %10s %10s %10s" cell d_um spare_ps wires_ps detour_ps]
foreach d $lengths {
  set wire_ff [expr {$ff_per_um * $d}]
  set wire_ps [expr {2 * (0.5 * $ohm_per_um * $ff_per_um * $d * $d + $ohm_per_um * $d * 0.6) / 1000.0}]
  set index 0
  foreach cell $cells {
    set_load $wire_ff [get_nets q]
    set_load $wire_ff [get_nets out$index]
    set through [get_property [lindex [find_timing_paths -to capture$index/D -path_delay max] 0] slack]
    set_load 0 [get_nets q]
    set_load 0 [get_nets out$index]
    set straight [get_property [lindex [find_timing_paths -to direct/D -path_delay max] 0] slack]
    set spare_ps [expr {$straight - $through}]
    puts [format "%-22s %6.0f %10.1f %10.1f %10.1f" $cell $d $spare_ps $wire_ps [expr {$spare_ps + $wire_ps}]]
    incr index
  }
}
