# every level from its sources to GDS and hand-off views, then the sign-off command and the project's own checks
# The partitions go first, since the top reads their views and its levels check reads their runs. The two
# partitions, then the two tops, are built side by side, and so are the partitions' sign-off runs, and then the tops', whose levels
# check reads the partitions' runs. A level counts as failed unless its run ends SIGNOFF PASS.

SIGNOFF_LEVELS := vrf_bank_group vrf_compress palisade_vrf palisade_vrf_b
# SIGNOFF_ARGS goes to every run of the command, such as -j 3 or --record (the four runs share the cores)
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := sim-x scan-sim check-vt check-ir flat-timing check-floorplan-levels check-connections compare-revisions

.PHONY: signoff

signoff:
	$(MAKE) -j2 vrf_bank_group-gds vrf_compress-gds
	$(MAKE) -j2 vrf_bank_group-views vrf_compress-views
	$(MAKE) -j2 palisade_vrf-gds palisade_vrf_b-gds
	$(MAKE) -j2 palisade_vrf-views palisade_vrf_b-views
	@for pair in "vrf_bank_group vrf_compress" "palisade_vrf palisade_vrf_b"; do \
		for level in $$pair; do \
			case $$level in palisade_vrf*) config="signoff/palisade_vrf.toml -D top=$$level";; *) config=signoff/$$level.toml;; esac; \
			signoff run $$config $(SIGNOFF_ARGS) > build/signoff_$$level.log 2>&1 & \
		done; \
		wait; \
	done; \
	failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
		tail -n 1 build/signoff_$$level.log; \
		tail -n 1 build/signoff_$$level.log | grep -q '^SIGNOFF PASS' || failed=$$((failed + 1)); \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > build/$$check.log 2>&1; then echo "PASS $$check"; else echo "FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0
