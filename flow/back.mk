# Clock tree, routing and finishing stages, included by the Makefile

# Corners
# Hold is repaired at both corners. The SRAM models have one view, which serves both.
FAST_LIBS = $(subst _SS_,_FF_,$(filter-out %fakeram_256x64.lib %fakeram_256x128.lib,$(SYNTH_LIBS))) \
            $(filter %fakeram_256x64.lib %fakeram_256x128.lib,$(SYNTH_LIBS))

# Clock tree
# Tree buffers are SLVT while every other cell keeps the Vt that synthesis gave it.
CLOCK_TREE_SLOW_LIBS = $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
CLOCK_TREE_FAST_LIBS = $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
CLOCK_TREE_LEF       = $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
CLOCK_TREE_BUFFERS   = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CLOCK_TREE_CELLS     = *_ASAP7_75t_SL
CLOCK_TRUNK_LAYERS   = M5-M7

# Largest distance (um) of a clock root buffer from its port before the root is moved to the port
CLOCK_ROOT_PORT_DISTANCE = 8

# SRAM clock taps (ps): hold into the SRAM inputs at FF that a tap aims for, the delay that
# the taps on a net may add to that net at SS, how far an SRAM may be clocked ahead of the latest
# register at SS, and the floors of the SRAM input setup at SS
# and of the read path hold at FF that it must keep, all before repair
SRAM_TAP_FIRST       = BUFx4f_ASAP7_75t_SL
SRAM_TAP_SECOND      = BUFx12f_ASAP7_75t_SL
SRAM_HOLD_TARGET     = 25
SRAM_TAP_TREE_SHIFT  = 3
SRAM_TAP_SKEW        = 45
SRAM_SETUP_FLOOR     = 100
SRAM_READ_HOLD_FLOOR = 60
# Delay buffers that a tap may take to land a step that comes out too early
SRAM_TAP_DELAYS      = 3

# Late clusters (ps): hold at FF that a delayed gate aims for at its cluster's endpoints, the hold
# floor into its own registers at FF and the setup floor at its endpoints at SS, all before repair,
# and how many cells deep the endpoints are sought
CLUSTER_HOLD_TARGET  = 25
CLUSTER_HOLD_FLOOR   = 20
CLUSTER_SETUP_FLOOR  = 60
CLUSTER_LEVELS       = 3

# Scan restitch: arrival window (ps at FF) of the leaves from which a chain takes its next leaf
SCAN_LEAF_WINDOW     = 5

# Repair margins (ps), and the setup margin and hold floor of the ECO on the routed block, with
# the cells that its hold buffers may take
SETUP_MARGIN         = 10
HOLD_MARGIN          = 10
ECO_SETUP_MARGIN     = 20
ECO_HOLD_FLOOR       = 17
ECO_PORT_HOLD        = 18
ECO_PORT_HOLD_SS     = 48
ECO_PORT_PAD_SETUP_ROOM = 30
# A port hold pad stays while its pin keeps this setup at SS (ps) in the ECO's view, which times
# the port paths from the sign-off's resolved constraints and parasitics; 15 ps is the
# specification's setup target.
ECO_PORT_PAD_SETUP_FLOOR = 15
ECO_PORT_PAD_CELL    = BUFx2_ASAP7_75t_R
ECO_LEAF_CELLS       = $(foreach size,x4f x6f x8 x10 x12f x16f,$(foreach vt,R L SL,BUF$(size)_ASAP7_75t_$(vt)))
ECO_HOLD_CELLS       = $(foreach size,x2 x3 x4f x6f,$(foreach vt,R L SL,BUF$(size)_ASAP7_75t_$(vt)))
HOLD_PAD_CELL        = BUFx2_ASAP7_75t_R
HOLD_PAD_SETUP_ROOM  = 100

# Routing
ROUTING_ADJUSTMENT   = 0.25

# Finishing
# Each Vt has its own decap and fillers, so that a gap takes the implant of the cells beside it.
# Decap goes into every gap that DECAPx1 (four sites) fits, the widest first; fillers close the rest.
# DECAPx2b has the width of DECAPx2 and twice its gate area, so it stands in for it.
DECAP_CELLS          = $(foreach vt,R L SL,$(foreach size,x10 x6 x4 x2b x1,DECAP$(size)_ASAP7_75t_$(vt)))
FILL_CELLS           = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
EXTRACTION_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules
GDS_TECH             = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS             = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                       $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                       $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
BLACK_BOXES          = fakeram_256x64 fakeram_256x128
IMAGE_TOOL           = openroad -exit -no_splash -no_init

