# timing models against the netlists that they stand for, at SS and FF: the top timed with the
# partition's views against both levels read flat, and the top's own model as one cell against the
# top's netlist at its ports; a clock pair that differs by more than the tolerance, or that one side
# lacks, fails
MODELS ?= $(BUILD)/models/compare

# the levels under comparison, release 1.0.1 unless a caller names others
MODELS_PORT_FINAL ?= $(PORT_FINAL)
MODELS_TOP_FINAL ?= $(TOP_FINAL)
MODELS_PORT_VIEWS ?= $(PORT_VIEWS)
MODELS_TOP_VIEWS ?= $(TOP_VIEWS)

# the mode: the views' names in their folders, the constraints of both levels read flat and of the top,
# and the clocks of the top's model at its ports; with no such clocks, the top's constraints name ports
# only and serve the model whole
MODELS_PORT_LIB ?= ofa_port
MODELS_TOP_LIB ?= ofa_top
MODELS_FLAT_SDC ?= tests/flat/flat.sdc
MODELS_TOP_SDC ?= constraints/ofa_top/func.sdc
MODELS_CELL_CLOCKS ?= tests/models/top_cell.sdc

# how far a model's worst slack of a clock pair may read below (pessimism) or above (optimism) its
# netlist's: twice the largest difference at either corner on the first routed levels, rounded up to
# 5 ps (runs/timing_models.rst); the top's model loses the credit for its clock tree shared by launch
# and capture (CRPR), which makes its forwarded-clock pairs read worse
MODELS_PARTITION_LIMITS := --pessimism 5 --optimism 10
MODELS_TOP_LIMITS := --pessimism 85 --optimism 10

# rst_n is bounded by set_max_delay -ignore_clock_latency, which the model writer does not carry: the
# model takes the capture clock's latency off its check, so rst_n is judged on the netlist alone
MODELS_TOP_EXCLUDE := none,CLK_CORE none,CLK_RING
MODELS_CORNERS := SS FF
MODELS_RUN = OFA_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) MODELS_CORNER=$* $(PLACE_ROUTE) -threads $(THREADS) -exit
MODELS_SESSION = tests/models/budgets.tcl tests/models/slack.tcl

# constraints without the line that sources the budget procedures
$(MODELS)/flat.sdc: $(MODELS_FLAT_SDC)
	mkdir -p $(@D)
	grep -v '^source /opt/signoff/sdc.tcl' $< > $@

$(MODELS)/top.sdc: $(MODELS_TOP_SDC)
	mkdir -p $(@D)
	grep -v '^source /opt/signoff/sdc.tcl' $< > $@

# the model's clocks, then the top's own constraints from its case analysis on; or the top's constraints
# whole
ifneq ($(MODELS_CELL_CLOCKS),)
MODELS_CELL_TEXT = { cat $(MODELS_CELL_CLOCKS); sed -n '/^set_case_analysis/,$$p' $(MODELS_TOP_SDC); }
else
MODELS_CELL_TEXT = grep -v '^source /opt/signoff/sdc.tcl' $(MODELS_TOP_SDC)
endif
$(MODELS)/cell.sdc: $(MODELS_CELL_CLOCKS) $(MODELS_TOP_SDC)
	mkdir -p $(@D)
	$(MODELS_CELL_TEXT) > $@
	grep -q set_output_delay $@

# both levels flat
$(MODELS)/flat_%.txt: $(MODELS_TOP_FINAL).v $(MODELS_TOP_FINAL)_%.spef $(MODELS_PORT_FINAL).v $(MODELS_PORT_VIEWS)/ofa_port_%.lib $(MODELS)/flat.sdc \
	  tests/flat/read_flat.tcl tests/models/flat.tcl $(MODELS_SESSION)
	rm -f $@
	FLAT_CORNER=$* FLAT_SDC=$(MODELS)/flat.sdc FLAT_LEFS='$(LEFS)' FLAT_LIBS_$*='$(call corner_libs,$*)' \
	FLAT_TOP=$(MODELS_TOP_FINAL).v FLAT_PARTITION=$(MODELS_PORT_FINAL).v FLAT_TOP_SPEF='$* $(MODELS_TOP_FINAL)_$*.spef' \
	FLAT_PARTITION_SPEF='$* $(MODELS_PORT_VIEWS)/ofa_port_$*.spef' MODELS_LEVELS_REPORT=$@ \
	$(MODELS_RUN) tests/models/flat.tcl > $(MODELS)/flat_$*.log 2>&1

