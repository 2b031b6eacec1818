SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
RTL_DIR ?= rtl
THREADS ?= 8

.DEFAULT_GOAL := all

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
SRAM := fakeram_256x128

# libraries of one corner (SS, TT or FF), standard cells before the SRAM
LIB_FAMILIES := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
corner_libs = $(foreach vt,$(VTS),$(foreach family,$(LIB_FAMILIES),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(family)))) $(LIB_DIR)/$(SRAM).lib

# DFFHQx4 has no scan twin, so every flop comes out as DFFHQN and is swapped for SDFH after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

COMMON_RTL = $(sort $(wildcard $(RTL_DIR)/common/*.v))
RTL_ofa_port = $(COMMON_RTL) $(sort $(wildcard $(RTL_DIR)/port/*.v))
RTL_ofa_top = $(COMMON_RTL) $(sort $(wildcard $(RTL_DIR)/top/*.v)) $(RTL_DIR)/port/ofa_port.v
BLACKBOX_ofa_port :=
BLACKBOX_ofa_top := ofa_port
KEEP_ofa_port :=
KEEP_ofa_top :=

# clock gates inferred from register enables (gate cell, fewest bits behind a gate): the top's
# QN-only flops would otherwise each take a mux for their load enable; the inferred gates take
# test_mode on their test enable in layout, so the proof holds test_mode off
CLOCK_GATING_ofa_port :=
CLOCK_GATING_ofa_top := ICGx1_ASAP7_75t_R 32
HELD_ofa_port :=
HELD_ofa_top := test_mode

# scan chains: shift clock and scan_in index of each
SCAN_CHAINS_ofa_port := CORE {0 1 2 3}
SCAN_CHAINS_ofa_top := CORE {16 17 18 19 20 21} RING {22}
MACROS_ofa_top := flow/ofa_top/macros.tcl
CLOCKS_ofa_port := clk_core
CLOCKS_ofa_top := clk_core clk_ring
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/$(SRAM).lef
PORT_VIEWS ?= $(BUILD)/ofa_port/views
VIEW_LEFS_ofa_top = $(PORT_VIEWS)/ofa_port.lef
VIEW_LIBS_ofa_top = $(PORT_VIEWS)/ofa_port_SS.lib
VIEWS_ofa_top = $(PORT_VIEWS)/ofa_port.lef $(foreach corner,SS TT FF,$(PORT_VIEWS)/ofa_port_$(corner).lib)
ROUTED_ofa_port = $(BUILD)/ofa_port/final/ofa_port.odb

# content of a stage's inputs: the stamp is rewritten only when that changes, so make
# redoes a stage for a changed file and never for a newer date alone
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|$(ROOT)/||'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

define level

# synthesis
SYNTH_SETTINGS_$(1) = $$(RTL_DIR) $$(VTS) $$(DONT_USE) $$(BLACKBOX_$(1)) $$(KEEP_$(1)) $$(CLOCK_GATING_$(1))

$(BUILD)/$(1)/stamps/synth.sum: FORCE
	$$(call stamp,$$(RTL_$(1)) constraints/$(1)/func.sdc tools/synthesis.tcl tools/tools.mk,$$(SYNTH_SETTINGS_$(1)))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/stamps/synth.sum
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth/reports
	SYNTH_TOP=$(1) SYNTH_RTL='$$(RTL_$(1))' SYNTH_BLACKBOX='$$(BLACKBOX_$(1))' SYNTH_KEEP='$$(KEEP_$(1))' \
	SYNTH_LIBS='$$(call corner_libs,SS)' SYNTH_DONT_USE='$$(DONT_USE)' SYNTH_CLOCK_GATING='$$(CLOCK_GATING_$(1))' \
	SYNTH_SDC=constraints/$(1)/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$$(THREADS) SYNTH_EFFORT=medium SYNTH_LEAK_PRICE=0.04 \
	SYNTH_STAGES=$(BUILD)/$(1)/synth/stages SYNTH_REPORTS=$(BUILD)/$(1)/synth/reports \
	SYNTH_NETLIST=$(BUILD)/$(1)/synth/netlist.v \
	$$(call synthesize,$(BUILD)/$(1))

synth-$(1): $(BUILD)/$(1)/synth/netlist.v
.PHONY: synth-$(1)

# layout stages of OpenROAD-flow-scripts, with the project's hooks
RESULTS_$(1) := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
LOGS_$(1) := $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base
FLOW_$(1) = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1)/orfs OFA_ROOT=$(ROOT) OFA_NETLIST=$(BUILD)/$(1)/synth/netlist.v \
	OFA_SCAN_CHAINS='$$(SCAN_CHAINS_$(1))' OFA_VIEWS=$$(PORT_VIEWS) \
	NUM_CORES=$$(THREADS) DONT_USE_CELLS='$$(DONT_USE)' $$(PNR_FLOW_VARS)
FLOORPLAN_HOOKS_$(1) = flow/common.mk flow/$(1)/config.mk flow/$(1)/outline.tcl flow/scan_swap.tcl \
	flow/$(1)/pins.tcl flow/check_macros.tcl flow/$(1)/pdn.tcl flow/check_supplies.tcl $$(MACROS_$(1))
PLACE_HOOKS_$(1) = flow/common.mk flow/$(1)/config.mk flow/clock_root.tcl flow/scan_stitch.tcl flow/after_global_place.tcl flow/after_detail_place.tcl

$(BUILD)/$(1)/stamps/floorplan.sum: $(BUILD)/$(1)/synth/netlist.v $$(VIEWS_$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/synth/netlist.v constraints/$(1)/func.sdc $$(FLOORPLAN_HOOKS_$(1)) $$(VIEWS_$(1)),$$(DONT_USE))

$$(RESULTS_$(1))/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sum
	rm -rf $(BUILD)/$(1)/orfs $(BUILD)/$(1)/stamps/place.sum $(BUILD)/$(1)/stamps/cts.sum
	mkdir -p $$(RESULTS_$(1))
	cp $(BUILD)/$(1)/synth/netlist.v $$(RESULTS_$(1))/1_2_yosys.v
	cp constraints/$(1)/func.sdc $$(RESULTS_$(1))/1_2_yosys.sdc
	$$(FLOW_$(1)) do-1_synth do-floorplan
	flow/check_constraints.sh $$(LOGS_$(1))/1_synth.log

$(BUILD)/$(1)/stamps/place.sum: $$(RESULTS_$(1))/2_floorplan.odb FORCE
	$$(call stamp,$$(RESULTS_$(1))/2_floorplan.odb $$(RESULTS_$(1))/2_floorplan.sdc $$(PLACE_HOOKS_$(1)),$$(SCAN_CHAINS_$(1)))

$$(RESULTS_$(1))/3_3_place_gp.odb: $(BUILD)/$(1)/stamps/place.sum
	rm -f $$(RESULTS_$(1))/3_*
	$$(FLOW_$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$(RESULTS_$(1))/3_place.odb: $$(RESULTS_$(1))/3_3_place_gp.odb
	$$(FLOW_$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree and routing, at the slow and fast corners
CTS_HOOKS_$(1) = flow/common.mk flow/$(1)/config.mk flow/before_cts.tcl flow/after_cts.tcl flow/scan_reorder.tcl constraints/$(1)/func.sdc \
	$$(wildcard flow/$(1)/*cts*.tcl flow/$(1)/balance_clocks.tcl flow/$(1)/global_route.tcl)

$(BUILD)/$(1)/stamps/cts.sum: $$(RESULTS_$(1))/3_place.odb FORCE
	$$(call stamp,$$(RESULTS_$(1))/3_place.odb $$(CTS_HOOKS_$(1)),$$(HOLD_REPAIR_ARGS))

$$(RESULTS_$(1))/4_cts.odb: $(BUILD)/$(1)/stamps/cts.sum
	rm -f $$(RESULTS_$(1))/4_* $$(RESULTS_$(1))/5_* $(foreach stage,repair fill eco final,$(BUILD)/$(1)/stamps/$(stage).sum)
	$$(FLOW_$(1)) CORNERS='WC BC' do-cts

# global routing is judged on its congestion before the detailed route
$$(RESULTS_$(1))/5_1_grt.odb: $$(RESULTS_$(1))/4_cts.odb
	$$(FLOW_$(1)) CORNERS='WC BC' do-5_1_grt

$$(RESULTS_$(1))/5_2_route.odb: $$(RESULTS_$(1))/5_1_grt.odb
	$$(FLOW_$(1)) CORNERS='WC BC' do-5_2_route

cts-$(1): $$(RESULTS_$(1))/4_cts.odb
global-route-$(1): $$(RESULTS_$(1))/5_1_grt.odb
route-$(1): $$(RESULTS_$(1))/5_2_route.odb
.PHONY: cts-$(1) global-route-$(1) route-$(1) routed-timing-$(1)

# placed timing at SS, per clock and by unit
$(BUILD)/$(1)/placed_timing.txt: $$(RESULTS_$(1))/3_place.odb flow/report_placed.tcl
	OFA_DB=$$< OFA_SDC=constraints/$(1)/func.sdc OFA_REPORT=$$@ \
	OFA_LIBS='$$(call corner_libs,SS) $$(VIEW_LIBS_$(1))' OFA_LEFS='$$(LEFS) $$(VIEW_LEFS_$(1))' \
	$$(PLACE_ROUTE) -threads $$(THREADS) -exit flow/report_placed.tcl > $$@.log 2>&1

timing-$(1): $(BUILD)/$(1)/placed_timing.txt
	cat $$<

# routed timing, setup at SS and hold at FF
ROUTED_$(1) ?= $$(RESULTS_$(1))/5_2_route.odb
$(BUILD)/$(1)/routed_timing_%.txt: $$(ROUTED_$(1)) flow/report_placed.tcl
	OFA_DB=$$< OFA_SDC=constraints/$(1)/func.sdc OFA_REPORT=$$@ OFA_ROUTED=1 \
	OFA_CHECK=$$(if $$(filter FF,$$*),min,max) \
	OFA_LIBS='$$(call corner_libs,$$*) $$(VIEW_LIBS_$(1))' OFA_LEFS='$$(LEFS) $$(VIEW_LEFS_$(1))' \
	$$(PLACE_ROUTE) -threads $$(THREADS) -exit flow/report_placed.tcl > $$@.log 2>&1

routed-timing-$(1): $(BUILD)/$(1)/routed_timing_SS.txt $(BUILD)/$(1)/routed_timing_FF.txt
	cat $$^

# the last netlist of the flow against the RTL
$(BUILD)/$(1)/equivalence/passed: $$(RESULTS_$(1))/3_place.odb
	rm -f $$@
	$$(call prove,$(1),$$(RESULTS_$(1))/3_place.v,$(BUILD)/$(1)/equivalence,$$(RTL_$(1)),$$(call corner_libs,SS) $$(VIEW_LIBS_$(1)),$$(BLACKBOX_$(1)),$$(CLOCKS_$(1)),$(BUILD)/$(1)/synth/stages,$$(HELD_$(1)))
	touch $$@

equivalence-$(1): $(BUILD)/$(1)/equivalence/passed

# floorplan and scan targets, on the floorplan and on the placed design
check-$(1): $$(RESULTS_$(1))/2_floorplan.odb $$(RESULTS_$(1))/3_place.odb
	CHECK_DB=$$(RESULTS_$(1))/2_floorplan.odb CHECK_LEVEL=$(1) CHECK_STAGE=floorplan CHECK_LEFS='$$(LEFS) $$(VIEW_LEFS_$(1))' \
	$$(PLACE_ROUTE) -exit tests/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan.log 2>&1 || { tail -25 $(BUILD)/$(1)/check_floorplan.log; exit 1; }
	grep -E "^(utilization|check_floorplan)" $(BUILD)/$(1)/check_floorplan.log
	CHECK_DB=$$(RESULTS_$(1))/3_place.odb CHECK_LEVEL=$(1) CHECK_STAGE=placed CHECK_LEFS='$$(LEFS) $$(VIEW_LEFS_$(1))' \
	$$(PLACE_ROUTE) -exit tests/check_floorplan.tcl > $(BUILD)/$(1)/check_placed.log 2>&1 || { tail -25 $(BUILD)/$(1)/check_placed.log; exit 1; }
	grep -E "^(chains|check_floorplan)" $(BUILD)/$(1)/check_placed.log

floorplan-$(1): $$(RESULTS_$(1))/2_floorplan.odb
global-place-$(1): $$(RESULTS_$(1))/3_3_place_gp.odb
place-$(1): $$(RESULTS_$(1))/3_place.odb
.PHONY: floorplan-$(1) global-place-$(1) place-$(1) timing-$(1) check-$(1) equivalence-$(1)

endef

$(eval $(call level,ofa_port))
$(eval $(call level,ofa_top))


# post-route stages of the partition, each on the database of the one before
PORT_RESULTS := $(BUILD)/ofa_port/orfs/results/asap7/ofa_port/base
PORT_LOGS := $(BUILD)/ofa_port/orfs/logs/asap7/ofa_port/base
PORT_REPORTS := $(BUILD)/ofa_port/orfs/reports/asap7/ofa_port/base
PORT_FINAL := $(BUILD)/ofa_port/final/ofa_port
PORT_LAYOUT = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) OFA_LEFS='$(LEFS)' OFA_REPORTS=$(PORT_REPORTS) \
	OFA_LIBS_SS='$(call corner_libs,SS)' OFA_LIBS_TT='$(call corner_libs,TT)' OFA_LIBS_FF='$(call corner_libs,FF)' \
	$(PLACE_ROUTE) -threads $(THREADS) -exit

# repair after routing at SS and FF together: the functional mode, then hold in scan shift, where
# the bypassed dividers clock the divided flops from the CLK_CORE leaves
HOLD_MARGIN := 5
SETUP_MARGIN := 10

$(BUILD)/ofa_port/stamps/repair.sum: $(PORT_RESULTS)/5_2_route.odb FORCE
	$(call stamp,$(PORT_RESULTS)/5_2_route.odb constraints/ofa_port/func.sdc constraints/ofa_port/shift.sdc \
	  flow/read_layout.tcl flow/route_repair.tcl,$(DONT_USE) $(HOLD_MARGIN) $(SETUP_MARGIN) $(HOLD_REPAIR_ARGS))

$(PORT_RESULTS)/5_3_repair.odb: $(BUILD)/ofa_port/stamps/repair.sum
	OFA_DB=$(PORT_RESULTS)/5_2_route.odb OFA_OUT=$(PORT_RESULTS)/5_3_repair_func.odb OFA_SPEF=$(PORT_RESULTS)/5_3_repair_func.spef OFA_CORNERS='SS FF' \
	OFA_SDC=constraints/ofa_port/func.sdc OFA_SCAN_ENABLE=0 OFA_DONT_USE='$(DONT_USE)' OFA_HOLD_MARGIN=$(HOLD_MARGIN) OFA_SETUP_MARGIN=$(SETUP_MARGIN) \
	$(PORT_LAYOUT) flow/route_repair.tcl > $(PORT_LOGS)/5_3_repair_func.log 2>&1
	OFA_DB=$(PORT_RESULTS)/5_3_repair_func.odb OFA_OUT=$@ OFA_SPEF=$(PORT_RESULTS)/5_3_repair.spef OFA_CORNERS='SS FF' \
	OFA_SDC=constraints/ofa_port/shift.sdc OFA_SCAN_ENABLE=1 OFA_DONT_USE='$(DONT_USE)' OFA_HOLD_MARGIN=$(HOLD_MARGIN) OFA_SETUP_MARGIN=none \
	$(PORT_LAYOUT) flow/route_repair.tcl > $(PORT_LOGS)/5_3_repair_shift.log 2>&1
	grep -h "^before\|^after" $(PORT_LOGS)/5_3_repair_func.log $(PORT_LOGS)/5_3_repair_shift.log

# fillers
PORT_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(BUILD)/ofa_port/stamps/fill.sum: $(PORT_RESULTS)/5_3_repair.odb FORCE
	$(call stamp,$(PORT_RESULTS)/5_3_repair.odb flow/fill.tcl,$(PORT_FILL_CELLS))

$(PORT_RESULTS)/5_4_fill.odb: $(BUILD)/ofa_port/stamps/fill.sum
	OFA_DB=$(PORT_RESULTS)/5_3_repair.odb OFA_OUT=$@ OFA_FILL_CELLS='$(PORT_FILL_CELLS)' $(PORT_LAYOUT) flow/fill.tcl > $(PORT_LOGS)/5_4_fill.log 2>&1

# ECO on the filled database, one mode and corner a session as sign-off times them, for what the
# repair at both corners together left
HOLD_TARGET := 2
ECO_STEPS := func_FF func_SS shift_FF shift_SS

$(BUILD)/ofa_port/stamps/eco.sum: $(PORT_RESULTS)/5_4_fill.odb FORCE
	$(call stamp,$(PORT_RESULTS)/5_4_fill.odb constraints/ofa_port/func.sdc constraints/ofa_port/shift.sdc \
	  flow/read_layout.tcl flow/eco.tcl,$(HOLD_TARGET) $(ECO_STEPS) $(DONT_USE) $(PORT_FILL_CELLS))

$(PORT_RESULTS)/5_5_eco.odb: $(BUILD)/ofa_port/stamps/eco.sum
	database=$(PORT_RESULTS)/5_4_fill.odb; for step in $(ECO_STEPS); do \
	  OFA_DB=$$database OFA_OUT=$(PORT_RESULTS)/5_5_eco_$$step.odb OFA_SPEF=$(PORT_RESULTS)/5_5_eco_$$step.spef OFA_CORNERS=$${step#*_} \
	  OFA_SDC=constraints/ofa_port/$${step%_*}.sdc OFA_HOLD_TARGET=$(HOLD_TARGET) OFA_DONT_USE='$(DONT_USE)' \
	  OFA_FILL_CELLS='$(PORT_FILL_CELLS)' $(PORT_LAYOUT) flow/eco.tcl > $(PORT_LOGS)/5_5_eco_$$step.log 2>&1; \
	  grep -h "^eco:\|^before\|^after" $(PORT_LOGS)/5_5_eco_$$step.log | sed "s/^/$$step /"; \
	  database=$(PORT_RESULTS)/5_5_eco_$$step.odb; \
	done; cp $$database $@

# final database, DEF and netlist, and the GDS streamed by the flow with the platform's layer map
$(BUILD)/ofa_port/stamps/final.sum: $(PORT_RESULTS)/5_5_eco.odb FORCE
	$(call stamp,$(PORT_RESULTS)/5_5_eco.odb flow/final.tcl,)

$(PORT_FINAL).odb: $(BUILD)/ofa_port/stamps/final.sum
	mkdir -p $(@D)
	OFA_DB=$(PORT_RESULTS)/5_5_eco.odb OFA_FINAL=$(PORT_FINAL) $(PORT_LAYOUT) flow/final.tcl > $(PORT_LOGS)/6_final.log 2>&1
	cp $(PORT_FINAL).def $(PORT_RESULTS)/6_final.def

$(PORT_FINAL).gds: $(PORT_FINAL).odb
	rm -f $(PORT_RESULTS)/6_final.gds $(PORT_RESULTS)/6_1_merged.gds
	$(FLOW_ofa_port) do-gds > $(PORT_LOGS)/6_gds.log 2>&1
	cp $(PORT_RESULTS)/6_final.gds $@

$(PORT_FINAL).png: $(PORT_FINAL).odb flow/ofa_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(PORT_FINAL).def PICTURE_FILE=$@ \
	openroad -exit flow/ofa_top/picture.tcl > $(PORT_LOGS)/6_picture.log 2>&1

final-ofa_port: $(PORT_FINAL).gds $(PORT_FINAL).png
.PHONY: final-ofa_port

# scan shift through every chain of the routed netlist
scan-ofa_port: $(PORT_FINAL).odb
	$(MAKE) -C tests scan SCAN_NETLIST=$(PORT_FINAL).v
.PHONY: scan-ofa_port

scan-ofa_top: $(BUILD)/ofa_top/final/ofa_top.odb
	$(MAKE) -C tests scan-top SCAN_TOP_NETLIST=$(BUILD)/ofa_top/final/ofa_top.v
.PHONY: scan-ofa_top

# sign-off's feed points of the partition's supplies, where the top's M6 straps will join its M5 pins
sources-ofa_port: $(PORT_FINAL).odb flow/ofa_port/feed_points.tcl
	OFA_DB=$< OFA_OUT=signoff/ofa_port.sources.toml $(PORT_LAYOUT) flow/ofa_port/feed_points.tcl > $(PORT_LOGS)/feed_points.log 2>&1
.PHONY: sources-ofa_port

# routed figures of the partition: worst slack per clock in each mode and corner, clock insertion and skew
PORT_FIGURES := $(BUILD)/ofa_port/figures

$(PORT_FIGURES)/timing_%.txt: $(PORT_FINAL).odb flow/report_placed.tcl
	mkdir -p $(@D)
	OFA_DB=$< OFA_SDC=constraints/ofa_port/$(word 1,$(subst _, ,$*)).sdc OFA_REPORT=$@ OFA_ROUTED=1 \
	OFA_CHECK=$(word 2,$(subst _, ,$*)) OFA_LIBS='$(call corner_libs,$(word 3,$(subst _, ,$*)))' OFA_LEFS='$(LEFS)' \
	$(PLACE_ROUTE) -threads $(THREADS) -exit flow/report_placed.tcl > $@.log 2>&1

$(PORT_FIGURES)/clocks_%.txt: $(PORT_FINAL).odb flow/report_clocks.tcl flow/read_layout.tcl
	mkdir -p $(@D)
	OFA_DB=$< OFA_SDC=constraints/ofa_port/func.sdc OFA_REPORT=$@ OFA_SPEF=$@.spef OFA_CORNERS=$* \
	$(PORT_LAYOUT) flow/report_clocks.tcl > $@.log 2>&1

figures-ofa_port: $(foreach mode,func shift,$(foreach check,max_SS min_SS max_FF min_FF,$(PORT_FIGURES)/timing_$(mode)_$(check).txt)) \
	$(PORT_FIGURES)/clocks_SS.txt $(PORT_FIGURES)/clocks_FF.txt
	@cat $^
.PHONY: figures-ofa_port

# views of the routed partition for the top: one corner a session, from constraints without driving
# cells, with the parasitics of each corner
$(PORT_VIEWS)/views.sum: $(PORT_FINAL).odb FORCE
	$(call stamp,$(PORT_FINAL).odb constraints/ofa_port/func.sdc flow/read_layout.tcl flow/views.tcl flow/clock_arcs.tcl,)

$(PORT_VIEWS)/ofa_port_%.lib: $(PORT_VIEWS)/views.sum
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/ofa_port/func.sdc > $(@D)/ofa_port_$*.sdc
	OFA_DB=$(PORT_FINAL).odb OFA_SDC=$(@D)/ofa_port_$*.sdc OFA_CORNERS=$* OFA_VIEWS=$(@D) OFA_SPEF=$(@D)/ofa_port_$*.spef \
	$(PORT_LAYOUT) flow/views.tcl > $(@D)/ofa_port_$*.log 2>&1

$(PORT_VIEWS)/ofa_port.lef: $(PORT_VIEWS)/ofa_port_SS.lib

views: $(VIEWS_ofa_top)
.PHONY: views

# post-route stages of the top, on the partition's views, as for the partition
TOP_RESULTS := $(BUILD)/ofa_top/orfs/results/asap7/ofa_top/base
TOP_LOGS := $(BUILD)/ofa_top/orfs/logs/asap7/ofa_top/base
TOP_REPORTS := $(BUILD)/ofa_top/orfs/reports/asap7/ofa_top/base
TOP_FINAL := $(BUILD)/ofa_top/final/ofa_top
TOP_LAYOUT = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) OFA_LEFS='$(LEFS) $(VIEW_LEFS_ofa_top)' OFA_REPORTS=$(TOP_REPORTS) \
	OFA_LIBS_SS='$(call corner_libs,SS) $(PORT_VIEWS)/ofa_port_SS.lib' OFA_LIBS_TT='$(call corner_libs,TT) $(PORT_VIEWS)/ofa_port_TT.lib' \
	OFA_LIBS_FF='$(call corner_libs,FF) $(PORT_VIEWS)/ofa_port_FF.lib' \
	$(PLACE_ROUTE) -threads $(THREADS) -exit

# the top sees hold into the partitions through their views, which read a few ps better than flat
# timing, so it keeps a wider margin than the partition
TOP_HOLD_MARGIN := 10

# scan_en keeps the buffer tree of placement: its repair on routed wires buffered some 2,000 nets as
# long wires, which broke the incremental route of the top
$(BUILD)/ofa_top/stamps/repair.sum: $(TOP_RESULTS)/5_2_route.odb FORCE
	$(call stamp,$(TOP_RESULTS)/5_2_route.odb constraints/ofa_top/func.sdc constraints/ofa_top/shift.sdc \
	  flow/read_layout.tcl flow/route_repair.tcl $(VIEWS_ofa_top),$(DONT_USE) $(TOP_HOLD_MARGIN) $(SETUP_MARGIN) $(HOLD_REPAIR_ARGS))

$(TOP_RESULTS)/5_3_repair.odb: $(BUILD)/ofa_top/stamps/repair.sum
	OFA_DB=$(TOP_RESULTS)/5_2_route.odb OFA_OUT=$(TOP_RESULTS)/5_3_repair_func.odb OFA_SPEF=$(TOP_RESULTS)/5_3_repair_func.spef OFA_CORNERS='SS FF' \
	OFA_SDC=constraints/ofa_top/func.sdc OFA_DONT_USE='$(DONT_USE)' OFA_HOLD_MARGIN=$(TOP_HOLD_MARGIN) OFA_SETUP_MARGIN=$(SETUP_MARGIN) \
	$(TOP_LAYOUT) flow/route_repair.tcl > $(TOP_LOGS)/5_3_repair_func.log 2>&1
	OFA_DB=$(TOP_RESULTS)/5_3_repair_func.odb OFA_OUT=$@ OFA_SPEF=$(TOP_RESULTS)/5_3_repair.spef OFA_CORNERS='SS FF' \
	OFA_SDC=constraints/ofa_top/shift.sdc OFA_DONT_USE='$(DONT_USE)' OFA_HOLD_MARGIN=$(TOP_HOLD_MARGIN) OFA_SETUP_MARGIN=none \
	$(TOP_LAYOUT) flow/route_repair.tcl > $(TOP_LOGS)/5_3_repair_shift.log 2>&1
	grep -h "^before\|^after" $(TOP_LOGS)/5_3_repair_func.log $(TOP_LOGS)/5_3_repair_shift.log

$(TOP_RESULTS)/5_4_fill.odb: $(TOP_RESULTS)/5_3_repair.odb flow/fill.tcl
	OFA_DB=$< OFA_OUT=$@ OFA_FILL_CELLS='$(PORT_FILL_CELLS)' $(TOP_LAYOUT) flow/fill.tcl > $(TOP_LOGS)/5_4_fill.log 2>&1

# final database, DEF and netlist, the parasitics of each corner for flat timing, and the GDS with
# the partition's own GDS merged in
$(TOP_FINAL).odb: $(TOP_RESULTS)/5_4_fill.odb flow/final.tcl
	mkdir -p $(@D)
	OFA_DB=$< OFA_FINAL=$(TOP_FINAL) $(TOP_LAYOUT) flow/final.tcl > $(TOP_LOGS)/6_final.log 2>&1
	cp $(TOP_FINAL).def $(TOP_RESULTS)/6_final.def

$(TOP_FINAL)_%.spef: $(TOP_FINAL).odb flow/read_layout.tcl
	OFA_DB=$< OFA_SDC=constraints/ofa_top/func.sdc OFA_CORNERS=$* OFA_SPEF=$@ \
	$(TOP_LAYOUT) flow/read_layout.tcl > $(TOP_LOGS)/6_parasitics_$*.log 2>&1

$(TOP_FINAL).gds: $(TOP_FINAL).odb $(PORT_FINAL).gds
	rm -f $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_1_merged.gds
	$(FLOW_ofa_top) do-gds > $(TOP_LOGS)/6_gds.log 2>&1
	cp $(TOP_RESULTS)/6_final.gds $@

$(TOP_FINAL).png: $(TOP_FINAL).odb flow/ofa_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS) $(VIEW_LEFS_ofa_top)' PICTURE_DEF=$(TOP_FINAL).def PICTURE_FILE=$@ \
	openroad -exit flow/ofa_top/picture.tcl > $(TOP_LOGS)/6_picture.log 2>&1

final-ofa_top: $(TOP_FINAL).gds $(TOP_FINAL)_SS.spef $(TOP_FINAL)_FF.spef $(TOP_FINAL).png
.PHONY: final-ofa_top

# the bumps' feed points for sign-off's drop analysis, from the top's final grid
signoff/ofa_top.sources.toml: $(TOP_FINAL).odb flow/ofa_top/feed_points.tcl
	OFA_DB=$< OFA_OUT=$@ OFA_LEFS='$(LEFS) $(VIEW_LEFS_ofa_top)' $(PLACE_ROUTE) -exit flow/ofa_top/feed_points.tcl > $(TOP_LOGS)/6_feed_points.log 2>&1

# hand-off views of the routed top for chip integration: one corner a session, from constraints
# without driving cells
TOP_VIEWS ?= $(BUILD)/ofa_top/views
$(TOP_VIEWS)/ofa_top_%.lib: $(TOP_FINAL).odb $(PORT_VIEWS)/ofa_port_%.lib flow/ofa_top/views.tcl flow/clock_arcs.tcl flow/read_layout.tcl \
	  constraints/ofa_top/func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/ofa_top/func.sdc > $(@D)/ofa_top_$*.sdc
	OFA_DB=$(TOP_FINAL).odb OFA_SDC=$(@D)/ofa_top_$*.sdc OFA_CORNERS=$* OFA_VIEWS=$(@D) OFA_SPEF=$(@D)/ofa_top_$*.spef \
	$(TOP_LAYOUT) flow/ofa_top/views.tcl > $(@D)/ofa_top_$*.log 2>&1

$(TOP_VIEWS)/ofa_top.lef: $(TOP_VIEWS)/ofa_top_SS.lib

views-ofa_top: $(TOP_VIEWS)/ofa_top.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/ofa_top_$(corner).lib)
.PHONY: views-ofa_top

include flow/handoff.mk
include flow/eco/eco.mk
include flow/eco/spares.mk
include flow/eco/metal.mk

# hand-off to chip integration: GDS, LEF, Liberty per corner in the functional and the scan shift
# mode, netlist, SPEF per corner, the stand-alone constraints, the pin order, the spare list and the
# change list of each level, gathered in one folder per level. The views are release 1.4's: the
# partition's, and the top's, which is release 1.3's layout over them. The stages keep the ports, pins
# and constraints, so those files are the released ones
HANDOFF := $(BUILD)/handoff
handoff: handoff-constraints pin-orders check-constraints final-ofa_port_1_4 final-ofa_top_1_4 views-shift-1.4 \
	  runs/ofa_port_1_4_spares.csv runs/ofa_port_1_4_changes.txt runs/ofa_top_1_3_spares.csv
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ofa_port $(HANDOFF)/ofa_top
	cp $(PORT14_FINAL).gds $(PORT14_FINAL).v $(PORT14_VIEWS)/ofa_port.lef $(PORT14_VIEWS)/ofa_port_*.lib \
	  $(PORT14_VIEWS)/ofa_port_SS.spef $(PORT14_VIEWS)/ofa_port_TT.spef $(PORT14_VIEWS)/ofa_port_FF.spef \
	  $(BUILD)/ofa_port/handoff/ofa_port_*.sdc $(BUILD)/ofa_port/handoff/ofa_port_pins.txt runs/ofa_port_1_4_spares.csv \
	  runs/ofa_port_1_4_changes.txt $(HANDOFF)/ofa_port/
	cp $(TOP14_FINAL).gds $(TOP13_FINAL).v $(TOP14_VIEWS)/ofa_top.lef $(TOP14_VIEWS)/ofa_top_*.lib \
	  $(TOP14_VIEWS)/ofa_top_SS.spef $(TOP14_VIEWS)/ofa_top_TT.spef $(TOP14_VIEWS)/ofa_top_FF.spef \
	  $(BUILD)/ofa_top/handoff/ofa_top_*.sdc $(BUILD)/ofa_top/handoff/ofa_top_pins.txt runs/ofa_top_1_3_spares.csv \
	  $(HANDOFF)/ofa_top/
	ls $(HANDOFF)/ofa_port $(HANDOFF)/ofa_top
.PHONY: handoff

# the hand-off of release 1.3
HANDOFF_1_3 := $(BUILD)/handoff_1_3
handoff-1.3: handoff-constraints pin-orders check-constraints final-ofa_port_1_3 final-ofa_top_1_3 views-shift-1.3 \
	  runs/ofa_port_1_3_spares.csv runs/ofa_top_1_3_spares.csv
	rm -rf $(HANDOFF_1_3) && mkdir -p $(HANDOFF_1_3)/ofa_port $(HANDOFF_1_3)/ofa_top
	cp $(PORT13_FINAL).gds $(PORT13_FINAL).v $(PORT13_VIEWS)/ofa_port.lef $(PORT13_VIEWS)/ofa_port_*.lib \
	  $(PORT13_VIEWS)/ofa_port_SS.spef $(PORT13_VIEWS)/ofa_port_TT.spef $(PORT13_VIEWS)/ofa_port_FF.spef \
	  $(BUILD)/ofa_port/handoff/ofa_port_*.sdc $(BUILD)/ofa_port/handoff/ofa_port_pins.txt runs/ofa_port_1_3_spares.csv \
	  $(HANDOFF_1_3)/ofa_port/
	cp $(TOP13_FINAL).gds $(TOP13_FINAL).v $(TOP13_VIEWS)/ofa_top.lef $(TOP13_VIEWS)/ofa_top_*.lib \
	  $(TOP13_VIEWS)/ofa_top_SS.spef $(TOP13_VIEWS)/ofa_top_TT.spef $(TOP13_VIEWS)/ofa_top_FF.spef \
	  $(BUILD)/ofa_top/handoff/ofa_top_*.sdc $(BUILD)/ofa_top/handoff/ofa_top_pins.txt runs/ofa_top_1_3_spares.csv \
	  $(HANDOFF_1_3)/ofa_top/
	ls $(HANDOFF_1_3)/ofa_port $(HANDOFF_1_3)/ofa_top
.PHONY: handoff-1.3

# the hand-off of release 1.2: the partition of release 1.1.1 under release 1.2's top
HANDOFF_1_2 := $(BUILD)/handoff_1_2
handoff-1.2: handoff-constraints pin-orders check-constraints final-ofa_port_eco views-ofa_port_eco final-ofa_top_1_2
	rm -rf $(HANDOFF_1_2) && mkdir -p $(HANDOFF_1_2)/ofa_port $(HANDOFF_1_2)/ofa_top
	cp $(ECO_FINAL).gds $(ECO_FINAL).v $(ECO_VIEWS)/ofa_port.lef $(ECO_VIEWS)/ofa_port_*.lib \
	  $(ECO_VIEWS)/ofa_port_*.spef $(BUILD)/ofa_port/handoff/ofa_port_*.sdc $(BUILD)/ofa_port/handoff/ofa_port_pins.txt \
	  $(HANDOFF_1_2)/ofa_port/
	cp $(TOP12_FINAL).gds $(TOP12_FINAL).v $(TOP12_VIEWS)/ofa_top.lef $(TOP12_VIEWS)/ofa_top_*.lib \
	  $(TOP12_VIEWS)/ofa_top_*.spef $(BUILD)/ofa_top/handoff/ofa_top_*.sdc $(BUILD)/ofa_top/handoff/ofa_top_pins.txt \
	  $(HANDOFF_1_2)/ofa_top/
.PHONY: handoff-1.2

# the hand-off of release 1.1.1: its partition under release 1.0.1's top
HANDOFF_1_1_1 := $(BUILD)/handoff_1_1_1
handoff-1.1.1: final-ofa_port views final-ofa_top views-ofa_top handoff-constraints pin-orders check-constraints \
	  final-ofa_port_eco views-ofa_port_eco final-ofa_top_eco
	rm -rf $(HANDOFF_1_1_1) && mkdir -p $(HANDOFF_1_1_1)/ofa_port $(HANDOFF_1_1_1)/ofa_top
	cp $(ECO_FINAL).gds $(ECO_FINAL).v $(ECO_VIEWS)/ofa_port.lef $(ECO_VIEWS)/ofa_port_*.lib \
	  $(ECO_VIEWS)/ofa_port_*.spef $(BUILD)/ofa_port/handoff/ofa_port_*.sdc $(BUILD)/ofa_port/handoff/ofa_port_pins.txt \
	  $(HANDOFF_1_1_1)/ofa_port/
	cp $(TOP_ECO_FINAL).gds $(TOP_FINAL).v $(TOP_ECO_VIEWS)/ofa_top.lef $(TOP_ECO_VIEWS)/ofa_top_*.lib \
	  $(TOP_ECO_VIEWS)/ofa_top_*.spef $(BUILD)/ofa_top/handoff/ofa_top_*.sdc $(BUILD)/ofa_top/handoff/ofa_top_pins.txt \
	  $(HANDOFF_1_1_1)/ofa_top/
.PHONY: handoff-1.1.1

# flat timing and clock insertion across the levels, on the routed netlists and parasitics of both,
# one corner a session
FLAT = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_LEFS='$(LEFS)' FLAT_LIBS_SS='$(call corner_libs,SS)' \
	FLAT_LIBS_FF='$(call corner_libs,FF)' FLAT_SDC=tests/flat/flat.sdc FLAT_TOP=$(TOP_FINAL).v FLAT_PARTITION=$(PORT_FINAL).v \
	FLAT_TOP_SPEF='SS $(TOP_FINAL)_SS.spef FF $(TOP_FINAL)_FF.spef' \
	FLAT_PARTITION_SPEF='SS $(PORT_VIEWS)/ofa_port_SS.spef FF $(PORT_VIEWS)/ofa_port_FF.spef' \
	$(PLACE_ROUTE) -threads $(THREADS) -exit
FLAT_INPUTS = $(TOP_FINAL).odb $(TOP_FINAL)_SS.spef $(TOP_FINAL)_FF.spef $(PORT_FINAL).odb \
	$(PORT_VIEWS)/ofa_port_SS.spef $(PORT_VIEWS)/ofa_port_FF.spef tests/flat/read_flat.tcl tests/flat/flat.sdc

# a failing report is left as .new, so that the next call times the levels again
$(BUILD)/flat/%.txt: $(FLAT_INPUTS) tests/flat/%.tcl
	mkdir -p $(@D)
	rm -f $@ $@.new
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner FLAT_REPORT=$@.new $(FLAT) tests/flat/$*.tcl > $(@D)/$*_$$corner.log 2>&1 || status=1; \
	done; cat $@.new; [ -z "$${status:-}" ] && mv $@.new $@

flat-timing: $(BUILD)/flat/timing.txt
flat-clocks: $(BUILD)/flat/clocks.txt
.PHONY: flat-timing flat-clocks

# clock insertion from the partition's own clk_core pin, on its routed database and the parasitics of
# its views, one corner a session; the check runs on every call and remakes none of its inputs
PARTITION_CLOCKS = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) PARTITION_LEFS='$(LEFS)' \
	PARTITION_LIBS_SS='$(call corner_libs,SS)' PARTITION_LIBS_FF='$(call corner_libs,FF)' \
	PARTITION_SDC=constraints/ofa_port/func.sdc $(PLACE_ROUTE) -threads $(THREADS) -exit

partition-clocks:
	mkdir -p $(BUILD)/partition
	rm -f $(BUILD)/partition/clocks.txt
	for corner in SS FF; do \
	  PARTITION_CORNER=$$corner PARTITION_REPORT=$(BUILD)/partition/clocks.txt PARTITION_DB=$(PORT_FINAL).odb \
	  PARTITION_SPEF='SS $(PORT_VIEWS)/ofa_port_SS.spef FF $(PORT_VIEWS)/ofa_port_FF.spef' $(PARTITION_CLOCKS) \
	    tests/partition/clocks.tcl > $(BUILD)/partition/clocks_$$corner.log 2>&1 || status=1; \
	done; cat $(BUILD)/partition/clocks.txt; exit $${status:-0}
.PHONY: partition-clocks

# both levels through placement
all: final-ofa_port views place-ofa_top
.PHONY: all

# CI: the sign-off command's first checks on both levels, on release 1.1's patched partition and on
# release 1.4's top with its mutants, the bench of release 1.4 in silicon's order and its port reset
# test, the partition through placement with its equivalence, the early constraint check on every
# level, and the floorplan and scan targets
SIGNOFF_OUT := $(BUILD)/signoff
ci:
	signoff run signoff/ofa_port.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ofa_port.ci
	signoff run signoff/ofa_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ofa_top.ci
	$(MAKE) eco-sources
	signoff run signoff/ofa_port_eco.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ofa_port_eco.ci
	$(MAKE) sources-1.4
	signoff run signoff/ofa_top_1_4.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ofa_top_1_4.ci
	$(MAKE) silicon-order-1.4
	$(MAKE) port-reset-1.4
	$(MAKE) place-ofa_port
	$(MAKE) equivalence-ofa_port
	signoff run signoff/ofa_port.toml --early $(PORT_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/ofa_port.early
	$(MAKE) views synth-ofa_top
	signoff run signoff/ofa_top.toml --early $(BUILD)/ofa_top/synth/netlist.v --out $(SIGNOFF_OUT)/ofa_top.early
	$(MAKE) check-ofa_port

.PHONY: ci

# SLVT share of each routed level and of the whole block, against the specification's 25%
VT_LIMIT_PCT ?= 25
VT_RUN = VT_LIMIT_PCT=$(VT_LIMIT_PCT) VT_REPORT=$(BUILD)/vt/counts.txt VT_LEFS='$(LEFS) $(VIEW_LEFS_ofa_top)'
check-vt: $(PORT_FINAL).odb $(TOP_FINAL).odb tests/check_vt.tcl
	mkdir -p $(BUILD)/vt
	rm -f $(BUILD)/vt/counts.txt
	$(VT_RUN) VT_LEVEL=ofa_port VT_COPIES=4 VT_DB=$(PORT_FINAL).odb $(PLACE_ROUTE) -exit tests/check_vt.tcl > $(BUILD)/vt/ofa_port.log 2>&1
	$(VT_RUN) VT_LEVEL=ofa_top VT_COPIES=1 VT_DB=$(TOP_FINAL).odb $(PLACE_ROUTE) -exit tests/check_vt.tcl > $(BUILD)/vt/ofa_top.log 2>&1; \
	  status=$$?; grep -E '^(ofa_|block|check_vt)' $(BUILD)/vt/ofa_top.log; exit $$status
.PHONY: check-vt

# the project's own simulations: dividers, write latency, four-state reset
tests:
	$(MAKE) -C tests all
.PHONY: tests

# words that move on the egress at a port reset, against WORDS_READ, in both orders; a listed miss
# (signoff/pending), kept out of tests and CI
port-reset:
	$(MAKE) -C tests port-reset-proof
	$(MAKE) -C tests port-reset
.PHONY: port-reset

# a whole run writes about 30 GB into the build folder, and the fault checks copy the project besides
SIGNOFF_FREE_GB ?= 60
free-space:
	mkdir -p $(BUILD)
	free=$$(df --output=avail -B 1G $(BUILD)/ | tail -1 | tr -d ' '); \
	echo "free-space: $$free GB free in $(BUILD), $(SIGNOFF_FREE_GB) GB needed"; \
	[ "$$free" -ge $(SIGNOFF_FREE_GB) ]
.PHONY: free-space

# release 1.4 from the RTL to GDS, every ECO, spare and metal stage included, the sign-off command on
# each of its levels, then the project's own checks; each step runs, and the target fails if any of them
# failed
signoff: free-space
	$(MAKE) signoff-levels
.PHONY: signoff

RELEASE_1_4_CHECKS := tests-1.4 rtl-order-1.4 hunt-examples-1.3 hunt-fails-1.3 port-reset-1.4 crossings-1.4 mutants-1.4 \
	scan-ofa_port_1_4 scan-ofa_top_1_4 check-ofa_port check-ofa_top check-spares-1.4 check-spares-proof-1.4 check-vt-1.4 \
	flat-timing-1.4 flat-clocks-1.4 partition-clocks-1.4 models-check-1.4 models-check-shift-1.4 models-shift-proof-1.4 \
	check-top-unchanged-1.4 scan-loss-1.4 scan-loss-proof-1.4

signoff-levels: handoff sources-ofa_port sources-1.4 signoff/ofa_top.sources.toml signoff/ofa_port_1_4.frozen.toml
	status=0; \
	signoff run signoff/ofa_port_1_4.toml --out $(SIGNOFF_OUT)/ofa_port_1_4 || status=1; \
	signoff run signoff/ofa_top_1_4.toml --out $(SIGNOFF_OUT)/ofa_top_1_4 || status=1; \
	for target in $(RELEASE_1_4_CHECKS); do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status
.PHONY: signoff-levels

# release 1.3, with its own verdicts
RELEASE_1_3_CHECKS := tests-1.3 rtl-order-1.3 port-reset-1.3 crossings-1.3 mutants-1.3 scan-ofa_port_1_3 scan-ofa_top_1_3 \
	check-ofa_port check-ofa_top check-spares-1.3 check-spares-proof check-vt-1.3 flat-timing-1.3 flat-clocks-1.3 \
	partition-clocks-1.3 models-check-1.3 models-check-shift-1.3 models-shift-proof-1.3

signoff-1.3: free-space handoff-1.3 sources-ofa_port sources-1.3 signoff/ofa_top.sources.toml \
	  signoff/ofa_port_1_3.frozen.toml signoff/ofa_top_1_3.frozen.toml
	status=0; \
	signoff run signoff/ofa_port_1_3.toml --out $(SIGNOFF_OUT)/ofa_port_1_3 || status=1; \
	signoff run signoff/ofa_top_1_3.toml --out $(SIGNOFF_OUT)/ofa_top_1_3 || status=1; \
	for target in $(RELEASE_1_3_CHECKS); do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status
.PHONY: signoff-1.3

# release 1.2, with its own verdicts
RELEASE_1_2_CHECKS := tests-1.2 rtl-order-1.2 port-reset-1.2 crossings-1.2 scan-ofa_port_eco scan-ofa_top_1_2 \
	check-ofa_port check-ofa_top check-vt-1.2 flat-timing-1.2 flat-clocks-1.2 partition-clocks-eco models-check-1.2

signoff-1.2: free-space handoff-1.2 sources-ofa_port sources-1.2 signoff/ofa_top.sources.toml signoff/ofa_port_eco.frozen.toml \
	  signoff/ofa_top_1_2.frozen.toml
	status=0; \
	signoff run signoff/ofa_port_eco.toml --out $(SIGNOFF_OUT)/ofa_port_eco || status=1; \
	signoff run signoff/ofa_top_1_2.toml --out $(SIGNOFF_OUT)/ofa_top_1_2 || status=1; \
	for target in $(RELEASE_1_2_CHECKS); do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status
.PHONY: signoff-1.2

# releases 1.0.1 and 1.1.1, each with its listed miss (signoff/pending)
signoff-1.0.1: free-space handoff-1.1.1 sources-ofa_port signoff/ofa_top.sources.toml
	status=0; \
	signoff run signoff/ofa_port.toml --out $(SIGNOFF_OUT)/ofa_port || status=1; \
	signoff run signoff/ofa_top.toml --out $(SIGNOFF_OUT)/ofa_top || status=1; \
	for target in tests port-reset scan-ofa_port scan-ofa_top check-ofa_port check-ofa_top check-vt flat-timing \
	  flat-clocks partition-clocks models-check; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status
.PHONY: signoff-1.0.1

signoff-1.1.1: free-space handoff-1.1.1 sources-ofa_port signoff/ofa_top.sources.toml signoff/ofa_port_eco.frozen.toml
	status=0; \
	signoff run signoff/ofa_port_eco.toml --out $(SIGNOFF_OUT)/ofa_port_eco || status=1; \
	signoff run signoff/ofa_top_eco.toml --out $(SIGNOFF_OUT)/ofa_top_eco || status=1; \
	for target in tests-eco port-reset-eco crossings scan-ofa_port_eco scan-ofa_top_eco check-ofa_port check-ofa_top \
	  check-vt-eco check-top-unchanged flat-timing-eco flat-clocks-eco partition-clocks-eco models-check-eco; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status
.PHONY: signoff-1.1.1

# the README's layout pictures, reduced from the final pictures of both levels
images: $(PORT_FINAL).png $(TOP_FINAL).png
	convert $(PORT_FINAL).png -resize 500x -strip -colors 64 doc/images/ofa_port.png
	convert $(TOP_FINAL).png -resize 600x -strip -colors 64 doc/images/ofa_top.png
.PHONY: images

include tests/models/models.mk
include tests/release_1_2.mk
include tests/release_1_3.mk
include tests/release_1_4.mk
