# Sign-off of both levels and the project's own checks

ODB_SCRIPT := openroad -no_init -no_splash -threads 8 -python -exit
LEVELS := hst_slice hst_top

.PHONY: signoff own-checks rules-check flat-timing final-floorplan-check views

# Rebuild both levels to GDS, then the blanking ECO on the released top, run
# signoff on each, recording its figures in runs/signoff.csv, and every own
# check on the base levels and on the ECO's top, and fail at the end if any of
# them failed. The slice's sign-off runs beside the top's build, and the own
# checks and the ECO beside the top's sign-off. The ECO's abstract is written
# before its own checks, whose line check reads it. Each top's sign-off waits
# for the slice's, since its layout check takes the slice as clean only once
# the slice's GDS is signed off.
signoff:
	$(MAKE) slice-backend
	status=0; checks=; eco=; \
	{ signoff run -j 8 --record signoff/hst_slice.toml > $(BUILD)/signoff_hst_slice.log 2>&1 & }; slice=$$!; \
	$(MAKE) top-backend top-abstract || status=1; \
	if [ $$status = 0 ]; then \
	  { $(MAKE) -k own-checks NETLIST_STAGE=final > $(BUILD)/own_checks.log 2>&1 & }; checks=$$!; \
	  { $(MAKE) -f eco/eco.mk eco-blanking > $(BUILD)/eco_blanking.log 2>&1 & }; eco=$$!; \
	fi; \
	wait $$slice || status=1; \
	cat $(BUILD)/signoff_hst_slice.log; \
	if [ -n "$$checks" ]; then \
	  signoff run -j 8 --record signoff/hst_top.toml || status=1; \
	  wait $$checks || status=1; \
	  cat $(BUILD)/own_checks.log; \
	fi; \
	if [ -n "$$eco" ]; then \
	  if wait $$eco; then \
	    tail -20 $(BUILD)/eco_blanking.log; \
	    $(MAKE) -f eco/eco_views.mk $(BUILD)/hst_top_eco/hst_top.lef || status=1; \
	    { $(MAKE) -k -f eco/eco.mk eco-own-checks > $(BUILD)/eco_own_checks.log 2>&1 & }; checks=$$!; \
	    signoff run -j 8 --record signoff/hst_top_eco.toml || status=1; \
	    wait $$checks || status=1; \
	    cat $(BUILD)/eco_own_checks.log; \
	  else \
	    tail -40 $(BUILD)/eco_blanking.log; status=1; \
	  fi; \
	fi; \
	exit $$status

own-checks: rules-check lines-check flat-timing final-floorplan-check x-check scan-check netlist-x-check

# Clock layers, padding and reserved tracks on the routed databases, each
# rule seen to fail on a planted fault, with a short record in runs/. The
# record names the commit that the layouts were built from: this checkout's,
# unless LAYOUT_COMMIT names the commit of databases built earlier.
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no -- . ':!runs'),-dirty)
rules-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	for level in $(LEVELS); do \
	  $(ODB_SCRIPT) scripts/check_rules.py --db $(BUILD)/$$level/final.odb --commit $(LAYOUT_COMMIT) \
	    --prove --report $(CHECK_OUT)/rules_$$level.rpt --summary runs/rules_$$level.txt || status=1; \
	done; \
	exit $$status

# Setup, hold, insertion delay and spread over the flat design, seen to fail
# on a planted clock delay
FLAT_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(BUILD)/$(level)/final_$(corner).spef))
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECK_OUT) $(BUILD)/flat
	@rm -f $(CHECK_OUT)/flat_timing.rpt $(CHECK_OUT)/flat_timing_fault.rpt
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  python3 scripts/merge_port_nets.py --top $(BUILD)/hst_top/final_$$corner.spef \
	    --slice $(BUILD)/hst_slice/final_$$corner.spef --out $(BUILD)/flat/port_nets_$$corner.spef \
	    --instance u_slice0 --instance u_slice1 --instance u_slice2 --instance u_slice3 || exit 1; \
	done
	@status=0; \
	BUILD=$(BUILD) REPORT=$(CHECK_OUT)/flat_timing.rpt sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(CHECK_OUT)/flat_timing.log 2>&1 || status=1; \
	grep -v "^Warning" $(CHECK_OUT)/flat_timing.log; \
	if BUILD=$(BUILD) REPORT=$(CHECK_OUT)/flat_timing_fault.rpt FAULT=skew \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat_timing_fault.log 2>&1; then \
	  echo "flat timing passed a planted clock delay"; exit 1; \
	fi; \
	base=$$(sed -n 's/^clk_core slow .*spread \([0-9.]*\) ns.*/\1/p' $(CHECK_OUT)/flat_timing.rpt); \
	planted=$$(sed -n 's/^clk_core slow .*spread \([0-9.]*\) ns.*/\1/p' $(CHECK_OUT)/flat_timing_fault.rpt); \
	awk -v base="$$base" -v planted="$$planted" 'BEGIN { exit !(base != "" && planted - base > 1.0) }' \
	  || { echo "flat timing missed the planted clock delay (spread $$base, then $$planted ns)"; exit 1; }; \
	echo "flat timing caught a planted clock delay"; \
	exit $$status

# Utilization, bands, channels, aspect, pins and chains of the routed levels
final-floorplan-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	@status=0; \
	for level in $(LEVELS); do \
	  $(ODB_CHECK) --level $$level --db $(BUILD)/$$level/final.odb --settings flow/config/$$level.tcl || status=1; \
	done; \
	exit $$status

# The top's abstract, one corner a session
.PHONY: top-abstract
TOP_VIEWS := $(BUILD)/hst_top/hst_top.lef $(foreach view,slow typ fast,$(BUILD)/hst_top/hst_top_$(view).lib)
TOP_ABSTRACT_INPUTS := flow/abstract.tcl $(top_OPENROAD) $(BUILD)/hst_top/final.odb \
  $(foreach corner,$(CORNER_NAMES),$(BUILD)/hst_top/final_$(corner).spef)
top-abstract: $(TOP_VIEWS)
$(BUILD)/hst_top/hst_top.lef $(BUILD)/hst_top/hst_top_slow.lib &: $(TOP_ABSTRACT_INPUTS)
	$(top_ENV) VIEW=slow CORNER=slow_1p08V_125C $(TIMED) $(OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(top_OUT)/abstract_slow.log
$(BUILD)/hst_top/hst_top_typ.lib: $(TOP_ABSTRACT_INPUTS)
	$(top_ENV) VIEW=typ CORNER=typ_1p20V_25C $(TIMED) $(OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(top_OUT)/abstract_typ.log
$(BUILD)/hst_top/hst_top_fast.lib: $(TOP_ABSTRACT_INPUTS)
	$(top_ENV) VIEW=fast CORNER=fast_1p32V_m40C $(TIMED) $(OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(top_OUT)/abstract_fast.log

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
# chip lines and on a view SDC whose reference pin is 0.2 ns late; then the
# same for the blanking ECO's top, in its own folder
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
	$(MAKE) -f eco/eco.mk eco-views
