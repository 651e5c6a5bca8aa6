# The project's own checks, on the layout and netlists that the flow leaves in BUILD_DIR

include tools/checks.mk

CHECKS_DIR = build/checks/$(LEVEL)
SCAN_DIR   = $(CHECKS_DIR)/scan
XPROP_DIR  = $(CHECKS_DIR)/xprop
EQUIV_DIR  = $(CHECKS_DIR)/equiv

# Inputs
# The latest checkpoint of the layout, from placement on. The checks read what the flow has left
# and never start a flow stage, so a missing input fails the check instead of rebuilding.
LAYOUT_DB     = $(firstword $(wildcard $(BUILD_DIR)/final.odb $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/6_cts.odb) \
                  $(BUILD_DIR)/5_place.odb)
LAYOUT_DEF    = $(firstword $(wildcard $(BUILD_DIR)/final.def) $(BUILD_DIR)/5_place.def)
FINAL_NETLIST = $(wildcard $(BUILD_DIR)/final.v)
EQUIV_LIBS    = $(SYNTH_LIBS) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)

.PHONY: checks check_scan check_x check_slvt check_pins check_pins_bad check_util check_spare_reach check_spare_reach_bad equiv check_gates_in_reset check_response_hold check_read_reset check_held_beat check_clock_gates check_clock_gates_bad

checks: check_scan check_x check_slvt check_pins check_util check_spare_reach check_decap check_decap_gate_area equiv check_gates_in_reset check_response_hold check_read_reset \
  check_held_beat check_clock_gates

$(CHECKS_DIR) $(SCAN_DIR) $(XPROP_DIR):
	mkdir -p $@

# Scan
# The chains are traced from the layout, which also gives the netlist that is shifted.
SCAN_TRACE = STAGE_INPUT=$(LAYOUT_DB) SCAN_DIR=$(SCAN_DIR) $(PNR_RUN) scripts/scan_shift_sim.tcl

check_scan: | $(SCAN_DIR) $(LOG_DIR)
	$(call run_stage,check_scan_trace,$(SCAN_TRACE))
	$(call run_stage,check_scan,scripts/scan_shift_sim.sh $(SCAN_DIR))

# Unknown outputs after reset
check_x: | $(XPROP_DIR) $(LOG_DIR)
	$(call run_stage,check_x,scripts/x_check.sh $(XPROP_DIR))

# Unit clock gates open in reset (design review DR-2)
# The testbench's check is bound to every ppe_clock_gate in a white-box build. It must pass on the
# RTL and fail on a copy whose gate lacks the reset term.
check_gates_in_reset: | $(CHECKS_DIR) $(LOG_DIR)
	$(call run_stage,check_gates_in_reset,tests/clock_gates/reset_open.sh $(CHECKS_DIR)/clock_gates)

# Held read word of the crossing in reset (design review DR-10)
# The RTL assertion response_held must pass on the RTL and fail on a copy whose reset opens the
# load of the crossing's read word and of the register file's.
check_response_hold: | $(CHECKS_DIR) $(LOG_DIR)
	$(call run_stage,check_response_hold,tests/clock_gates/response_hold.sh $(CHECKS_DIR)/response_hold)

# Register port accesses through a clk reset (specification, Resets; design review DR-10)
# With an rst_n pulse, or two pulses in a row, in each clk cycle of the crossing, a read must return
# its word, a write whose acknowledge rises after E3 must hold, and a part 3 write requested before
# E3 must store the parts written before it, also through a train of 20 pulses, on the RTL and on
# the routed netlist; parts written before 1 to 48 pulses must be cleared for a part 3 write
# requested after them. The check must fail on a copy whose reset opens the load of the read word,
# on one that never replays a write in reset, on one whose part 3 write takes the staging parts by
# the clk side's epoch alone, on one that clears them at the second reset, on one that clears them
# after 15 resets while their part 3 write waits, on one that never clears them, on one whose
# epoch counts in binary, and on mutant 4 of the sign-off's draw, which the locked bench leaves.
check_read_reset: | $(CHECKS_DIR) $(LOG_DIR)
	$(call run_stage,check_read_reset,tests/crossing/read_reset.sh $(BUILD_DIR)/final.v $(CHECKS_DIR)/read_reset)

# Forwarded beats behind a held own beat (specification, Input beats)
# The bench on the RTL at two and four lanes must pass: a forwarded beat leaves within 3 cycles of
# its acceptance while sb_out_ready is high, and the input takes at most one beat behind an own beat
# that the busy banks hold. It must fail on a copy whose stream port keeps a forwarded beat behind
# the held own beat.
check_held_beat: | $(CHECKS_DIR) $(LOG_DIR)
	$(call run_stage,check_held_beat,tests/stream/held_beat.sh $(CHECKS_DIR)/held_beat)

