# release 1.4: the Cm hunt made in metal on the spare cells of release 1.3's routed partition
# (specification, section Metal-only ECO); the top keeps release 1.3's layout

PORT14 := $(BUILD)/ofa_port_1_4
PORT14_FINAL := $(PORT14)/final/ofa_port
PORT14_VIEWS := $(PORT14)/views
PORT14_LAYOUT = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) OFA_LEFS='$(LEFS)' OFA_REPORTS=$(PORT14)/reports \
	OFA_LIBS_SS='$(call corner_libs,SS)' OFA_LIBS_TT='$(call corner_libs,TT)' OFA_LIBS_FF='$(call corner_libs,FF)' \
	$(PLACE_ROUTE) -threads $(THREADS) -exit
RTL_ofa_port_1_4 = $(patsubst $(RTL_DIR)/%,$(R14_SOURCES)/rtl/%,$(RTL_ofa_port))

# synthesis of release 1.4's RTL, the reference of the layout's equivalence
$(PORT14)/stamps/synth.sum: $(R14_SOURCES)/applied FORCE
	$(call stamp,$(RTL_ofa_port_1_4) constraints/ofa_port/func.sdc tools/synthesis.tcl tools/tools.mk,$(SYNTH_SETTINGS_ofa_port))

$(PORT14)/synth/netlist.v: $(PORT14)/stamps/synth.sum
	rm -rf $(PORT14)/synth
	mkdir -p $(PORT14)/synth/reports
	SYNTH_TOP=ofa_port SYNTH_RTL='$(RTL_ofa_port_1_4)' SYNTH_BLACKBOX='' SYNTH_KEEP='' \
	SYNTH_LIBS='$(call corner_libs,SS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_CLOCK_GATING='' \
	SYNTH_SDC=constraints/ofa_port/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium SYNTH_LEAK_PRICE=0.04 \
	SYNTH_STAGES=$(PORT14)/synth/stages SYNTH_REPORTS=$(PORT14)/synth/reports \
	SYNTH_NETLIST=$(PORT14)/synth/netlist.v \
	$(call synthesize,$(PORT14))

synth-ofa_port_1_4: $(PORT14)/synth/netlist.v
.PHONY: synth-ofa_port_1_4

# the plan: the spare instance of each gate, chosen from release 1.3's layout and committed
metal-plan-1.4: $(PORT13_FINAL).odb runs/ofa_port_1_3_spares.csv
	python3 flow/eco/metal_plan.py --gates eco/hunt_gates.txt --spares runs/ofa_port_1_3_spares.csv \
	  --def $(PORT13_FINAL).def --map eco/hunt.map --report runs/ofa_port_1_4_plan.txt
.PHONY: metal-plan-1.4

# the change in metal: spares take the gates, released pins move, spare flops join the clk_d2 leaf
$(PORT14)/stamps/metal.sum: FORCE
	$(call stamp,eco/hunt.map flow/eco/metal.tcl flow/eco/route.tcl flow/final.tcl,$(PORT_ECO_LAYERS))

$(PORT14)/results/1_metal.odb: $(PORT13_FINAL).odb $(PORT14)/stamps/metal.sum
	mkdir -p $(@D) $(PORT14)/logs $(PORT14)/reports
	OFA_DB=$(PORT13_FINAL).odb OFA_MAP=eco/hunt.map OFA_OUT=$@ OFA_TOUCHED=$(PORT14)/touched_nets.txt \
	OFA_CHANGES=$(PORT14)/metal_changes.txt $(PORT14_LAYOUT) flow/eco/metal.tcl > $(PORT14)/logs/1_metal.log 2>&1
	grep "^metal:" $(PORT14)/logs/1_metal.log

# incremental route of the touched nets on the partition's layers; clock leaves keep their wires
$(PORT14)/results/2_route.odb: $(PORT14)/results/1_metal.odb
	OFA_DB=$< OFA_OUT=$@ OFA_TOUCHED=$(PORT14)/touched_nets.txt $(PORT_ECO_LAYERS) OFA_KEEP_CLOCK_WIRES=1 \
	$(PORT14_LAYOUT) flow/eco/route.tcl > $(PORT14)/logs/2_route.log 2>&1
	grep "^eco:" $(PORT14)/logs/2_route.log

