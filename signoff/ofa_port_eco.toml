include = ["signoff/ofa_port.limits.toml", "signoff/ofa_port.sources.toml", "signoff/ofa_port.common.toml", "signoff/ofa_port_eco.frozen.toml"]
design = "designs/ofa_port_eco.json"

# release 1.1: the released routed partition with the functional ECO's cones, proved against the
# synthesis of the changed RTL
[files]
synth = "build/ofa_port_eco/synth/netlist.v"
def = "build/ofa_port_eco/final/ofa_port.def"
gds = "build/ofa_port_eco/final/ofa_port.gds"

# Targets of the ECO, from its plan and its stages before routing: the plan's 1,372 cone cells and
# 4 registers with the repair stage's 181 buffers, bounded at 1,600 added; the 1,241 gates that the
# patch sweeps; no released cell moved or resized; and the 2,268 nets that the patch and the repair
# touch, with as many again for neighbours that the router rewires

[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_removed"
max = 1241

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4536
