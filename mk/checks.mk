# the project's own checks, beside signoff
#
#   make scan-sim                 shift simulation through every chain of every level
#   make check-vt                 SLVT share of each level
#   make check-ir                 IR-drop stack-up and SRAM power in the sign-off reports
#   make compare-pins A=X B=Y     south, east and west pins of two revisions unchanged (LEF, DEF or odb)
#   make flat-timing              the top linked flat with its partitions' netlists, both modes and corners
#   make check-connections        every level's data connections unchanged from global route to its newest database
#   make checks-faults            each check on a broken copy under build/, which must fail
#
# A level is checked on its newest placed or later database, unless DATABASE_<level> names another.

CHECK_BUILD ?= build/checks
CHECK_LEVELS := vrf_bank_group vrf_compress palisade_vrf palisade_vrf_b
CHECK_TOPS := palisade_vrf palisade_vrf_b
CHECK_PARTITIONS := vrf_bank_group vrf_compress
CHECK_STAGES := final 8_finish 7_route 6_cts 5_grt 4_place
CHECK_NETLISTS ?= $(CHECK_BUILD)/netlist
CHECK_SIM ?= $(CHECK_BUILD)/scan
CHECK_OPENROAD = openroad -exit -no_init -no_splash
VERILATOR_SCAN_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --output-split 20000

check_database = $(or $(DATABASE_$(1)),$(shell ls -t $(foreach stage,$(CHECK_STAGES),build/$(1)/$(stage).odb) 2>/dev/null | head -1))

.PHONY: scan-sim check-vt check-ir compare-pins flat-timing checks-faults check-channels-fault \
	scan-sim-fault check-vt-fault check-ir-fault compare-pins-fault flat-timing-fault \
	check-connections check-connections-fault $(addprefix check-connections-,$(CHECK_LEVELS)) \
	$(addprefix check-netlist-,$(CHECK_LEVELS)) $(addprefix scan-sim-,$(CHECK_LEVELS)) $(addprefix check-vt-,$(CHECK_LEVELS))

# netlists
# Written from each level's newest database, with the scan flops held against the chain listing.
define check_netlist_rule
check-netlist-$(1):
	@database=$$(call check_database,$(1)); \
	test -n "$$$$database" || { echo "FAIL $(1): no placed database"; exit 1; }; \
	mkdir -p $(CHECK_NETLISTS); \
	echo "$$$$database" > $(CHECK_NETLISTS)/$(1).source; \
	DATABASE=$$$$database NETLIST=$(CHECK_NETLISTS)/$(1).v SCAN_LISTING=build/$(1)/scan_chains.txt \
	  $(CHECK_OPENROAD) flow/checks/write_netlist.tcl > $(CHECK_NETLISTS)/$(1).log 2>&1 \
	  || { grep -E "FAIL|ERROR" $(CHECK_NETLISTS)/$(1).log || tail -5 $(CHECK_NETLISTS)/$(1).log; exit 1; }; \
	grep "^NOTE" $(CHECK_NETLISTS)/$(1).log | head -4; \
	tail -1 $(CHECK_NETLISTS)/$(1).log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_netlist_rule,$(level))))

# cell models from Liberty
$(CHECK_BUILD)/cells.v: flow/checks/cell_models.tcl
	@mkdir -p $(@D)
	MODELS=$@ yosys -q -c flow/checks/cell_models.tcl > $(CHECK_BUILD)/cells.log 2>&1 || { tail -5 $(CHECK_BUILD)/cells.log; exit 1; }