$(PORT14_FINAL).odb: $(PORT14)/results/2_route.odb
	mkdir -p $(@D)
	OFA_DB=$< OFA_FINAL=$(PORT14_FINAL) $(PORT14_LAYOUT) flow/final.tcl > $(PORT14)/logs/3_final.log 2>&1

PORT14_FLOW_RESULTS := $(PORT14)/orfs/results/asap7/ofa_port/base
$(PORT14_FINAL).gds: $(PORT14_FINAL).odb
	rm -rf $(PORT14)/orfs
	mkdir -p $(PORT14_FLOW_RESULTS) $(PORT14)/orfs/logs/asap7/ofa_port/base
	cp $(PORT14_FINAL).odb $(PORT14_FLOW_RESULTS)/6_final.odb
	cp $(PORT14_FINAL).def $(PORT14_FLOW_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ofa_port/config.mk \
	  WORK_HOME=$(PORT14)/orfs OFA_ROOT=$(ROOT) OFA_NETLIST=$(PORT14)/synth/netlist.v \
	  OFA_SCAN_CHAINS='$(SCAN_CHAINS_ofa_port)' OFA_VIEWS=$(PORT14_VIEWS) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' $(PNR_FLOW_VARS) do-gds > $(PORT14)/logs/4_gds.log 2>&1
	cp $(PORT14_FLOW_RESULTS)/6_final.gds $@

$(PORT14_FINAL).png: $(PORT14_FINAL).odb flow/ofa_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(PORT14_FINAL).def PICTURE_FILE=$@ \
	openroad -exit flow/ofa_top/picture.tcl > $(PORT14)/logs/4_picture.log 2>&1

# views for the top, one corner a run, and the shift views
$(PORT14_VIEWS)/ofa_port_%.lib: $(PORT14_FINAL).odb constraints/ofa_port/func.sdc flow/read_layout.tcl flow/views.tcl \
	  flow/clock_arcs.tcl
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/ofa_port/func.sdc > $(@D)/ofa_port_$*.sdc
	OFA_DB=$(PORT14_FINAL).odb OFA_SDC=$(@D)/ofa_port_$*.sdc OFA_CORNERS=$* OFA_VIEWS=$(@D) OFA_SPEF=$(@D)/ofa_port_$*.spef \
	$(PORT14_LAYOUT) flow/views.tcl > $(@D)/ofa_port_$*.log 2>&1

$(PORT14_VIEWS)/ofa_port.lef: $(PORT14_VIEWS)/ofa_port_SS.lib
$(PORT14_VIEWS)/ofa_port_%.spef: $(PORT14_VIEWS)/ofa_port_%.lib ;

PORT14_VIEW_FILES := $(PORT14_VIEWS)/ofa_port.lef $(foreach corner,SS TT FF,$(PORT14_VIEWS)/ofa_port_$(corner).lib)
final-ofa_port_1_4: $(PORT14_FINAL).gds $(PORT14_FINAL).png $(PORT14_VIEW_FILES) $(PORT14)/synth/netlist.v
.PHONY: final-ofa_port_1_4

# every touched cell, pin and net against release 1.3, and the spare list with each used spare's net
runs/ofa_port_1_4_changes.txt: $(PORT14_FINAL).odb flow/eco/changes.py
	python3 flow/eco/changes.py $(PORT13_FINAL).def $(PORT14_FINAL).def $@

runs/ofa_port_1_4_spares.csv: $(PORT14_FINAL).odb flow/eco/spare_list.py
	python3 flow/eco/spare_list.py --used $(PORT14_FINAL).def $(PORT13)/spares/plan.txt $@

# the top keeps release 1.3's database; its GDS takes the changed partition's, and its views the
# changed partition's timing
TOP14 := $(BUILD)/ofa_top_1_4
TOP14_FINAL := $(TOP14)/final/ofa_top
TOP14_VIEWS := $(TOP14)/views
TOP14_FLOW_RESULTS := $(TOP14)/orfs/results/asap7/ofa_top/base
TOP14_LAYOUT = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) OFA_LEFS='$(LEFS) $(PORT14_VIEWS)/ofa_port.lef' \
	OFA_REPORTS=$(TOP14)/reports OFA_LIBS_SS='$(call corner_libs,SS) $(PORT14_VIEWS)/ofa_port_SS.lib' \
	OFA_LIBS_TT='$(call corner_libs,TT) $(PORT14_VIEWS)/ofa_port_TT.lib' OFA_LIBS_FF='$(call corner_libs,FF) $(PORT14_VIEWS)/ofa_port_FF.lib' \
	$(PLACE_ROUTE) -threads $(THREADS) -exit

