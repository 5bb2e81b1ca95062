# Sign-off of both levels and the project's own checks

ODB_SCRIPT := openroad -no_init -no_splash -threads 8 -python -exit
LEVELS := hst_slice hst_top

.PHONY: signoff own-checks rules-check flat-timing final-floorplan-check

# Build both levels to GDS at the 150 MHz grade, run signoff on each level at
# both grades, recording the figures in runs/signoff.csv, and every own check,
# and fail at the end if any of them failed. The slice's sign-offs run beside
# the top's build, and the own checks beside the top's sign-offs. A top's
# sign-off waits for the slice's of its grade, since its level check reads
# that report and takes the slice as clean only once its GDS is signed off.
signoff:
	$(MAKE) slice-backend
	status=0; checks=; \
	{ { slice_status=0; \
	    for config in hst_slice hst_slice_150; do \
	      signoff run -j 8 --record signoff/$$config.toml > $(BUILD)/signoff_$$config.log 2>&1 || slice_status=1; \
	    done; exit $$slice_status; } & }; slice=$$!; \
	$(MAKE) top-backend top-abstract || status=1; \
	if [ $$status = 0 ]; then \
	  { $(MAKE) -k own-checks NETLIST_STAGE=final > $(BUILD)/own_checks.log 2>&1 & }; checks=$$!; \
	fi; \
	wait $$slice || status=1; \
	cat $(BUILD)/signoff_hst_slice.log $(BUILD)/signoff_hst_slice_150.log; \
	if [ -n "$$checks" ]; then \
	  signoff run -j 8 --record signoff/hst_top.toml || status=1; \
	  signoff run -j 8 --record signoff/hst_top_150.toml || status=1; \
	  wait $$checks || status=1; \
	  cat $(BUILD)/own_checks.log; \
	fi; \
	exit $$status

own-checks: rules-check lines-check flat-timing final-floorplan-check x-check scan-check netlist-x-check antenna-check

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

# Setup, hold, insertion delay and spread over the flat design at each grade,
# seen to fail on a planted clock delay
FLAT_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(BUILD)/$(level)/final_$(corner).spef))
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECK_OUT) $(BUILD)/flat
	@rm -f $(CHECK_OUT)/flat_timing_*.rpt
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  python3 scripts/merge_port_nets.py --top $(BUILD)/hst_top/final_$$corner.spef \
	    --slice $(BUILD)/hst_slice/final_$$corner.spef --out $(BUILD)/flat/port_nets_$$corner.spef \
	    --instance u_slice0 --instance u_slice1 --instance u_slice2 --instance u_slice3 || exit 1; \
	done
	@status=0; \
	for grade in $(GRADES); do \
	  period=$$([ $$grade = 150 ] && echo $(PERIOD_150) || echo $(PERIOD_137p5)); \
	  echo "flat timing at $$period ns"; \
	  CORE_PERIOD_NS=$$period BUILD=$(BUILD) REPORT=$(CHECK_OUT)/flat_timing_$$grade.rpt \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat_timing_$$grade.log 2>&1 || status=1; \
	  grep -v "^Warning" $(CHECK_OUT)/flat_timing_$$grade.log; \
	done; \
	if CORE_PERIOD_NS=$(PERIOD_150) BUILD=$(BUILD) REPORT=$(CHECK_OUT)/flat_timing_fault.rpt FAULT=skew \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat_timing_fault.log 2>&1; then \
	  echo "flat timing passed a planted clock delay"; exit 1; \
	fi; \
	base=$$(sed -n 's/^clk_core slow .*spread \([0-9.]*\) ns.*/\1/p' $(CHECK_OUT)/flat_timing_150.rpt); \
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

