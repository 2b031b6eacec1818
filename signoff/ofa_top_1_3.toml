include = ["signoff/ofa_top.limits.toml", "signoff/ofa_top.sources.toml", "signoff/ofa_top.common.toml", "signoff/ofa_top_1_3.frozen.toml"]
design = "designs/ofa_top_1_3.json"
patience = 3

# release 1.3: the routed top of release 1.2 with its spare groups, over the partition of release 1.3,
# proved against release 1.2's synthesis, whose RTL it keeps
[files]
synth = "build/ofa_top_1_2/synth/netlist.v"
def = "build/ofa_top_1_3/final/ofa_top.def"
gds = "build/ofa_top_1_3/final/ofa_top.gds"

# Targets of the spare stage, from its plan: 56 groups of 14 spares with 4 tie cells each, the idle
# clock buffer as the one cell removed and no released cell moved or resized. The stage touches 265 nets
# (224 tie nets, 40 clock leaves and the buffer's input net). The first routing of the new pins in the
# spine and the egress band left about 680 spacing violations, which the detailed router cleared by
# rerouting about 700 neighbours. The bound is the measured figure (961 on the first layout, 994 once
# the clock nets kept their wires) rounded up

[[goal]]
figure = "cells_added"
max = 1008

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# Mutants

# The RTL is release 1.2's. The draw is held, as in release 1.2, to ofa_egress and the top's own
# wiring; every other module is the RTL of release 1.1.1, whose top configuration draws over all of them.

[[mutants.keep]]
module = "ofa_clock_divider"
reason = "unchanged since release 1.1.1, whose top sign-off draws its mutants over every module"

[[mutants.keep]]
module = "ofa_sram"
reason = "unchanged since release 1.1.1, whose top sign-off draws its mutants over every module"

[[mutants.keep]]
module = "ofa_port"
reason = "unchanged since release 1.1.1, whose top sign-off draws its mutants over every module"

[[mutants.keep]]
module = "ofa_buffer_read"
reason = "unchanged since release 1.1.1, whose top sign-off draws its mutants over every module"

[[mutants.keep]]
module = "ofa_buffer_write"
reason = "unchanged since release 1.1.1, whose top sign-off draws its mutants over every module"

[[mutants.keep]]
module = "ofa_counters"
reason = "unchanged since release 1.1.1, whose top sign-off draws its mutants over every module"

[[mutants.keep]]
module = "ofa_regs"
reason = "unchanged since release 1.1.1, whose top sign-off draws its mutants over every module"

[[mutants.keep]]
module = "ofa_ring_bridge"
reason = "unchanged since release 1.1.1, whose top sign-off draws its mutants over every module"

[[mutants.keep]]
module = "ofa_ring_node"
reason = "unchanged since release 1.1.1, whose top sign-off draws its mutants over every module"

[[mutants.keep]]
module = "ofa_sync_distribution"
reason = "unchanged since release 1.1.1, whose top sign-off draws its mutants over every module"

# Macros

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "ofa_port"
lef = "build/ofa_port_1_3/views/ofa_port.lef"
gds = "build/ofa_port_1_3/final/ofa_port.gds"
lib = { slow = "build/ofa_port_1_3/views/ofa_port_SS.lib", typical = "build/ofa_port_1_3/views/ofa_port_TT.lib", fast = "build/ofa_port_1_3/views/ofa_port_FF.lib" }
report = "build/signoff/ofa_port_1_3/report.json"

# Faults

# the layouts and views are held as built, so that the copy times them and rebuilds nothing
[[fault]]
name = "slow_clock_leaf_flat"
build = "tclsh tests/faults/slow_clock_leaf.tcl build/ofa_port_1_3/views"
command = "make BUILD=build -o build/ofa_top_1_3/final/ofa_top.odb -o build/ofa_top_1_3/final/ofa_top_SS.spef -o build/ofa_top_1_3/final/ofa_top_FF.spef -o build/ofa_port_1_3/views/ofa_port.lef -o build/ofa_port_1_3/views/ofa_port_SS.lib -o build/ofa_port_1_3/views/ofa_port_TT.lib -o build/ofa_port_1_3/views/ofa_port_FF.lib flat-clocks-1.3"
says = "ps over 80 ps"
needs = ["build/ofa_port_1_3/final/ofa_port.v", "build/ofa_port_1_3/views/ofa_port_SS.spef", "build/ofa_port_1_3/views/ofa_port_FF.spef", "build/ofa_top_1_3/final/ofa_top.v", "build/ofa_top_1_3/final/ofa_top_SS.spef", "build/ofa_top_1_3/final/ofa_top_FF.spef"]
