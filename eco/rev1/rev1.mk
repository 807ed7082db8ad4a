# REVISION 1
# A metal-only change on release 1.2's final database. The patches make copies of the RTL, bench and model under
# $(REV1), which the frozen synthesis script synthesizes, and the ECO script rewires release 1.2's spare cells. Both
# levels are signed off by 'make signoff': revision 1's sign-off runs among the project's checks.
REV1 := build/$(DESIGN)_rev1
REV1_LOGS := $(REV1)/logs
REV1_VIEWS := $(REV1)/views
REV1_PATCHES := eco/rev1/rtl.patch eco/rev1/tb.patch eco/rev1/model.patch
REV1_SOURCES := $(RTL) $(RTL_LIST) $(wildcard tb/*.sv) $(wildcard model/*.py)
REV1_ECO := eco/rev1/eco.tcl eco/rev1/route.tcl eco/rev1/splice.py eco/rev1/load.tcl
REV1_LIBS := $(foreach corner,$(CORNERS),$(REV1_VIEWS)/$(DESIGN)_$(corner).lib)
REV1_SPEFS := $(foreach corner,$(CORNERS),$(REV1_VIEWS)/$(DESIGN)_$(corner).spef)
REV1_SDCS := $(REV1_VIEWS)/$(DESIGN)_func.sdc $(REV1_VIEWS)/$(DESIGN)_shift.sdc
REV1_OUT := build/scripts/rev1
SIGNOFF_CHECKS += signoff_rev1 scan_shift_rev1 four_state_rev1 utilization_rev1 clock_report_rev1 grid_report_rev1 \
  model_check_rev1
SCRIPT_FAILURES += splice_bad_rev1

.PHONY: rev1_rtl rev1 rev1_views rev1_handoff rev1_slack signoff_rev1 scan_shift_rev1 four_state_rev1 \
  utilization_rev1 clock_report_rev1 grid_report_rev1 model_check_rev1 splice_bad_rev1

define rev1_stage
	@mkdir -p $(REV1_LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(REV1_LOGS)/$(1).log 2>&1 || { tail -n 30 $(REV1_LOGS)/$(1).log; echo "$(1) failed, see $(REV1_LOGS)/$(1).log"; exit 1; }
endef

# PATCHED SOURCES
# The list of the copies' checksums stands for them, so synthesis reruns only when a copy's content changes.
rev1_rtl: $(REV1)/1_synth.v

$(REV1)/sources: $(call hashes,$(REV1_PATCHES) $(REV1_SOURCES))
	@rm -rf $(REV1)/rtl $(REV1)/tb $(REV1)/model
	@mkdir -p $(REV1)
	cp -r rtl tb model $(REV1)/
	rm -rf $(REV1)/model/__pycache__
	for patch in $(REV1_PATCHES); do patch -s -p1 -d $(REV1) < $$patch || exit 1; done
	sed -e 's|^rtl/|$(REV1)/rtl/|' $(RTL_LIST) > $(REV1)/files.f
	@find $(REV1)/rtl $(REV1)/tb $(REV1)/model -type f | sort | xargs md5sum > $@

$(REV1)/1_synth.v: $(call hashes,$(REV1)/sources $(SETUP) flow/lib/synth.tcl flow/lib/abc_delay.script)
	@mkdir -p $(REV1)/reports
	$(call rev1_stage,1_synth,env BUILD_DIR=$(REV1) RTL_LIST=$(REV1)/files.f yosys -c flow/lib/synth.tcl)
	@grep -h "SYNTH cells" $(REV1_LOGS)/1_synth.log

# ECO
# The edit session lists the changed nets, the scratch session routes them on Metal1 to Metal3 with every other net
# held, and the splice takes their wiring into the patched DEF.
rev1: $(REV1)/6_final.odb rev1_views

$(REV1)/6_1_eco.odb: $(call hashes,$(BUILD)/6_final.odb $(SETUP) eco/rev1/eco.tcl)
	@mkdir -p $(REV1)/reports
	$(call rev1_stage,6_1_eco,env BASE_DIR=$(BUILD) BUILD_DIR=$(REV1) $(OPENROAD) eco/rev1/eco.tcl)
	@grep -h "^rev1:" $(REV1_LOGS)/6_1_eco.log

# The route is pinned at four threads, whatever NUM_THREADS is, so that every build of revision 1 draws the same wires.
$(REV1)/6_2_eco_route.def: $(call hashes,$(REV1)/6_1_eco.odb $(SETUP) eco/rev1/route.tcl)
	$(call rev1_stage,6_2_eco_route,env BUILD_DIR=$(REV1) NUM_THREADS=4 openroad -no_init -exit -threads 4 eco/rev1/route.tcl)
	@grep -h "^rev1:\|DRT-0199\|ANT-000" $(REV1_LOGS)/6_2_eco_route.log

$(REV1)/5_4_eco.odb: $(call hashes,$(REV1)/6_2_eco_route.def $(SETUP) eco/rev1/splice.py eco/rev1/load.tcl)
	python3 eco/rev1/splice.py $(REV1)/6_1_eco.def $(REV1)/6_2_eco_route.def $(REV1)/6_1_eco.nets $(REV1)/6_3_eco.def
	$(call rev1_stage,6_3_eco_load,env BUILD_DIR=$(REV1) $(OPENROAD) eco/rev1/load.tcl)
	@grep -h "^rev1:" $(REV1_LOGS)/6_3_eco_load.log

# A changed net that the route took onto Metal4 must stop the splice.
splice_bad_rev1:
	$(call expect_failure,splice_bad_rev1,python3 eco/rev1/splice.py tests/rev1/patched.def tests/rev1/routed_metal4.def \
	  tests/rev1/nets.txt $(REV1_OUT)/splice_bad.def,^splice: net changed is wired on Metal4)

# The finishing stage is release 1.2's own. Its fill finds no free site, so it writes the patched layout as it is.
$(REV1)/6_final.odb: $(call hashes,$(REV1)/5_4_eco.odb $(SETUP) $(SDC) flow/lib/finish.tcl flow/lib/extract.tcl flow/lib/gds.py \
    flow/lib/views.tcl flow/lib/constraints.tcl flow/lib/reports.tcl)
	$(call rev1_stage,6_finish,env BUILD_DIR=$(REV1) $(OPENROAD) flow/lib/finish.tcl)
	@grep -h "^wrote\|^SUMMARY" $(REV1_LOGS)/6_finish.log

# SLACK OF THE CHANGED PATHS
rev1_slack: $(REV1)/6_final.odb
	@for build in $(BUILD) $(REV1); do echo "$$build"; \
	  env BUILD_DIR=$$build $(OPENROAD) eco/rev1/slack.tcl 2>&1 | grep -v "^\[INFO\|^\[WARNING STA-1212\|^OpenROAD\|^Features\|license"; \
	done

# VIEWS
# Written by release 1.2's hand-off script, one corner a session.
rev1_views: $(REV1_VIEWS)/$(DESIGN).lef $(REV1_LIBS) $(REV1_SDCS) $(REV1_SPEFS) $(REV1_VIEWS)/$(DESIGN).v \
  $(REV1_VIEWS)/$(DESIGN).gds $(REV1_VIEWS)/$(DESIGN)_fill.v

$(REV1_VIEWS)/$(DESIGN)_%.lib: $(REV1)/6_final.odb flow/lib/handoff.tcl
	$(call rev1_stage,7_view_$*,env BUILD_DIR=$(REV1) VIEW_CORNER=$* VIEW_MODE=func VIEW_KIND=model $(OPENROAD) flow/lib/handoff.tcl)

$(REV1_VIEWS)/$(DESIGN)_%.sdc: $(REV1)/6_final.odb flow/lib/handoff.tcl
	$(call rev1_stage,7_view_$*_sdc,env BUILD_DIR=$(REV1) VIEW_CORNER=slow VIEW_MODE=$* VIEW_KIND=sdc $(OPENROAD) flow/lib/handoff.tcl)

$(REV1_VIEWS)/$(DESIGN).lef $(REV1_VIEWS)/$(DESIGN)_pins.csv &: $(REV1)/6_final.odb flow/lib/handoff.tcl
	$(call rev1_stage,7_view_abstract,env BUILD_DIR=$(REV1) VIEW_KIND=abstract $(OPENROAD) flow/lib/handoff.tcl)

$(REV1_VIEWS)/$(DESIGN)_fill.v $(REV1_VIEWS)/$(DESIGN)_power.v &: $(REV1)/6_final.odb flow/lib/handoff.tcl
	$(call rev1_stage,7_view_netlist,env BUILD_DIR=$(REV1) VIEW_KIND=netlist $(OPENROAD) flow/lib/handoff.tcl)

$(REV1_VIEWS)/$(DESIGN)_%.spef: $(REV1)/6_final.odb
	@mkdir -p $(REV1_VIEWS)
	cp $(REV1)/6_final_$*.spef $@

$(REV1_VIEWS)/$(DESIGN).v: $(REV1)/6_final.odb
	@mkdir -p $(REV1_VIEWS)
	cp $(REV1)/6_final.v $@

$(REV1_VIEWS)/$(DESIGN).gds: $(REV1)/6_final.odb
	@mkdir -p $(REV1_VIEWS)
	cp $(REV1)/6_final.gds $@

rev1_handoff: rev1_views
	@mkdir -p views/rev1
	cp $(REV1_VIEWS)/$(DESIGN).lef $(REV1_LIBS) $(REV1_SDCS) $(REV1_VIEWS)/$(DESIGN)_pins.csv views/rev1/

# SIGN-OFF
signoff_rev1: rev1_rtl rev1
	signoff run signoff/$(DESIGN)_rev1.toml $(if $(filter 1,$(RECORD)),--record)

# The project's checks on revision 1's patched RTL, layout, sign-off run and views.
scan_shift_rev1: $(REV1)/6_final.odb
	env SCAN_SHIFT_DIR=$(REV1_OUT)/scan_shift scripts/scan_shift.sh $(REV1)/6_final.v

four_state_rev1: $(REV1)/1_synth.v
	env FOUR_STATE_DIR=$(REV1_OUT)/four_state scripts/four_state.sh $(REV1)

utilization_rev1: $(REV1)/6_final.odb
	UTILIZATION_DB=$< $(OPENROAD) scripts/utilization.tcl

clock_report_rev1: $(REV1)/6_final.odb
	@mkdir -p $(REV1_OUT)
	@status=0; for mode in func shift; do for corner in slow typ fast; do \
	  CLOCK_DB=$< CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT_DIR=$(REV1_OUT)/clock_report \
	    CLOCK_PARASITICS_DIR=build/signoff/$(DESIGN)_rev1/parasitics $(OPENROAD) scripts/clock_report.tcl \
	    > $(REV1_OUT)/clock_report_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -v "^\[INFO\|^\[WARNING STA-1212\|^OpenROAD\|^Features\|license" $(REV1_OUT)/clock_report_$${mode}_$$corner.log; \
	done; done; exit $$status

grid_report_rev1: $(REV1)/6_final.odb
	$(GRID_REPORT) build/signoff/$(DESIGN)_rev1 --db $<

model_check_rev1: $(REV1)/6_final.odb $(foreach corner,$(MODEL_CORNERS),$(REV1_VIEWS)/$(DESIGN)_$(corner).lib)
	@mkdir -p $(REV1_OUT)/model_check
	@status=0; for corner in $(MODEL_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_MODEL=$(REV1_VIEWS)/$(DESIGN)_$$corner.lib CHECK_DB=$< \
	    CHECK_SPEF=$(REV1)/6_final_$$corner.spef CHECK_DIR=$(REV1_OUT)/model_check $(OPENROAD) scripts/check_models.tcl \
	    > $(REV1_OUT)/model_check/$$corner.log 2>&1 || status=1; \
	  grep -v "^\[INFO\|^\[WARNING STA-1212\|^\[WARNING STA-1010\|^OpenROAD\|^Features\|license" \
	    $(REV1_OUT)/model_check/$$corner.log; \
	done; exit $$status
