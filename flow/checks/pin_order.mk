# Spine pin order: doc/spine_pin_order.rst against its generator, and the generator against a
# built top. The top Makefile includes this file.

# The landing checks have neither the routed slice nor the top's floorplan, so the table is made
# from the placed slice and the synthesized top, which the top's floorplan script places.
PIN_ORDER_OUT ?= $(BUILD)/pin_order
PIN_ORDER_SLICE ?= $(BUILD)/acl_slice/place.odb
PIN_ORDER_NETLIST ?= $(BUILD)/acl_top/synth.v
PIN_ORDER_DOC := doc/spine_pin_order.rst
PIN_ORDER_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
PIN_ORDER_TABLE := $(PIN_ORDER_OUT)/spine_pin_order.rst

# The altered copy is the committed table with the pins of rows 40 and 41 of the slice table
# (mt_data[9] and mt_data[10]) swapped and its first line saying so. It must fail on exactly
# those three lines, so it is made again from the committed table whenever that changes.
PIN_ORDER_BAD_CASE := tests/cases/spine_pin_order_swapped.rst
PIN_ORDER_BAD_ROWS := ^[<>] 4[01] +``mt_data\[(9|10)\]``

# A built top, read with make check-pin-order-layout. Nets match only at the floorplan stage;
# for a later database PIN_ORDER_FIELDS=1-5 compares the positions alone.
PIN_ORDER_TOP ?= $(BUILD)/acl_top/floorplan.odb
PIN_ORDER_FIELDS ?= 1-6

pin_order_compare = diff $(1) $(PIN_ORDER_TABLE) > $(2)

.PHONY: pin-order pin-order-table check-pin-order check-pin-order-matches check-pin-order-fails \
  check-pin-order-layout

pin-order-table: $(PIN_ORDER_SLICE) $(PIN_ORDER_NETLIST)
	mkdir -p $(PIN_ORDER_OUT)
	rm -f $(PIN_ORDER_OUT)/acl_slice.lef $(PIN_ORDER_TABLE) $(PIN_ORDER_OUT)/pin_order.txt
	SLICE_DATABASE=$(PIN_ORDER_SLICE) SLICE_LEF=$(PIN_ORDER_OUT)/acl_slice.lef \
	  $(PIN_ORDER_OPENROAD) flow/checks/pin_order_abstract.tcl > $(PIN_ORDER_OUT)/abstract.log 2>&1 \
	  || { tail -20 $(PIN_ORDER_OUT)/abstract.log; exit 1; }
	SLICE_DATABASE=$(PIN_ORDER_SLICE) SLICE_LEF=$(PIN_ORDER_OUT)/acl_slice.lef TOP_NETLIST=$(PIN_ORDER_NETLIST) \
	  PIN_ORDER_RST=$(PIN_ORDER_TABLE) PIN_ORDER_LIST=$(PIN_ORDER_OUT)/pin_order.txt \
	  $(PIN_ORDER_OPENROAD) flow/checks/pin_order.tcl > $(PIN_ORDER_OUT)/pin_order.log 2>&1 \
	  || { tail -20 $(PIN_ORDER_OUT)/pin_order.log; exit 1; }
	grep '^pin order:' $(PIN_ORDER_OUT)/pin_order.log
	test -s $(PIN_ORDER_TABLE) && test -s $(PIN_ORDER_OUT)/pin_order.txt

# writes the committed table
pin-order: pin-order-table
	cp $(PIN_ORDER_TABLE) $(PIN_ORDER_DOC)

check-pin-order: check-pin-order-matches check-pin-order-fails

check-pin-order-matches: pin-order-table
	$(call pin_order_compare,$(PIN_ORDER_DOC),$(PIN_ORDER_OUT)/doc.diff) \
	  || { head -40 $(PIN_ORDER_OUT)/doc.diff; \
	    echo "check-pin-order: $(PIN_ORDER_DOC) differs from its generator's output; make pin-order writes it"; exit 1; }
	echo "check-pin-order: $(PIN_ORDER_DOC) matches its generator"

check-pin-order-fails: pin-order-table
	if $(call pin_order_compare,$(PIN_ORDER_BAD_CASE),$(PIN_ORDER_OUT)/bad_case.diff); then \
	  echo "check-pin-order-fails: the altered table passed"; exit 1; fi
	cat $(PIN_ORDER_OUT)/bad_case.diff
	test $$(grep -c '^[<>]' $(PIN_ORDER_OUT)/bad_case.diff) -eq 6 \
	  && test $$(grep -cE '$(PIN_ORDER_BAD_ROWS)' $(PIN_ORDER_OUT)/bad_case.diff) -eq 4 \
	  || { echo "check-pin-order-fails: the altered table differs in more than its two swapped rows"; exit 1; }
	echo "check-pin-order-fails: the altered table fails on its swapped rows as expected"

# The table's positions and nets against those of a built top database
check-pin-order-layout: pin-order-table
	test -f $(PIN_ORDER_TOP) || { echo "check-pin-order-layout: no database $(PIN_ORDER_TOP)"; exit 1; }
	mkdir -p $(PIN_ORDER_OUT)/layout
	rm -f $(PIN_ORDER_OUT)/layout/pin_order.txt
	TOP_DATABASE=$(PIN_ORDER_TOP) PIN_ORDER_RST=$(PIN_ORDER_OUT)/layout/spine_pin_order.rst \
	  PIN_ORDER_LIST=$(PIN_ORDER_OUT)/layout/pin_order.txt \
	  $(PIN_ORDER_OPENROAD) flow/checks/pin_order.tcl > $(PIN_ORDER_OUT)/layout/pin_order.log 2>&1 \
	  || { tail -20 $(PIN_ORDER_OUT)/layout/pin_order.log; exit 1; }
	diff <(cut -d' ' -f$(PIN_ORDER_FIELDS) $(PIN_ORDER_OUT)/pin_order.txt) \
	  <(cut -d' ' -f$(PIN_ORDER_FIELDS) $(PIN_ORDER_OUT)/layout/pin_order.txt) > $(PIN_ORDER_OUT)/layout/list.diff \
	  || { head -20 $(PIN_ORDER_OUT)/layout/list.diff; \
	    echo "check-pin-order-layout: $(PIN_ORDER_TOP) differs in $$(grep -c '^>' $(PIN_ORDER_OUT)/layout/list.diff) lines"; exit 1; }
	echo "check-pin-order-layout: $$(wc -l < $(PIN_ORDER_OUT)/pin_order.txt) lines (fields $(PIN_ORDER_FIELDS)) agree with $(PIN_ORDER_TOP)"
