# MUTANT 93
# slot_queue_pair compares the slot queue with mutant 93 of the sign-off draw under premises on its clocks and
# inputs, and release_spacing and ring_clear_hold prove two of those premises of the scheduler and the memory
# test. Every sby task must end in PASS, so a counterexample, an undecided proof, a time-out or a missing tool
# fails the target.
FORMAL_OUT := build/formal
SIGNOFF_CHECKS += proof_mutant93
SCRIPT_FAILURES += proof_mutant93_bad

.PHONY: proof_mutant93 proof_mutant93_bad

# Copies of the slot queue: the two mutants, and the RTL with the lemma's property added. The copy goes to standard
# output, because patch refuses to write through a linked build folder.
$(FORMAL_OUT)/%/mcc_slot_queue.v: rtl/mcc_slot_queue.v tests/formal/%.patch
	@mkdir -p $(dir $@)
	patch -s -o - rtl/mcc_slot_queue.v tests/formal/$*.patch > $@

# Runs one task of an sby file into its own folder and log.
define sby_task
	@mkdir -p $(FORMAL_OUT)
	@sby -f -d $(FORMAL_OUT)/$(1)_$(2) tests/formal/$(1).sby $(2) > $(FORMAL_OUT)/$(1)_$(2).log 2>&1 \
	  || { grep "summary\|ERROR" $(FORMAL_OUT)/$(1)_$(2).log | tail -n 20; echo "$(1) $(2): not proved"; exit 1; }
	@echo "$(1) $(2): $$(grep -m 1 "DONE" $(FORMAL_OUT)/$(1)_$(2).log | sed 's/.*DONE/DONE/')"
endef

proof_mutant93: $(FORMAL_OUT)/mutant93/mcc_slot_queue.v $(FORMAL_OUT)/release_held/mcc_slot_queue.v
	$(call sby_task,release_spacing,proof)
	$(call sby_task,release_spacing,cover)
	$(call sby_task,ring_clear_hold,proof)
	$(call sby_task,ring_clear_hold,cover)
	$(call sby_task,slot_queue_pair,lemma)
	$(call sby_task,slot_queue_pair,outputs)

# Runs a task that must end in a counterexample to the named assertion.
define sby_failure
	@mkdir -p $(FORMAL_OUT)
	@if sby -f -d $(FORMAL_OUT)/$(1)_$(2) tests/formal/$(1).sby $(2) > $(FORMAL_OUT)/$(1)_$(2).log 2>&1; then \
	  echo "$(1) $(2): the proof passed a bad input"; exit 1; fi
	@grep -q "DONE (FAIL" $(FORMAL_OUT)/$(1)_$(2).log && grep -q "failed assertion $(3) " $(FORMAL_OUT)/$(1)_$(2).log \
	  || { grep "summary\|ERROR" $(FORMAL_OUT)/$(1)_$(2).log | tail -n 20; echo "$(1) $(2): no counterexample to $(3)"; exit 1; }
	@echo "$(1) $(2): rejected as expected: $$(grep -m 1 "failed assertion" $(FORMAL_OUT)/$(1)_$(2).log | sed 's/.*summary: *//')"
endef

# Mutant 92 in place of 93 must change the ring space, the lemma must fail when a premise is loosened, and each
# premise proof must fail when its bound is raised by one core edge.
proof_mutant93_bad: $(FORMAL_OUT)/mutant92/mcc_slot_queue.v $(FORMAL_OUT)/mutant93/mcc_slot_queue.v \
    $(FORMAL_OUT)/release_held/mcc_slot_queue.v
	$(call sby_failure,slot_queue_pair,space92,slot_queue_pair.space_equal)
	$(call sby_failure,slot_queue_pair,slow_packet_clock,slot_queue_pair.u_original.release_held)
	$(call sby_failure,slot_queue_pair,close_releases,slot_queue_pair.u_original.release_held)
	$(call sby_failure,slot_queue_pair,short_ring_clear,slot_queue_pair.u_original.release_held)
	$(call sby_failure,release_spacing,bad,release_spacing.spacing)
	$(call sby_failure,ring_clear_hold,bad,ring_clear_hold.hold)
