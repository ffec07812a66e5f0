# Clock tree, routing, ECO repair, threshold-voltage recovery, fill and hand-off views of each
# level, after placement, with the same content stamps as the stages before. Each stage leaves
# build/LEVEL/STAGE.odb; final also leaves final.gds, final.def, final.v and final.spef, and
# views the level's GDS, LEF, netlist, Liberty and SPEF at each corner and SDC of each mode in
# build/LEVEL/views.

CTS_SCRIPTS := flow/cts.tcl flow/repair_modes.tcl flow/corners.tcl flow/report.tcl \
  flow/settings/cts.tcl flow/settings/floorplan.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/corners.tcl flow/report.tcl flow/settings/cts.tcl \
  flow/settings/route.tcl
ECO_SCRIPTS := flow/eco.tcl flow/eco_apply.tcl flow/corners.tcl flow/report.tcl flow/settings/cts.tcl flow/settings/route.tcl \
  flow/settings/eco.tcl
ECO_HOLD_SCRIPTS := flow/eco_hold.tcl flow/extract.tcl flow/corners.tcl flow/report.tcl flow/settings/cts.tcl flow/settings/route.tcl \
  flow/settings/eco.tcl
HOLD_ROUTED_SCRIPTS := flow/hold_routed.tcl flow/settings/hold_routed.tcl
VT_SCRIPTS := flow/vt_recover.tcl flow/extract.tcl flow/corners.tcl flow/report.tcl flow/settings/cts.tcl \
  flow/settings/vt.tcl
FINAL_SCRIPTS := flow/finish.tcl flow/gds_block_copy.py flow/corners.tcl flow/report.tcl flow/settings/cts.tcl \
  flow/settings/route.tcl
VIEWS_SCRIPTS := flow/views.tcl flow/corners.tcl flow/settings/cts.tcl

# The hold ECO judges its buffers on global-route parasitics and then routes every net again. At
# the top that moved the worst hold from +6.0 to -5.7 ps (run 074), so the top's repair goes on
# in rounds on the extracted routed database. The slice's moved from +6.0 to +3.8 ps.
HOLD_ROUTED_LEVELS := acl_top
hold_rounds = $(filter $(1),$(HOLD_ROUTED_LEVELS))

# GDS of the blocks hardened below a level, merged into its own
block_layouts = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/final.gds)

VIEW_MODES := func shift mbist
level_views = $(addprefix $(BUILD)/$(1)/views/,$(1).gds $(1).lef $(1).v \
  $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc))

define view_corner
$(call run_openroad,$(1),views_$(2),flow/views.tcl,CORNER=$(2))

endef

# after the TT session, whose parasitics each mode reads
define view_mode
$(call run_openroad,$(1),views_$(2),flow/views.tcl,CORNER=TT MODE=$(2))

endef

define route_rules
# $(1) level, $(2) short name
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.odb FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(CTS_SCRIPTS) flow/$(1)/macro_clock.tcl \
	  $(call sdc,$(1)) $(call block_views,$(1))

# The tree and repair in func, then repair in the two test modes, each in a session of its own
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call run_openroad,$(1),cts,flow/cts.tcl)
	$$(call run_openroad,$(1),cts_shift,flow/repair_modes.tcl,MODE=shift INPUT=cts_func OUTPUT=cts_shift)
	$$(call run_openroad,$(1),cts_mbist,flow/repair_modes.tcl,MODE=mbist INPUT=cts_shift OUTPUT=cts)

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/cts.odb FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(ROUTE_SCRIPTS) \
	  $(call sdc,$(1)) $(call block_views,$(1))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	$$(call run_openroad,$(1),route,flow/route.tcl)

# Hold repair on extracted parasitics in each mode, each in a session of its own. The last
# session routes the level again if any of them added buffers. At a level in
# HOLD_ROUTED_LEVELS, rounds of repair on the extracted routed database follow, each routing
# only the nets that it changed, until no mode is under the trigger.
$(BUILD)/$(1)/eco_hold.stamp: $(BUILD)/$(1)/route.odb FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(ECO_HOLD_SCRIPTS) \
	  $(if $(call hold_rounds,$(1)),$(HOLD_ROUTED_SCRIPTS)) $(call sdc,$(1)) $(call block_views,$(1))

