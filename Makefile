# Arosa-PPE block build

# A level is one layout of the top module: its outline, pin order file, starting utilization,
# build folder and sign-off configuration. arosa_ppe is the block of releases 1.0 to 1.3,
# arosa_ppe_compact the compact derivative. make LEVEL=arosa_ppe_compact ... builds the derivative.
LEVEL ?= arosa_ppe
LEVELS = arosa_ppe arosa_ppe_compact
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL $(LEVEL) is none of $(LEVELS))
endif

include flow/config.mk
include flow/levels/$(LEVEL).mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.EXPORT_ALL_VARIABLES:
.SECONDARY:
.DELETE_ON_ERROR:

BUILD_DIR    = build/$(LEVEL)
LOG_DIR      = $(BUILD_DIR)/logs
REPORTS_DIR  = $(BUILD_DIR)/reports
SYNTH_NETLIST = $(BUILD_DIR)/1_synth.v
SYNTH_STAGES = $(BUILD_DIR)/synth_stages
SYNTH_SDC    = $(FUNC_SDC)
COMMON_SDC   = constraints/arosa_ppe_common.sdc

# RTL files, from the design description once it exists
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))

.PHONY: all synth floorplan pdn scan place check_floorplan check_floorplan_moved check_faults power_sources check_power_sources region_density signoff signoff_level power_groups port_reference ci clean

all: place

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR) $(LOG_DIR) $(REPORTS_DIR):
	mkdir -p $@

# A stage's output goes to its log, which ends with the stage's runtime.
define run_stage
	start=$$(date +%s); $(2) 2>&1 | tee $(LOG_DIR)/$(1).log && \
	echo "$(1) runtime $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/$(1).log
endef

