# Release: every level from the checkout to GDS and views, the sign-off command on each level,
# and our own checks on the routed design. Every step runs, and the target fails at the end if
# any step failed. The top Makefile includes this file.

.PHONY: signoff release-slice release-top release-scan release-targets

# the steps and their order are in flow/release.sh
signoff:
	MAKE="$(MAKE)" BUILD=$(BUILD) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" flow/release.sh

# The top's run reads the slice's from build/signoff/acl_slice, for the check levels.
release-slice:
	$(MAKE) slice-views
	signoff run signoff/acl_slice.toml

release-top:
	$(MAKE) top-views
	signoff run signoff/acl_top.toml

release-scan:
	$(MAKE) check-scan SCAN_STAGE=final SCAN_OUT=$(BUILD)/scan_final

# floorplan, scan and SLVT targets on the final databases
release-targets:
	$(MAKE) check-floorplan-acl_slice PLACED=$(BUILD)/acl_slice/final.odb
	$(MAKE) check-floorplan-acl_top PLACED=$(BUILD)/acl_top/final.odb

# Pictures of the routed layouts for the run records: the wiring from each level's final GDS, and
# the macros and slices over the cell density from its final DEF. RUN_acl_slice and RUN_acl_top,
# when given, name the run in the outline pictures' titles.
outline_lefs := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef)

.PHONY: pictures
pictures: $(BUILD)/acl_slice/final.gds $(BUILD)/acl_top/final.gds
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/acl_slice/final.gds runs/acl_slice-final.png 1600
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/acl_top/final.gds runs/acl_top-final.png 2400
	$(PYTHON_EXE) flow/outline_picture.py $(BUILD)/acl_slice/final.def runs/acl_slice-outline.png \
	  $(outline_lefs) --width 900 $(if $(RUN_acl_slice),--run $(RUN_acl_slice))
	$(PYTHON_EXE) flow/outline_picture.py $(BUILD)/acl_top/final.def runs/acl_top-outline.png \
	  $(outline_lefs) $(BUILD)/acl_slice/views/acl_slice.lef --width 1200 $(if $(RUN_acl_top),--run $(RUN_acl_top))
