DESIGN := lavenham_mcc
NUM_THREADS ?= 8
BUILD ?= build/$(DESIGN)
RTL_LIST ?= rtl/files.f

export BUILD_DIR := $(BUILD)
export RTL_LIST
export NUM_THREADS
# Yosys's ABC hangs under a long TMPDIR.
export TMPDIR := /tmp

SETUP := flow/lavenham_mcc/setup.tcl
SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
RTL := $(shell sed -e 's/\#.*//' $(RTL_LIST) 2>/dev/null)
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
HASHES := $(BUILD)/hashes
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

# A stage depends on the content hashes of its inputs, so a touched file with the same content reruns nothing.
hashes = $(patsubst %,$(HASHES)/%.md5,$(1))

# Runs a stage into its log and keeps its wall time.
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt
endef

.PHONY: check_constraints_bad ci eight_carriers carriers all handoff synth floorplan place cts grt route eco finish gds views lef lib spef sdc netlist signoff signoff_checks check_floorplan check_floorplan_bad clean FORCE
all: place

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(call hashes,$(RTL_LIST) $(RTL) $(SETUP) flow/lib/synth.tcl flow/lib/abc_delay.script)
	$(call run_stage,1_synth,yosys -c flow/lib/synth.tcl)
	@grep -h "SYNTH cells\|Warning\|^End of script" $(LOGS)/1_synth.log | sort | uniq -c > $(REPORTS)/1_synth_summary.txt
	@grep -h "SYNTH cells" $(LOGS)/1_synth.log

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_floorplan.odb: $(call hashes,$(BUILD)/1_synth.v $(SETUP) $(SDC) flow/lib/floorplan.tcl \
    flow/lib/views.tcl flow/lavenham_mcc/floorplan.tcl)
	$(call run_stage,2_1_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$(BUILD)/2_floorplan.odb: $(call hashes,$(BUILD)/2_1_floorplan.odb $(SETUP) $(SDC) flow/lib/pdn.tcl)
	$(call run_stage,2_2_pdn,$(OPENROAD) flow/lib/pdn.tcl)

# PLACEMENT
place: $(BUILD)/3_place.odb $(REPORTS)/3_place.png

$(BUILD)/3_place.odb: $(call hashes,$(BUILD)/2_floorplan.odb $(SETUP) $(SDC) flow/lib/place.tcl \
    scripts/floorplan_regions.tcl rtl/mcc_buffer_channel.v flow/lib/scan_chains.tcl flow/lib/views.tcl flow/lib/constraints.tcl flow/lib/parasitics.tcl \
    flow/lavenham_mcc/spares.tcl flow/lib/ties.tcl)
	$(call run_stage,3_place,$(OPENROAD) flow/lib/place.tcl)
	@grep -h "GPL-1001\|GPL-1002\|GPL-1004\|GPL-1014\|^scan chain\|^ties:\|RSZ-00\|DPL-0020\|PSM-0040\|^worst slack\|^tns\|^Design area" \
	  $(LOGS)/3_place.log > $(REPORTS)/3_place_summary.txt
	@grep -h "^worst slack\|^tns\|^Design area" $(LOGS)/3_place.log

$(REPORTS)/3_place.png: $(call hashes,$(BUILD)/3_place.odb flow/lib/image.tcl)
	$(call run_stage,3_place_image,env QT_QPA_PLATFORM=offscreen IMAGE_DB=3_place.odb IMAGE=$@ \
	  openroad -no_init -gui -exit flow/lib/image.tcl)

# CLOCK TREE
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_1_cts.odb: $(call hashes,$(BUILD)/3_place.odb $(SETUP) $(SDC) flow/lib/cts.tcl flow/lavenham_mcc/clock.tcl flow/lavenham_mcc/trunk.tcl \
    flow/lib/views.tcl flow/lib/constraints.tcl flow/lib/parasitics.tcl flow/lib/reports.tcl scripts/floorplan_regions.tcl \
    flow/lib/clock_repair.tcl)
	$(call run_stage,4_1_cts,$(OPENROAD) flow/lib/cts.tcl)
	@grep -h "^SUMMARY" $(LOGS)/4_1_cts.log

# Shift-mode hold is repaired in a session of its own, on the functional repair's database.
$(BUILD)/4_cts.odb: $(call hashes,$(BUILD)/4_1_cts.odb $(SETUP) $(SDC) flow/lib/cts_shift.tcl flow/lib/reports.tcl \
    flow/lib/parasitics.tcl)
	$(call run_stage,4_2_cts_shift,$(OPENROAD) flow/lib/cts_shift.tcl)
	@grep -h "^SUMMARY" $(LOGS)/4_2_cts_shift.log

# ROUTING
# Global routing fails on any overflow, so a finished 5_1_grt.odb is the point at which to judge timing and
# congestion before the detailed route is started.
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb

$(BUILD)/5_1_grt.odb: $(call hashes,$(BUILD)/4_cts.odb $(SETUP) $(SDC) flow/lib/route.tcl flow/lib/reports.tcl \
    flow/lib/parasitics.tcl flow/lib/mouth.tcl flow/lib/clock_repair.tcl scripts/floorplan_regions.tcl)
	$(call run_stage,5_1_grt,$(OPENROAD) flow/lib/route.tcl)
	@grep -h "^SUMMARY" $(LOGS)/5_1_grt.log

$(BUILD)/5_route.odb: $(call hashes,$(BUILD)/5_1_grt.odb $(SETUP) $(SDC) flow/lib/detail_route.tcl \
    flow/lib/extract.tcl flow/lib/reports.tcl)
	$(call run_stage,5_2_route,$(OPENROAD) flow/lib/detail_route.tcl)
	@grep -h "^SUMMARY\|DRT-0199\|Total wire length =" $(LOGS)/5_2_route.log | tail -n 12

# CLOCK TREE ROUNDS
# Two rounds on the detailed route edit the clock tree alone (flow/lib/eco_tree.tcl): round 1 mends the tree nets over
# the slew target, round 2 gives the early branches their delay chains and mends what is still over. Each is a stage
# of two sessions, the repair and the ECO's route session, and 5_3_tree is the timing rounds' starting point.
TREE_INPUTS := $(SETUP) $(SDC) flow/lib/eco_state.tcl flow/lib/eco_tree.tcl flow/lib/eco_route.tcl flow/lib/clock_tree.tcl \
    flow/lib/clock_repair.tcl flow/lib/extract.tcl flow/lib/reports.tcl flow/lib/parasitics.tcl flow/lib/views.tcl \
    flow/lib/constraints.tcl
tree_stem = $(if $(filter 1,$(1)),5_3_tree_1,5_3_tree)

define tree_round
$$(BUILD)/$$(call tree_stem,$(1))_repair.odb: $$(call hashes,$$(BUILD)/$(2).odb $$(TREE_INPUTS))
	$$(call run_stage,5_3_tree_$(1)_repair,env TREE_ROUND=$(1) $$(OPENROAD) flow/lib/eco_tree.tcl)
	@grep -h "^eco:\|^clock tree: .* nets\|^clock trim: [0-9]" $$(LOGS)/5_3_tree_$(1)_repair.log

$$(BUILD)/$$(call tree_stem,$(1)).odb: $$(call hashes,$$(BUILD)/$$(call tree_stem,$(1))_repair.odb $$(TREE_INPUTS))
	$$(call run_stage,5_3_tree_$(1)_route,env TREE_ROUND=$(1) $$(OPENROAD) flow/lib/eco_route.tcl)
	@grep -h "^eco:\|DRT-0199" $$(LOGS)/5_3_tree_$(1)_route.log | tail -n 3
endef
$(eval $(call tree_round,1,5_route))
$(eval $(call tree_round,2,5_3_tree_1))

# ECO
# Setup, hold and the electrical limits are repaired on the clock tree rounds' database with its extracted parasitics,
# in up to five rounds. Each round is a stage of two sessions: the repair, which lists the nets it changed, and the
# route and extraction of those nets, which loads no timing. A stop costs one round, and a round restarts from the database of
# the round before it. A round after the rounds have stopped passes its input through, and 5_3_eco is the best
# round's database. A repair session that ends without its database, as on a crash, stops the rounds the same way
# (flow/lib/eco_stop.tcl).
ECO_ROUNDS := 1 2 3 4 5
ECO_INPUTS := $(SETUP) $(SDC) flow/lib/eco_state.tcl flow/lib/eco_repair.tcl flow/lib/eco_route.tcl flow/lib/eco_stop.tcl \
    flow/lib/extract.tcl flow/lib/reports.tcl flow/lib/parasitics.tcl flow/lib/mouth.tcl flow/lib/clock_tree.tcl \
    scripts/floorplan_regions.tcl
eco_stem = $(if $(filter 0,$(1)),5_3_tree,5_3_eco_$(1))

define eco_round
$$(BUILD)/5_3_eco_$(1)_repair.odb: $$(call hashes,$$(BUILD)/$$(call eco_stem,$(2)).odb $$(ECO_INPUTS))
	$$(call run_stage,5_3_eco_$(1)_repair,sh -c 'env ECO_ROUND=$(1) $$(OPENROAD) flow/lib/eco_repair.tcl || \
	  env ECO_ROUND=$(1) $$(OPENROAD) flow/lib/eco_stop.tcl')
	@grep -h "^eco:" $$(LOGS)/5_3_eco_$(1)_repair.log

$$(BUILD)/5_3_eco_$(1).odb: $$(call hashes,$$(BUILD)/5_3_eco_$(1)_repair.odb $$(ECO_INPUTS))
	$$(call run_stage,5_3_eco_$(1)_route,env ECO_ROUND=$(1) $$(OPENROAD) flow/lib/eco_route.tcl)
	@grep -h "^eco:\|DRT-0199" $$(LOGS)/5_3_eco_$(1)_route.log | tail -n 3
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(shell expr $(round) - 1))))

