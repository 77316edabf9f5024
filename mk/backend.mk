# back end of the partitions: clock tree, routing, fill, GDS, views and ECO
# Stages rerun on content, as in the flow's own rules. This file is read before mk/flow.mk, so the
# names that its rules expand at once are set here too.

FLOW_BUILD ?= build
FLOW_THREADS ?= 4
# Detailed routing is most of a partition's back end, so it gets more threads than the other stages.
# The count is fixed, since a route repeats exactly only at the same count.
ROUTE_THREADS ?= 8
OPENROAD ?= openroad
KLAYOUT ?= klayout
BACKEND_PARTITIONS := vrf_bank_group vrf_compress
BACKEND_CORNERS := slow typical fast
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: partitions-backend \
	$(foreach level,$(BACKEND_PARTITIONS),$(addprefix $(level)-,cts route finish final gds views))

# Revision B of the top (palisade_vrf_b) is the design palisade_vrf with its constraints; its own
# settings and plan read revision A's, which its stages therefore also depend on.
level_base = $(if $(filter palisade_vrf_b,$(1)),palisade_vrf,$(1))
level_extra = $(if $(filter palisade_vrf_b,$(1)),flow/config/palisade_vrf.tcl flow/config/palisade_vrf_backend.tcl flow/plan/palisade_vrf.tcl)

backend_session = flow/stage.tcl flow/load.tcl flow/platform.tcl flow/report.tcl flow/clock_report.tcl \
	flow/config/$(1).tcl flow/config/$(1)_backend.tcl flow/config/backend.tcl flow/constraints/$(call level_base,$(1))_func.sdc \
	$(call level_extra,$(1))

backend_env = LEVEL=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) BUILD_DIR=$(FLOW_BUILD) FLOW_DIR=flow \
	FLOW_THREADS=$(FLOW_THREADS) SDC_FILE=flow/constraints/$(call level_base,$(1))_func.sdc

# one OpenROAD session; its log is kept and its tail shown when it fails
define backend_openroad
	@echo "$(1): $(2)"
	@$(call backend_env,$(1)) $(3) FLOW_STAGE=$(2) $(OPENROAD) -exit -no_init -no_splash flow/stage.tcl \
		> $(FLOW_BUILD)/$(1)/$(2)$(4).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/$(2)$(4).log; exit 1; }
endef

# GDS of a DEF, with the platform's layer map and every cell kept as an instance of its library layout
# (at the top, with the partitions' LEFs and GDS as the fourth and fifth arguments)
define backend_gds
	@echo "$(1): gds $(3)"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(call level_base,$(1)) -rd def_file=$(2) -rd out_file=$(3) \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
			asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef) $(4)" \
		-rd gds_files="$(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
			asap7sc7p5t_28_SL_220121a.gds) $(5)" \
		-rd allow_empty="fakeram.*" > $(3:.gds=_gds.log) 2>&1 \
		|| { tail -20 $(3:.gds=_gds.log); exit 1; }
endef

define backend_level_rules

