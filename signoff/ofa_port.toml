include = ["signoff/ofa_port.limits.toml", "signoff/ofa_port.sources.toml", "signoff/ofa_port.common.toml"]
design = "designs/ofa_port.json"

[files]
synth = "build/ofa_port/synth/netlist.v"
def = "build/ofa_port/final/ofa_port.def"
gds = "build/ofa_port/final/ofa_port.gds"

# Faults

[[fault]]
name = "slow_clock_leaf_partition"
build = "tclsh tests/faults/slow_clock_leaf.tcl"
command = "make partition-clocks"
says = "ps over 350 ps"
needs = ["build/ofa_port/final/ofa_port.odb", "build/ofa_port/views/ofa_port_SS.spef", "build/ofa_port/views/ofa_port_FF.spef"]