eco: $(BUILD)/5_4_eco.odb

$(BUILD)/5_3_eco.odb: $(call hashes,$(BUILD)/5_3_eco_5.odb $(ECO_INPUTS) flow/lib/eco_select.tcl)
	$(call run_stage,5_3_eco,$(OPENROAD) flow/lib/eco_select.tcl)
	@grep -h "^SUMMARY\|^eco:" $(LOGS)/5_3_eco.log

# The closing round repairs the best round's database once more, with no edit of the clock tree or the mouths, and
# its route session is the rounds' own, as round 6. An input that meets every limit passes through.
$(BUILD)/5_3_eco_6_repair.odb: $(call hashes,$(BUILD)/5_3_eco.odb $(ECO_INPUTS) flow/lib/eco_close.tcl)
	$(call run_stage,5_3_eco_6_repair,sh -c '$(OPENROAD) flow/lib/eco_close.tcl || env ECO_ROUND=6 $(OPENROAD) flow/lib/eco_stop.tcl')
	@grep -h "^eco:" $(LOGS)/5_3_eco_6_repair.log

$(BUILD)/5_4_1_close.odb: $(call hashes,$(BUILD)/5_3_eco_6_repair.odb $(ECO_INPUTS) flow/lib/eco_close.tcl)
	@if [ -s $(BUILD)/5_3_eco_6.nets ]; then \
	  $(MAKE) --no-print-directory eco_close_route; \
	  for suffix in .odb _slow.spef _typ.spef _fast.spef; do cp $(BUILD)/5_3_eco_6$$suffix $(BUILD)/5_4_1_close$$suffix; done; \
	else \
	  for suffix in .odb _slow.spef _typ.spef _fast.spef; do cp $(BUILD)/5_3_eco$$suffix $(BUILD)/5_4_1_close$$suffix; done; \
	fi

