# Metal-only ECO rehearsal on the routed block (LEVEL=arosa_ppe), on the release 1.5 base. The
# Makefile of commit de6fe65 includes this file; later Makefiles do not, since the edit list names
# cells of that layout.

# The rehearsal reads the level's finished block and never starts a flow stage, so a missing base
# fails the stage instead of rebuilding the block. REHEARSAL_BASE can name a copy of the base.
REHEARSAL_DIR     = build/$(LEVEL)_rehearsal
REHEARSAL_BASE    = $(BUILD_DIR)
REHEARSAL_EDITS   = eco/rehearsal.edits
REHEARSAL_CONFIG  = signoff/$(LEVEL)_rehearsal.toml
REHEARSAL_OUT     = build/signoff/$(LEVEL)_rehearsal
REHEARSAL_INPUTS  = $(REHEARSAL_DIR)/base.md5
# The register that the rehearsal frees, by its name after the swap
REHEARSAL_FREED   = spare_north_28_sdfhx1_1

# Sign-off checks of the rehearsal: that the change is metal-only, the function against the
# synthesized netlist and the RTL, the routes and masks, and the timing group behind the slack
REHEARSAL_CHECKS  = frozen,equiv,rtl,routing,antenna,drc,lvs,timing

.PHONY: rehearsal signoff_rehearsal equiv_rehearsal check_eco_bad check_scan_rehearsal

rehearsal: $(REHEARSAL_DIR)/final.odb $(REHEARSAL_DIR)/final.gds

$(REHEARSAL_DIR) $(REHEARSAL_DIR)/logs $(REHEARSAL_DIR)/reports:
	mkdir -p $@

$(REHEARSAL_DIR)/%: LOG_DIR = $(REHEARSAL_DIR)/logs
$(REHEARSAL_DIR)/%: REPORTS_DIR = $(REHEARSAL_DIR)/reports
signoff_rehearsal equiv_rehearsal check_eco_bad check_scan_rehearsal: LOG_DIR = $(REHEARSAL_DIR)/logs

# Content stamp of the base
$(REHEARSAL_INPUTS): FORCE | $(REHEARSAL_DIR)
	@md5sum $(REHEARSAL_BASE)/final.odb $(REHEARSAL_BASE)/final.spef | cmp -s - $@ || \
	  md5sum $(REHEARSAL_BASE)/final.odb $(REHEARSAL_BASE)/final.spef > $@

# The changed database, its DEF, netlist and parasitics come from one run of the stage.
$(REHEARSAL_DIR)/final.odb $(REHEARSAL_DIR)/final.def $(REHEARSAL_DIR)/final.v $(REHEARSAL_DIR)/final.spef &: \
  $(REHEARSAL_INPUTS) $(REHEARSAL_EDITS) flow/metal_eco.tcl $(BACK_COMMON) | $(REHEARSAL_DIR)/logs $(REHEARSAL_DIR)/reports
	$(call run_stage,metal_eco,STAGE_INPUT=$(REHEARSAL_BASE)/final.odb ECO_EDITS=$(REHEARSAL_EDITS) \
	  STAGE_OUTPUT=$(REHEARSAL_DIR)/final.odb $(PNR_RUN) flow/metal_eco.tcl)

$(REHEARSAL_DIR)/final.gds: $(REHEARSAL_DIR)/final.def scripts/gds_merge.py | $(REHEARSAL_DIR)/logs
	$(call run_stage,metal_eco_gds,$(PYTHON_EXE) scripts/gds_merge.py --tech $(GDS_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(CLOCK_TREE_LEF) --gds $(CELL_GDS) \
	  --black-box $(BLACK_BOXES) --top $(DESIGN_TOP) --def $< --out $@)

# Sign-off of the rehearsal in its own folder, against the same base
signoff_rehearsal: $(REHEARSAL_DIR)/final.def $(REHEARSAL_DIR)/final.gds | $(REHEARSAL_DIR)/logs
	$(call run_stage,signoff_rehearsal,signoff run $(REHEARSAL_CONFIG) --only $(REHEARSAL_CHECKS) -j 4 \
	  -D base=$(REHEARSAL_BASE) --out $(REHEARSAL_OUT))

# The project's own equivalence of the changed netlist with the RTL, through the base's
# synthesized netlist
equiv_rehearsal: $(REHEARSAL_DIR)/final.v | $(REHEARSAL_DIR)/logs
	$(call run_stage,equiv_rehearsal,SYNTH_STAGES=$(REHEARSAL_BASE)/synth_stages \
	  $(EQUIV_RUN) $(REHEARSAL_DIR)/final.v $(REHEARSAL_BASE)/1_synth.v $(REHEARSAL_DIR)/equiv)

# The stage on the rehearsal's list and on lists with one fault each (a line that is no edit, a
# connect to a pin still on a net, a disconnect from the wrong net, an unknown instance, a net with
# two drivers, a net with none, a swap of two masters), each of which it must stop
check_eco_bad: $(REHEARSAL_INPUTS) $(REHEARSAL_EDITS) flow/metal_eco.tcl tests/eco/bad_edits.sh | $(REHEARSAL_DIR)/logs
	$(call run_stage,check_eco_bad,tests/eco/bad_edits.sh $(REHEARSAL_BASE)/final.odb $(REHEARSAL_EDITS) \
	  $(REHEARSAL_DIR)/faults)

# Scan shift simulation of the rehearsal's layout: the trace must find only the freed flop off the
# chains and its chain one flop shorter than the base's report, and the chains must then shift
check_scan_rehearsal: $(REHEARSAL_DIR)/final.odb tests/eco/rehearsal_scan.sh scripts/scan_shift_sim.tcl \
  scripts/scan_shift_sim.sh | $(REHEARSAL_DIR)/logs
	$(call run_stage,check_scan_rehearsal,tests/eco/rehearsal_scan.sh $< $(REHEARSAL_BASE)/reports $(REHEARSAL_FREED) \
	  $(REHEARSAL_DIR)/scan)