$(TOP14_FINAL).gds: $(TOP13_FINAL).odb $(PORT14_FINAL).gds $(PORT14_VIEWS)/ofa_port.lef
	rm -rf $(TOP14)/orfs
	mkdir -p $(TOP14_FLOW_RESULTS) $(TOP14)/orfs/logs/asap7/ofa_top/base $(@D) $(TOP14)/logs
	cp $(TOP13_FINAL).odb $(TOP14_FLOW_RESULTS)/6_final.odb
	cp $(TOP13_FINAL).def $(TOP14_FLOW_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ofa_top/config.mk \
	  WORK_HOME=$(TOP14)/orfs OFA_ROOT=$(ROOT) OFA_NETLIST=$(TOP12)/synth/netlist.v \
	  OFA_SCAN_CHAINS='$(SCAN_CHAINS_ofa_top)' OFA_VIEWS=$(PORT14_VIEWS) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' $(PNR_FLOW_VARS) do-gds > $(TOP14)/logs/gds.log 2>&1
	cp $(TOP14_FLOW_RESULTS)/6_final.gds $@

$(TOP14_VIEWS)/ofa_top_%.lib: $(TOP13_FINAL).odb $(PORT14_VIEWS)/ofa_port_%.lib flow/ofa_top/views.tcl flow/clock_arcs.tcl \
	  flow/read_layout.tcl constraints/ofa_top/func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/ofa_top/func.sdc > $(@D)/ofa_top_$*.sdc
	OFA_DB=$(TOP13_FINAL).odb OFA_SDC=$(@D)/ofa_top_$*.sdc OFA_CORNERS=$* OFA_VIEWS=$(@D) OFA_SPEF=$(@D)/ofa_top_$*.spef \
	$(TOP14_LAYOUT) flow/ofa_top/views.tcl > $(@D)/ofa_top_$*.log 2>&1

$(TOP14_VIEWS)/ofa_top.lef: $(TOP14_VIEWS)/ofa_top_SS.lib

# the top's GDS, netlist and parasitics of release 1.3 are release 1.4's too, and the sign-off's faults
# and the checks read them
final-ofa_top_1_4: $(TOP14_FINAL).gds $(TOP14_VIEWS)/ofa_top.lef $(foreach corner,SS TT FF,$(TOP14_VIEWS)/ofa_top_$(corner).lib) \
	  $(TOP13_FINAL).gds $(TOP13_FINAL)_SS.spef $(TOP13_FINAL)_FF.spef
.PHONY: final-ofa_top_1_4

# the top's DEF is release 1.3's byte for byte, and its GDS release 1.3's in every cell but the partition
check-top-unchanged-1.4: $(TOP13_FINAL).gds $(TOP14_FINAL).gds tests/check_top_unchanged.py
	$(PYTHON_EXE) tests/check_top_unchanged.py --def $(TOP13_FINAL).def $(TOP14_FLOW_RESULTS)/6_final.def \
	  --gds $(TOP13_FINAL).gds $(TOP14_FINAL).gds --partition ofa_port
.PHONY: check-top-unchanged-1.4

# views of the partition in the scan shift mode, and the top's over them
$(PORT14_VIEWS)/ofa_port_shift_%.lib: $(PORT14_FINAL).odb constraints/ofa_port/shift.sdc flow/read_layout.tcl \
	  flow/shift_views.tcl
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/ofa_port/shift.sdc > $(@D)/ofa_port_shift_$*.sdc
	OFA_DB=$(PORT14_FINAL).odb OFA_SDC=$(@D)/ofa_port_shift_$*.sdc OFA_CORNERS=$* OFA_VIEWS=$(@D) \
	OFA_SPEF=$(@D)/ofa_port_shift_$*.spef $(PORT14_LAYOUT) flow/shift_views.tcl > $(@D)/ofa_port_shift_$*.log 2>&1
	rm $(@D)/ofa_port_shift_$*.spef

TOP14_SHIFT_LAYOUT = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) OFA_LEFS='$(LEFS) $(PORT14_VIEWS)/ofa_port.lef' \
	OFA_REPORTS=$(TOP14)/reports OFA_LIBS_SS='$(call corner_libs,SS) $(PORT14_VIEWS)/ofa_port_shift_SS.lib' \
	OFA_LIBS_TT='$(call corner_libs,TT) $(PORT14_VIEWS)/ofa_port_shift_TT.lib' \
	OFA_LIBS_FF='$(call corner_libs,FF) $(PORT14_VIEWS)/ofa_port_shift_FF.lib' $(PLACE_ROUTE) -threads $(THREADS) -exit