# The slew round buffers the drivers of nets that the closing round's route left over a slew or capacitance limit,
# and routes them as round 7. An input within the limits passes through.
$(BUILD)/5_4_eco.odb: $(call hashes,$(BUILD)/5_4_1_close.odb $(ECO_INPUTS) flow/lib/eco_slew.tcl)
	$(call run_stage,5_4_2_slew_repair,$(OPENROAD) flow/lib/eco_slew.tcl)
	@grep -h "^eco:" $(LOGS)/5_4_2_slew_repair.log
	@if [ -s $(BUILD)/5_3_eco_7.nets ]; then \
	  $(MAKE) --no-print-directory eco_slew_route; \
	  for suffix in .odb _slow.spef _typ.spef _fast.spef; do cp $(BUILD)/5_3_eco_7$$suffix $(BUILD)/5_4_eco$$suffix; done; \
	else \
	  for suffix in .odb _slow.spef _typ.spef _fast.spef; do cp $(BUILD)/5_4_1_close$$suffix $(BUILD)/5_4_eco$$suffix; done; \
	fi

.PHONY: eco_close_route eco_slew_route
eco_close_route:
	$(call run_stage,5_3_eco_6_route,env ECO_ROUND=6 $(OPENROAD) flow/lib/eco_route.tcl)
	@grep -h "^eco:\|DRT-0199" $(LOGS)/5_3_eco_6_route.log | tail -n 3

eco_slew_route:
	$(call run_stage,5_3_eco_7_route,env ECO_ROUND=7 $(OPENROAD) flow/lib/eco_route.tcl)
	@grep -h "^eco:\|DRT-0199" $(LOGS)/5_3_eco_7_route.log | tail -n 3