# scan shift
# The top's chain c starts in its partition's chain (bank group c / 3 for c < 12, the compress
# partition for 12 to 14) and goes on through the top's own flops, so its length is the sum of both listings.
scan_lengths_vrf_bank_group = awk '{ printf "%s%s", (NR > 1 ? "," : ""), $$2 }' $(CHECK_NETLISTS)/vrf_bank_group.lengths
scan_lengths_vrf_compress = awk '{ printf "%s%s", (NR > 1 ? "," : ""), $$2 }' $(CHECK_NETLISTS)/vrf_compress.lengths
scan_lengths_top = awk 'FILENAME ~ /\/$(1)\.lengths$$/ { top[$$1] = $$2 } FILENAME ~ /\/vrf_bank_group\.lengths$$/ { bank[$$1] = $$2 } \
	FILENAME ~ /\/vrf_compress\.lengths$$/ { compress[$$1] = $$2 } \
	END { for (c = 0; c < 16; c++) printf "%s%d", (c ? "," : ""), top[c] + (c < 12 ? bank[c % 3] : c < 15 ? compress[c - 12] : 0) }' \
	$(addprefix $(CHECK_NETLISTS)/,$(1).lengths vrf_bank_group.lengths vrf_compress.lengths)
scan_lengths_palisade_vrf = $(call scan_lengths_top,palisade_vrf)
scan_lengths_palisade_vrf_b = $(call scan_lengths_top,palisade_vrf_b)
scan_defines_vrf_bank_group = -DSCAN_TOP=vrf_bank_group -DSCAN_CHAINS=3
scan_defines_vrf_compress = -DSCAN_TOP=vrf_compress -DSCAN_CHAINS=3
scan_defines_palisade_vrf = -DSCAN_TOP=palisade_vrf -DSCAN_CHAINS=16 -DSCAN_ACLK
scan_netlists_vrf_bank_group = $(CHECK_NETLISTS)/vrf_bank_group.v
scan_netlists_vrf_compress = $(CHECK_NETLISTS)/vrf_compress.v
scan_netlists_palisade_vrf = $(addprefix $(CHECK_NETLISTS)/,palisade_vrf.v vrf_bank_group.v vrf_compress.v)
scan_defines_palisade_vrf_b = $(scan_defines_palisade_vrf)
scan_netlists_palisade_vrf_b = $(addprefix $(CHECK_NETLISTS)/,palisade_vrf_b.v vrf_bank_group.v vrf_compress.v)

define scan_sim_rule
scan-sim-$(1): $(CHECK_BUILD)/cells.v check-netlist-$(1) $(if $(filter $(CHECK_TOPS),$(1)),$(addprefix check-netlist-,$(CHECK_PARTITIONS)))
	@mkdir -p $(CHECK_SIM)/$(1)
	@echo "$(1): scan shift on $$$$(cat $(CHECK_NETLISTS)/$(1).source)"
	@timeout 1800 verilator $(VERILATOR_SCAN_FLAGS) --top-module scan_shift_tb -Mdir $(CHECK_SIM)/$(1)/obj -o Vscan_shift \
	  $(scan_defines_$(1)) $(CHECK_BUILD)/cells.v tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv \
	  $(scan_netlists_$(1)) flow/checks/scan_shift_tb.sv > $(CHECK_SIM)/$(1)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(CHECK_SIM)/$(1)/build.log | head -20; echo "FAIL $(1): the netlist did not build"; exit 1; }
	@lengths=$$$$($$(scan_lengths_$(1))); \
	timeout 600 $(CHECK_SIM)/$(1)/obj/Vscan_shift +lengths=$$$$lengths > $(CHECK_SIM)/$(1)/shift.log 2>&1; \
	grep -E "^(PASS|FAIL|SCAN SHIFT)" $(CHECK_SIM)/$(1)/shift.log; \
	grep -q "^SCAN SHIFT PASS" $(CHECK_SIM)/$(1)/shift.log \
	  || { grep -q "^SCAN SHIFT" $(CHECK_SIM)/$(1)/shift.log || tail -5 $(CHECK_SIM)/$(1)/shift.log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_sim_rule,$(level))))

scan-sim:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory scan-sim-$$level || { echo "scan-sim: $$level FAILED"; status=1; }; \
	done; exit $$status