.PHONY: cts route eco finish gds layout_image check_clock check_clock_cross check_clock_cross_fault

cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/7_eco.odb
finish: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png
gds: $(BUILD_DIR)/final.gds
layout_image: $(BUILD_DIR)/final.png

BACK_COMMON = flow/corners.tcl flow/back.mk $(LAYOUT_COMMON)

$(BUILD_DIR)/6_1_tree.odb: $(BUILD_DIR)/5_place.odb.sum flow/cts_tree.tcl $(BACK_COMMON) | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,6_1_tree,STAGE_INPUT=$(BUILD_DIR)/5_place.odb STAGE_OUTPUT=$@ $(PNR_RUN) flow/cts_tree.tcl)

$(BUILD_DIR)/6_2_scan.odb: $(BUILD_DIR)/6_1_tree.odb.sum flow/scan_restitch.tcl flow/clock_root.tcl $(BACK_COMMON) | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,6_2_scan,STAGE_INPUT=$(BUILD_DIR)/6_1_tree.odb STAGE_OUTPUT=$@ $(PNR_RUN) flow/scan_restitch.tcl)

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_2_scan.odb.sum flow/cts.tcl $(BACK_COMMON) | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,6_cts,STAGE_INPUT=$(BUILD_DIR)/6_2_scan.odb STAGE_OUTPUT=$@ $(PNR_RUN) flow/cts.tcl)

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/6_cts.odb.sum flow/route.tcl $(BACK_COMMON) | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,7_route,STAGE_INPUT=$(BUILD_DIR)/6_cts.odb STAGE_OUTPUT=$@ $(PNR_RUN) flow/route.tcl)

# Setup ECO on the routed block
# The layout tool resolves the port budgets to other reference registers than the sign-off's
# timer, and its extraction leaves the cut resistances out, so the port paths read up to several
# ps better in the flow. OpenROAD extracts the routed block and writes the functional constraints
# as the sign-off reads them, with the reference registers that it picks over its three corners.
# The ECO sizes cells against those, and pads the port input paths whose hold at FF falls under
# ECO_PORT_HOLD.
ECO_SPEF_FILE = $(BUILD_DIR)/7_route_cuts.spef
ECO_SDC_FILE  = $(BUILD_DIR)/7_route_func_SS.sdc

$(ECO_SPEF_FILE): $(BUILD_DIR)/7_route.odb.sum flow/handoff_spef.tcl | $(LOG_DIR)
	$(call run_stage,7_1_spef,STAGE_INPUT=$(BUILD_DIR)/7_route.def STAGE_OUTPUT=$@ $(OPENROAD_RUN) flow/handoff_spef.tcl)

# The libraries are the hand-off's, defined further on, hence the second expansion.
.SECONDEXPANSION:
$(ECO_SDC_FILE): $(ECO_SPEF_FILE) flow/handoff_sdc.tcl $(FUNC_SDC) $(COMMON_SDC) $$(HANDOFF_SEQ) | $(LOG_DIR)
	$(call run_stage,7_1_sdc,HANDOFF_CORNER_LIBS="SS {$(call corner_libs,SS)} TT {$(call corner_libs,TT)} FF {$(call corner_libs,FF)}" \
	  HANDOFF_MODE_SDC=$(FUNC_SDC) HANDOFF_SPEF=$< \
	  STAGE_INPUT=$(BUILD_DIR)/7_route.def STAGE_OUTPUT=$@ $(OPENROAD_RUN) flow/handoff_sdc.tcl)

$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/7_route.odb.sum $(ECO_SDC_FILE) flow/eco.tcl $(BACK_COMMON) | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,7_2_eco,STAGE_INPUT=$(BUILD_DIR)/7_route.odb ECO_SDC=$(ECO_SDC_FILE) ECO_SPEF=$(ECO_SPEF_FILE) \
	  STAGE_OUTPUT=$@ $(PNR_RUN) flow/eco.tcl)