# Clock gate rules on the routed netlist
# Every gate's test enable comes from scan_en, no gate's enable from a register behind it, and no
# gate sits more than one gate below another. The same check on bad copies must fail.
check_clock_gates: | $(CHECKS_DIR) $(LOG_DIR)
	$(call run_stage,check_clock_gates,python3 scripts/clock_gate_rules.py $(BUILD_DIR)/final.v \
	  --report $(CHECKS_DIR)/clock_gates.tsv)

check_clock_gates_bad: | $(CHECKS_DIR) $(LOG_DIR)
	$(call run_stage,check_clock_gates_bad,tests/clock_gates/bad_gate_rules.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/faults)

# Layout targets
check_slvt: | $(LOG_DIR)
	$(call run_stage,check_slvt,STAGE_INPUT=$(LAYOUT_DB) $(PNR_RUN) scripts/slvt_share.tcl)

# Pins of the LEF abstract against the routed DEF and the pin order file
check_pins: $(HANDOFF_DIR)/$(HANDOFF_NAME).lef | $(LOG_DIR)
	$(call run_stage,check_pins,python3 scripts/pin_check.py --top $(HANDOFF_NAME) --lef $< \
	  --def $(BUILD_DIR)/final.def --pin-order $(PIN_ORDER))

# The same check on bad copies (a moved pin, a swapped order, a wrong size), each of which it must fail
check_pins_bad: $(HANDOFF_DIR)/$(HANDOFF_NAME).lef | $(LOG_DIR)
	$(call run_stage,check_pins_bad,tests/pins/bad_inputs.sh $< $(BUILD_DIR)/final.def $(PIN_ORDER) $(BUILD_DIR)/faults \
	  $(HANDOFF_NAME))

check_util: | $(CHECKS_DIR) $(LOG_DIR)
	$(call run_stage,check_util,STAGE_INPUT=$(LAYOUT_DEF) CHECKS_DIR=$(CHECKS_DIR) $(PNR_RUN) scripts/utilization.tcl)

# Spare cells within reach of every placed cell, fixed where the placement stage put them
# (design review DR-18 to DR-20). The same check must fail on a copy without one channel cluster.
check_spare_reach: | $(CHECKS_DIR) $(LOG_DIR)
	$(call run_stage,check_spare_reach,STAGE_INPUT=$(LAYOUT_DB) SPARE_PLAN=$(REPORTS_DIR)/5_spares.rpt \
	  SPARE_REACH_REPORT=$(CHECKS_DIR)/spare_reach.rpt $(PNR_RUN) scripts/spare_reach.tcl)

check_spare_reach_bad: | $(LOG_DIR)
	$(call run_stage,check_spare_reach_bad,tests/spares/missing_cluster.sh $(LAYOUT_DEF) $(BUILD_DIR)/faults/spares)

# Equivalence of the last netlist with the RTL
# Before the finishing stage writes final.v, the netlist comes from the latest checkpoint. It is
# proved through the synthesized netlist, so both must come from the same run of the flow.
equiv: | $(CHECKS_DIR) $(SCAN_DIR) $(LOG_DIR)
ifeq ($(FINAL_NETLIST),)
	$(call run_stage,check_scan_trace,$(SCAN_TRACE))
	$(call run_stage,equiv,$(EQUIV_RUN) $(SCAN_DIR)/scan_netlist.v $(SYNTH_NETLIST) $(EQUIV_DIR))
else
	$(call run_stage,equiv,$(EQUIV_RUN) $(FINAL_NETLIST) $(SYNTH_NETLIST) $(EQUIV_DIR))
endif

# Timing classes and power of the routed block
# Not part of the checks: a reading of the routed block for run records. It takes the libraries,
# parasitics and workload activity of a finished sign-off run of the same layout, and the timer
# that the sign-off command runs, so that its worst slacks are the run's own.
TIMING_CLASSES_DIR  = $(CHECKS_DIR)/timing_classes
TIMING_SIGNOFF_RUN  = $(SIGNOFF_OUT)
TIMING_CORNERS      = SS FF TT
TIMING_THREADS     ?= 4
STA_RUN             = openroad -exit -no_splash -no_init -threads $(TIMING_THREADS)

.PHONY: timing_classes $(addprefix timing_classes_,$(TIMING_CORNERS))

timing_classes: $(addprefix timing_classes_,$(TIMING_CORNERS))

$(TIMING_CLASSES_DIR):
	mkdir -p $@

$(addprefix timing_classes_,$(TIMING_CORNERS)): timing_classes_%: | $(TIMING_CLASSES_DIR)
	TIMING_CORNER=$* SIGNOFF_RUN=$(TIMING_SIGNOFF_RUN) LAYOUT_DEF=$(BUILD_DIR)/final.def \
	  TIMING_CLASSES_DIR=$(TIMING_CLASSES_DIR) $(STA_RUN) scripts/timing_classes.tcl 2>&1 | \
	  tee $(TIMING_CLASSES_DIR)/timing_classes_$*.log
