# implementation flow
# A stage reruns when the content of its inputs changes: each output depends on a .hash file
# that is rewritten only when the inputs' checksums differ, so dates alone rebuild nothing.

FLOW_THREADS ?= 4
FLOW_LEVELS := vrf_bank_group vrf_compress palisade_vrf palisade_vrf_b
FLOW_PARTITIONS := vrf_bank_group vrf_compress
FLOW_BUILD ?= build
FLOW_RTL ?= rtl
YOSYS ?= yosys
OPENROAD ?= openroad

.PHONY: flow-force partitions ci-flow \
	$(foreach level,$(FLOW_LEVELS),$(addprefix $(level)-,synth floorplan pdn place grt abstract))

flow-force:

# sources of each level: its own modules, the package and the wrappers
flow_wrappers = $(addprefix $(FLOW_RTL)/,vrf_pkg.sv vrf_sram.sv vrf_clock_gate.sv vrf_sync.sv)
flow_sources_vrf_bank_group = $(flow_wrappers) $(wildcard $(FLOW_RTL)/vrf_bank*.sv)
flow_sources_vrf_compress = $(flow_wrappers) $(wildcard $(FLOW_RTL)/vrf_compress*.sv)
flow_sources_palisade_vrf = $(sort $(wildcard $(FLOW_RTL)/*.sv))
flow_sources_palisade_vrf_b = $(flow_sources_palisade_vrf)

# constraints, or a scratch file under build/ until the level's own exist
flow_sdc = $(or $(wildcard flow/constraints/$(call level_base,$(1))_func.sdc),$(FLOW_BUILD)/$(1)/scratch_func.sdc)

flow_common = flow/platform.tcl flow/config/$(1).tcl $(call level_extra,$(1))
flow_session = $(call flow_common,$(1)) flow/stage.tcl flow/load.tcl $(call flow_sdc,$(1)) \
	$(foreach partition,$(if $(filter palisade_vrf palisade_vrf_b,$(1)),$(FLOW_PARTITIONS)), \
		$(FLOW_BUILD)/$(partition)/$(partition).lef \
		$(FLOW_BUILD)/$(partition)/$(partition)_slow.lib \
		$(FLOW_BUILD)/$(partition)/$(partition)_fast.lib)

# checksum of a stage's inputs, rewritten only when it changes
define flow_hash
	@mkdir -p $(@D)
	@{ echo "threads $(FLOW_THREADS)"; sha256sum $(filter-out flow-force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

flow_env = LEVEL=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) BUILD_DIR=$(FLOW_BUILD) FLOW_DIR=flow \
	RTL_FILES="$(flow_sources_$(1))" FLOW_THREADS=$(FLOW_THREADS) SDC_FILE=$(call flow_sdc,$(1))

# run one OpenROAD stage, keep its log, show the tail when it fails
define flow_openroad
	@echo "$(1): $(2)"
	@$(call flow_env,$(1)) FLOW_STAGE=$(2) $(OPENROAD) -exit -no_init -no_splash flow/stage.tcl \
		> $(FLOW_BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/$(2).log; exit 1; }
endef

# picture of a saved database
define flow_image
	@$(call flow_env,$(1)) IMAGE_DATABASE=$(2) IMAGE_FILE=$(3) IMAGE_VIEW=$(4) QT_QPA_PLATFORM=offscreen \
		FLOW_STAGE=image $(OPENROAD) -exit -no_init -no_splash -gui flow/stage.tcl > $(3:.png=.log) 2>&1 \
		|| { tail -20 $(3:.png=.log); exit 1; }
endef

define flow_level_rules

$(FLOW_BUILD)/$(1)/1_synth.hash: $(flow_sources_$(1)) flow/synth.tcl $(call flow_common,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/1_synth.hash
	@echo "$(1): synth"
	@$(call flow_env,$(1)) $(YOSYS) -c flow/synth.tcl > $(FLOW_BUILD)/$(1)/1_synth.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/1_synth.log; exit 1; }
	@grep -E "Chip area| cells$$$$" $(FLOW_BUILD)/$(1)/1_synth_stat.txt | sed 's/^ */  /' 

$(FLOW_BUILD)/$(1)/2_floorplan.hash: $(FLOW_BUILD)/$(1)/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl \
		flow/plan/$(1).tcl $(call flow_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/2_floorplan.hash
	$$(call flow_openroad,$(1),floorplan)

$(FLOW_BUILD)/$(1)/3_pdn.hash: $(FLOW_BUILD)/$(1)/2_floorplan.odb flow/pdn.tcl $(call flow_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/3_pdn.odb: $(FLOW_BUILD)/$(1)/3_pdn.hash
	$$(call flow_openroad,$(1),pdn)

$(FLOW_BUILD)/$(1)/4_place.hash: $(FLOW_BUILD)/$(1)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/report.tcl \
		$(call flow_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/4_place.odb: $(FLOW_BUILD)/$(1)/4_place.hash
	$$(call flow_openroad,$(1),place)
	@head -4 $(FLOW_BUILD)/$(1)/4_place.rpt

$(FLOW_BUILD)/$(1)/4_place.png: $(FLOW_BUILD)/$(1)/4_place.odb flow/image.tcl flow/image.py
	$$(call flow_image,$(1),$$<,$$@,placement)

$(FLOW_BUILD)/$(1)/5_grt.hash: $(FLOW_BUILD)/$(1)/4_place.odb flow/grt.tcl flow/report.tcl \
		$(call flow_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/5_grt.odb: $(FLOW_BUILD)/$(1)/5_grt.hash
	$$(call flow_openroad,$(1),grt)
	@head -5 $(FLOW_BUILD)/$(1)/5_grt.rpt

$(FLOW_BUILD)/$(1)/5_grt_congestion.png: $(FLOW_BUILD)/$(1)/5_grt.odb flow/image.tcl flow/image.py
	$$(call flow_image,$(1),$$<,$$@,congestion)

# The placed abstracts go to placed/, and the top reads copies of them or of the routed views
# (PARTITION_VIEWS in mk/backend.mk).
$(FLOW_BUILD)/$(1)/placed/$(1)_slow.lib $(FLOW_BUILD)/$(1)/placed/$(1).lef &: $(FLOW_BUILD)/$(1)/4_place.odb flow/abstract.tcl flow/view_session.tcl
	@echo "$(1): abstract, slow"
	@mkdir -p $(FLOW_BUILD)/$(1)/placed
	@$(call flow_env,$(1)) LEVEL_DIR=$(FLOW_BUILD)/$(1)/placed ABSTRACT_CORNER=slow ABSTRACT_SOURCE=../4_place \
		FLOW_STAGE=abstract $(OPENROAD) -exit -no_init -no_splash flow/stage.tcl > $(FLOW_BUILD)/$(1)/abstract_slow.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/abstract_slow.log; exit 1; }

$(foreach corner,fast typical,
$(FLOW_BUILD)/$(1)/placed/$(1)_$(corner).lib: $(FLOW_BUILD)/$(1)/4_place.odb flow/abstract.tcl flow/view_session.tcl
	@echo "$(1): abstract, $(corner)"
	@mkdir -p $(FLOW_BUILD)/$(1)/placed
	@$$(call flow_env,$(1)) LEVEL_DIR=$(FLOW_BUILD)/$(1)/placed ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=../4_place \
		FLOW_STAGE=abstract $(OPENROAD) -exit -no_init -no_splash flow/stage.tcl > $(FLOW_BUILD)/$(1)/abstract_$(corner).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/abstract_$(corner).log; exit 1; }
)

$(1)-synth: $(FLOW_BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(FLOW_BUILD)/$(1)/3_pdn.odb
$(1)-place: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_BUILD)/$(1)/4_place.png
$(1)-grt: $(FLOW_BUILD)/$(1)/4_place.png $(FLOW_BUILD)/$(1)/5_grt.odb $(FLOW_BUILD)/$(1)/5_grt_congestion.png
$(1)-abstract: $(addprefix $(FLOW_BUILD)/$(1)/placed/,$(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib)

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# the two partitions side by side, FLOW_THREADS each
partitions:
	$(MAKE) -j2 $(addsuffix -grt,$(FLOW_PARTITIONS))

# placed compress partition held to the flow's checks
ci-flow: $(FLOW_BUILD)/vrf_compress/4_place.odb
	$(call flow_openroad,vrf_compress,ci_check)
	@if grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)" $(FLOW_BUILD)/vrf_compress/ci_check.log; then \
		echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@tail -6 $(FLOW_BUILD)/vrf_compress/ci_check.log
