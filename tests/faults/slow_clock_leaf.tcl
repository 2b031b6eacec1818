# deliberate test bug: one leaf net of the partition's CLK_CORE tree gets 20 kohm more in the wire from
# its buffer, as from a failed via, in the partition's parasitics at SS and FF; the registers on that
# leaf then see their clock 250 to 300 ps late, in the partition and in each of its copies read flat

set net clknet_leaf_2_clk_core
set added 20000.0
set views [expr {$argc ? [lindex $argv 0] : "build/ofa_port/views"}]

foreach corner {SS FF} {
  set path $views/ofa_port_$corner.spef
  set in [open $path]
  set out [open $path.new w]
  set index ""
  set section ""
  set driver ""
  set changed 0
  while {[gets $in line] >= 0} {
    if {$index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> key name] && $name eq $net} {
      set index $key
    } elseif {[string match {\*D_NET *} $line]} {
      set section [expr {[lindex $line 1] eq $index ? "conn" : ""}]
    } elseif {$section ne "" && [string match {\*RES*} $line]} {
      set section res
    } elseif {$section eq "conn" && [regexp {^\*I (\S+) O } $line -> pin]} {
      set driver $pin
    } elseif {$section eq "res" && !$changed && [llength $line] == 4 && $driver in [lrange $line 1 2]} {
      lassign $line number from to ohms
      set line "$number $from $to [expr {$ohms + $added}]"
      set changed 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$changed} {
    file delete $path.new
    error "no wire from the driver of $net found in $path"
  }
  file rename -force $path.new $path
  puts "$path: $net, wire from $driver raised by $added ohm"
}

# the flat clock report is made again, since its rule does not list the partition's parasitics
file delete build/flat/clocks.txt