# FINISHING
# The finishing stage fills the rows and writes the final database, DEF, netlist, parasitics and GDS.
finish gds: $(BUILD)/6_final.odb $(REPORTS)/6_final.png

$(BUILD)/6_final.odb: $(call hashes,$(BUILD)/5_4_eco.odb $(SETUP) $(SDC) flow/lib/finish.tcl flow/lib/extract.tcl flow/lib/gds.py \
    flow/lib/views.tcl flow/lib/constraints.tcl flow/lib/reports.tcl)
	$(call run_stage,6_finish,$(OPENROAD) flow/lib/finish.tcl)
	@grep -h "^wrote\|^SUMMARY" $(LOGS)/6_finish.log

$(REPORTS)/6_final.png: $(call hashes,$(BUILD)/6_final.odb flow/lib/image.tcl)
	$(call run_stage,6_final_image,env QT_QPA_PLATFORM=offscreen IMAGE_DB=6_final.odb IMAGE=$@ IMAGE_ROUTED=1 \
	  openroad -no_init -gui -exit flow/lib/image.tcl)

# HAND-OFF VIEWS
# Each Liberty view comes from a session that loads only its own corner. The abstract with the pin order, the
# netlists with fill and with supplies, and the GDS are built by scripts/handoff.mk.
VIEWS := $(BUILD)/views
CORNERS := slow typ fast
LIBS := $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
SPEFS := $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)

views: lef lib spef sdc netlist layout pins
lef: $(VIEWS)/$(DESIGN).lef
lib: $(LIBS)
spef: $(SPEFS)
sdc: $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
netlist: $(VIEWS)/$(DESIGN).v

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/6_final.odb flow/lib/handoff.tcl
	$(call run_stage,7_view_$*,env VIEW_CORNER=$* VIEW_MODE=func VIEW_KIND=model $(OPENROAD) flow/lib/handoff.tcl)

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/6_final.odb flow/lib/handoff.tcl
	$(call run_stage,7_view_$*_sdc,env VIEW_CORNER=slow VIEW_MODE=$* VIEW_KIND=sdc $(OPENROAD) flow/lib/handoff.tcl)

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final_$*.spef $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.v $@

# COMMITTED VIEWS
# The abstract, the timing models, the SDC as built and the pin order are committed in views/, and sign-off compares
# the abstract and the models with those just built. The GDS, the netlists and the SPEF stay in $(VIEWS).
handoff: views
	@mkdir -p views
	cp $(VIEWS)/$(DESIGN).lef $(LIBS) $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
	  $(VIEWS)/$(DESIGN)_pins.csv views/

# SIGN-OFF
# Rebuilds every stage that is out of date, runs the sign-off command and then the project's own checks. Both run even
# when the first fails, and the target fails if either does. The command's record check compares the run's figures
# with the committed runs/signoff.csv; with RECORD=1 it writes them there instead and judges nothing, so a run that
# is to be compared with its predecessor leaves RECORD unset.
SIGNOFF_CHECKS :=
include scripts/checks.mk
include scripts/handoff.mk
include scripts/pictures.mk
include scripts/reports.mk
include tests/formal/mutant93.mk

RECORD ?= 0
signoff: views
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(if $(filter 1,$(RECORD)),--record) || status=1; \
	$(MAKE) --no-print-directory signoff_checks || status=1; \
	exit $$status

# The project's own checks, each a make target named in SIGNOFF_CHECKS. As for the sign-off command's own checks, a
# check that fails with a row scripts:NAME in signoff/pending is open and does not fail the target, and a row under
# which the check passes must be removed, so it fails the target. The last line gives the verdict.
signoff_checks:
	@if [ -z "$(strip $(SIGNOFF_CHECKS))" ]; then echo "no project sign-off checks are listed in SIGNOFF_CHECKS"; exit 1; fi
	@test -f signoff/pending || { echo "signoff_checks: no signoff/pending"; exit 1; }
	@failed=""; open=""; stale=""; for check in $(SIGNOFF_CHECKS); do \
	  if grep -q "^scripts:$$check[[:space:]]" signoff/pending; then pending=1; else pending=0; fi; \
	  if $(MAKE) --no-print-directory $$check; then \
	    if [ $$pending = 1 ]; then stale="$$stale $$check"; fi; \
	  elif [ $$pending = 1 ]; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$stale" ]; then echo "signoff_checks: signoff/pending lists checks that pass:$$stale"; fi; \
	if [ -n "$$failed$$stale" ]; then echo "PROJECT CHECKS FAIL:$$failed$$stale"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "PROJECT CHECKS OPEN (signoff/pending):$$open"; exit 0; fi; \
	echo "PROJECT CHECKS PASS"

