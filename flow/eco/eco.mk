# functional ECO of the partition (release 1.1): the sources are the repository's with the patches
# of eco/ applied, and the released routed partition takes the changed cones of their synthesis

ECO_PATCHES ?= eco/rtl.patch eco/bench.patch
ECO_REGISTERS ?= eco/ofa_port.registers
# the new cones read about 75 ps worse on routed wires than on placement estimates
ECO_SETUP_MARGIN := 100
ECO_SOURCES := $(BUILD)/eco/src
ECO_PORT := $(BUILD)/ofa_port_eco
ECO_RESULTS := $(ECO_PORT)/results
ECO_LOGS := $(ECO_PORT)/logs
ECO_FINAL := $(ECO_PORT)/final/ofa_port
ECO_VIEWS := $(ECO_PORT)/views
RTL_ofa_port_eco = $(patsubst $(RTL_DIR)/%,$(ECO_SOURCES)/rtl/%,$(RTL_ofa_port))
ECO_LAYOUT = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) OFA_LEFS='$(LEFS)' OFA_REPORTS=$(ECO_PORT)/reports \
	OFA_LIBS_SS='$(call corner_libs,SS)' OFA_LIBS_TT='$(call corner_libs,TT)' OFA_LIBS_FF='$(call corner_libs,FF)' \
	$(PLACE_ROUTE) -threads $(THREADS) -exit

