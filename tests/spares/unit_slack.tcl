# worst slack at the level's corner of paths that end at each unit's registers: their D pins, and
# the enable of a clock gate

source $::env(OFA_ROOT)/flow/read_layout.tcl
set block [ord::get_db_block]

set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match spare_* [$inst getName]]} continue
  set unit level
  regexp {^(u_[A-Za-z0-9_]+)[./\\]} [$inst getName] -> unit
  set pin D
  if {[string match ICG* [$master getName]]} {
    set pin ENA
    set unit clock_gates
  }
  dict lappend units $unit [list [$inst getName] $pin]
}
set out [open $::env(SLACK_REPORT) a]
foreach unit [lsort [dict keys $units]] {
  set pins {}
  foreach entry [dict get $units $unit] {
    lassign $entry name data_pin
    set pin [get_pins -quiet "[string map {\\ \\\\} $name]/$data_pin"]
    if {[llength $pin]} { lappend pins $pin }
  }
  if {![llength $pins]} continue
  set path [lindex [find_timing_paths -to $pins -path_delay $::env(SLACK_DELAY)] 0]
  set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  puts $out [format "%s %s %-24s %5d registers  worst %s slack %s ps" $::env(OFA_CORNERS) $::env(SLACK_DELAY) $unit \
    [llength [dict get $units $unit]] $::env(SLACK_DELAY) $slack]
}
close $out