$(TOP14_VIEWS)/ofa_top_shift_%.lib: $(TOP13_FINAL).odb $(PORT14_VIEWS)/ofa_port_shift_%.lib constraints/ofa_top/shift.sdc \
	  flow/read_layout.tcl flow/shift_views.tcl
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/ofa_top/shift.sdc > $(@D)/ofa_top_shift_$*.sdc
	OFA_DB=$(TOP13_FINAL).odb OFA_SDC=$(@D)/ofa_top_shift_$*.sdc OFA_CORNERS=$* OFA_VIEWS=$(@D) \
	OFA_SPEF=$(@D)/ofa_top_shift_$*.spef $(TOP14_SHIFT_LAYOUT) flow/shift_views.tcl > $(@D)/ofa_top_shift_$*.log 2>&1
	rm $(@D)/ofa_top_shift_$*.spef

SHIFT_VIEWS_1_4 := $(foreach corner,SS TT FF,$(PORT14_VIEWS)/ofa_port_shift_$(corner).lib $(TOP14_VIEWS)/ofa_top_shift_$(corner).lib)
views-shift-1.4: $(SHIFT_VIEWS_1_4)
.PHONY: views-shift-1.4

# setup at SS and hold at FF through each used spare, in func mode on the router's extraction
runs/ofa_port_1_4_spare_slack.txt: $(PORT14_FINAL).odb flow/eco/metal_report.tcl
	mkdir -p $(PORT14)/report
	for corner in SS FF; do \
	  OFA_DB=$(PORT14_FINAL).odb OFA_SDC=constraints/ofa_port/func.sdc OFA_CORNERS=$$corner OFA_SPEF=$(PORT14)/report/$$corner.spef \
	  OFA_REPORT=$(PORT14)/report/slack_$$corner.txt $(PORT14_LAYOUT) flow/eco/metal_report.tcl > $(PORT14)/report/$$corner.log 2>&1 \
	  || { tail -5 $(PORT14)/report/$$corner.log; exit 1; }; \
	done
	{ echo "# generated by make runs/ofa_port_1_4_spare_slack.txt with flow/eco/metal_report.tcl on release 1.4's partition,"; \
	  echo "# func mode, the router's extraction; do not edit. Worst setup slack at SS and hold slack at FF through"; \
	  echo "# the output of each spare that the change uses, in ps"; \
	  echo "spare cell net setup_SS hold_FF"; \
	  join <(tail -n +2 $(PORT14)/report/slack_SS.txt | sort) <(tail -n +2 $(PORT14)/report/slack_FF.txt | sort) \
	    | awk '$$2 == $$5 && $$3 == $$6 { print $$1, $$2, $$3, $$4, $$7 }'; } > $@
	[ $$(grep -c ' spare_\| hunt_' $@) -gt 0 ]