# Chain 1 of the compress partition loses its tenth flop, so it must arrive one shift early.
CHECK_FAULT := $(CHECK_BUILD)/fault
scan-sim-fault:
	@mkdir -p $(CHECK_FAULT)
	@database=$(call check_database,vrf_compress); \
	DATABASE=$$database FAULT_DATABASE=$(CHECK_FAULT)/scan_skipped_flop.odb SCAN_LISTING=build/vrf_compress/scan_chains.txt \
	  FAULT_CHAIN=1 FAULT_POSITION=9 $(CHECK_OPENROAD) tests/cases/scan_skipped_flop.tcl > $(CHECK_FAULT)/scan_plant.log 2>&1 \
	  || { tail -5 $(CHECK_FAULT)/scan_plant.log; exit 1; }
	@if $(MAKE) --no-print-directory scan-sim-vrf_compress DATABASE_vrf_compress=$(CHECK_FAULT)/scan_skipped_flop.odb \
	    CHECK_NETLISTS=$(CHECK_FAULT)/netlist CHECK_SIM=$(CHECK_FAULT)/scan > $(CHECK_FAULT)/scan_check.log 2>&1; then \
	  echo "scan-sim-fault: the check passed a chain with a bypassed flop"; exit 1; fi
	@grep "^FAIL chain 1:" $(CHECK_FAULT)/scan_check.log \
	  || { echo "scan-sim-fault: the check failed, but not on chain 1"; tail -10 $(CHECK_FAULT)/scan_check.log; exit 1; }

# Vt mix
# The newest database of each level, or its synthesised netlist before any is placed.
define check_vt_rule
check-vt-$(1):
	@source=$$(or $$(call check_database,$(1)),build/$(1)/1_synth.v); \
	if output=$$$$(LEVEL=$(1) DATABASE=$$$$source $(CHECK_OPENROAD) flow/checks/check_vt.tcl 2>&1); then status=0; else status=1; fi; \
	echo "$$$$output" | grep -E "^(PASS|FAIL)" || { echo "FAIL vt/$(1): no verdict from $$$$source"; status=1; }; \
	exit $$$$status
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_vt_rule,$(level))))

check-vt:
	@status=0; for level in $(CHECK_LEVELS); do $(MAKE) --no-print-directory check-vt-$$level || status=1; done; exit $$status

# Every other cell of the compress partition that has an SLVT twin is swapped to it.
check-vt-fault:
	@mkdir -p $(CHECK_FAULT)
	@DATABASE=$(call check_database,vrf_compress) FAULT_DATABASE=$(CHECK_FAULT)/vt_slvt.odb \
	  $(CHECK_OPENROAD) tests/cases/vt_slvt_swap.tcl > $(CHECK_FAULT)/vt_plant.log 2>&1 || { tail -5 $(CHECK_FAULT)/vt_plant.log; exit 1; }
	@if $(MAKE) --no-print-directory check-vt-vrf_compress DATABASE_vrf_compress=$(CHECK_FAULT)/vt_slvt.odb \
	    > $(CHECK_FAULT)/vt_check.log 2>&1; then \
	  echo "check-vt-fault: the check passed a database with half its cells in SLVT"; exit 1; fi
	@grep "^FAIL vt/vrf_compress" $(CHECK_FAULT)/vt_check.log \
	  || { echo "check-vt-fault: the check failed, but not on the SLVT share"; tail -5 $(CHECK_FAULT)/vt_check.log; exit 1; }