# Content stamps
# A stage starts again only when the checkpoint before it changed in content, not just in date.
$(BUILD_DIR)/%.sum: $(BUILD_DIR)/%
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# Port activity for the choice of clock gates
SYNTH_ACTIVITY = $(BUILD_DIR)/activity/ports.vcd
$(SYNTH_ACTIVITY): $(RTL_FILES) tb/arosa_ppe_tb.sv $(wildcard tb/models/*.sv) scripts/port_dump.sv \
                   scripts/port_activity.sh | $(LOG_DIR)
	$(call run_stage,1_activity,scripts/port_activity.sh $@)

# Synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(COMMON_SDC) $(SYNTH_SCRIPT) $(SYNTH_ACTIVITY) flow/config.mk | $(LOG_DIR) $(REPORTS_DIR)
	rm -rf $(SYNTH_STAGES)
	$(call run_stage,1_synth,$(SYNTH_RUN))

# Layout stages
# Each stage reads the checkpoint before it and writes its own.
LAYOUT_COMMON = flow/load.tcl flow/config.mk flow/levels/$(LEVEL).mk $(FUNC_SDC) $(COMMON_SDC)

$(BUILD_DIR)/2_floorplan.odb: $(SYNTH_NETLIST).sum flow/floorplan.tcl flow/pins.tcl $(PIN_ORDER) $(LAYOUT_COMMON) | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,2_floorplan,STAGE_OUTPUT=$@ $(PNR_RUN) flow/floorplan.tcl)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb.sum flow/pdn.tcl $(LAYOUT_COMMON) | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,3_pdn,STAGE_INPUT=$(BUILD_DIR)/2_floorplan.odb STAGE_OUTPUT=$@ $(PNR_RUN) flow/pdn.tcl)

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/3_pdn.odb.sum flow/scan_swap.tcl $(LAYOUT_COMMON) | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,4_scan,STAGE_INPUT=$(BUILD_DIR)/3_pdn.odb STAGE_OUTPUT=$@ $(PNR_RUN) flow/scan_swap.tcl)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_scan.odb.sum flow/place.tcl flow/place_regions.tcl flow/regions.tcl flow/spares.tcl \
  flow/scan_stitch.tcl flow/clock_root.tcl $(LAYOUT_COMMON) | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,5_place,STAGE_INPUT=$(BUILD_DIR)/4_scan.odb STAGE_OUTPUT=$@ $(PNR_RUN) flow/place.tcl)

# Floorplan and scan targets on the placed block
check_floorplan: $(BUILD_DIR)/5_place.odb scripts/check_floorplan.tcl | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,check_floorplan,STAGE_INPUT=$< $(PNR_RUN) scripts/check_floorplan.tcl)

# The same check on a copy whose outline has moved, which it must fail
check_floorplan_moved: $(BUILD_DIR)/5_place.odb tests/floorplan/moved_outline.sh | $(LOG_DIR)
	$(call run_stage,check_floorplan_moved,tests/floorplan/moved_outline.sh $(BUILD_DIR)/5_place.def $(BUILD_DIR)/faults)

# Sign-off feed points
# The committed list must match the grid that the flow built; power_sources writes it anew.
SIGNOFF_CONFIG        = signoff/$(LEVEL).toml
SIGNOFF_STREAM_CONFIG = signoff/$(LEVEL)_stream.toml
SIGNOFF_POWER         = signoff/$(LEVEL).power.toml
power_sources: $(BUILD_DIR)/3_pdn.odb
	python3 scripts/power_sources.py $(REPORTS_DIR)/3_pdn_landing.rpt $(SIGNOFF_POWER)

check_power_sources: $(BUILD_DIR)/3_pdn.odb
	python3 scripts/power_sources.py $(REPORTS_DIR)/3_pdn_landing.rpt $(BUILD_DIR)/power_sources.toml
	cmp $(BUILD_DIR)/power_sources.toml $(SIGNOFF_POWER)

# Cell density by region (north band, west and east channel) of the latest layout, or of
# REGION_INPUT
REGION_INPUT  = $(firstword $(wildcard $(BUILD_DIR)/final.odb $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/6_cts.odb) \
                  $(BUILD_DIR)/5_place.odb)
region_density: | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,region_density,STAGE_INPUT=$(REGION_INPUT) \
	  REGION_REPORT=$(REPORTS_DIR)/region_density_$(basename $(notdir $(REGION_INPUT))).rpt \
	  $(PNR_RUN) scripts/region_density.tcl)

# Full sign-off of a level: the layout to GDS, the sign-off command, then the project's own checks,
# the hand-off views with the model check and the models in the plain timer, the row of eight
# instances timed from the models, and the checks of those checks on bad inputs.
# make signoff signs off every level, one after the other; make signoff LEVEL=NAME one level.
# SIGNOFF_FLAGS can add --record or --release to the sign-off command.
# The power check also runs over the workload's streaming window, beside the full sign-off, and
# both runs' power is broken down by group and unit.
SIGNOFF_OUT         = build/signoff/$(LEVEL)
SIGNOFF_STREAM_OUT  = build/signoff/$(LEVEL)_stream
SIGNOFF_FLAGS      ?=
POWER_DIR           = $(CHECKS_DIR)/power
# The derivative goes first, since the released level's layout has signed off before.
SIGNOFF_LEVELS = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),arosa_ppe_compact arosa_ppe)
signoff:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "=== sign-off of level $$level"; \
	  $(MAKE) LEVEL=$$level signoff_level || status=1; \
	done; \
	exit $$status

signoff_level: finish check_power_sources
	status=0; \
	signoff run $(SIGNOFF_STREAM_CONFIG) --only power -j 4 --out $(SIGNOFF_STREAM_OUT) \
	  > $(LOG_DIR)/signoff_stream.log 2>&1 & stream=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	wait $$stream || status=1; \
	tail -n 8 $(LOG_DIR)/signoff_stream.log; \
	$(MAKE) -k -j 3 checks check_clock check_clock_cross check_floorplan handoff row_timing check_faults power_groups port_reference || status=1; \
	exit $$status

# Power by group and unit, and the registers behind each clock gate, of both sign-off power runs
power_groups: | $(LOG_DIR)
	$(call run_stage,power_groups,python3 scripts/power_groups.py $(SIGNOFF_OUT) $(BUILD_DIR)/final.v \
	  $(POWER_DIR)/whole && python3 scripts/power_groups.py $(SIGNOFF_STREAM_OUT) $(BUILD_DIR)/final.v \
	  $(POWER_DIR)/stream)

# Port budget reference registers and the arrivals of the port registers on the routed block, with
# the parasitics of the hand-off SPEF (the extraction with the cut resistances, HANDOFF_SPEF)
port_reference: $(BUILD_DIR)/final.odb $(BUILD_DIR)/handoff/$(LEVEL).spef scripts/port_reference.tcl | $(LOG_DIR) $(REPORTS_DIR)
	$(call run_stage,port_reference,STAGE_INPUT=$(BUILD_DIR)/final.odb PORT_SPEF=$(BUILD_DIR)/handoff/$(LEVEL).spef \
	  PORT_REPORT=$(REPORTS_DIR)/port_reference.rpt $(PNR_RUN) scripts/port_reference.tcl)

# Each own check on a bad input, which it must fail
check_faults: check_floorplan_moved check_pins_bad check_models_fault model_timing_fault row_timing_fault check_scan_chains_bad \
  check_clock_gates_bad check_spare_reach_bad check_decap_stripped check_clock_cross_fault

# Continuous integration
ci:
	scripts/ci_steps.sh

clean:
	rm -rf $(BUILD_DIR)

# Clock tree, routing and finishing, then the project's own checks
include flow/back.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/decap.mk

# The metal-only ECO rehearsal on the release 1.5 base (flow/rehearsal.mk, flow/metal_eco.tcl,
# eco/rehearsal.edits, tests/eco/) is not part of this build: its edit list names cells of that
# layout. It runs at commit de6fe65, where this Makefile includes flow/rehearsal.mk.
