# Hand-off views of both levels

.PHONY: views

# Hand-off views, one folder a level: GDS, LEF, Liberty of each corner,
# netlist, SPEF of each corner and the SDC of each grade, mode and corner
VIEWS := $(BUILD)/views
MODES := func shift capture
$(foreach grade,$(GRADES),$(if $(PERIOD_$(grade)),,$(error grade $(grade) has no PERIOD_$(grade))))

# View SDC of a level, grade, mode and corner: the sign-off SDC read at the
# grade's core period, with the period and the helper's reference pin written
# out, as the helper picks it on the routed level at that corner, so that the
# view reads without the helper or CORE_PERIOD_NS. The top's session reads the
# slice's Liberty view of the corner.
define view_sdc
$(VIEWS)/logs/$(1)_$(2)_$(3)_$(4).sum: private STAGE_SETTINGS = grade $(2) period $(PERIOD_$(2))
$(VIEWS)/logs/$(1)_$(2)_$(3)_$(4).sum: scripts/view_constraints.tcl flow/config/kit.tcl flow/config/$(1).tcl \
    /opt/signoff/sdc.tcl constraints/$(1)_$(3).sdc $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_$(4).spef \
    $(if $(filter hst_top,$(1)),$(BUILD)/hst_slice/hst_slice_$(firstword $(subst _, ,$(4))).lib) FORCE
	$$(checksum)
$(VIEWS)/$(1)/$(1)_$(2)_$(3)_$(4).sdc: $(VIEWS)/logs/$(1)_$(2)_$(3)_$(4).sum
	@mkdir -p $$(@D)
	LEVEL=$(1) CORE_PERIOD_NS=$(PERIOD_$(2)) CORNER=$(4) SDC=constraints/$(1)_$(3).sdc DB=$(BUILD)/$(1)/final.odb \
	  SPEF=$(BUILD)/$(1)/final_$(4).spef SLICE_DIR=$(BUILD)/hst_slice VIEW_SDC=$$@ \
	  openroad -no_init -no_splash -threads 4 -exit scripts/view_constraints.tcl > $(VIEWS)/logs/$(1)_$(2)_$(3)_$(4).log 2>&1 \
	  || { rm -f $$@; tail -5 $(VIEWS)/logs/$(1)_$(2)_$(3)_$(4).log; exit 1; }
	@grep "mean arrival" $(VIEWS)/logs/$(1)_$(2)_$(3)_$(4).log
endef

define level_views
$(1)_VIEW_FILES := $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v \
  $(foreach view,slow typ fast,$(VIEWS)/$(1)/$(1)_$(view).lib) \
  $(foreach corner,$(CORNER_NAMES),$(VIEWS)/$(1)/$(1)_$(corner).spef) \
  $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),\
    $(VIEWS)/$(1)/$(1)_$(grade)_$(mode)_$(corner).sdc)))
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
$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),\
  $(eval $(call view_sdc,$(level),$(grade),$(mode),$(corner)))))))

# Read every view as a user would, time each Liberty view against its
# level's netlist and each view SDC against the sign-off SDC at its grade,
# and see the check fail on a slow view given as the fast one, on a LEF that
# covers the chip lines and on a view SDC whose reference pin is 0.2 ns late.
# The planted faults run at the 150 MHz grade only.
VIEW_GRADES := $(foreach grade,$(GRADES),--grade $(grade)=$(PERIOD_$(grade)))
FAULT_GRADE := 150
$(if $(filter $(FAULT_GRADE),$(GRADES)),,$(error the planted faults' grade $(FAULT_GRADE) is not in GRADES))
views: $(foreach level,$(LEVELS),$($(level)_VIEW_FILES))
	$(PYTHON_EXE) scripts/views_check.py --views $(VIEWS) --out $(VIEWS)/check $(VIEW_GRADES)
	@for fault in corner lines reference; do \
	  corner=$$([ $$fault = reference ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	  report=$(VIEWS)/check_$$fault/views_check.rpt; \
	  rm -f $$report; \
	  if $(PYTHON_EXE) scripts/views_check.py --views $(VIEWS) --out $(VIEWS)/check_$$fault --fault $$fault \
	      --levels hst_slice --corners $$corner --build $(BUILD) --grade $(FAULT_GRADE)=$(PERIOD_$(FAULT_GRADE)) \
	      > $(VIEWS)/check_$$fault.log 2>&1; then \
	    echo "the view check passed a planted $$fault fault"; exit 1; \
	  fi; \
	  case $$fault in \
	    corner) grep -q "^FAIL hst_slice $(FAULT_GRADE) fast_1p32V_m40C: output .* differs by" $$report ;; \
	    lines) grep -q "^FAIL hst_slice.lef: the Metal5 cover comes to" $$report \
	      && grep -q "^FAIL hst_slice.lef: a Metal5 cover statement without DESIGNRULEWIDTH" $$report ;; \
	    reference) grep -q "^FAIL hst_slice $(FAULT_GRADE) func slow_1p08V_125C: .* slack differs by" $$report ;; \
	  esac || { echo "the view check failed for another reason than the planted $$fault fault"; exit 1; }; \
	  echo "the view check caught a planted $$fault fault at the $(FAULT_GRADE) grade"; \
	done