# flat timing and clock insertion of release 1.3's top over release 1.4's partition
FLAT_1_4 = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_LEFS='$(LEFS)' FLAT_LIBS_SS='$(call corner_libs,SS)' \
	FLAT_LIBS_FF='$(call corner_libs,FF)' FLAT_SDC=tests/flat/flat.sdc FLAT_TOP=$(TOP13_FINAL).v FLAT_PARTITION=$(PORT14_FINAL).v \
	FLAT_TOP_SPEF='SS $(TOP13_FINAL)_SS.spef FF $(TOP13_FINAL)_FF.spef' \
	FLAT_PARTITION_SPEF='SS $(PORT14_VIEWS)/ofa_port_SS.spef FF $(PORT14_VIEWS)/ofa_port_FF.spef' \
	$(PLACE_ROUTE) -threads $(THREADS) -exit

$(BUILD)/flat_1_4/%.txt: $(TOP13_FINAL).odb $(TOP13_FINAL)_SS.spef $(TOP13_FINAL)_FF.spef $(PORT14_VIEW_FILES) \
	  $(PORT14_VIEWS)/ofa_port_SS.spef $(PORT14_VIEWS)/ofa_port_FF.spef tests/flat/read_flat.tcl tests/flat/flat.sdc tests/flat/%.tcl
	mkdir -p $(@D)
	rm -f $@ $@.new
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner FLAT_REPORT=$@.new $(FLAT_1_4) tests/flat/$*.tcl > $(@D)/$*_$$corner.log 2>&1 || status=1; \
	done; cat $@.new; [ -z "$${status:-}" ] && mv $@.new $@

flat-timing-1.4: $(BUILD)/flat_1_4/timing.txt
flat-clocks-1.4: $(BUILD)/flat_1_4/clocks.txt
.PHONY: flat-timing-1.4 flat-clocks-1.4

# clock insertion from the partition's own clk_core pin
partition-clocks-1.4: $(PORT14_VIEW_FILES)
	mkdir -p $(BUILD)/partition_1_4
	rm -f $(BUILD)/partition_1_4/clocks.txt
	for corner in SS FF; do \
	  PARTITION_CORNER=$$corner PARTITION_REPORT=$(BUILD)/partition_1_4/clocks.txt PARTITION_DB=$(PORT14_FINAL).odb \
	  PARTITION_SPEF='SS $(PORT14_VIEWS)/ofa_port_SS.spef FF $(PORT14_VIEWS)/ofa_port_FF.spef' $(PARTITION_CLOCKS) \
	    tests/partition/clocks.tcl > $(BUILD)/partition_1_4/clocks_$$corner.log 2>&1 || status=1; \
	done; cat $(BUILD)/partition_1_4/clocks.txt; exit $${status:-0}
.PHONY: partition-clocks-1.4

# SLVT share of each level and of the block
check-vt-1.4: $(PORT14_FINAL).odb $(TOP13_FINAL).odb tests/check_vt.tcl
	mkdir -p $(BUILD)/vt_1_4
	rm -f $(BUILD)/vt_1_4/counts.txt
	VT_LIMIT_PCT=$(VT_LIMIT_PCT) VT_REPORT=$(BUILD)/vt_1_4/counts.txt VT_LEFS='$(LEFS) $(PORT14_VIEWS)/ofa_port.lef' \
	  VT_LEVEL=ofa_port VT_COPIES=4 VT_DB=$(PORT14_FINAL).odb $(PLACE_ROUTE) -exit tests/check_vt.tcl > $(BUILD)/vt_1_4/ofa_port.log 2>&1
	VT_LIMIT_PCT=$(VT_LIMIT_PCT) VT_REPORT=$(BUILD)/vt_1_4/counts.txt VT_LEFS='$(LEFS) $(PORT14_VIEWS)/ofa_port.lef' \
	  VT_LEVEL=ofa_top VT_COPIES=1 VT_DB=$(TOP13_FINAL).odb $(PLACE_ROUTE) -exit tests/check_vt.tcl > $(BUILD)/vt_1_4/ofa_top.log 2>&1; \
	  status=$$?; grep -E '^(ofa_|block|check_vt)' $(BUILD)/vt_1_4/ofa_top.log; exit $$status
.PHONY: check-vt-1.4