# a copy of the sources with a release's patches applied
# $(call patched_sources,FOLDER,PATCHES)
define patched_sources
$(1)/stamps/sources.sum: FORCE
	$$(call stamp,$(2) $$(sort $$(wildcard rtl/*/*.v model/*.py tb/* tests/cases/*)),)

$(1)/src/applied: $(1)/stamps/sources.sum
	rm -rf $(1)/src
	mkdir -p $(1)/src/tests
	cp -r rtl model tb $(1)/src/
	cp -r tests/cases $(1)/src/tests/
	for patch in $(2); do patch -p1 -s -d $(1)/src < $$$$patch; done
	touch $$@
endef

$(eval $(call patched_sources,$(BUILD)/eco,$(ECO_PATCHES)))

eco-sources: $(ECO_SOURCES)/applied
.PHONY: eco-sources

# release 1.2: release 1.1's patches and the change of the egress
R12_PATCHES ?= $(ECO_PATCHES) eco/egress.patch
R12_SOURCES := $(BUILD)/eco_1_2/src
$(eval $(call patched_sources,$(BUILD)/eco_1_2,$(R12_PATCHES)))

sources-1.2: $(R12_SOURCES)/applied
.PHONY: sources-1.2

# synthesis of the changed RTL, with the release's script and settings
$(ECO_PORT)/stamps/synth.sum: $(ECO_SOURCES)/applied FORCE
	$(call stamp,$(RTL_ofa_port_eco) constraints/ofa_port/func.sdc tools/synthesis.tcl tools/tools.mk,$(SYNTH_SETTINGS_ofa_port))

$(ECO_PORT)/synth/netlist.v: $(ECO_PORT)/stamps/synth.sum
	rm -rf $(ECO_PORT)/synth
	mkdir -p $(ECO_PORT)/synth/reports
	SYNTH_TOP=ofa_port SYNTH_RTL='$(RTL_ofa_port_eco)' SYNTH_BLACKBOX='' SYNTH_KEEP='' \
	SYNTH_LIBS='$(call corner_libs,SS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_CLOCK_GATING='' \
	SYNTH_SDC=constraints/ofa_port/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium SYNTH_LEAK_PRICE=0.04 \
	SYNTH_STAGES=$(ECO_PORT)/synth/stages SYNTH_REPORTS=$(ECO_PORT)/synth/reports \
	SYNTH_NETLIST=$(ECO_PORT)/synth/netlist.v \
	$(call synthesize,$(ECO_PORT))

synth-ofa_port_eco: $(ECO_PORT)/synth/netlist.v
.PHONY: synth-ofa_port_eco

# the plan: changed registers, their new cones and where these join the routed partition
$(ECO_PORT)/plan.txt: $(ECO_PORT)/synth/netlist.v $(BUILD)/ofa_port/synth/netlist.v $(PORT_FINAL).odb flow/eco/cones.py \
	  $(ECO_REGISTERS)
	python3 flow/eco/cones.py --released $(BUILD)/ofa_port/synth/netlist.v --changed $(ECO_PORT)/synth/netlist.v \
	  --layout $(PORT_FINAL).v --registers $(ECO_REGISTERS) --plan $@ --report $(ECO_PORT)/plan_report.txt

# the cones enter the released database and are placed among the held cells
$(ECO_RESULTS)/1_patch.odb: $(ECO_PORT)/plan.txt flow/eco/apply.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_PORT)/reports
	OFA_DB=$(PORT_FINAL).odb OFA_PLAN=$< OFA_OUT=$@ OFA_TOUCHED=$(ECO_PORT)/touched_nets.txt \
	OFA_REMOVED=$(ECO_PORT)/removed_cells.txt OFA_ADDED_REGISTERS=$(ECO_PORT)/added_registers.txt \
	$(ECO_LAYOUT) flow/eco/apply.tcl > $(ECO_LOGS)/1_patch.log 2>&1
	grep "^eco:" $(ECO_LOGS)/1_patch.log

# the added registers become scan flops, each stitched into a near chain of its clock; the shift
# mode's hold repair after the route pads the new hops
$(ECO_RESULTS)/1_scan.odb: $(ECO_RESULTS)/1_patch.odb flow/eco/scan.tcl
	OFA_DB=$< OFA_OUT=$@ OFA_SDC=constraints/ofa_port/func.sdc OFA_ADDED_REGISTERS=$(ECO_PORT)/added_registers.txt \
	OFA_SCAN_CHAINS='$(SCAN_CHAINS_ofa_port)' OFA_TOUCHED=$(ECO_PORT)/touched_nets.txt \
	OFA_TOUCHED_OUT=$(ECO_PORT)/touched_nets_scan.txt OFA_STITCHED=$(ECO_PORT)/stitched.txt \
	$(ECO_LAYOUT) flow/eco/scan.tcl > $(ECO_LOGS)/1_scan.log 2>&1
	grep "^eco:" $(ECO_LOGS)/1_scan.log

# repair of the new cones on placement estimates
$(ECO_PORT)/stamps/repair.sum: FORCE
	$(call stamp,flow/eco/repair.tcl constraints/ofa_port/func.sdc,$(ECO_SETUP_MARGIN) $(DONT_USE))

$(ECO_RESULTS)/1_repair.odb: $(ECO_RESULTS)/1_scan.odb $(ECO_PORT)/stamps/repair.sum
	OFA_DB=$< OFA_OUT=$@ OFA_SDC=constraints/ofa_port/func.sdc OFA_ADDED_REGISTERS=$(ECO_PORT)/added_registers.txt \
	OFA_TOUCHED=$(ECO_PORT)/touched_nets_scan.txt OFA_TOUCHED_OUT=$(ECO_PORT)/touched_nets_repair.txt \
	OFA_DONT_USE='$(DONT_USE)' OFA_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(ECO_LAYOUT) flow/eco/repair.tcl > $(ECO_LOGS)/1_repair.log 2>&1
	grep "^worst\|^RSZ\|INFO RSZ" $(ECO_LOGS)/1_repair.log | tail -12

# incremental route of the touched nets, with the nets of the repair's buffers
$(ECO_RESULTS)/2_route.odb: $(ECO_RESULTS)/1_repair.odb flow/eco/route.tcl
	OFA_DB=$< OFA_OUT=$@ OFA_TOUCHED=$(ECO_PORT)/touched_nets_repair.txt OFA_MIN_LAYER=M2 OFA_MIN_CLOCK_LAYER=M4 OFA_MAX_LAYER=M5 \
	$(ECO_LAYOUT) flow/eco/route.tcl > $(ECO_LOGS)/2_route.log 2>&1
	grep "^eco:" $(ECO_LOGS)/2_route.log

# repair in each mode at SS and FF together, the fillers, and the ECO of each mode and corner
# alone, with the release's scripts and margins
$(ECO_RESULTS)/3_repair.odb: $(ECO_RESULTS)/2_route.odb flow/route_repair.tcl flow/read_layout.tcl \
	  constraints/ofa_port/func.sdc constraints/ofa_port/shift.sdc
	OFA_DB=$< OFA_OUT=$(ECO_RESULTS)/3_repair_func.odb OFA_SPEF=$(ECO_RESULTS)/3_repair_func.spef OFA_CORNERS='SS FF' \
	OFA_SDC=constraints/ofa_port/func.sdc OFA_SCAN_ENABLE=0 OFA_DONT_USE='$(DONT_USE)' OFA_HOLD_MARGIN=$(HOLD_MARGIN) \
	OFA_SETUP_MARGIN=$(SETUP_MARGIN) $(ECO_LAYOUT) flow/route_repair.tcl > $(ECO_LOGS)/3_repair_func.log 2>&1
	OFA_DB=$(ECO_RESULTS)/3_repair_func.odb OFA_OUT=$@ OFA_SPEF=$(ECO_RESULTS)/3_repair.spef OFA_CORNERS='SS FF' \
	OFA_SDC=constraints/ofa_port/shift.sdc OFA_SCAN_ENABLE=1 OFA_DONT_USE='$(DONT_USE)' OFA_HOLD_MARGIN=$(HOLD_MARGIN) \
	OFA_SETUP_MARGIN=none $(ECO_LAYOUT) flow/route_repair.tcl > $(ECO_LOGS)/3_repair_shift.log 2>&1
	grep -h "^before\|^after" $(ECO_LOGS)/3_repair_func.log $(ECO_LOGS)/3_repair_shift.log

$(ECO_RESULTS)/4_fill.odb: $(ECO_RESULTS)/3_repair.odb flow/fill.tcl
	OFA_DB=$< OFA_OUT=$@ OFA_FILL_CELLS='$(PORT_FILL_CELLS)' $(ECO_LAYOUT) flow/fill.tcl > $(ECO_LOGS)/4_fill.log 2>&1

$(ECO_RESULTS)/5_eco.odb: $(ECO_RESULTS)/4_fill.odb flow/eco.tcl flow/read_layout.tcl
	database=$<; for step in $(ECO_STEPS); do \
	  OFA_DB=$$database OFA_OUT=$(ECO_RESULTS)/5_eco_$$step.odb OFA_SPEF=$(ECO_RESULTS)/5_eco_$$step.spef OFA_CORNERS=$${step#*_} \
	  OFA_SDC=constraints/ofa_port/$${step%_*}.sdc OFA_HOLD_TARGET=$(HOLD_TARGET) OFA_DONT_USE='$(DONT_USE)' \
	  OFA_FILL_CELLS='$(PORT_FILL_CELLS)' $(ECO_LAYOUT) flow/eco.tcl > $(ECO_LOGS)/5_eco_$$step.log 2>&1; \
	  grep -h "^eco:\|^before\|^after" $(ECO_LOGS)/5_eco_$$step.log | sed "s/^/$$step /"; \
	  database=$(ECO_RESULTS)/5_eco_$$step.odb; \
	done; cp $$database $@

# final database, DEF, netlist and GDS of the ECO's own build
$(ECO_FINAL).odb: $(ECO_RESULTS)/5_eco.odb flow/final.tcl
	mkdir -p $(@D)
	OFA_DB=$< OFA_FINAL=$(ECO_FINAL) $(ECO_LAYOUT) flow/final.tcl > $(ECO_LOGS)/3_final.log 2>&1

ECO_FLOW_RESULTS := $(ECO_PORT)/orfs/results/asap7/ofa_port/base
$(ECO_FINAL).gds: $(ECO_FINAL).odb
	rm -rf $(ECO_PORT)/orfs
	mkdir -p $(ECO_FLOW_RESULTS) $(ECO_PORT)/orfs/logs/asap7/ofa_port/base
	cp $(ECO_FINAL).odb $(ECO_FLOW_RESULTS)/6_final.odb
	cp $(ECO_FINAL).def $(ECO_FLOW_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ofa_port/config.mk \
	  WORK_HOME=$(ECO_PORT)/orfs OFA_ROOT=$(ROOT) OFA_NETLIST=$(ECO_PORT)/synth/netlist.v \
	  OFA_SCAN_CHAINS='$(SCAN_CHAINS_ofa_port)' OFA_VIEWS=$(ECO_VIEWS) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' $(PNR_FLOW_VARS) do-gds > $(ECO_LOGS)/3_gds.log 2>&1
	cp $(ECO_FLOW_RESULTS)/6_final.gds $@

$(ECO_FINAL).png: $(ECO_FINAL).odb flow/ofa_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(ECO_FINAL).def PICTURE_FILE=$@ \
	openroad -exit flow/ofa_top/picture.tcl > $(ECO_LOGS)/3_picture.log 2>&1

final-ofa_port_eco: $(ECO_FINAL).gds $(ECO_FINAL).png
.PHONY: final-ofa_port_eco

# the sign-off's [frozen] table, from the gates that the ECO removed, the registers that it added and
# the chain hops that it rewired
signoff/ofa_port_eco.frozen.toml: $(ECO_RESULTS)/1_scan.odb flow/eco/frozen.py
	python3 flow/eco/frozen.py $(ECO_PORT)/removed_cells.txt $(ECO_PORT)/added_registers.txt $(ECO_PORT)/stitched.txt $@

# views of the changed partition for the top, as for the released one
$(ECO_VIEWS)/views.sum: $(ECO_FINAL).odb FORCE
	$(call stamp,$(ECO_FINAL).odb constraints/ofa_port/func.sdc flow/read_layout.tcl flow/views.tcl flow/clock_arcs.tcl,)

$(ECO_VIEWS)/ofa_port_%.lib: $(ECO_VIEWS)/views.sum
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/ofa_port/func.sdc > $(@D)/ofa_port_$*.sdc
	OFA_DB=$(ECO_FINAL).odb OFA_SDC=$(@D)/ofa_port_$*.sdc OFA_CORNERS=$* OFA_VIEWS=$(@D) OFA_SPEF=$(@D)/ofa_port_$*.spef \
	$(ECO_LAYOUT) flow/views.tcl > $(@D)/ofa_port_$*.log 2>&1

$(ECO_VIEWS)/ofa_port.lef: $(ECO_VIEWS)/ofa_port_SS.lib

ECO_VIEW_FILES := $(ECO_VIEWS)/ofa_port.lef $(foreach corner,SS TT FF,$(ECO_VIEWS)/ofa_port_$(corner).lib)
views-ofa_port_eco: $(ECO_VIEW_FILES)
.PHONY: views-ofa_port_eco

# the top keeps its own database; its GDS takes the changed partition's, and its views the changed
# partition's timing
TOP_ECO := $(BUILD)/ofa_top_eco
TOP_ECO_FINAL := $(TOP_ECO)/final/ofa_top
TOP_ECO_VIEWS := $(TOP_ECO)/views
TOP_ECO_FLOW_RESULTS := $(TOP_ECO)/orfs/results/asap7/ofa_top/base
TOP_ECO_LAYOUT = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) OFA_LEFS='$(LEFS) $(ECO_VIEWS)/ofa_port.lef' \
	OFA_REPORTS=$(TOP_ECO)/reports OFA_LIBS_SS='$(call corner_libs,SS) $(ECO_VIEWS)/ofa_port_SS.lib' \
	OFA_LIBS_TT='$(call corner_libs,TT) $(ECO_VIEWS)/ofa_port_TT.lib' OFA_LIBS_FF='$(call corner_libs,FF) $(ECO_VIEWS)/ofa_port_FF.lib' \
	$(PLACE_ROUTE) -threads $(THREADS) -exit

$(TOP_ECO_FINAL).gds: $(TOP_FINAL).odb $(ECO_FINAL).gds $(ECO_VIEWS)/ofa_port.lef
	rm -rf $(TOP_ECO)/orfs
	mkdir -p $(TOP_ECO_FLOW_RESULTS) $(TOP_ECO)/orfs/logs/asap7/ofa_top/base $(@D)
	cp $(TOP_FINAL).odb $(TOP_ECO_FLOW_RESULTS)/6_final.odb
	cp $(TOP_FINAL).def $(TOP_ECO_FLOW_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ofa_top/config.mk \
	  WORK_HOME=$(TOP_ECO)/orfs OFA_ROOT=$(ROOT) OFA_NETLIST=$(BUILD)/ofa_top/synth/netlist.v \
	  OFA_SCAN_CHAINS='$(SCAN_CHAINS_ofa_top)' OFA_VIEWS=$(ECO_VIEWS) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' $(PNR_FLOW_VARS) do-gds > $(TOP_ECO)/gds.log 2>&1
	cp $(TOP_ECO_FLOW_RESULTS)/6_final.gds $@

$(TOP_ECO_VIEWS)/ofa_top_%.lib: $(TOP_FINAL).odb $(ECO_VIEWS)/ofa_port_%.lib flow/ofa_top/views.tcl flow/clock_arcs.tcl \
	  flow/read_layout.tcl constraints/ofa_top/func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/ofa_top/func.sdc > $(@D)/ofa_top_$*.sdc
	OFA_DB=$(TOP_FINAL).odb OFA_SDC=$(@D)/ofa_top_$*.sdc OFA_CORNERS=$* OFA_VIEWS=$(@D) OFA_SPEF=$(@D)/ofa_top_$*.spef \
	$(TOP_ECO_LAYOUT) flow/ofa_top/views.tcl > $(@D)/ofa_top_$*.log 2>&1

$(TOP_ECO_VIEWS)/ofa_top.lef: $(TOP_ECO_VIEWS)/ofa_top_SS.lib

final-ofa_top_eco: $(TOP_ECO_FINAL).gds $(TOP_ECO_VIEWS)/ofa_top.lef $(foreach corner,SS TT FF,$(TOP_ECO_VIEWS)/ofa_top_$(corner).lib)
.PHONY: final-ofa_top_eco

# flat timing and clock insertion with the changed partition under the top
FLAT_ECO = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_LEFS='$(LEFS)' FLAT_LIBS_SS='$(call corner_libs,SS)' \
	FLAT_LIBS_FF='$(call corner_libs,FF)' FLAT_SDC=tests/flat/flat.sdc FLAT_TOP=$(TOP_FINAL).v FLAT_PARTITION=$(ECO_FINAL).v \
	FLAT_TOP_SPEF='SS $(TOP_FINAL)_SS.spef FF $(TOP_FINAL)_FF.spef' \
	FLAT_PARTITION_SPEF='SS $(ECO_VIEWS)/ofa_port_SS.spef FF $(ECO_VIEWS)/ofa_port_FF.spef' \
	$(PLACE_ROUTE) -threads $(THREADS) -exit

$(BUILD)/flat_eco/%.txt: $(TOP_FINAL).odb $(TOP_FINAL)_SS.spef $(TOP_FINAL)_FF.spef $(ECO_VIEW_FILES) \
	  tests/flat/read_flat.tcl tests/flat/flat.sdc tests/flat/%.tcl
	mkdir -p $(@D)
	rm -f $@ $@.new
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner FLAT_REPORT=$@.new $(FLAT_ECO) tests/flat/$*.tcl > $(@D)/$*_$$corner.log 2>&1 || status=1; \
	done; cat $@.new; [ -z "$${status:-}" ] && mv $@.new $@

flat-timing-eco: $(BUILD)/flat_eco/timing.txt
flat-clocks-eco: $(BUILD)/flat_eco/clocks.txt
.PHONY: flat-timing-eco flat-clocks-eco

# clock insertion from the changed partition's own clk_core pin
partition-clocks-eco: $(ECO_VIEW_FILES)
	mkdir -p $(BUILD)/partition_eco
	rm -f $(BUILD)/partition_eco/clocks.txt
	for corner in SS FF; do \
	  PARTITION_CORNER=$$corner PARTITION_REPORT=$(BUILD)/partition_eco/clocks.txt PARTITION_DB=$(ECO_FINAL).odb \
	  PARTITION_SPEF='SS $(ECO_VIEWS)/ofa_port_SS.spef FF $(ECO_VIEWS)/ofa_port_FF.spef' $(PARTITION_CLOCKS) \
	    tests/partition/clocks.tcl > $(BUILD)/partition_eco/clocks_$$corner.log 2>&1 || status=1; \
	done; cat $(BUILD)/partition_eco/clocks.txt; exit $${status:-0}
.PHONY: partition-clocks-eco

# the timing models of release 1.1 against the netlists that they stand for, with the tolerances of
# the release
models-check-eco: $(ECO_VIEW_FILES) final-ofa_top_eco
	$(MAKE) models-check MODELS=$(BUILD)/models/compare_eco MODELS_PORT_FINAL=$(ECO_FINAL) \
	  MODELS_PORT_VIEWS=$(ECO_VIEWS) MODELS_TOP_VIEWS=$(TOP_ECO_VIEWS)
.PHONY: models-check-eco

# scan shift through every chain of the changed partition's netlist, and through the released top with
# that netlist in each of its four partitions, against the chain lengths after the ECO (specification,
# section Scan)
ECO_SCAN_LENGTHS ?= 1299 1298 1300 1300
ECO_SCAN_ARGS = $(shell echo $(ECO_SCAN_LENGTHS) | awk '{ for (chain = 1; chain <= NF; chain++) printf " +$(1)%d=%s", chain - 1, $$chain }')

scan-ofa_port_eco: $(ECO_FINAL).odb
	$(MAKE) -C tests scan SCAN_NETLIST=$(ECO_FINAL).v SCAN_ARGS='$(call ECO_SCAN_ARGS,length)'
.PHONY: scan-ofa_port_eco

scan-ofa_top_eco: $(ECO_FINAL).odb $(TOP_FINAL).odb
	$(MAKE) -C tests scan-top BUILD=$(BUILD)/tests_eco SCAN_TOP_NETLIST=$(TOP_FINAL).v SCAN_TOP_PARTITION=$(ECO_FINAL).v \
	  SCAN_TOP_ARGS="$(call ECO_SCAN_ARGS,port_length) +port_flops=$$(grep -c '^ *SDFHx[0-9]_ASAP7' $(ECO_FINAL).v)"
.PHONY: scan-ofa_top_eco

# every cell, pin and net that the ECO touched, for the run record
runs/ofa_port_eco_changes.txt: $(ECO_FINAL).odb flow/eco/changes.py
	python3 flow/eco/changes.py $(PORT_FINAL).def $(ECO_FINAL).def $@

# the ECO's cells in the partition, for the documents
PYTHON_EXE ?= python3
$(ECO_PORT)/eco.png: $(ECO_FINAL).odb runs/ofa_port_eco_changes.txt flow/eco/picture.py
	$(PYTHON_EXE) flow/eco/picture.py $(ECO_FINAL).def runs/ofa_port_eco_changes.txt $@

images-eco: $(ECO_PORT)/eco.png
	convert $< -resize 500x -strip -colors 16 doc/images/ofa_port_eco.png
.PHONY: images-eco

# the project's simulations of the divider, the reset, the write latency, the loss of Cm and the spacing
# of table copies and JC decodes on the changed RTL
tests-eco: $(ECO_SOURCES)/applied
	$(MAKE) -C tests divider four-state latency cm-loss decode-spacing RTL_SOURCES=$(ECO_SOURCES)/rtl \
	  ECO_SOURCES=$(ECO_SOURCES) BUILD=$(BUILD)/tests_eco
	$(MAKE) silicon-order-eco
	$(MAKE) -C tests silicon-order-latency silicon-order-cm-loss $(ECO_ORDER)
.PHONY: tests-eco

# the clock-domain crossings of the changed RTL and the full-chip runs that present data across each, in the
# RTL's order and in silicon's
crossings: $(ECO_SOURCES)/applied
	$(MAKE) -C tests crossings crossings-silicon-order ECO_SOURCES=$(ECO_SOURCES) BUILD=$(BUILD)/tests_eco
.PHONY: crossings

# the changed RTL and bench in silicon's order, with the resync run and the decode spacing check
ECO_ORDER = RTL_SOURCES=$(ECO_SOURCES)/rtl ECO_SOURCES=$(ECO_SOURCES) ORDER_SOURCES=$(ECO_SOURCES) \
	ORDER_EXTRA_RUNS=resync ORDER_SPACING_RUNS='resync multiframe' BUILD=$(BUILD)/tests_eco

silicon-order-eco: $(ECO_SOURCES)/applied
	$(MAKE) -C tests silicon-order $(ECO_ORDER)
.PHONY: silicon-order-eco

port-reset-eco: $(ECO_SOURCES)/applied
	$(MAKE) -C tests port-reset-proof $(ECO_ORDER)
	$(MAKE) -C tests port-reset $(ECO_ORDER)
.PHONY: port-reset-eco

# SLVT share of the changed partition and of the block over it
check-vt-eco: $(ECO_FINAL).odb $(TOP_FINAL).odb tests/check_vt.tcl
	mkdir -p $(BUILD)/vt_eco
	rm -f $(BUILD)/vt_eco/counts.txt
	VT_LIMIT_PCT=$(VT_LIMIT_PCT) VT_REPORT=$(BUILD)/vt_eco/counts.txt VT_LEFS='$(LEFS) $(VIEW_LEFS_ofa_top)' \
	  VT_LEVEL=ofa_port VT_COPIES=4 VT_DB=$(ECO_FINAL).odb $(PLACE_ROUTE) -exit tests/check_vt.tcl > $(BUILD)/vt_eco/ofa_port.log 2>&1
	VT_LIMIT_PCT=$(VT_LIMIT_PCT) VT_REPORT=$(BUILD)/vt_eco/counts.txt VT_LEFS='$(LEFS) $(VIEW_LEFS_ofa_top)' \
	  VT_LEVEL=ofa_top VT_COPIES=1 VT_DB=$(TOP_FINAL).odb $(PLACE_ROUTE) -exit tests/check_vt.tcl > $(BUILD)/vt_eco/ofa_top.log 2>&1; \
	  status=$$?; grep -E '^(ofa_|block|check_vt)' $(BUILD)/vt_eco/ofa_top.log; exit $$status
.PHONY: check-vt-eco

# the top of the ECO release against release 1.0.1's: its DEF byte for byte, and its GDS all but the
# partition
check-top-unchanged: $(TOP_FINAL).gds $(TOP_ECO_FINAL).gds tests/check_top_unchanged.py
	$(PYTHON_EXE) tests/check_top_unchanged.py --def $(TOP_FINAL).def $(TOP_ECO_FLOW_RESULTS)/6_final.def \
	  --gds $(TOP_FINAL).gds $(TOP_ECO_FINAL).gds --partition ofa_port
.PHONY: check-top-unchanged