$(FLOW_BUILD)/$(1)/6_cts.hash: $(FLOW_BUILD)/$(1)/5_grt.odb flow/cts.tcl flow/clock_leaves.tcl flow/scan_restitch.tcl $(call backend_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/6_cts.odb: $(FLOW_BUILD)/$(1)/6_cts.hash
	$$(call backend_openroad,$(1),cts)
	@head -4 $(FLOW_BUILD)/$(1)/6_cts.rpt
	@cat $(FLOW_BUILD)/$(1)/6_cts.clock.rpt

$(FLOW_BUILD)/$(1)/7_route.hash $(FLOW_BUILD)/$(1)/7_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/$(1)/7_route.hash: $(FLOW_BUILD)/$(1)/6_cts.odb flow/route.tcl $(call backend_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/7_route.odb: $(FLOW_BUILD)/$(1)/7_route.hash
	$$(call backend_openroad,$(1),route)
	@head -4 $(FLOW_BUILD)/$(1)/7_grt.rpt
	@grep -E "^router markers" $(FLOW_BUILD)/$(1)/route.log

$(FLOW_BUILD)/$(1)/8_finish.hash: $(FLOW_BUILD)/$(1)/7_route.odb flow/finish.tcl $(call backend_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/8_finish.odb $(FLOW_BUILD)/$(1)/8_finish.spef &: $(FLOW_BUILD)/$(1)/8_finish.hash
	$$(call backend_openroad,$(1),finish)
	@head -4 $(FLOW_BUILD)/$(1)/8_finish.rpt
	@cat $(FLOW_BUILD)/$(1)/8_finish.clock.rpt

# ECO round on the filled database and its extracted parasitics, which repairs what is left and
# routes only the nets that it changes (flow/eco.tcl); its database is the level's final one
# Every target of the grouped rule names the count, since make may enter the rule by any of them.
$(FLOW_BUILD)/$(1)/final.hash $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.spef: \
		private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/$(1)/final.hash: $(FLOW_BUILD)/$(1)/8_finish.odb $(FLOW_BUILD)/$(1)/8_finish.spef flow/eco.tcl flow/clock_leaves.tcl \
		$(wildcard flow/config/$(1)_eco.tcl) \
		$(call backend_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.spef &: $(FLOW_BUILD)/$(1)/final.hash
	$$(call backend_openroad,$(1),eco)
	@head -4 $(FLOW_BUILD)/$(1)/final.rpt
	@grep -E "^(cells added|router markers)" $(FLOW_BUILD)/$(1)/eco.log
	@cat $(FLOW_BUILD)/$(1)/final.clock.rpt

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.def flow/gds.py
	$$(call backend_gds,$(1),$(FLOW_BUILD)/$(1)/final.def,$(FLOW_BUILD)/$(1)/final.gds)

$(foreach corner,$(BACKEND_CORNERS),
$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.spef flow/views.tcl flow/view_session.tcl
	$$(call backend_openroad,$(1),views,VIEW_CORNER=$(corner),_$(corner))
)
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/views/$(1)_slow.lib

$(1)-cts: $(FLOW_BUILD)/$(1)/6_cts.odb
$(1)-route: $(FLOW_BUILD)/$(1)/7_route.odb
$(1)-finish: $(FLOW_BUILD)/$(1)/8_finish.odb
$(1)-final: $(FLOW_BUILD)/$(1)/final.odb
$(1)-gds: $(FLOW_BUILD)/$(1)/final.gds
$(1)-views: $(foreach corner,$(BACKEND_CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib) $(FLOW_BUILD)/$(1)/views/$(1).lef

endef

$(foreach level,$(BACKEND_PARTITIONS),$(eval $(call backend_level_rules,$(level))))

# the two partitions side by side, FLOW_THREADS each
partitions-backend:
	$(MAKE) -j2 $(addsuffix -gds,$(BACKEND_PARTITIONS))
	$(MAKE) -j2 $(addsuffix -views,$(BACKEND_PARTITIONS))

# partition views at the top
# The top reads each partition as build/<partition>/<partition>.lef and _<corner>.lib. Those files
# are copies of the routed views, or with PARTITION_VIEWS = placed of the placed abstracts, which
# serve early top runs and CI but carry no clock tree. A copy is rewritten only when its content
# changes, so switching between the two reruns only what reads them.
PARTITION_VIEWS ?= routed
ifeq ($(filter routed placed,$(PARTITION_VIEWS)),)
$(error PARTITION_VIEWS is routed or placed, not $(PARTITION_VIEWS))
endif
partition_view_dir = $(FLOW_BUILD)/$(1)/$(if $(filter routed,$(PARTITION_VIEWS)),views,placed)
partition_view_files = $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib

define partition_view_rules
$(foreach file,$(call partition_view_files,$(1)),
$(FLOW_BUILD)/$(1)/$(file): $(call partition_view_dir,$(1))/$(file) flow-force
	@cmp -s $$< $$@ || { cp $$< $$@; echo "$(1): $(file) from the $(PARTITION_VIEWS) views"; }
)
endef

$(foreach level,$(BACKEND_PARTITIONS),$(eval $(call partition_view_rules,$(level))))

# back end of the top
# The clock tree balances the top's flops to the partitions' flops with the insertion delays that
# the partitions' routed databases measure, so the top's back end needs routed partitions.
# Revision B (palisade_vrf_b) is built by the same rules, on the same partitions' views.
TOP_LEVELS := palisade_vrf palisade_vrf_b
top_session = $(call backend_session,$(1)) \
	$(foreach partition,$(BACKEND_PARTITIONS),$(addprefix $(FLOW_BUILD)/$(partition)/,$(partition).lef \
		$(partition)_slow.lib $(partition)_fast.lib $(if $(filter routed,$(PARTITION_VIEWS)),final.metrics)))
top_routed = $(if $(filter placed,$(PARTITION_VIEWS)),$(error $(1): the back end reads routed partitions, not PARTITION_VIEWS = placed))

$(foreach partition,$(BACKEND_PARTITIONS),$(FLOW_BUILD)/$(partition)/final.metrics): $(FLOW_BUILD)/%/final.metrics: $(FLOW_BUILD)/%/final.odb

# The partitions' own layouts replace their abstracts in the top's GDS. Their LEFs are named by
# absolute path, since the DEF reader looks for a relative one beside the DEF and otherwise draws an
# empty macro with only a warning.
top_partition_lefs = $(foreach partition,$(BACKEND_PARTITIONS),$(FLOW_BUILD)/$(partition)/$(partition).lef)
top_partition_gds = $(foreach partition,$(BACKEND_PARTITIONS),$(FLOW_BUILD)/$(partition)/final.gds)

define top_level_rules
.PHONY: $(addprefix $(1)-,cts route finish final gds views partition-views)

$(FLOW_BUILD)/$(1)/6_cts.hash: $(FLOW_BUILD)/$(1)/5_grt.odb flow/top_cts.tcl flow/clock_leaves.tcl flow/strap.tcl $(call top_session,$(1)) flow-force
	$$(call top_routed,$(1))
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/6_cts.odb: $(FLOW_BUILD)/$(1)/6_cts.hash
	$$(call backend_openroad,$(1),top_cts)
	@head -4 $(FLOW_BUILD)/$(1)/6_cts.rpt
	@cat $(FLOW_BUILD)/$(1)/6_cts.clock.rpt

$(FLOW_BUILD)/$(1)/7_route.hash $(FLOW_BUILD)/$(1)/7_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/$(1)/7_route.hash: $(FLOW_BUILD)/$(1)/6_cts.odb flow/route.tcl $(call top_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/7_route.odb: $(FLOW_BUILD)/$(1)/7_route.hash
	$$(call backend_openroad,$(1),route)
	@head -4 $(FLOW_BUILD)/$(1)/7_grt.rpt
	@grep -E "^router markers" $(FLOW_BUILD)/$(1)/route.log

$(FLOW_BUILD)/$(1)/8_finish.hash: $(FLOW_BUILD)/$(1)/7_route.odb flow/finish.tcl $(call top_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/8_finish.odb $(FLOW_BUILD)/$(1)/8_finish.spef &: $(FLOW_BUILD)/$(1)/8_finish.hash
	$$(call backend_openroad,$(1),finish)
	@head -4 $(FLOW_BUILD)/$(1)/8_finish.rpt
	@cat $(FLOW_BUILD)/$(1)/8_finish.clock.rpt

$(FLOW_BUILD)/$(1)/final.hash $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.spef: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/$(1)/final.hash: $(FLOW_BUILD)/$(1)/8_finish.odb $(FLOW_BUILD)/$(1)/8_finish.spef flow/eco.tcl flow/clock_leaves.tcl \
		$(sort $(wildcard flow/config/$(1)_eco.tcl flow/config/$(call level_base,$(1))_eco.tcl)) $(call top_session,$(1)) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.spef &: $(FLOW_BUILD)/$(1)/final.hash
	$$(call backend_openroad,$(1),eco)
	@head -4 $(FLOW_BUILD)/$(1)/final.rpt
	@grep -E "^(cells added|router markers)" $(FLOW_BUILD)/$(1)/eco.log
	@cat $(FLOW_BUILD)/$(1)/final.clock.rpt

$(FLOW_BUILD)/$(1)/final_gds.hash: $(FLOW_BUILD)/$(1)/final.def flow/gds.py $(top_partition_lefs) $(top_partition_gds) flow-force
	$$(flow_hash)

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final_gds.hash
	$$(call backend_gds,$(1),$(FLOW_BUILD)/$(1)/final.def,$(FLOW_BUILD)/$(1)/final.gds,$(abspath $(top_partition_lefs)),$(top_partition_gds))

# hand-off views of the routed top: Liberty with the partitions' arcs at each corner, the abstract,
# the constraints of each mode, the netlist and the parasitics
$(foreach corner,$(BACKEND_CORNERS),
$(FLOW_BUILD)/$(1)/views/$(call level_base,$(1))_$(corner).lib: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.spef \
		flow/views.tcl flow/view_session.tcl $(foreach partition,$(BACKEND_PARTITIONS),$(FLOW_BUILD)/$(partition)/$(partition)_$(corner).lib)
	$$(call backend_openroad,$(1),views,VIEW_CORNER=$(corner),_$(corner))
)
$(FLOW_BUILD)/$(1)/views/$(call level_base,$(1)).lef $(FLOW_BUILD)/$(1)/views/$(call level_base,$(1))_func.sdc: \
		$(FLOW_BUILD)/$(1)/views/$(call level_base,$(1))_slow.lib

$(FLOW_BUILD)/$(1)/views/$(call level_base,$(1))_shift.sdc: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.spef \
		flow/views.tcl flow/view_session.tcl flow/constraints/$(call level_base,$(1))_shift.sdc
	$$(call backend_openroad,$(1),views,VIEW_CORNER=slow VIEW_MODE=shift SDC_FILE=flow/constraints/$(call level_base,$(1))_shift.sdc,_shift)

$(FLOW_BUILD)/$(1)/views/$(call level_base,$(1)).v: $(FLOW_BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$(1)/final.v $$@

$(FLOW_BUILD)/$(1)/views/$(call level_base,$(1)).spef: $(FLOW_BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)-views: $(addprefix $(FLOW_BUILD)/$(1)/views/$(call level_base,$(1)),$(addsuffix .lib,$(addprefix _,$(BACKEND_CORNERS))) \
	.lef _func.sdc _shift.sdc .v .spef)
$(1)-partition-views: $(foreach partition,$(BACKEND_PARTITIONS),$(addprefix $(FLOW_BUILD)/$(partition)/,$(call partition_view_files,$(partition))))
$(1)-cts: $(FLOW_BUILD)/$(1)/6_cts.odb
$(1)-route: $(FLOW_BUILD)/$(1)/7_route.odb
$(1)-finish: $(FLOW_BUILD)/$(1)/8_finish.odb
$(1)-final: $(FLOW_BUILD)/$(1)/final.odb
$(1)-gds: $(FLOW_BUILD)/$(1)/final.gds $(1)-partition-views

endef

$(foreach level,$(TOP_LEVELS),$(eval $(call top_level_rules,$(level))))

# pictures of the routed layouts, committed under doc/images with this rule as their generator
# The routing layers M2 to M7 (GDS layers 20 to 70) are drawn, each in a solid colour.
LAYOUT_PICTURES := $(foreach level,$(BACKEND_PARTITIONS) $(TOP_LEVELS),doc/images/$(level)_routed.png)

.PHONY: pictures
pictures: $(LAYOUT_PICTURES)

# The GDS is taken as it stands, so drawing never starts a back-end stage.
doc/images/%_routed.png: flow/layout_image.py flow-force
	@test -e $(FLOW_BUILD)/$*/final.gds || { echo "$*: no routed GDS to draw"; exit 1; }
	$(KLAYOUT) -zz -r flow/layout_image.py -rd gds_file=$(FLOW_BUILD)/$*/final.gds -rd layer_file=$(PLATFORM_DIR)/KLayout/asap7.lyp \
		-rd out_file=$@ -rd width_px=800 -rd routing_layers="20 30 40 50 60 70"
