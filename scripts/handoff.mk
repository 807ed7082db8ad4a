# HAND-OFF VIEWS AND THEIR CHECKS
SIGNOFF_CHECKS += model_check
SCRIPT_FAILURES += model_check_bad
MODEL_CORNERS := slow fast

.PHONY: layout pins model_check model_check_bad

# ABSTRACT AND PIN ORDER
pins: $(VIEWS)/$(DESIGN)_pins.csv

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.csv &: $(BUILD)/6_final.odb flow/lib/handoff.tcl
	$(call run_stage,7_view_abstract,env VIEW_KIND=abstract $(OPENROAD) flow/lib/handoff.tcl)

# LAYOUT
# gds.py names the top cell after the design, so the finishing stage's GDS is handed over as it is.
layout: $(VIEWS)/$(DESIGN).gds

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $@

# NETLISTS
netlist: $(VIEWS)/$(DESIGN)_fill.v $(VIEWS)/$(DESIGN)_power.v

$(VIEWS)/$(DESIGN)_fill.v $(VIEWS)/$(DESIGN)_power.v &: $(BUILD)/6_final.odb flow/lib/handoff.tcl
	$(call run_stage,7_view_netlist,env VIEW_KIND=netlist $(OPENROAD) flow/lib/handoff.tcl)

# MODEL CHECK
# Each corner's model against the routed design's own paths at that corner, one session per corner.
model_check: $(BUILD)/6_final.odb $(foreach corner,$(MODEL_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
	@mkdir -p $(SCRIPTS_OUT)/model_check
	@status=0; for corner in $(MODEL_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_MODEL=$(VIEWS)/$(DESIGN)_$$corner.lib CHECK_DB=$< CHECK_SPEF=$(BUILD)/6_final_$$corner.spef \
	    CHECK_DIR=$(SCRIPTS_OUT)/model_check $(OPENROAD) scripts/check_models.tcl \
	    > $(SCRIPTS_OUT)/model_check/$$corner.log 2>&1 || status=1; \
	  grep -v "^\[INFO\|^\[WARNING STA-1212\|^\[WARNING STA-1010\|^OpenROAD\|^Features\|license" \
	    $(SCRIPTS_OUT)/model_check/$$corner.log; \
	done; exit $$status

# A copy of the slow model without the setup arc of s_axis_tvalid.
model_check_bad: $(BUILD)/6_final.odb $(VIEWS)/$(DESIGN)_slow.lib
	@mkdir -p $(SCRIPTS_OUT)/model_check_bad
	awk -f tests/handoff/cut_arc.awk $(VIEWS)/$(DESIGN)_slow.lib > $(SCRIPTS_OUT)/model_check_bad/$(DESIGN)_slow.lib
	$(call expect_failure,model_check_bad,env CHECK_CORNER=slow CHECK_MODEL=$(SCRIPTS_OUT)/model_check_bad/$(DESIGN)_slow.lib \
	  CHECK_DB=$< CHECK_SPEF=$(BUILD)/6_final_slow.spef CHECK_DIR=$(SCRIPTS_OUT)/model_check_bad \
	  $(OPENROAD) scripts/check_models.tcl,^FAIL model slow: s_axis_tvalid setup_rising to pkt_clk has no arc in the model)