# the timing models of release 1.4 against the netlists that they stand for, in both modes, and the
# shift comparison where it must fail
models-check-1.4: $(PORT14_VIEW_FILES) final-ofa_top_1_4
	$(MAKE) models-check MODELS=$(BUILD)/models/compare_1_4 MODELS_PORT_FINAL=$(PORT14_FINAL) \
	  MODELS_PORT_VIEWS=$(PORT14_VIEWS) MODELS_TOP_FINAL=$(TOP13_FINAL) MODELS_TOP_VIEWS=$(TOP14_VIEWS)
.PHONY: models-check-1.4

models-check-shift-1.4: $(SHIFT_VIEWS_1_4) $(PORT14_VIEW_FILES) final-ofa_top_1_4
	$(MAKE) models-check MODELS=$(BUILD)/models/compare_1_4_shift MODELS_PORT_FINAL=$(PORT14_FINAL) \
	  MODELS_PORT_VIEWS=$(PORT14_VIEWS) MODELS_TOP_FINAL=$(TOP13_FINAL) MODELS_TOP_VIEWS=$(TOP14_VIEWS) \
	  MODELS_PORT_LIB=ofa_port_shift MODELS_TOP_LIB=ofa_top_shift MODELS_FLAT_SDC=constraints/ofa_top/shift.sdc \
	  MODELS_TOP_SDC=constraints/ofa_top/shift.sdc MODELS_CELL_CLOCKS=
.PHONY: models-check-shift-1.4

MODELS_SHIFT_PROOF_1_4 := $(BUILD)/models/shift_proof_1_4
models-shift-proof-1.4: $(SHIFT_VIEWS_1_4) $(PORT14_VIEW_FILES) final-ofa_top_1_4
	rm -rf $(MODELS_SHIFT_PROOF_1_4)
	mkdir -p $(MODELS_SHIFT_PROOF_1_4)/views
	for file in ofa_port.lef ofa_port_SS.lib ofa_port_FF.lib ofa_port_SS.spef ofa_port_FF.spef ofa_port_shift_SS.lib; do \
	  ln -s $(PORT14_VIEWS)/$$file $(MODELS_SHIFT_PROOF_1_4)/views/$$file; done
	ln -s $(PORT14_VIEWS)/ofa_port_shift_SS.lib $(MODELS_SHIFT_PROOF_1_4)/views/ofa_port_shift_FF.lib
	if $(MAKE) models-partition MODELS=$(MODELS_SHIFT_PROOF_1_4)/compare MODELS_PORT_FINAL=$(PORT14_FINAL) \
	  MODELS_PORT_VIEWS=$(MODELS_SHIFT_PROOF_1_4)/views MODELS_TOP_FINAL=$(TOP13_FINAL) MODELS_PORT_LIB=ofa_port_shift \
	  MODELS_FLAT_SDC=constraints/ofa_top/shift.sdc MODELS_TOP_SDC=constraints/ofa_top/shift.sdc \
	  > $(MODELS_SHIFT_PROOF_1_4)/compare.log 2>&1; then \
	  echo "models-shift-proof-1.4: the slow view in the fast one's place passed"; exit 1; fi
	grep -m 3 '^fault: FF hold' $(MODELS_SHIFT_PROOF_1_4)/compare.log
	echo "models-shift-proof-1.4: the comparison fails on the swapped view"
.PHONY: models-shift-proof-1.4

# the partition's spares once the change uses some: the used ones as the change map says, the idle ones
# tied and open as before, and the idle ones' reach per type as the specification gives it after the
# change. The proof runs the check where it must fail: release 1.4's layout with no list of used spares,
# and release 1.3's layout with release 1.4's list
SPARES_USED_1_4 := $(PORT14)/spares_used.txt
SPARES_TYPE_REACH_1_4 := INVx1_ASAP7_75t_R 26 NAND2x1_ASAP7_75t_R 44 NOR2x1_ASAP7_75t_R 19 AND2x2_ASAP7_75t_R 28 \
	OAI21x1_ASAP7_75t_R 27 AO22x1_ASAP7_75t_R 75 XOR2x2_ASAP7_75t_R 39 BUFx2_ASAP7_75t_R 60 SDFHx1_ASAP7_75t_R 38
$(SPARES_USED_1_4): eco/hunt.map
	mkdir -p $(@D)
	awk '!/^#/ && $$1 != "move" && $$1 != "clock" && NF { print $$2 }' $< | sort > $@