# The final database, its DEF (the sign-off input), netlist and parasitics come from one run.
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: $(BUILD_DIR)/7_eco.odb.sum flow/finish.tcl \
  $(BACK_COMMON) | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,8_finish,STAGE_INPUT=$(BUILD_DIR)/7_eco.odb STAGE_OUTPUT=$(BUILD_DIR)/final.odb $(PNR_RUN) flow/finish.tcl)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/gds_merge.py | $(LOG_DIR)
	$(call run_stage,9_gds,$(PYTHON_EXE) scripts/gds_merge.py --tech $(GDS_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(CLOCK_TREE_LEF) --gds $(CELL_GDS) \
	  --black-box $(BLACK_BOXES) --top $(DESIGN_TOP) --def $< --out $@)

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.def scripts/layout_image.tcl | $(LOG_DIR)
	$(call run_stage,layout_image,QT_QPA_PLATFORM=offscreen STAGE_INPUT=$< STAGE_OUTPUT=$@ $(IMAGE_TOOL) scripts/layout_image.tcl)

# Clock insertion and skew at SS on the routed block, with the parasitics that it is signed off on:
# the extraction with the cut resistances, which the hand-off SPEF holds (defined further on, hence
# the second expansion). The same check must fail on the flow's own extraction, which counts every
# via as a short.
check_clock: $(BUILD_DIR)/final.odb $$(HANDOFF_SPEF) scripts/clock_report.tcl flow/corners.tcl | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,check_clock,STAGE_INPUT=$< CLOCK_SPEF=$(HANDOFF_SPEF) $(PNR_RUN) scripts/clock_report.tcl)

# The clock check against the plain timer on the hand-off views (netlist, SPEF, SS libraries), which
# must agree within CLOCK_CROSS_LIMIT ps on every clock's sinks, earliest and latest arrival and
# skew. The two timers were seen 0.8 ps apart at an SRAM clock pin behind its taps, on the same
# parasitics, while the flow's own extraction moves the figures by 3 to 5 ps. The same comparison
# with a report that the clock check writes from the flow's own extraction must fail on the latest
# clk arrival.
CLOCK_CROSS_LIMIT = 1.0
CLOCK_FAULT_DIR   = $(BUILD_DIR)/faults/clock
clock_cross = CROSS_LIBS="$(call corner_libs,SS)" CROSS_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_NAME).v \
  CROSS_TOP=$(HANDOFF_NAME) CROSS_SDC=$(FUNC_SDC) CROSS_SPEF=$(HANDOFF_SPEF) CROSS_REPORT=$(1) \
  CROSS_LIMIT=$(CLOCK_CROSS_LIMIT) $(TIMER_RUN) scripts/clock_cross.tcl

check_clock_cross: check_clock $$(HANDOFF_DIR)/$$(HANDOFF_NAME).v $$(HANDOFF_SPEF) $$(HANDOFF_SEQ) scripts/clock_cross.tcl \
  | $(LOG_DIR)
	$(call run_stage,check_clock_cross,$(call clock_cross,$(REPORTS_DIR)/clock_insertion_skew.rpt))

check_clock_cross_fault: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $$(HANDOFF_DIR)/$$(HANDOFF_NAME).v $$(HANDOFF_SPEF) \
  $$(HANDOFF_SEQ) scripts/clock_report.tcl scripts/clock_cross.tcl flow/corners.tcl | $(LOG_DIR) $(REPORTS_DIR)
	mkdir -p $(CLOCK_FAULT_DIR)
	rm -f $(CLOCK_FAULT_DIR)/clock_insertion_skew.rpt
	STAGE_INPUT=$< CLOCK_SPEF=$(BUILD_DIR)/final.spef CLOCK_REPORT=$(CLOCK_FAULT_DIR)/clock_insertion_skew.rpt \
	  $(PNR_RUN) scripts/clock_report.tcl > $(LOG_DIR)/check_clock_fault.log 2>&1 || true
	grep -E '^# parasitics .*/final.spef$$' $(CLOCK_FAULT_DIR)/clock_insertion_skew.rpt
	status=0; $(call clock_cross,$(CLOCK_FAULT_DIR)/clock_insertion_skew.rpt) > $(LOG_DIR)/check_clock_cross_fault.log 2>&1 \
	  || status=$$?; grep -E '^(clk|cfg_clk|FAIL)' $(LOG_DIR)/check_clock_cross_fault.log; \
	  test $$status -eq 1 && grep -q '^FAIL: clk latest' $(LOG_DIR)/check_clock_cross_fault.log
	@echo "The clock check's figures from the flow's own extraction differ from the plain timer's, as they must."

# Small picture for the README, from the same script
readme_image: $(BUILD_DIR)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=240 STAGE_INPUT=$< STAGE_OUTPUT=$(README_IMAGE) $(IMAGE_TOOL) scripts/layout_image.tcl
