# Seoul-HST physical design flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

BUILD := build
OPENROAD := openroad -no_init -no_splash -threads 8 -exit
ODB_PYTHON := openroad -no_init -no_splash -threads 8 -python -exit
PICTURE := $(PYTHON_EXE) flow/picture.py
TIMED := /usr/bin/time -f "%e s elapsed"
RTL_FILES := rtl/hst_pkg.sv $(filter-out rtl/hst_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export PDK_ROOT FLOW_HOME

.PHONY: all slice top place clean FORCE
all: place
slice: slice-place slice-abstract
top: top-place
place: slice-place top-place

include flow/checksum.mk

# Grades: the layouts are built at the 150 MHz grade's core period and signed
# off at both. The constraints read the period as CORE_PERIOD_NS.
GRADES := 137p5 150
PERIOD_137p5 := 7.272
PERIOD_150 := 6.666
FLOW_PERIOD_NS := $(PERIOD_150)

# Both levels' estimates take each corner's capacitance scale and the measured
# layer figures, and their extracted parasitics the scale too
FLOW_RC := flow/rc.tcl flow/corner_rc.tcl

# Stages of one level: name, top module, SDC, views of its hardened blocks, RTL
define level_stages
$(1)_OUT := $(BUILD)/$(2)
$(1)_ENV := LEVEL=$(2) OUT_DIR=$(BUILD)/$(2) SDC=$(3) CORE_PERIOD_NS=$(FLOW_PERIOD_NS)
$(1)_COMMON := flow/config/kit.tcl flow/config/$(2).tcl
$(1)_OPENROAD := flow/common.tcl $(FLOW_RC) $$($(1)_COMMON) $(3)
$(1)_PYTHON := flow/floorplan_common.py $$($(1)_COMMON)

.PHONY: $(1)-synth $(1)-netlist $(1)-floorplan $(1)-pdn $(1)-gplace $(1)-stitch $(1)-place
$(1)-synth: $(BUILD)/$(2)/synth.v
$(1)-netlist: $(BUILD)/$(2)/netlist.odb
$(1)-floorplan: $(BUILD)/$(2)/floorplan.odb
$(1)-pdn: $(BUILD)/$(2)/pdn.odb
$(1)-gplace: $(BUILD)/$(2)/gplace.odb
$(1)-stitch: $(BUILD)/$(2)/stitch.odb
$(1)-place: $(BUILD)/$(2)/place.odb

# Synthesis
$(BUILD)/$(2)/synth.sum: private STAGE_SETTINGS = $(5) period $(FLOW_PERIOD_NS)
$(BUILD)/$(2)/synth.sum: flow/synth.tcl $$($(1)_COMMON) $(5) $(4) FORCE
	$$(checksum)
$(BUILD)/$(2)/synth.v: $(BUILD)/$(2)/synth.sum
	$$($(1)_ENV) RTL_FILES="$(5)" $(TIMED) yosys -c flow/synth.tcl > $$($(1)_OUT)/synth.log 2>&1 \
	  || { tail -20 $$($(1)_OUT)/synth.log; exit 1; }
	@tail -1 $$($(1)_OUT)/synth.log
	@cat $$($(1)_OUT)/synth.rpt

# Netlist preparation: buffers out, scan flops in
$(BUILD)/$(2)/netlist.sum: flow/netlist.tcl $$($(1)_OPENROAD) $(BUILD)/$(2)/synth.v $(4) FORCE
	$$(checksum)
$(BUILD)/$(2)/netlist.odb: $(BUILD)/$(2)/netlist.sum
	$$($(1)_ENV) NETLIST=$$($(1)_OUT)/synth.v $(TIMED) $(OPENROAD) flow/netlist.tcl 2>&1 | tee $$($(1)_OUT)/netlist.log

# Floorplan: die, rows, tracks, macros and pins
$(BUILD)/$(2)/floorplan.sum: flow/floorplan_$(1).py $$($(1)_PYTHON) $(BUILD)/$(2)/netlist.odb FORCE
	$$(checksum)
$(BUILD)/$(2)/floorplan.odb: $(BUILD)/$(2)/floorplan.sum
	$$($(1)_ENV) $(TIMED) $(ODB_PYTHON) flow/floorplan_$(1).py 2>&1 | tee $$($(1)_OUT)/floorplan.log

# Power grid, with the chip line check proved on a faulty stripe first
$(BUILD)/$(2)/pdn.sum: flow/pdn.tcl flow/check_lines.py $$($(1)_OPENROAD) $(BUILD)/$(2)/floorplan.odb FORCE
	$$(checksum)
$(BUILD)/$(2)/pdn.odb: $(BUILD)/$(2)/pdn.sum
	$$($(1)_ENV) $(TIMED) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $$($(1)_OUT)/pdn.log
	if $(ODB_PYTHON) flow/check_lines.py --inject $$@ $$($(1)_OUT)/pdn_lines_selftest.rpt \
	    > $$($(1)_OUT)/pdn_lines_selftest.log 2>&1; then \
	  echo "the chip line check passed a stripe across a line"; rm $$@; exit 1; \
	fi
	grep -q "^FAIL .*within the spacing of a chip line" $$($(1)_OUT)/pdn_lines_selftest.rpt \
	  || { echo "the chip line check failed for another reason"; rm $$@; exit 1; }
	$(ODB_PYTHON) flow/check_lines.py $$@ $$($(1)_OUT)/pdn_lines.rpt 2>&1 | tee $$($(1)_OUT)/pdn_lines.log \
	  || { rm $$@; exit 1; }

# Global placement
$(BUILD)/$(2)/gplace.sum: flow/gplace.tcl $$($(1)_OPENROAD) $(BUILD)/$(2)/pdn.odb FORCE
	$$(checksum)
$(BUILD)/$(2)/gplace.odb: $(BUILD)/$(2)/gplace.sum
	$$($(1)_ENV) $(TIMED) $(OPENROAD) flow/gplace.tcl 2>&1 | tee $$($(1)_OUT)/gplace.log

# Scan stitching by location
$(BUILD)/$(2)/stitch.sum: flow/stitch.py $$($(1)_PYTHON) $(BUILD)/$(2)/gplace.odb FORCE
	$$(checksum)
$(BUILD)/$(2)/stitch.odb: $(BUILD)/$(2)/stitch.sum
	$$($(1)_ENV) $(TIMED) $(ODB_PYTHON) flow/stitch.py 2>&1 | tee $$($(1)_OUT)/stitch.log

# Repair, legalization, placed timing and picture
$(BUILD)/$(2)/place.sum: flow/place.tcl flow/picture.py $$($(1)_OPENROAD) $(BUILD)/$(2)/stitch.odb FORCE
	$$(checksum)
$(BUILD)/$(2)/place.odb: $(BUILD)/$(2)/place.sum
	$$($(1)_ENV) $(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $$($(1)_OUT)/place.log
	$$($(1)_ENV) $(TIMED) $(PICTURE) $$($(1)_OUT)/place.def $$($(1)_OUT)/place.png 2>&1 | tee -a $$($(1)_OUT)/place.log
	@cat $$($(1)_OUT)/place.rpt
endef

SLICE_SDC := constraints/hst_slice_func.sdc
TOP_SDC := constraints/hst_top_func.sdc
SLICE_VIEWS := $(BUILD)/hst_slice/hst_slice.lef $(foreach view,slow typ fast,$(BUILD)/hst_slice/hst_slice_$(view).lib)
SLICE_PORTS := $(BUILD)/hst_slice/hst_slice_ports.lib

# The top sees the slice through its views, so the slice's own file stays out
TOP_RTL := $(filter-out rtl/hst_slice.sv,$(RTL_FILES))

$(eval $(call level_stages,slice,hst_slice,$(SLICE_SDC),,$(RTL_FILES)))
$(eval $(call level_stages,top,hst_top,$(TOP_SDC),$(SLICE_PORTS),$(TOP_RTL)))
$(BUILD)/hst_top/netlist.sum $(BUILD)/hst_top/floorplan.sum $(BUILD)/hst_top/pdn.sum: $(SLICE_VIEWS)
$(BUILD)/hst_top/gplace.sum $(BUILD)/hst_top/stitch.sum $(BUILD)/hst_top/place.sum: $(SLICE_VIEWS)


# The top's synthesis needs only the slice's ports, from a view of the placed slice
$(BUILD)/hst_slice/ports.sum: flow/abstract.tcl $(slice_OPENROAD) $(BUILD)/hst_slice/place.odb FORCE
	$(checksum)
$(SLICE_PORTS): $(BUILD)/hst_slice/ports.sum
	$(slice_ENV) STAGE=place VIEW=ports CORNER=slow_1p08V_125C $(TIMED) $(OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(slice_OUT)/abstract_ports.log

# Slice abstract, each corner in a session of its own
.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEWS)
$(BUILD)/hst_slice/abstract.sum: flow/abstract.tcl $(slice_OPENROAD) FORCE
	$(checksum)
$(BUILD)/hst_slice/hst_slice.lef $(BUILD)/hst_slice/hst_slice_slow.lib &: $(BUILD)/hst_slice/abstract.sum
	$(slice_ENV) VIEW=slow CORNER=slow_1p08V_125C $(TIMED) $(OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(slice_OUT)/abstract_slow.log
$(BUILD)/hst_slice/hst_slice_typ.lib: $(BUILD)/hst_slice/abstract.sum
	$(slice_ENV) VIEW=typ CORNER=typ_1p20V_25C $(TIMED) $(OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(slice_OUT)/abstract_typ.log
$(BUILD)/hst_slice/hst_slice_fast.lib: $(BUILD)/hst_slice/abstract.sum
	$(slice_ENV) VIEW=fast CORNER=fast_1p32V_m40C $(TIMED) $(OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(slice_OUT)/abstract_fast.log

clean:
	rm -rf $(BUILD)/hst_slice $(BUILD)/hst_top $(BUILD)/flow_scratch

include flow/checks.mk
include flow/backend.mk
include flow/signoff.mk
include flow/antenna.mk
include flow/views.mk
include flow/own_sim.mk
include flow/reports.mk
include flow/lines.mk
include flow/lockstep.mk
include flow/formal.mk
