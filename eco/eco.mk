# Near-field blanking ECO on the released top

# Release 1.4 was made at the 137.5 MHz grade
export CORE_PERIOD_NS ?= 7.272

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
TIMED ?= /usr/bin/time -f "%e s elapsed"
RTL_FILES ?= $(wildcard rtl/*.sv)
ECO_BUILD ?= $(BUILD)/hst_top_eco
ECO_START ?= $(BUILD)/hst_top
ECO_SLICE ?= $(BUILD)/hst_slice
ECO_SRC := $(ECO_BUILD)/src
ECO_ROUTE ?= full
ECO_FREE ?= 1
ECO_THREADS ?= 7
ECO_ENV = LEVEL=hst_top OUT_DIR=$(abspath $(ECO_BUILD)) SDC=constraints/hst_top_func.sdc \
  SLICE_DIR=$(abspath $(ECO_SLICE)) ECO_START=$(abspath $(ECO_START)) ECO_THREADS=$(ECO_THREADS)

.PHONY: eco-blanking eco-blanking-synth eco-blanking-route
eco-blanking: $(ECO_BUILD)/final.gds $(ECO_BUILD)/design.json
eco-blanking-synth: $(ECO_BUILD)/synth.v
eco-blanking-route: $(ECO_BUILD)/eco_routed.def

include flow/checksum.mk

# Files that the ECO's Tcl stages read besides their own
ECO_TCL_COMMON := flow/common.tcl flow/rc.tcl flow/corner_rc.tcl flow/summary.tcl flow/config/kit.tcl \
  flow/config/hst_top.tcl constraints/hst_top_func.sdc
ECO_SLICE_VIEWS := $(ECO_SLICE)/hst_slice.lef $(foreach view,slow typ fast,$(ECO_SLICE)/hst_slice_$(view).lib)
ECO_STAGE_SETTINGS = threads $(ECO_THREADS) route $(ECO_ROUTE) free $(ECO_FREE)

# Patch a copy of the released sources: RTL, model, bench and vectors
ECO_COPY := rtl flow constraints eco model tb tests designs
$(ECO_BUILD)/src.sum: $(sort $(shell find $(ECO_COPY) -type f)) FORCE
	$(checksum)
$(ECO_SRC)/rtl/hst_top.sv: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --quiet < eco/blanking.patch

# The patched design for sign-off, its paths from the repository's root
$(ECO_BUILD)/design.json: $(ECO_SRC)/rtl/hst_top.sv
	python3 -c 'import json, sys; \
	  src = sys.argv[1]; design = json.load(open(src + "/designs/hst_top.json")); \
	  moved = lambda path: f"{src}/{path}" if path.split("/")[0] in ("rtl", "tb", "tests", "model") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]; \
	  design["model"] = moved(design["model"]); \
	  root = f"+vector_root={src}/tests/cases"; \
	  design["bench"]["plusargs"] = [f"{args} {root}" for args in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

# Synthesize the patched top as the released one was, from the patched copy
$(ECO_BUILD)/synth.sum: private SUM_FILES = $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/flow/synth.tcl $(ECO_SRC)/flow/config/*.tcl
$(ECO_BUILD)/synth.sum: $(ECO_SRC)/rtl/hst_top.sv $(ECO_SLICE)/hst_slice_ports.lib FORCE
	$(checksum)
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	cd $(ECO_SRC) && $(ECO_ENV) \
	  RTL_FILES="rtl/hst_pkg.sv $$(ls rtl/*.sv | grep -v -e '^rtl/hst_pkg.sv$$' -e '^rtl/hst_slice.sv$$' | sort | tr '\n' ' ')" \
	  $(TIMED) yosys -c flow/synth.tcl > $(abspath $(ECO_BUILD))/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	@cat $(ECO_BUILD)/synth.rpt

# Transplant the cones into the routed top read from its DEF, and route
$(ECO_BUILD)/route.sum: private STAGE_SETTINGS = $(ECO_STAGE_SETTINGS)
$(ECO_BUILD)/route.sum: eco/eco_blanking.tcl eco/eco_cones.py eco/eco_free.tcl eco/eco_hold.tcl \
    eco/eco_splice.py eco/eco_load.tcl eco/changed_registers.txt $(ECO_TCL_COMMON) $(ECO_SLICE_VIEWS) \
    $(ECO_BUILD)/synth.v $(ECO_START)/final.def FORCE
	$(checksum)
$(ECO_BUILD)/eco_routed.def: $(ECO_BUILD)/route.sum
	$(ECO_ENV) ECO_NETLIST=$(abspath $(ECO_BUILD))/synth.v ECO_PYTHON=python3 ECO_ROUTE=$(ECO_ROUTE) ECO_FREE=$(ECO_FREE) \
	  $(TIMED) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit eco/eco_blanking.tcl \
	  2>&1 | tee $(ECO_BUILD)/eco.log
	if [ "$(ECO_ROUTE)" = held ]; then \
	  $(ECO_ENV) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit eco/eco_load.tcl 2>&1 \
	    | tee -a $(ECO_BUILD)/eco.log; fi
	@cat $(ECO_BUILD)/eco_blanking.rpt

# Diodes on the new routes' antenna nets, in a session that reads the route
# from its DEF, and the nets of any router marker routed again
$(ECO_BUILD)/antenna.sum: private STAGE_SETTINGS = $(ECO_STAGE_SETTINGS)
$(ECO_BUILD)/antenna.sum: $(ECO_BUILD)/eco_routed.def eco/eco_antenna.tcl eco/eco_clean.tcl $(ECO_TCL_COMMON) \
    $(ECO_SLICE_VIEWS) FORCE
	$(checksum)
$(ECO_BUILD)/eco_antenna.def: $(ECO_BUILD)/antenna.sum
	$(ECO_ENV) $(TIMED) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit eco/eco_antenna.tcl \
	  2>&1 | tee $(ECO_BUILD)/eco_antenna.log
	@tail -5 $(ECO_BUILD)/eco_blanking.rpt

# Setup closed by sizing up the ECO's own gates on extracted wires, their
# nets routed again, and diodes on any antenna net that this leaves
$(ECO_BUILD)/timing.sum: private STAGE_SETTINGS = $(ECO_STAGE_SETTINGS)
$(ECO_BUILD)/timing.sum: $(ECO_BUILD)/eco_antenna.def eco/eco_timing.tcl eco/eco_clean.tcl eco/eco_free.tcl \
    $(ECO_TCL_COMMON) $(ECO_SLICE_VIEWS) FORCE
	$(checksum)
$(ECO_BUILD)/eco_blanking.odb: $(ECO_BUILD)/timing.sum
	$(ECO_ENV) ECO_TIMING_STEP=extract $(TIMED) openroad -no_init -no_splash -threads $(ECO_THREADS) \
	  -exit eco/eco_timing.tcl 2>&1 | tee $(ECO_BUILD)/eco_extract.log
	$(ECO_ENV) ECO_TIMING_STEP=repair $(TIMED) openroad -no_init -no_splash -threads $(ECO_THREADS) \
	  -exit eco/eco_timing.tcl 2>&1 | tee $(ECO_BUILD)/eco_timing.log
	@tail -4 $(ECO_BUILD)/eco_blanking.rpt

# Fill, extraction and GDS by the flow's own scripts
$(ECO_BUILD)/finish.sum: private STAGE_SETTINGS = $(ECO_STAGE_SETTINGS)
$(ECO_BUILD)/finish.sum: $(ECO_BUILD)/eco_blanking.odb flow/finish.tcl $(ECO_TCL_COMMON) $(ECO_SLICE_VIEWS) FORCE
	$(checksum)
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def &: $(ECO_BUILD)/finish.sum
	$(ECO_ENV) FINISH_FROM=eco_blanking $(TIMED) openroad -no_init -no_splash -threads $(ECO_THREADS) \
	  -exit flow/finish.tcl 2>&1 | tee $(ECO_BUILD)/finish.log
	@cat $(ECO_BUILD)/final.rpt
$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/final.def flow/gds.py $(ECO_SLICE)/final.gds FORCE
	$(checksum)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.sum
	$(ECO_ENV) $(TIMED) $(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/final.def $@ 2>&1 | tee $(ECO_BUILD)/gds.log

# The ECO's routed top with the cells that it added marked
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.def
	awk '$$1 == "I" {print $$2}' $(ECO_BUILD)/eco_start.txt | sort > $(ECO_BUILD)/picture_start.txt
	awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} \
	  on && $$1 == "-" && $$3 !~ /^sg13g2_(fill|decap)/ {print $$2}' $(ECO_BUILD)/final.def \
	  | sort > $(ECO_BUILD)/picture_final.txt
	comm -13 $(ECO_BUILD)/picture_start.txt $(ECO_BUILD)/picture_final.txt > $(ECO_BUILD)/picture_added.txt
	@echo "$$(wc -l < $(ECO_BUILD)/picture_added.txt) cells added"
	LEVEL=hst_top $(TIMED) $(PYTHON_EXE) flow/picture.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final_added.png \
	  --mark $(ECO_BUILD)/picture_added.txt

# Compare the ECO's top with the released one: no start cell may move, and
# the router must leave no marker
.PHONY: eco-blanking-compare eco-blanking-compare-selftest
eco-blanking-compare: $(ECO_BUILD)/final.def
	$(TIMED) python3 eco/eco_compare.py $(ECO_START)/final.def $(ECO_BUILD)/final.def \
	  --report $(ECO_BUILD)/eco_compare.rpt
	grep -q "^DRC markers  *0$$" $(ECO_BUILD)/eco_blanking.rpt || { grep "^DRC markers" $(ECO_BUILD)/eco_blanking.rpt; exit 1; }

# Planted fault: one start cell shifted by a site must fail the comparison
eco-blanking-compare-selftest: $(ECO_START)/final.def
	mkdir -p $(ECO_BUILD)/selftest
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(\n    - g_peak\S+ sg13g2_sdfrbpq_1 \+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1), end="")' \
	  $(ECO_START)/final.def > $(ECO_BUILD)/selftest/moved.def
	! python3 eco/eco_compare.py $(ECO_START)/final.def $(ECO_BUILD)/selftest/moved.def \
	  --report $(ECO_BUILD)/selftest/compare.rpt > $(ECO_BUILD)/selftest/compare.log 2>&1
	grep -q "^compare: 1 start cells moved or resized" $(ECO_BUILD)/selftest/compare.log
	@echo "compare selftest: the shifted cell was caught"

# The sign-off configuration, from the top's and the cells that the ECO
# sweeps. The estimates are the placed stage's counts: 876 cells added, 52
# swept, and 1,442 touched nets with 3,264 freed beside the new cells.
.PHONY: eco-toml
eco-toml: $(ECO_BUILD)/eco_routed.def
	python3 eco/eco_toml.py --removed $(ECO_BUILD)/eco_removed.txt --added-estimate 876 \
	  --removed-estimate 52 --rerouted-estimate 4706 --output signoff/hst_top_eco.toml

include eco/eco_checks.mk
include eco/eco_views.mk
