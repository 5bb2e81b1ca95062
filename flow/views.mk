# Hand-off views of both levels

.PHONY: views

# Hand-off views, one folder a level: GDS, LEF, Liberty of each corner,
# netlist, SPEF of each corner and the SDC of each mode and corner
VIEWS := $(BUILD)/views
MODES := func shift capture

# View SDC of a level, mode and corner: the sign-off SDC with the helper's
# reference pin written out, as the helper picks it on the routed level at
# that corner, so that the view reads without the helper. The top's session
# reads the slice's Liberty view of the corner.
define view_sdc
$(VIEWS)/logs/$(1)_$(2)_$(3).sum: scripts/view_constraints.tcl flow/config/kit.tcl flow/config/$(1).tcl \
    /opt/signoff/sdc.tcl constraints/$(1)_$(2).sdc $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_$(3).spef \
    $(if $(filter hst_top,$(1)),$(BUILD)/hst_slice/hst_slice_$(firstword $(subst _, ,$(3))).lib) FORCE
	$$(checksum)
$(VIEWS)/$(1)/$(1)_$(2)_$(3).sdc: $(VIEWS)/logs/$(1)_$(2)_$(3).sum
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(3) SDC=constraints/$(1)_$(2).sdc DB=$(BUILD)/$(1)/final.odb \
	  SPEF=$(BUILD)/$(1)/final_$(3).spef SLICE_DIR=$(BUILD)/hst_slice VIEW_SDC=$$@ \
	  openroad -no_init -no_splash -threads 4 -exit scripts/view_constraints.tcl > $(VIEWS)/logs/$(1)_$(2)_$(3).log 2>&1 \
	  || { rm -f $$@; tail -5 $(VIEWS)/logs/$(1)_$(2)_$(3).log; exit 1; }
	@grep "mean arrival" $(VIEWS)/logs/$(1)_$(2)_$(3).log
endef

define level_views
$(1)_VIEW_FILES := $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v \
  $(foreach view,slow typ fast,$(VIEWS)/$(1)/$(1)_$(view).lib) \
  $(foreach corner,$(CORNER_NAMES),$(VIEWS)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),$(VIEWS)/$(1)/$(1)_$(mode)_$(corner).sdc))
$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),\
  $(eval $(call view_sdc,$(level),$(mode),$(corner))))))

# Read every view as a user would, time each Liberty view against its
# level's netlist and each view SDC against the sign-off SDC, and see the
# check fail on a slow view given as the fast one, on a LEF that covers the
# chip lines and on a view SDC whose reference pin is 0.2 ns late
views: export CORE_PERIOD_NS := $(PERIOD_137p5)
views: $(foreach level,$(LEVELS),$($(level)_VIEW_FILES))
	$(PYTHON_EXE) scripts/views_check.py --views $(VIEWS) --out $(VIEWS)/check
	@for fault in corner lines reference; do \
	  corner=$$([ $$fault = reference ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	  if $(PYTHON_EXE) scripts/views_check.py --views $(VIEWS) --out $(VIEWS)/check_$$fault --fault $$fault \
	      --levels hst_slice --corners $$corner --build $(BUILD) > $(VIEWS)/check_$$fault.log 2>&1; then \
	    echo "the view check passed a planted $$fault fault"; exit 1; \
	  fi; \
	  report=$(VIEWS)/check_$$fault/views_check.rpt; \
	  case $$fault in \
	    corner) grep -q "^FAIL hst_slice fast_1p32V_m40C: output .* differs by" $$report ;; \
	    lines) grep -q "^FAIL hst_slice.lef: the Metal5 cover comes to" $$report \
	      && grep -q "^FAIL hst_slice.lef: a Metal5 cover statement without DESIGNRULEWIDTH" $$report ;; \
	    reference) grep -q "^FAIL hst_slice func slow_1p08V_125C: .* slack differs by" $$report ;; \
	  esac || { echo "the view check failed for another reason than the planted $$fault fault"; exit 1; }; \
	  echo "the view check caught a planted $$fault fault"; \
	done
