# Scan shift and capture simulation of the stitched databases, and its failing cases on broken
# copies of the slice netlist. The top Makefile includes this file. The netlists come from
# build/LEVEL/SCAN_STAGE.odb (gplace in the landing checks, final for the routed netlists), and
# the chain lengths and flop positions from the stitcher's build/LEVEL/reports/scan_chains.txt.

SCAN_STAGE ?= gplace
SCAN_OUT ?= $(BUILD)/scan
SCAN_TESTS := tests/scan
SCAN_THREADS := 4
SCAN_TOP_CHAINS := 12
SCAN_SLICE_CHAINS := 8
SCAN_SLICES := 4

# cell models from the typical Liberty of each threshold voltage; the clock gate has its own
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

SCAN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(SCAN_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
SCAN_MODELS := $(SCAN_OUT)/cells.v $(SCAN_TESTS)/ICGx1_ASAP7_75t_R.sv $(SCAN_TESTS)/acl_tb_pkg.sv \
  $(wildcard rtl/models/*.sv)
SCAN_BENCH := $(SCAN_TESTS)/scan_shift_checker.sv $(SCAN_TESTS)/scan_capture_checker.sv

# Broken copies of the slice netlist (see break_chain.py), each with the failure that it must
# give: cut leaves its chain stuck, skip shortens a chain by one flop, swap crosses two chains
# so that both carry the wrong data.
SCAN_BROKEN_CASES := cut skip swap
scan_failure_cut := pattern never appeared
scan_failure_skip := length [0-9]+, the database has
scan_failure_swap := bits wrong

# A copy whose capture path is broken: the flop named in the case file has its D input tied to
# the given value, so that the shift passes and the capture check names that flop.
SCAN_CAPTURE_CASE := tests/cases/scan_capture_tie_off.txt

.PHONY: check-scan check-scan-acl_slice check-scan-acl_top check-scan-fails

check-scan: check-scan-acl_slice check-scan-acl_top

$(SCAN_OUT)/cells.v: $(SCAN_LIBERTY)
	@test -n "$(SCAN_LIBERTY)" || { echo "scan: no ASAP7 Liberty under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	mkdir -p $(@D)
	$(YOSYS) -l $(SCAN_OUT)/cells.log \
	  -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' > /dev/null

$(SCAN_OUT)/%/netlist.v: $(BUILD)/%/$(SCAN_STAGE).odb $(SCAN_TESTS)/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ openroad -no_init -no_splash -threads 1 -exit $(SCAN_TESTS)/write_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# expected lengths, "chain flops" a line; at the top the slice chains follow its own
$(SCAN_OUT)/acl_slice/lengths.txt: $(BUILD)/acl_slice/$(SCAN_STAGE).odb
	mkdir -p $(@D)
	awk '/^chain/ {print $$2, $$5}' $(BUILD)/acl_slice/reports/scan_chains.txt > $@
	test $$(wc -l < $@) -eq $(SCAN_SLICE_CHAINS)

$(SCAN_OUT)/acl_top/lengths.txt: $(BUILD)/acl_top/$(SCAN_STAGE).odb $(SCAN_OUT)/acl_slice/lengths.txt
	mkdir -p $(@D)
	{ awk '/^chain/ {print $$2, $$5}' $(BUILD)/acl_top/reports/scan_chains.txt; \
	  for slice in $$(seq 0 $$(($(SCAN_SLICES) - 1))); do \
	    awk -v first=$$(($(SCAN_TOP_CHAINS) + $(SCAN_SLICE_CHAINS) * slice)) '{print first + $$1, $$2}' \
	      $(SCAN_OUT)/acl_slice/lengths.txt; done; } > $@
	test $$(wc -l < $@) -eq $$(($(SCAN_TOP_CHAINS) + $(SCAN_SLICES) * $(SCAN_SLICE_CHAINS)))

# flops that the capture pattern loads and checks, by chain and position
$(SCAN_OUT)/acl_slice/capture.txt: $(BUILD)/acl_slice/$(SCAN_STAGE).odb $(SCAN_TESTS)/capture_map.py \
  $(SCAN_TESTS)/acl_slice.capture $(SCAN_TESTS)/acl_slice_pins.capture
	mkdir -p $(@D)
	python3 $(SCAN_TESTS)/capture_map.py $@ --chains $(BUILD)/acl_slice/reports/scan_chains.txt \
	  --spec $(SCAN_TESTS)/acl_slice.capture --spec $(SCAN_TESTS)/acl_slice_pins.capture

$(SCAN_OUT)/acl_top/capture.txt: $(BUILD)/acl_top/$(SCAN_STAGE).odb $(BUILD)/acl_slice/$(SCAN_STAGE).odb \
  $(SCAN_TESTS)/capture_map.py $(SCAN_TESTS)/acl_top.capture $(SCAN_TESTS)/acl_slice.capture
	mkdir -p $(@D)
	python3 $(SCAN_TESTS)/capture_map.py $@ --chains $(BUILD)/acl_top/reports/scan_chains.txt \
	  --spec $(SCAN_TESTS)/acl_top.capture \
	  $(foreach slice,$(shell seq 0 $$(($(SCAN_SLICES) - 1))),--instance u_slice$(slice) \
	    $$(($(SCAN_TOP_CHAINS) + $(SCAN_SLICE_CHAINS) * $(slice))) $(BUILD)/acl_slice/reports/scan_chains.txt \
	    $(SCAN_TESTS)/acl_slice.capture)

# $(1) level, $(2) netlists, $(3) folder: build the simulation. $(1) level, $(2) folder: run it.
define scan_build
$(SCAN_VERILATOR) --top-module $(1)_scan_tb -Mdir $(3)/obj -o simulation $(SCAN_MODELS) $(2) \
  $(SCAN_BENCH) $(SCAN_TESTS)/$(1)_scan_tb.sv > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
endef
scan_run = $(2)/obj/simulation +lengths=$(SCAN_OUT)/$(1)/lengths.txt +capture=$(SCAN_OUT)/$(1)/capture.txt \
  > $(2)/simulation.log 2>&1

check-scan-acl_slice: $(SCAN_OUT)/cells.v $(SCAN_OUT)/acl_slice/netlist.v $(SCAN_OUT)/acl_slice/lengths.txt \
  $(SCAN_OUT)/acl_slice/capture.txt
	$(call scan_build,acl_slice,$(SCAN_OUT)/acl_slice/netlist.v,$(SCAN_OUT)/acl_slice)
	$(call scan_run,acl_slice,$(SCAN_OUT)/acl_slice) \
	  || { grep -E '^(chain|FAIL|scan |%Error)' $(SCAN_OUT)/acl_slice/simulation.log; exit 1; }
	grep -E '^(chain|scan )' $(SCAN_OUT)/acl_slice/simulation.log
	grep -q '^scan shift: PASS' $(SCAN_OUT)/acl_slice/simulation.log
	grep -q '^scan capture: PASS' $(SCAN_OUT)/acl_slice/simulation.log

check-scan-acl_top: $(SCAN_OUT)/cells.v $(SCAN_OUT)/acl_top/netlist.v $(SCAN_OUT)/acl_slice/netlist.v \
  $(SCAN_OUT)/acl_top/lengths.txt $(SCAN_OUT)/acl_top/capture.txt
	$(call scan_build,acl_top,$(SCAN_OUT)/acl_top/netlist.v $(SCAN_OUT)/acl_slice/netlist.v,$(SCAN_OUT)/acl_top)
	$(call scan_run,acl_top,$(SCAN_OUT)/acl_top) \
	  || { grep -E '^(chain|FAIL|scan |%Error)' $(SCAN_OUT)/acl_top/simulation.log; exit 1; }
	grep -E '^(chain|scan )' $(SCAN_OUT)/acl_top/simulation.log
	grep -q '^scan shift: PASS' $(SCAN_OUT)/acl_top/simulation.log
	grep -q '^scan capture: PASS' $(SCAN_OUT)/acl_top/simulation.log

# Each broken copy must build, run and fail with its own failure.
check-scan-fails: $(SCAN_OUT)/cells.v $(SCAN_OUT)/acl_slice/netlist.v $(SCAN_OUT)/acl_slice/lengths.txt \
  $(SCAN_OUT)/acl_slice/capture.txt $(SCAN_CAPTURE_CASE) $(SCAN_TESTS)/break_capture.py
	$(foreach case,$(SCAN_BROKEN_CASES),$(call scan_broken_case,$(case)))
	$(scan_broken_capture)
	echo "check-scan-fails: every broken chain and capture path fails as expected"

define scan_broken_case
mkdir -p $(SCAN_OUT)/broken_$(1)
python3 $(SCAN_TESTS)/break_chain.py $(1) $(SCAN_OUT)/acl_slice/netlist.v $(SCAN_OUT)/broken_$(1)/netlist.v
$(call scan_build,acl_slice,$(SCAN_OUT)/broken_$(1)/netlist.v,$(SCAN_OUT)/broken_$(1))
if $(call scan_run,acl_slice,$(SCAN_OUT)/broken_$(1)); then \
  echo "check-scan-fails: the $(1) case passed"; exit 1; fi
grep -E '^(FAIL|scan shift)' $(SCAN_OUT)/broken_$(1)/simulation.log
grep -qE '^FAIL chain [0-9]+: .*($(scan_failure_$(1)))' $(SCAN_OUT)/broken_$(1)/simulation.log \
  || { echo "check-scan-fails: the $(1) case did not fail with: $(scan_failure_$(1))"; exit 1; }

endef

define scan_broken_capture
mkdir -p $(SCAN_OUT)/broken_capture
python3 $(SCAN_TESTS)/break_capture.py $(SCAN_CAPTURE_CASE) $(SCAN_OUT)/acl_slice/netlist.v \
  $(SCAN_OUT)/broken_capture/netlist.v
$(call scan_build,acl_slice,$(SCAN_OUT)/broken_capture/netlist.v,$(SCAN_OUT)/broken_capture)
if $(call scan_run,acl_slice,$(SCAN_OUT)/broken_capture); then \
  echo "check-scan-fails: the capture case passed"; exit 1; fi
grep -E '^(FAIL|scan )' $(SCAN_OUT)/broken_capture/simulation.log
grep -q '^scan shift: PASS' $(SCAN_OUT)/broken_capture/simulation.log \
  || { echo "check-scan-fails: the capture case failed in shift"; exit 1; }
flop=$$(awk '!/^#/ && NF {print $$1}' $(SCAN_CAPTURE_CASE)); \
  grep -qF "FAIL capture $$flop:" $(SCAN_OUT)/broken_capture/simulation.log \
  || { echo "check-scan-fails: the capture case did not fail at $$flop"; exit 1; }
endef