# data connections
# The tree stage, routing and the ECO round may buffer, resize, swap Vt and swap the pins of
# commutative inputs, but never change what drives a cell's data input, traced through buffers.
# Each level's newest database is compared with its global-route database (5_grt), before the tree.
define check_connections_rule
check-connections-$(1):
	@mkdir -p $(CHECK_BUILD)/connections
	@test -f build/$(1)/5_grt.odb || { echo "FAIL connections/$(1): no global-route database"; exit 1; }
	@database=$$(call check_database,$(1)); \
	DATABASE=build/$(1)/5_grt.odb SOURCES=$(CHECK_BUILD)/connections/$(1)_before.txt \
	  $(CHECK_OPENROAD) flow/checks/data_sources.tcl > $(CHECK_BUILD)/connections/$(1)_before.log 2>&1 \
	  || { echo "FAIL connections/$(1): see $(CHECK_BUILD)/connections/$(1)_before.log"; exit 1; }; \
	DATABASE=$$$$database SOURCES=$(CHECK_BUILD)/connections/$(1)_after.txt \
	  $(CHECK_OPENROAD) flow/checks/data_sources.tcl > $(CHECK_BUILD)/connections/$(1)_after.log 2>&1 \
	  || { echo "FAIL connections/$(1): see $(CHECK_BUILD)/connections/$(1)_after.log"; exit 1; }; \
	echo "$(1): $$$$database against build/$(1)/5_grt.odb"; \
	python3 flow/checks/compare_sources.py $(1) $(CHECK_BUILD)/connections/$(1)_before.txt \
	  $(CHECK_BUILD)/connections/$(1)_after.txt
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_connections_rule,$(level))))

check-connections:
	@status=0; for level in $(CHECK_LEVELS); do $(MAKE) --no-print-directory check-connections-$$level || status=1; done; exit $$status

# The fault moves one data input of a logic cell to an unrelated flop's output in a copy of the
# compress partition's newest database, which is then compared with the original.
check-connections-fault:
	@mkdir -p $(CHECK_FAULT)
	@DATABASE=$(call check_database,vrf_compress) FAULT_DATABASE=$(CHECK_FAULT)/connection_swap.odb \
	  $(CHECK_OPENROAD) tests/cases/connection_swap.tcl > $(CHECK_FAULT)/connection_plant.log 2>&1 \
	  || { tail -5 $(CHECK_FAULT)/connection_plant.log; exit 1; }
	@DATABASE=$(call check_database,vrf_compress) SOURCES=$(CHECK_FAULT)/connection_before.txt \
	  $(CHECK_OPENROAD) flow/checks/data_sources.tcl > $(CHECK_FAULT)/connection_before.log 2>&1
	@DATABASE=$(CHECK_FAULT)/connection_swap.odb SOURCES=$(CHECK_FAULT)/connection_after.txt \
	  $(CHECK_OPENROAD) flow/checks/data_sources.tcl > $(CHECK_FAULT)/connection_after.log 2>&1
	@if python3 flow/checks/compare_sources.py vrf_compress $(CHECK_FAULT)/connection_before.txt \
	    $(CHECK_FAULT)/connection_after.txt > $(CHECK_FAULT)/connection_check.log 2>&1; then \
	  echo "check-connections-fault: the check passed a database with a data input moved"; exit 1; fi
	@grep "^FAIL connections/vrf_compress: .* 1 with other sources" $(CHECK_FAULT)/connection_check.log \
	  || { echo "check-connections-fault: the check failed, but not on the one moved input"; cat $(CHECK_FAULT)/connection_check.log; exit 1; }

# IR drop
check-ir:
	@status=0; for top in $(CHECK_TOPS); do python3 flow/checks/check_ir.py --top $$top || status=1; done; exit $$status

# The reports in tests/cases put VDD at 2.1% over top and bank group, and count the SRAMs low.
check-ir-fault:
	@mkdir -p $(CHECK_FAULT)
	@if python3 flow/checks/check_ir.py --reports tests/cases/ir_reports > $(CHECK_FAULT)/ir_check.log 2>&1; then \
	  echo "check-ir-fault: the check passed a drop of 2.1% on VDD"; exit 1; fi
	@grep -E "^FAIL (rail/VDD|vrf_bank_group/macro_power)" $(CHECK_FAULT)/ir_check.log \
	  || { echo "check-ir-fault: the check failed, but not on the rail or the SRAM power"; cat $(CHECK_FAULT)/ir_check.log; exit 1; }