# CHECKS
check_floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a square die with pins on the wrong edges, a copy of the placed design in which one of
# carrier 1's channel registers lies in carrier 0's channel, and a copy without the east spare group of channel 4.
check_floorplan_bad: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)
	@if CHECK_DB=tests/flow/square_die.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "^FAIL die aspect 1.0000" $(BUILD)/check_floorplan_bad.log || { cat $(BUILD)/check_floorplan_bad.log; exit 1; }
	@grep -q "^FAIL ingress pin s_axis_tvalid is on the east edge" $(BUILD)/check_floorplan_bad.log || { cat $(BUILD)/check_floorplan_bad.log; exit 1; }
	@echo "check_floorplan rejected tests/flow/square_die.def as expected"
	@CHECK_SOURCE=$< CHECK_COPY=$(BUILD)/channel_cell_moved.odb $(OPENROAD) tests/flow/move_channel_cell.tcl \
	  > $(BUILD)/channel_cell_moved.log 2>&1 || { tail -n 20 $(BUILD)/channel_cell_moved.log; exit 1; }
	@if CHECK_DB=$(BUILD)/channel_cell_moved.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_channel.log 2>&1; then \
	  echo "check_floorplan passed a channel cell in another carrier's channel"; exit 1; fi
	@grep -q "^FAIL carrier 0's channel and spine hold 1 of carrier 1's channel cells$$" $(BUILD)/check_floorplan_channel.log \
	  || { cat $(BUILD)/check_floorplan_channel.log; exit 1; }
	@echo "check_floorplan rejected $(BUILD)/channel_cell_moved.odb as expected"
	@CHECK_SOURCE=$< CHECK_COPY=$(BUILD)/spare_group_removed.odb $(OPENROAD) tests/flow/remove_spare_group.tcl \
	  > $(BUILD)/spare_group_removed.log 2>&1 || { tail -n 20 $(BUILD)/spare_group_removed.log; exit 1; }
	@if CHECK_DB=$(BUILD)/spare_group_removed.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_spare.log 2>&1; then \
	  echo "check_floorplan passed a placement without one of its spare groups"; exit 1; fi
	@grep -q "^FAIL spare group [0-9]* in channel 4 is missing$$" $(BUILD)/check_floorplan_spare.log \
	  || { cat $(BUILD)/check_floorplan_spare.log; exit 1; }
	@echo "check_floorplan rejected $(BUILD)/spare_group_removed.odb as expected"

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# EIGHT CARRIERS
# The testbench at N_CARRIERS = 8 on the RTL, since the sign-off bench runs the delivered six.
SIGNOFF_CHECKS += eight_carriers
eight_carriers:
	EIGHT_CARRIERS_DIR=$(BUILD)/eight_carriers tb/eight_carriers.sh

# CARRIER COST
# Synthesizes at 5, 6 and 8 carriers to record what a carrier costs.
carriers:
	@for n in 5 6 8; do \
	  mkdir -p build/carriers_$$n/reports; \
	  BUILD_DIR=build/carriers_$$n N_CARRIERS=$$n yosys -c flow/lib/synth.tcl > build/carriers_$$n/synth.log 2>&1 || { tail -20 build/carriers_$$n/synth.log; exit 1; }; \
	  echo "N_CARRIERS $$n: $$(tr '\n' ' ' < build/carriers_$$n/reports/synth_cells.txt)"; \
	done

# The flow's constraint checks must stop on a query that matches nothing and on an unconstrained endpoint.
check_constraints_bad: $(BUILD)/2_floorplan.odb
	@for sdc in unmatched unconstrained; do \
	  if CHECK_SDC=tests/flow/$$sdc.sdc $(OPENROAD) tests/flow/check_constraints.tcl > $(BUILD)/check_constraints_$$sdc.log 2>&1; then \
	    echo "the constraint checks passed tests/flow/$$sdc.sdc"; exit 1; fi; \
	done
	@grep -q "holds a constraint that matches nothing" $(BUILD)/check_constraints_unmatched.log || { tail -20 $(BUILD)/check_constraints_unmatched.log; exit 1; }
	@grep -q "check_setup is not clean" $(BUILD)/check_constraints_unconstrained.log || { tail -20 $(BUILD)/check_constraints_unconstrained.log; exit 1; }
	@echo "the constraint checks rejected tests/flow/unmatched.sdc and tests/flow/unconstrained.sdc as expected"

clean:
	rm -rf $(BUILD)

$(HASHES)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

FORCE:
