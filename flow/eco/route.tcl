# functional ECO: incremental route of the nets that the cones touched

foreach lef $::env(OFA_LEFS) { read_lef $lef }
read_db $::env(OFA_DB)
set block [ord::get_db_block]

# the touched nets lose their old wires, so that the router connects their new pins. With
# OFA_KEEP_CLOCK_WIRES a clock net keeps its wires and the router only adds or takes off a sink's branch:
# a clock leaf routed again from scratch moved its other sinks' arrival by up to 6.5 ps
set touched [split [string trim [read [open $::env(OFA_TOUCHED)]]] "\n"]
set keep_clocks [expr {[info exists ::env(OFA_KEEP_CLOCK_WIRES)] && $::env(OFA_KEEP_CLOCK_WIRES)}]
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: touched net $name is not in the database" }
  if {$keep_clocks && [$net getSigType] eq "CLOCK"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $touched] touched nets, $destroyed of them had wires"

# the partition's layers, as in its flow
set_global_routing_layer_adjustment $::env(OFA_MIN_LAYER)-$::env(OFA_MAX_LAYER) 0.25
set_routing_layers -clock $::env(OFA_MIN_CLOCK_LAYER)-$::env(OFA_MAX_LAYER)
set_routing_layers -signal $::env(OFA_MIN_LAYER)-$::env(OFA_MAX_LAYER)

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(OFA_REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(OFA_MIN_LAYER) \
  -top_routing_layer $::env(OFA_MAX_LAYER) -verbose 1
check_antennas

write_db $::env(OFA_OUT)
