include = ["signoff/ofa_port.limits.toml", "signoff/ofa_port.sources.toml", "signoff/ofa_port.common.toml", "signoff/ofa_port_1_3.frozen.toml"]
design = "designs/ofa_port_1_3.json"

# release 1.3: the routed partition of release 1.1.1 with its spare groups, proved against release
# 1.1.1's synthesis, whose RTL it keeps
[files]
synth = "build/ofa_port_eco/synth/netlist.v"
def = "build/ofa_port_1_3/final/ofa_port.def"
gds = "build/ofa_port_1_3/final/ofa_port.gds"

# Targets of the spare stage, from its plan: 37 groups of 13 spares with 4 tie cells each, no released
# cell moved, resized or removed, and the 148 tie nets and the 37 clock leaves that the spare flops may
# join, with as many again for neighbours that the router rewires

[[goal]]
figure = "cells_added"
max = 629

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 370