$(BUILD)/$(1)/eco_hold.odb: $(BUILD)/$(1)/eco_hold.stamp
	$$(call run_openroad,$(1),eco_hold_func,flow/eco_hold.tcl,MODE=func INPUT=route OUTPUT=eco_hold_func FIRST=1 ROUTE=0)
	$$(call run_openroad,$(1),eco_hold_shift,flow/eco_hold.tcl,MODE=shift INPUT=eco_hold_func OUTPUT=eco_hold_shift FIRST=0 ROUTE=0)
	$$(call run_openroad,$(1),eco_hold_mbist,flow/eco_hold.tcl,MODE=mbist INPUT=eco_hold_shift OUTPUT=$(if $(call hold_rounds,$(1)),eco_hold_routed,eco_hold) FIRST=0 ROUTE=1)
	$(if $(call hold_rounds,$(1)),$$(call run_openroad,$(1),hold_routed,flow/hold_routed.tcl,INPUT=eco_hold_routed OUTPUT=eco_hold))

# Setup repair on extracted parasitics by threshold-voltage swaps, which keep the routing, last
$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/eco_hold.odb FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(ECO_SCRIPTS) \
	  $(call sdc,$(1)) $(call block_views,$(1))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$$(call run_openroad,$(1),eco,flow/eco.tcl)
	$$(call run_openroad,$(1),eco_apply,flow/eco_apply.tcl)

# Threshold-voltage recovery: LVT cells go back to RVT where every mode keeps its margins at SS,
# FF and TT. The session checks the other modes in sessions of its own.
$(BUILD)/$(1)/vt.stamp: $(BUILD)/$(1)/eco.odb FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(VT_SCRIPTS) \
	  $(call sdc,$(1)) $(call block_views,$(1))

$(BUILD)/$(1)/vt.odb: $(BUILD)/$(1)/vt.stamp
	$$(call run_openroad,$(1),vt,flow/vt_recover.tcl)

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/vt.odb $(call block_layouts,$(1)) FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(FINAL_SCRIPTS) \
	  $(call sdc,$(1)) $(call block_views,$(1))

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds &: $(BUILD)/$(1)/final.stamp
	$$(call run_openroad,$(1),final,flow/finish.tcl)

# The stamp names every view, so that a new one reruns the sessions.
$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS) $(notdir $(call level_views,$(1)))" $$(filter-out FORCE,$$^) \
	  $(BUILD)/$(1)/final.v $(COMMON) $(VIEWS_SCRIPTS) $(call sdc,$(1)) $(call block_views,$(1))

# The folder holds only this run's views. The GDS and netlist copies keep their source's date,
# so every view is touched once all of them are there.
$(call level_views,$(1)) &: $(BUILD)/$(1)/views.stamp
	rm -rf $(BUILD)/$(1)/views
	$$(foreach corner,$(CORNERS),$$(call view_corner,$(1),$$(corner)))
	$$(foreach mode,$(VIEW_MODES),$$(call view_mode,$(1),$$(mode)))
	for view in $(call level_views,$(1)); do test -s $$$$view || { echo "views: $$$$view missing"; exit 1; }; done
	touch $(call level_views,$(1))

.PHONY: $(2)-cts $(2)-route $(2)-eco $(2)-eco-hold $(2)-vt $(2)-final $(2)-views
$(2)-cts: $(BUILD)/$(1)/cts.odb
$(2)-route: $(BUILD)/$(1)/route.odb
$(2)-eco: $(BUILD)/$(1)/eco.odb
$(2)-eco-hold: $(BUILD)/$(1)/eco_hold.odb
$(2)-vt: $(BUILD)/$(1)/vt.odb
$(2)-final: $(BUILD)/$(1)/final.odb
$(2)-views: $(call level_views,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level),$(SHORT_$(level)))))

.PHONY: cts route final views
cts: slice-cts top-cts
route: slice-route top-route
final: slice-final top-final
views: slice-views top-views