check-spares-1.4: $(PORT14_FINAL).odb $(SPARES_USED_1_4) tests/spares/check_spares.tcl
	mkdir -p $(BUILD)/spares_1_4
	SPARES_USED=$(SPARES_USED_1_4) SPARES_TYPE_REACH='$(SPARES_TYPE_REACH_1_4)' \
	  $(call check_spares,$(PORT14_FINAL).odb,$(LEFS),ofa_port,$(SPARE_REACH_ofa_port)) > $(BUILD)/spares_1_4/check_ofa_port.log 2>&1; \
	  status=$$?; grep '^check_spares' $(BUILD)/spares_1_4/check_ofa_port.log | sed 's/^/ofa_port: /'; exit $$status
.PHONY: check-spares-1.4

check-spares-proof-1.4: $(PORT14_FINAL).odb $(PORT13_FINAL).odb $(SPARES_USED_1_4) tests/spares/check_spares.tcl
	mkdir -p $(BUILD)/spares_1_4
	if SPARES_TYPE_REACH='$(SPARES_TYPE_REACH_1_4)' $(call check_spares,$(PORT14_FINAL).odb,$(LEFS),ofa_port,$(SPARE_REACH_ofa_port)) \
	  > $(BUILD)/spares_1_4/proof_unlisted.log 2>&1; then echo "check-spares-proof-1.4: the unlisted use passed"; exit 1; fi
	grep -m 3 '^check_spares: FAIL' $(BUILD)/spares_1_4/proof_unlisted.log
	if SPARES_USED=$(SPARES_USED_1_4) SPARES_TYPE_REACH='$(SPARES_TYPE_REACH_1_4)' \
	  $(call check_spares,$(PORT13_FINAL).odb,$(LEFS),ofa_port,$(SPARE_REACH_ofa_port)) > $(BUILD)/spares_1_4/proof_idle.log 2>&1; then \
	  echo "check-spares-proof-1.4: idle spares listed as used passed"; exit 1; fi
	grep -m 3 '^check_spares: FAIL' $(BUILD)/spares_1_4/proof_idle.log
	echo "check-spares-proof-1.4: both bad inputs fail"
.PHONY: check-spares-proof-1.4

# the stuck-at faults that scan test loses, by structure, before and after the change; every cell that
# loses faults in release 1.4 and not in release 1.3 must be a used spare. The proof takes one released
# scan flop off the chains, found by query in the netlist, and the check must then fail
SCAN_LOSS_1_4 := $(BUILD)/scan_loss_1_4
scan_loss = SCAN_LOSS_LEFS='$(LEFS)' SCAN_LOSS_DB=$(1) SCAN_LOSS_LIST=$(2) $(PLACE_ROUTE) -threads $(THREADS) -exit tests/scan/scan_loss.tcl

$(SCAN_LOSS_1_4)/allowed.txt: $(PORT13_FINAL).odb $(SPARES_USED_1_4) tests/scan/scan_loss.tcl
	mkdir -p $(@D)
	$(call scan_loss,$(PORT13_FINAL).odb,$(SCAN_LOSS_1_4)/ofa_port_1_3.txt) > $(SCAN_LOSS_1_4)/ofa_port_1_3.log 2>&1
	grep '^scan_loss' $(SCAN_LOSS_1_4)/ofa_port_1_3.log | sed 's/^/release 1.3: /'
	{ echo "# cells that lose faults in release 1.3, then the spares that release 1.4 uses"; \
	  awk '!/^#/ { print $$2 }' $(SCAN_LOSS_1_4)/ofa_port_1_3.txt; cat $(SPARES_USED_1_4); } > $@

scan-loss-1.4: $(PORT14_FINAL).odb $(SCAN_LOSS_1_4)/allowed.txt
	SCAN_LOSS_ALLOWED=$(SCAN_LOSS_1_4)/allowed.txt $(call scan_loss,$(PORT14_FINAL).odb,$(SCAN_LOSS_1_4)/ofa_port_1_4.txt) \
	  > $(SCAN_LOSS_1_4)/ofa_port_1_4.log 2>&1; \
	  status=$$?; grep '^scan_loss' $(SCAN_LOSS_1_4)/ofa_port_1_4.log | sed 's/^/release 1.4: /'; exit $$status