# revision B pins
# Each side is listed from its LEF, DEF or database, and the listings are compared.
compare-pins:
	@test -e "$(A)" && test -e "$(B)" || { echo "compare-pins: give A and B, each a LEF, a DEF or a database"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/pins
	@for side in A:$(A) B:$(B); do \
	  name=$${side%%:*}; \
	  PIN_SOURCE=$${side#*:} PIN_LISTING=$(CHECK_BUILD)/pins/$$name.pins FLOW_DIR=flow BUILD_DIR=build \
	    $(CHECK_OPENROAD) flow/checks/pin_dump.tcl > $(CHECK_BUILD)/pins/$$name.log 2>&1 \
	    || { grep FAIL $(CHECK_BUILD)/pins/$$name.log || tail -5 $(CHECK_BUILD)/pins/$$name.log; exit 1; }; \
	done
	tclsh flow/checks/compare_pins.tcl $(CHECK_BUILD)/pins/A.pins $(CHECK_BUILD)/pins/B.pins

# the two revisions' routed tops
.PHONY: compare-revisions
compare-revisions:
	@$(MAKE) --no-print-directory compare-pins A=build/palisade_vrf/final.odb B=build/palisade_vrf_b/final.odb

# A copy cut to the revision B outline, its north pins moved down with the edge, must pass, and a
# copy with in_data[0] moved along the south edge must fail.
compare-pins-fault:
	@mkdir -p $(CHECK_FAULT)
	@database=$(call check_database,palisade_vrf); \
	DATABASE=$$database CUT_DATABASE=$(CHECK_FAULT)/pins_cut.odb CUT_SHARE=0.06 \
	  $(CHECK_OPENROAD) tests/cases/revision_b_cut.tcl > $(CHECK_FAULT)/pins_cut.log 2>&1 \
	  || { tail -5 $(CHECK_FAULT)/pins_cut.log; exit 1; }; \
	$(MAKE) --no-print-directory compare-pins A=$$database B=$(CHECK_FAULT)/pins_cut.odb CHECK_BUILD=$(CHECK_FAULT) \
	  > $(CHECK_FAULT)/pins_cut_check.log 2>&1 \
	  || { echo "compare-pins-fault: the comparison failed the revision B outline"; tail -5 $(CHECK_FAULT)/pins_cut_check.log; exit 1; }; \
	tail -1 $(CHECK_FAULT)/pins_cut_check.log; \
	DATABASE=$$database FAULT_DATABASE=$(CHECK_FAULT)/pins_moved.odb FAULT_PIN="in_data[0]" FAULT_X=30.0 \
	  $(CHECK_OPENROAD) tests/cases/floorplan_moved_pin.tcl > $(CHECK_FAULT)/pins_plant.log 2>&1 \
	  || { tail -5 $(CHECK_FAULT)/pins_plant.log; exit 1; }; \
	if $(MAKE) --no-print-directory compare-pins A=$$database B=$(CHECK_FAULT)/pins_moved.odb CHECK_BUILD=$(CHECK_FAULT) \
	    > $(CHECK_FAULT)/pins_check.log 2>&1; then \
	  echo "compare-pins-fault: the comparison passed a moved south pin"; exit 1; fi
	@grep -F "in_data[0] (south) moved" $(CHECK_FAULT)/pins_check.log \
	  || { echo "compare-pins-fault: the comparison failed, but not on in_data[0]"; tail -5 $(CHECK_FAULT)/pins_check.log; exit 1; }

# flat timing
# One sta session for each mode and corner. A session that does not reach its slack lines, or whose
# netlists or constraints do not link cleanly, fails.
CHECK_FLAT ?= $(CHECK_BUILD)/flat
flat_trouble := ^(Error|Warning [0-9]+: .*(not found|black box|no valid|unannotated))

# $(1) levels, $(2) work folder, $(3) modes, $(4) corners
define flat_timing_run
	@mkdir -p $(2)
	@status=0; for corner in $(4); do for mode in $(3); do \
	  log=$(2)/$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner LEVELS="$(1)" CHECK_NETLISTS=$(CHECK_NETLISTS) FLOW_DIR=flow STITCH_DIR=$(2) \
	    timeout 1800 sta -no_splash -exit -threads 4 flow/checks/flat_timing.tcl > $$log 2>&1; \
	  if ! grep -q "^[A-Z]* $$mode $$corner hold:" $$log || grep -qE "$(flat_trouble)" $$log; then \
	    echo "FAIL $$mode $$corner: the run did not reach its slack, see $$log"; \
	    grep -m 5 -E "^(Error|Warning)" $$log; status=1; continue; fi; \
	  grep -E "^NOTE" $$log | sort -u; \
	  grep -E "^(PASS|FAIL) " $$log; \
	  if grep -q "^FAIL " $$log; then status=1; fi; \
	done; done; exit $$status
endef

# Each revision of the top is linked with the same partitions, in a folder of its own, and both run
# whatever the first gives.
.PHONY: flat-timing-palisade_vrf flat-timing-palisade_vrf_b
flat-timing-palisade_vrf: $(addprefix check-netlist-,$(CHECK_PARTITIONS) palisade_vrf)
	$(call flat_timing_run,$(CHECK_PARTITIONS) palisade_vrf,$(CHECK_FLAT),func shift,slow fast)
flat-timing-palisade_vrf_b: $(addprefix check-netlist-,$(CHECK_PARTITIONS) palisade_vrf_b)
	$(call flat_timing_run,$(CHECK_PARTITIONS) palisade_vrf_b,$(CHECK_FLAT)_b,func shift,slow fast)
flat-timing:
	@status=0; for top in $(CHECK_TOPS); do echo "flat timing: $$top"; $(MAKE) --no-print-directory flat-timing-$$top || status=1; done; exit $$status

# The compress partition's netlist is left out, so the link must fail rather than time a black box.
flat-timing-fault: $(addprefix check-netlist-,$(CHECK_LEVELS))
	@mkdir -p $(CHECK_FAULT)
	@if $(MAKE) --no-print-directory flat-timing-missing > $(CHECK_FAULT)/flat_check.log 2>&1; then \
	  echo "flat-timing-fault: the top was timed without its compress partition"; exit 1; fi
	@grep -m 3 -E "^(FAIL|Error)" $(CHECK_FAULT)/flat_check.log

.PHONY: flat-timing-missing
flat-timing-missing:
	$(call flat_timing_run,palisade_vrf vrf_bank_group,$(CHECK_FAULT)/flat,func,slow)

# The compress partition of the placed top is raised by 3 um, which widens the south channel past 12 um.
check-channels-fault:
	@mkdir -p $(CHECK_FAULT)
	@database=$(call check_database,palisade_vrf); \
	DATABASE=$$database FAULT_DATABASE=$(CHECK_FAULT)/wide_channel.odb FAULT_RAISE=3.0 \
	  $(CHECK_OPENROAD) tests/cases/floorplan_wide_channel.tcl > $(CHECK_FAULT)/channel_plant.log 2>&1 \
	  || { tail -5 $(CHECK_FAULT)/channel_plant.log; exit 1; }
	@if $(MAKE) --no-print-directory check-floorplan LEVEL=palisade_vrf DATABASE=$(CHECK_FAULT)/wide_channel.odb \
	    > $(CHECK_FAULT)/channel_check.log 2>&1; then \
	  echo "check-channels-fault: the check passed a top with a 15 um channel"; exit 1; fi
	@grep "^FAIL channels" $(CHECK_FAULT)/channel_check.log \
	  || { echo "check-channels-fault: the check failed, but not on the channels"; tail -5 $(CHECK_FAULT)/channel_check.log; exit 1; }

checks-faults:
	@status=0; for fault in scan-sim-fault check-vt-fault check-ir-fault compare-pins-fault flat-timing-fault check-channels-fault \
	    check-connections-fault; do \
	  if $(MAKE) --no-print-directory $$fault; then echo "$$fault: failed as it must"; \
	  else echo "$$fault: NOT CAUGHT"; status=1; fi; \
	done; exit $$status
