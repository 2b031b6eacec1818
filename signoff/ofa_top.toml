include = ["signoff/ofa_top.limits.toml", "signoff/ofa_top.sources.toml", "signoff/ofa_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/ofa_top/synth/netlist.v"
def = "build/ofa_top/final/ofa_top.def"
gds = "build/ofa_top/final/ofa_top.gds"

# Macros

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "ofa_port"
lef = "build/ofa_port/views/ofa_port.lef"
gds = "build/ofa_port/final/ofa_port.gds"
lib = { slow = "build/ofa_port/views/ofa_port_SS.lib", typical = "build/ofa_port/views/ofa_port_TT.lib", fast = "build/ofa_port/views/ofa_port_FF.lib" }

# Faults

# the layouts are held as built, so that the copy times them and rebuilds nothing
[[fault]]
name = "slow_clock_leaf_flat"
build = "tclsh tests/faults/slow_clock_leaf.tcl"
command = "make BUILD=build -o build/ofa_top/final/ofa_top.odb -o build/ofa_top/final/ofa_top_SS.spef -o build/ofa_top/final/ofa_top_FF.spef -o build/ofa_port/final/ofa_port.odb flat-clocks"
says = "ps over 80 ps"
needs = ["build/ofa_port/final/ofa_port.v", "build/ofa_port/views/ofa_port_SS.spef", "build/ofa_port/views/ofa_port_FF.spef", "build/ofa_top/final/ofa_top.v", "build/ofa_top/final/ofa_top_SS.spef", "build/ofa_top/final/ofa_top_FF.spef"]
