# stuck-at fault sites of a routed partition that scan test can't reach, by structure: a pin whose net
# no scan flop or output port observes without passing a flop off the chains, or whose net no scan flop
# or input port controls. Flops off the chains count as neither observed nor controlled, and idle spares,
# tie cells and the clock nets are left out of the count. The result is a lower bound of what scan test
# loses: a path that exists but can't be sensitized is counted as reached
#
# SCAN_LOSS_LEFS    the technology and cell LEFs
# SCAN_LOSS_DB      the routed database
# SCAN_LOSS_LIST    file written with one line per cell that has a lost pin: class, instance, master, pins
# SCAN_LOSS_ALLOWED optional file of instances that may lose pins (one a line, # for comments); the run
#                   fails if a cell outside it loses a pin
# SCAN_LOSS_OFF     optional list of scan flops to take off the chains, for the check's proof

foreach lef $::env(SCAN_LOSS_LEFS) { read_lef $lef }
read_db $::env(SCAN_LOSS_DB)
set block [ord::get_db_block]

proc is_tie {inst} { string match TIE* [[$inst getMaster] getName] }
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc tied {net} {
  if {$net eq "NULL"} { return 1 }
  set driver [driver_inst $net]
  expr {$driver ne "" && [is_tie $driver]}
}
proc clock_net {net} { expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"} }

set taken_off {}
if {[info exists ::env(SCAN_LOSS_OFF)]} { set taken_off $::env(SCAN_LOSS_OFF) }

# classes of the logic cells, found by their pins
set scan_flops {}
set off_flops {}
set idle_spares 0
set ties 0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_tie $inst]} { incr ties; continue }
  if {![$master isCore] || [$master isFiller] || [$master getType] ne "CORE"} { continue }
  set inputs {}
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[[$iterm getMTerm] getName] eq "CLK"} { set clocked 1 }
  }
  set all_tied 1
  foreach iterm $inputs {
    if {[[$iterm getMTerm] getName] eq "CLK"} { continue }
    if {![tied [$iterm getNet]]} { set all_tied 0 }
  }
  if {[string match spare_* [$inst getName]] && $all_tied} { incr idle_spares; continue }
  lappend logic $inst
  if {$clocked} {
    set se [$inst findITerm SE]
    if {$se ne "NULL" && ![tied [$se getNet]] && [lsearch -exact $taken_off [$inst getName]] < 0} {
      lappend scan_flops $inst
      set scan([$inst getName]) 1
    } else {
      lappend off_flops $inst
    }
  }
}

# observability, backwards from the scan flops' D, SI and SE and the output ports through the logic
set queue {}
proc observe {net} {
  if {$net eq "NULL" || [info exists ::observed([$net getName])]} { return }
  set ::observed([$net getName]) 1
  lappend ::queue $net
}
foreach inst $scan_flops {
  foreach pin {D SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { observe [$iterm getNet] }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} { observe [$bterm getNet] }
}
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set driver [driver_inst $net]
  if {$driver eq "" || [is_tie $driver]} { continue }
  set clocked 0
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { set clocked 1 }
  }
  if {$clocked} { continue }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { observe [$iterm getNet] }
  }
}

# controllability, forwards from the scan flops' outputs and the input ports through the logic
set queue {}
proc control {net} {
  if {$net eq "NULL" || [info exists ::controlled([$net getName])]} { return }
  set ::controlled([$net getName]) 1
  lappend ::queue $net
}
foreach inst $scan_flops {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { control [$iterm getNet] }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT"} { control [$bterm getNet] }
}
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    set clocked 0
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] eq "CLK"} { set clocked 1 }
    }
    if {$clocked} { continue }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { control [$pin getNet] }
    }
  }
}

# each pin of the logic, two faults a pin; the clock nets are left out
set pins 0
set lost 0
set lost_cells 0
set outside 0
set allowed_given [info exists ::env(SCAN_LOSS_ALLOWED)]
if {$allowed_given} {
  set file [open $::env(SCAN_LOSS_ALLOWED)]
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} { continue }
    set allowed($name) 1
  }
  close $file
}
set list [open $::env(SCAN_LOSS_LIST) w]
puts $list "# written by tests/scan/scan_loss.tcl from [file tail $::env(SCAN_LOSS_DB)]; do not edit"
puts $list "# class instance master lost pins (off: a flop off the chains; unobserved, uncontrolled: a pin's net)"
foreach inst $logic {
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  set off [expr {$clock_pin ne "NULL" && ![info exists scan($name)]}]
  set cell_lost {}
  set class ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [clock_net $net]} { continue }
    incr pins
    set key [$net getName]
    set pin [[$iterm getMTerm] getName]
    if {$off} {
      lappend cell_lost $pin
      set class off
    } elseif {![info exists observed($key)]} {
      lappend cell_lost $pin
      if {$class eq ""} { set class unobserved }
    } elseif {![info exists controlled($key)] && ![tied $net]} {
      lappend cell_lost $pin
      if {$class eq ""} { set class uncontrolled }
    } elseif {[tied $net]} {
      lappend cell_lost $pin
      if {$class eq ""} { set class tied }
    }
  }
  if {[llength $cell_lost] == 0} { continue }
  incr lost [llength $cell_lost]
  incr lost_cells
  puts $list "$class $name [[$inst getMaster] getName] [join $cell_lost ,]"
  if {$allowed_given && ![info exists allowed($name)]} {
    puts "scan_loss: FAIL $name loses [join $cell_lost ,] and is not in the change"
    incr outside
  }
}
close $list

puts [format "scan_loss: %d logic cells, %d scan flops, %d flops off the chains, %d idle spares and %d tie cells left out" \
  [llength $logic] [llength $scan_flops] [llength $off_flops] $idle_spares $ties]
puts [format "scan_loss: %d of %d stuck-at faults lost (%.3f%%) on %d pins of %d cells" \
  [expr {2 * $lost}] [expr {2 * $pins}] [expr {100.0 * $lost / $pins}] $lost $lost_cells]
if {$allowed_given} {
  if {$outside > 0} {
    puts "scan_loss: FAIL $outside cells outside the change lose faults"
    exit 1
  }
  puts "scan_loss: every cell that loses faults is in the change"
}