# the top's netlist with the partition's views, across the levels and at the top's ports
$(MODELS)/views_%.txt $(MODELS)/netlist_%.txt: $(MODELS_TOP_FINAL).v $(MODELS_TOP_FINAL)_%.spef $(MODELS_PORT_VIEWS)/$(MODELS_PORT_LIB)_%.lib $(MODELS)/top.sdc \
	  tests/models/top.tcl $(MODELS_SESSION)
	rm -f $(MODELS)/views_$*.txt $(MODELS)/netlist_$*.txt
	MODELS_LEFS='$(LEFS) $(MODELS_PORT_VIEWS)/ofa_port.lef' MODELS_LIBS='$(call corner_libs,$*) $(MODELS_PORT_VIEWS)/$(MODELS_PORT_LIB)_$*.lib' \
	MODELS_NETLIST=$(MODELS_TOP_FINAL).v MODELS_SPEF=$(MODELS_TOP_FINAL)_$*.spef MODELS_SDC=$(MODELS)/top.sdc \
	MODELS_LEVELS_REPORT=$(MODELS)/views_$*.txt MODELS_PORTS_REPORT=$(MODELS)/netlist_$*.txt \
	$(MODELS_RUN) tests/models/top.tcl > $(MODELS)/top_$*.log 2>&1

# the top's model as one cell
$(MODELS)/model_%.txt: $(MODELS_TOP_VIEWS)/$(MODELS_TOP_LIB)_%.lib $(MODELS_TOP_VIEWS)/ofa_top.lef $(MODELS_TOP_FINAL).v $(MODELS)/cell.sdc \
	  tests/models/cell.tcl $(MODELS_SESSION)
	rm -f $@
	MODELS_LEFS='$(LEFS) $(MODELS_TOP_VIEWS)/ofa_top.lef' MODELS_LIBS='$(call corner_libs,$*) $(MODELS_TOP_VIEWS)/$(MODELS_TOP_LIB)_$*.lib' \
	MODELS_NETLIST=$(MODELS_TOP_FINAL).v MODELS_WRAPPER=$(MODELS)/ofa_top_cell_$*.v MODELS_SDC=$(MODELS)/cell.sdc \
	MODELS_PORTS_REPORT=$@ $(MODELS_RUN) tests/models/cell.tcl > $(MODELS)/model_$*.log 2>&1

MODELS_PARTITION = python3 tests/models/compare.py --title "partition views against flat" $(MODELS_PARTITION_LIMITS) \
	--reference $(foreach corner,$(MODELS_CORNERS),$(MODELS)/flat_$(corner).txt) \
	--model $(foreach corner,$(MODELS_CORNERS),$(MODELS)/views_$(corner).txt)
MODELS_TOP = python3 tests/models/compare.py --title "top model against its netlist" $(MODELS_TOP_LIMITS) --exclude $(MODELS_TOP_EXCLUDE) \
	--reference $(foreach corner,$(MODELS_CORNERS),$(MODELS)/netlist_$(corner).txt) \
	--model $(foreach corner,$(MODELS_CORNERS),$(MODELS)/model_$(corner).txt)

models-partition: $(foreach corner,$(MODELS_CORNERS),$(MODELS)/flat_$(corner).txt $(MODELS)/views_$(corner).txt) tests/models/compare.py
	$(MODELS_PARTITION) | tee $(MODELS)/partition.txt

models-top: $(foreach corner,$(MODELS_CORNERS),$(MODELS)/netlist_$(corner).txt $(MODELS)/model_$(corner).txt) tests/models/compare.py
	$(MODELS_TOP) | tee $(MODELS)/top.txt

# both comparisons, each run and shown
models-check: $(foreach corner,$(MODELS_CORNERS),$(foreach side,flat views netlist model,$(MODELS)/$(side)_$(corner).txt))
	status=0; \
	$(MODELS_PARTITION) > $(MODELS)/partition.txt || status=1; \
	$(MODELS_TOP) > $(MODELS)/top.txt || status=1; \
	cat $(MODELS)/partition.txt $(MODELS)/top.txt; \
	exit $$status

.PHONY: models-partition models-top models-check
