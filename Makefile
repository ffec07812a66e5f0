# Tannate-ACL implementation flow: acl_slice (hardened, four copies) and acl_top.
# Each stage is one script and leaves build/LEVEL/STAGE.odb (synthesis: synth.v). A stage is
# redone when the content of its inputs or settings changes: build/LEVEL/STAGE.stamp holds
# their hash and is rewritten only when it differs.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Tools run on a fixed number of threads, so that runs repeat. The levels build one after the
# other, so each stage takes 12 of the machine's 15 cores.
THREADS := 12
BUILD := build
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q

LEVELS := acl_slice acl_top
SHORT_acl_slice := slice
SHORT_acl_top := top

# The committed SDC, or until it exists a scratch one in the build folder
sdc = $(firstword $(wildcard constraints/$(1).sdc) $(BUILD)/$(1)/scratch.sdc)

# blocks hardened below a level, and their views
BLOCKS_acl_slice :=
BLOCKS_acl_top := acl_slice
CORNERS := SS TT FF
block_views = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/$(block)/views/$(block)_$(corner).lib))

COMMON := flow/open.tcl flow/settings/platform.tcl flow/settings/levels.tcl
SYNTH_SCRIPTS := flow/synth.tcl flow/abc_delay.script flow/settings/platform.tcl flow/settings/synth.tcl
SCAN_SCRIPTS := flow/scan.tcl flow/scan_swap.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/settings/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl \
  flow/pin_groups.tcl $(wildcard flow/$(1)/fixed_cells.tcl)
PDN_SCRIPTS = flow/pdn.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/$(1)/pdn.tcl
GPLACE_SCRIPTS := flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/report.tcl flow/settings/place.tcl
PLACE_SCRIPTS := flow/place.tcl flow/report.tcl flow/picture.tcl flow/picture.py flow/settings/place.tcl

# Synthesis is stamped on every RTL file. A list of the files that a level's last synthesis read
# missed packages, which leave no source attribute in the netlist, and it changed the stamp after
# the first synthesis in an empty build folder, so that the release run's checks synthesized the
# top again, twice at once.
sources = $(sort $(wildcard rtl/*.sv))

# tool versions take part in every stamp
TOOLS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# run LEVEL STAGE SCRIPT [extra environment]: one OpenROAD stage with its log
define run_openroad
mkdir -p $(BUILD)/$(1)/logs
LEVEL=$(1) OUT=$(BUILD)/$(1) BUILD=$(BUILD) THREADS=$(THREADS) SDC=$(call sdc,$(1)) $(4) \
  $(OPENROAD) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

.PHONY: all synth scan floorplan pdn gplace place ci-place clean FORCE
all: place

define level_rules
# $(1) level, $(2) short name
$(BUILD)/$(1)/synth.stamp: FORCE
	+@flow/stamp.sh $$@ "$(TOOLS)" $(SYNTH_SCRIPTS) $(sources)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) OUT=$(BUILD)/$(1) $(YOSYS) -l $(BUILD)/$(1)/logs/synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }

$(BUILD)/$(1)/scan.stamp: $(BUILD)/$(1)/synth.v $(call block_views,$(1)) FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(SCAN_SCRIPTS) $(call sdc,$(1))

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.stamp
	$$(call run_openroad,$(1),scan,flow/scan.tcl)

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/scan.odb FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(call FLOORPLAN_SCRIPTS,$(1)) \
	  $(call sdc,$(1)) $(call block_views,$(1))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call run_openroad,$(1),floorplan,flow/floorplan.tcl)

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/floorplan.odb FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(call PDN_SCRIPTS,$(1)) \
	  $(call sdc,$(1)) $(call block_views,$(1))

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.stamp
	$$(call run_openroad,$(1),pdn,flow/pdn.tcl)

$(BUILD)/$(1)/gplace.stamp: $(BUILD)/$(1)/pdn.odb FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(GPLACE_SCRIPTS) \
	  $(call sdc,$(1)) $(call block_views,$(1))

$(BUILD)/$(1)/gplace.odb: $(BUILD)/$(1)/gplace.stamp
	$$(call run_openroad,$(1),gplace,flow/global_place.tcl)

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/gplace.odb FORCE
	+@flow/stamp.sh $$@ "$(TOOLS) $(THREADS)" $$(filter-out FORCE,$$^) $(COMMON) $(PLACE_SCRIPTS) \
	  $(call sdc,$(1)) $(call block_views,$(1))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$$(call run_openroad,$(1),place,flow/place.tcl)
	$(PYTHON_EXE) flow/picture.py $(BUILD)/$(1)/reports/place_shapes.txt runs/$(1)-place.png

.PHONY: $(2)-synth $(2)-scan $(2)-floorplan $(2)-pdn $(2)-gplace $(2)-place
$(2)-synth: $(BUILD)/$(1)/synth.v
$(2)-scan: $(BUILD)/$(1)/scan.odb
$(2)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(2)-pdn: $(BUILD)/$(1)/pdn.odb
$(2)-gplace: $(BUILD)/$(1)/gplace.odb
$(2)-place: $(BUILD)/$(1)/place.odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level),$(SHORT_$(level)))))

synth: slice-synth top-synth
scan: slice-scan top-scan
floorplan: slice-floorplan top-floorplan
pdn: slice-pdn top-pdn
gplace: slice-gplace top-gplace
place: slice-place top-place

# CI: the slice through global placement, whose checks fail the run
ci-place: slice-gplace
	@cat $(BUILD)/acl_slice/reports/gplace.metrics

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/*.odb $(BUILD)/$(level)/*.stamp $(BUILD)/$(level)/views)

FORCE:

include flow/checks/checks.mk
include flow/checks/scan.mk
include check.mk
include flow/route.mk
include flow/checks/four_state.mk
include flow/checks/flat_timing.mk
include flow/checks/pin_order.mk
include flow/checks/reset_race.mk
include flow/release.mk