.PHONY: scan-loss-1.4

scan-loss-proof-1.4: $(PORT14_FINAL).odb $(SCAN_LOSS_1_4)/allowed.txt
	flop=$$(awk '$$1 ~ /^SDFHx1_ASAP7/ && $$2 !~ /^spare_/ && $$2 !~ /\[/ { sub(/^\\/, "", $$2); print $$2; exit }' $(PORT14_FINAL).v); \
	if SCAN_LOSS_OFF="$$flop" SCAN_LOSS_ALLOWED=$(SCAN_LOSS_1_4)/allowed.txt \
	  $(call scan_loss,$(PORT14_FINAL).odb,$(SCAN_LOSS_1_4)/proof.txt) > $(SCAN_LOSS_1_4)/proof.log 2>&1; then \
	  echo "scan-loss-proof-1.4: $$flop off the chains passed"; exit 1; fi; \
	grep -m 3 '^scan_loss: FAIL' $(SCAN_LOSS_1_4)/proof.log; \
	echo "scan-loss-proof-1.4: the check fails with $$flop off the chains"
.PHONY: scan-loss-proof-1.4

# the list of release 1.4's cells that lose faults, committed with the run record
runs/ofa_port_1_4_scan_loss.txt: scan-loss-1.4
	cp $(SCAN_LOSS_1_4)/ofa_port_1_4.txt $@

# scan shift through each level's chains at release 1.2's lengths: the used spare flops stay off them
SCAN_TOP_1_4 = BUILD=$(BUILD)/tests_1_4/scan_top SCAN_TOP_NETLIST=$(TOP13_FINAL).v SCAN_TOP_PARTITION=$(PORT14_FINAL).v \
	SCAN_TOP_ARGS="$(call ECO_SCAN_ARGS,port_length) +port_flops=$$(grep '^ *SDFHx[0-9]_ASAP7' $(PORT14_FINAL).v | grep -vc ' spare_g')"

scan-ofa_port_1_4: $(PORT14_FINAL).odb
	$(MAKE) -C tests scan BUILD=$(BUILD)/tests_1_4/scan_port SCAN_NETLIST=$(PORT14_FINAL).v SCAN_ARGS='$(call ECO_SCAN_ARGS,length)'
	$(MAKE) -C tests scan-balance-proof BUILD=$(BUILD)/tests_1_4/scan_port SCAN_BALANCE_NETLIST=$(PORT14_FINAL).v
.PHONY: scan-ofa_port_1_4

scan-ofa_top_1_4: $(PORT14_FINAL).odb $(TOP13_FINAL).odb
	$(MAKE) -C tests scan-top $(SCAN_TOP_1_4)
	$(MAKE) -C tests scan-top-balance-proof $(SCAN_TOP_1_4)
.PHONY: scan-ofa_top_1_4

# pictures of the partition and of the change's spares over it
images-1.4: runs/ofa_port_1_4_spares.csv $(PORT14_FINAL).png flow/eco/picture.py
	awk -F, 'NR == 1 || /^#/ || $$8 != ""' runs/ofa_port_1_4_spares.csv > $(PORT14)/used_spares.csv
	$(PYTHON_EXE) flow/eco/picture.py --mark 1.5 $(PORT14_FINAL).def $(PORT14)/used_spares.csv $(PORT14)/spares.png
	convert $(PORT14)/spares.png -resize 500x -strip -colors 16 doc/images/ofa_port_1_4_spares.png
	convert $(PORT14_FINAL).png -resize 500x -strip -colors 64 doc/images/ofa_port_1_4.png
.PHONY: images-1.4

signoff/ofa_port_1_4.frozen.toml: $(PORT14)/results/1_metal.odb flow/eco/metal_frozen.py
	python3 flow/eco/metal_frozen.py --start build/ofa_port_1_3/final/ofa_port.def --clock CLK_D2 \
	  $(foreach layer,V5 M6 V6 M7 V7 M8 V8 M9,--layer $(layer)) $(PORT14)/metal_changes.txt $@
