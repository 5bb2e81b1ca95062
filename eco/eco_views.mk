# Hand-off views of the ECO's top

# Release 1.4 was made at the 137.5 MHz grade
export CORE_PERIOD_NS ?= 7.272

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
ECO_BUILD ?= $(BUILD)/hst_top_eco
ECO_SLICE ?= $(BUILD)/hst_slice
ECO_VIEWS ?= $(BUILD)/views/hst_top_eco
ECO_VIEW_LOGS := $(ECO_VIEWS)/logs
ECO_VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_VIEW_MODES := func shift capture
ECO_VIEW_THREADS ?= 4
ECO_VIEW_OPENROAD := openroad -no_init -no_splash -threads $(ECO_VIEW_THREADS) -exit

.PHONY: eco-views eco-views-files

# Abstract, one corner a session. The session writes its copy of the
# constraints to the logs, since the ECO's folder takes only the LEF and
# Liberty views from here.
ECO_ABSTRACT_ENV := LEVEL=hst_top OUT_DIR=$(ECO_BUILD) SDC=constraints/hst_top_func.sdc CORE_PERIOD_NS=$(CORE_PERIOD_NS) \
  SLICE_DIR=$(ECO_SLICE) WORK_DIR=$(ECO_VIEW_LOGS) THREADS=$(ECO_VIEW_THREADS)
ECO_ABSTRACT_INPUTS := flow/abstract.tcl flow/common.tcl flow/rc.tcl flow/corner_rc.tcl \
  flow/config/kit.tcl flow/config/hst_top.tcl constraints/hst_top_func.sdc $(ECO_BUILD)/final.odb \
  $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_BUILD)/final_$(corner).spef) \
  $(ECO_SLICE)/hst_slice.lef $(foreach view,slow typ fast,$(ECO_SLICE)/hst_slice_$(view).lib)

define eco_abstract
	@mkdir -p $(ECO_VIEW_LOGS)
	$(ECO_ABSTRACT_ENV) VIEW=$(1) CORNER=$(2) $(ECO_VIEW_OPENROAD) flow/abstract.tcl \
	  > $(ECO_VIEW_LOGS)/abstract_$(1).log 2>&1 \
	  || { rm -f $(3); tail -5 $(ECO_VIEW_LOGS)/abstract_$(1).log; exit 1; }
	@grep " wrote " $(ECO_VIEW_LOGS)/abstract_$(1).log
endef

$(ECO_BUILD)/hst_top.lef $(ECO_BUILD)/hst_top_slow.lib &: $(ECO_ABSTRACT_INPUTS)
	$(call eco_abstract,slow,slow_1p08V_125C,$(ECO_BUILD)/hst_top.lef $(ECO_BUILD)/hst_top_slow.lib)
$(ECO_BUILD)/hst_top_typ.lib: $(ECO_ABSTRACT_INPUTS)
	$(call eco_abstract,typ,typ_1p20V_25C,$@)
$(ECO_BUILD)/hst_top_fast.lib: $(ECO_ABSTRACT_INPUTS)
	$(call eco_abstract,fast,fast_1p32V_m40C,$@)

# Copies of the layout, its abstract and parasitics, under the release's names
ECO_VIEW_FILES := $(ECO_VIEWS)/hst_top.gds $(ECO_VIEWS)/hst_top.lef $(ECO_VIEWS)/hst_top.v \
  $(foreach view,slow typ fast,$(ECO_VIEWS)/hst_top_$(view).lib) \
  $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_VIEWS)/hst_top_$(corner).spef) \
  $(foreach mode,$(ECO_VIEW_MODES),$(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_VIEWS)/hst_top_$(mode)_$(corner).sdc))
eco-views-files: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/hst_top.gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO_VIEWS)/hst_top.v: $(ECO_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO_VIEWS)/hst_top.lef: $(ECO_BUILD)/hst_top.lef
	@mkdir -p $(@D)
	cp $< $@
$(ECO_VIEWS)/hst_top_%.lib: $(ECO_BUILD)/hst_top_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(ECO_VIEWS)/hst_top_%.spef: $(ECO_BUILD)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# View SDC of a mode and corner, from the sign-off SDC and the ECO's layout
define eco_view_sdc
$(ECO_VIEWS)/hst_top_$(1)_$(2).sdc: scripts/view_constraints.tcl flow/config/kit.tcl flow/config/hst_top.tcl \
    /opt/signoff/sdc.tcl constraints/hst_top_$(1).sdc $(ECO_BUILD)/final.odb $(ECO_BUILD)/final_$(2).spef \
    $(ECO_SLICE)/hst_slice_$(firstword $(subst _, ,$(2))).lib
	@mkdir -p $$(@D) $(ECO_VIEW_LOGS)
	LEVEL=hst_top CORE_PERIOD_NS=$(CORE_PERIOD_NS) CORNER=$(2) SDC=constraints/hst_top_$(1).sdc DB=$(ECO_BUILD)/final.odb \
	  SPEF=$(ECO_BUILD)/final_$(2).spef SLICE_DIR=$(ECO_SLICE) VIEW_SDC=$$@ \
	  $(ECO_VIEW_OPENROAD) scripts/view_constraints.tcl > $(ECO_VIEW_LOGS)/hst_top_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -5 $(ECO_VIEW_LOGS)/hst_top_$(1)_$(2).log; exit 1; }
	@grep "mean arrival" $(ECO_VIEW_LOGS)/hst_top_$(1)_$(2).log
endef
$(foreach mode,$(ECO_VIEW_MODES),$(foreach corner,$(ECO_VIEW_CORNERS),\
  $(eval $(call eco_view_sdc,$(mode),$(corner)))))

# Check the views as the release's were checked, the top's sessions reading
# the slice's own views, then see the check fail on each planted fault
ECO_VIEWS_CHECK := $(PYTHON_EXE) scripts/views_check.py --grade =$(CORE_PERIOD_NS) --views $(patsubst %/,%,$(dir $(ECO_VIEWS))) \
  --folder hst_top=$(notdir $(ECO_VIEWS)) --levels hst_top --slice $(ECO_SLICE) \
  --layout hst_top=$(ECO_BUILD) --layout hst_slice=$(ECO_SLICE)

eco-views: $(ECO_VIEW_FILES)
	$(ECO_VIEWS_CHECK) --out $(ECO_VIEWS)/check
	@mkdir -p $(ECO_VIEW_LOGS)
	@for fault in corner lines reference; do \
	  corner=$$([ $$fault = reference ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	  report=$(ECO_VIEWS)/check_$$fault/views_check.rpt; \
	  rm -f $$report; \
	  echo "planting a $$fault fault in the ECO's views"; \
	  if $(ECO_VIEWS_CHECK) --out $(ECO_VIEWS)/check_$$fault --fault $$fault --corners $$corner \
	      > $(ECO_VIEW_LOGS)/check_$$fault.log 2>&1; then \
	    echo "the view check passed a planted $$fault fault"; exit 1; \
	  fi; \
	  case $$fault in \
	    corner) grep -q "^FAIL hst_top fast_1p32V_m40C: output .* differs by" $$report ;; \
	    lines) grep -q "^FAIL hst_top.lef: the Metal5 cover comes to" $$report \
	      && grep -q "^FAIL hst_top.lef: a Metal5 cover statement without DESIGNRULEWIDTH" $$report ;; \
	    reference) grep -q "^FAIL hst_top func slow_1p08V_125C: .* slack differs by" $$report ;; \
	  esac || { echo "the view check failed for another reason than the planted $$fault fault"; exit 1; }; \
	  echo "the view check caught a planted $$fault fault"; \
	done
