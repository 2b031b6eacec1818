include = ["signoff/ofa_top.limits.toml", "signoff/ofa_top.sources.toml", "signoff/ofa_top.common.toml"]
design = "designs/ofa_top_eco.json"
patience = 3

# the ECO release: the released top, unchanged, over the partition of the functional ECO; the layout is
# the copy of the released DEF from which the ECO's GDS is streamed
[files]
synth = "build/ofa_top/synth/netlist.v"
def = "build/ofa_top_eco/orfs/results/asap7/ofa_top/base/6_final.def"
gds = "build/ofa_top_eco/final/ofa_top.gds"

# No [frozen] table: the ECO writes no layout of the top, whose DEF is the released one, so the top has
# no start and final layout to compare. make check-top-unchanged holds the DEF to release 1.0.1's byte
# for byte and the GDS in every cell but the partition.

# Macros

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "ofa_port"
lef = "build/ofa_port_eco/views/ofa_port.lef"
gds = "build/ofa_port_eco/final/ofa_port.gds"
lib = { slow = "build/ofa_port_eco/views/ofa_port_SS.lib", typical = "build/ofa_port_eco/views/ofa_port_TT.lib", fast = "build/ofa_port_eco/views/ofa_port_FF.lib" }
report = "build/signoff/ofa_port_eco/report.json"

# Faults

# the layouts are held as built, so that the copy compares them and rebuilds nothing
[[fault]]
name = "moved_top_shape"
build = "klayout -b -r tests/faults/moved_top_shape.py"
command = "make BUILD=build -o build/ofa_top/final/ofa_top.gds -o build/ofa_top_eco/final/ofa_top.gds check-top-unchanged"
says = "check_top_unchanged: FAIL"
needs = ["build/ofa_top/final/ofa_top.gds", "build/ofa_top_eco/final/ofa_top.gds", "build/ofa_top/final/ofa_top.def", "build/ofa_top_eco/orfs/results/asap7/ofa_top/base/6_final.def"]

[[fault]]
name = "changed_top_def"
build = "python3 tests/faults/changed_top_def.py"
command = "make BUILD=build -o build/ofa_top/final/ofa_top.gds -o build/ofa_top_eco/final/ofa_top.gds check-top-unchanged"
says = "check_top_unchanged: DEF differs"
needs = ["build/ofa_top/final/ofa_top.gds", "build/ofa_top_eco/final/ofa_top.gds", "build/ofa_top/final/ofa_top.def", "build/ofa_top_eco/orfs/results/asap7/ofa_top/base/6_final.def"]
