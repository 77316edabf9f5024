# continuous integration and the floorplan check
#
#   make ci                    every step below, in parallel where they are independent
#   make check-floorplan LEVEL=vrf_compress DATABASE=build/vrf_compress/4_place.odb
#   make check-floorplan-fault the same check on a copy with one pin moved, which must fail
#   make check-floorplan-levels the check on every level's placed database, outside CI

CI_LEVELS := vrf_compress vrf_bank_group palisade_vrf
CI_BUILD := build/ci
CI_JOBS ?= 4
SIGNOFF ?= signoff
OPENROAD ?= openroad
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_PLACED := build/vrf_compress/4_place.odb

CI_STEPS := $(addprefix signoff-,$(CI_LEVELS)) flow $(addprefix early-,$(CI_LEVELS)) floorplan floorplan-fault

.PHONY: ci ci-steps check-floorplan check-floorplan-fault check-floorplan-levels $(addprefix ci-step-,$(CI_STEPS))

# Each step leaves a .pass or a .fail beside its log, and a step that left neither counts as failed.
ci:
	@rm -rf $(CI_BUILD)
	@mkdir -p $(CI_BUILD)
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) ci-steps || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI_BUILD)/$$step.pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$step (log $(CI_BUILD)/$$step.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# run one step, log it, and leave its verdict
define ci_step
	@mkdir -p $(CI_BUILD)
	@echo "ci: $(1) started"
	@if { $(2); } > $(CI_BUILD)/$(1).log 2>&1; then \
	  touch $(CI_BUILD)/$(1).pass; echo "ci: $(1) passed"; \
	else \
	  touch $(CI_BUILD)/$(1).fail; echo "ci: $(1) FAILED"; tail -15 $(CI_BUILD)/$(1).log; exit 1; \
	fi
endef

# sources, bench and mutants at every level
# One job a run: with its bench runs side by side, signoff 1.6d once failed to start a run script
# that it had just written ('Text file busy', the bank group's mutants check in CI), the error that
# executing a file still open for writing gives. With -j 1 the bank group's mutants check took 253 s
# in place of 78 s.
CI_SIGNOFF_JOBS ?= 1
define ci_signoff_rule
ci-step-signoff-$(1):
	$$(call ci_step,signoff-$(1),$(SIGNOFF) run signoff/$(1).toml --only $$(CI_SIGNOFF_CHECKS) -j $$(CI_SIGNOFF_JOBS))
endef
$(foreach level,$(CI_LEVELS),$(eval $(call ci_signoff_rule,$(level))))

# vrf_compress through global placement
ci-step-flow:
	$(call ci_step,flow,$(MAKE) --no-print-directory ci-flow)

# constraints before routing: the placed compress partition, the other levels' netlists
ci-step-early-vrf_compress: ci-step-flow
	$(call ci_step,early-vrf_compress,test -e $(CI_PLACED) && $(SIGNOFF) run signoff/vrf_compress.toml --early $(CI_PLACED))

ci-step-early-vrf_bank_group:
	$(call ci_step,early-vrf_bank_group,$(MAKE) --no-print-directory vrf_bank_group-synth \
	  && $(SIGNOFF) run signoff/vrf_bank_group.toml --early build/vrf_bank_group/1_synth.v)

# The top's run reads the partitions' views at every corner, here the placed abstracts.
CI_PARTITION_VIEWS := $(foreach partition,vrf_bank_group vrf_compress,$(addprefix build/$(partition)/,\
	$(partition).lef $(partition)_slow.lib $(partition)_typical.lib $(partition)_fast.lib))
ci-step-early-palisade_vrf: ci-step-flow ci-step-early-vrf_bank_group
	$(call ci_step,early-palisade_vrf,$(MAKE) --no-print-directory PARTITION_VIEWS=placed palisade_vrf-synth \
	  $(CI_PARTITION_VIEWS) && $(SIGNOFF) run signoff/palisade_vrf.toml --early build/palisade_vrf/1_synth.v)

ci-step-floorplan: ci-step-flow
	$(call ci_step,floorplan,$(MAKE) --no-print-directory check-floorplan LEVEL=vrf_compress DATABASE=$(CI_PLACED))

ci-step-floorplan-fault: ci-step-flow
	$(call ci_step,floorplan-fault,$(MAKE) --no-print-directory check-floorplan-fault)

# floorplan and scan targets on a saved database, with the flow's settings of its level
check-floorplan:
	@test -n "$(LEVEL)" && test -e "$(DATABASE)" || { echo "check-floorplan: give LEVEL and an existing DATABASE"; exit 1; }
	LEVEL=$(LEVEL) DATABASE=$(DATABASE) FLOW_DIR=flow $(OPENROAD) -exit -no_init -no_splash flow/checks/check_floorplan.tcl

check-floorplan-levels:
	@status=0; for level in $(CI_LEVELS) palisade_vrf_b; do \
	  $(MAKE) --no-print-directory check-floorplan LEVEL=$$level DATABASE=build/$$level/4_place.odb || status=1; \
	done; exit $$status

# Slot 15's first data pin is moved to the west end of the south edge, so the slot order must fail.
CI_FAULT := $(CI_BUILD)/floorplan_fault
check-floorplan-fault:
	@test -e $(CI_PLACED) || { echo "check-floorplan-fault: $(CI_PLACED) is missing"; exit 1; }
	@mkdir -p $(CI_FAULT)
	DATABASE=$(CI_PLACED) FAULT_DATABASE=$(CI_FAULT)/moved_pin.odb FAULT_PIN="beat_data[480]" FAULT_X=0.6 \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/floorplan_moved_pin.tcl > $(CI_FAULT)/plant.log 2>&1
	@if $(MAKE) --no-print-directory check-floorplan LEVEL=vrf_compress DATABASE=$(CI_FAULT)/moved_pin.odb \
	    > $(CI_FAULT)/check.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a database with a moved pin"; exit 1; fi
	@grep "^FAIL pins/south_slots" $(CI_FAULT)/check.log \
	  || { echo "check-floorplan-fault: the check failed, but not on the slot order"; tail -20 $(CI_FAULT)/check.log; exit 1; }
