# Worst paths and clock arrivals of the routed levels

REPORTS := $(BUILD)/reports
PATH_REPORT := openroad -no_init -no_splash -threads 4 -exit scripts/path_report.tcl

# One session a level, mode, check and corner: setup at slow, hold at fast,
# clock arrivals in functional mode at every corner, all at the grade that
# the layouts are built for
define path_reports
$(1)_PATH_REPORTS := $(foreach mode,$(MODES),$(REPORTS)/$(1)_$(mode)_setup.rpt $(REPORTS)/$(1)_$(mode)_hold.rpt) \
  $(foreach corner,$(CORNER_NAMES),$(REPORTS)/$(1)_arrival_$(corner).rpt)
$(REPORTS)/$(1)_%_setup.rpt: scripts/path_report.tcl $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) CORE_PERIOD_NS=$(FLOW_PERIOD_NS) SDC=constraints/$(1)_$$*.sdc MODE=$$* CORNER=slow_1p08V_125C WHAT=setup \
	  REPORT=$$@.new $(PATH_REPORT) > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	mv $$@.new $$@
$(REPORTS)/$(1)_%_hold.rpt: scripts/path_report.tcl $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) CORE_PERIOD_NS=$(FLOW_PERIOD_NS) SDC=constraints/$(1)_$$*.sdc MODE=$$* CORNER=fast_1p32V_m40C WHAT=hold \
	  REPORT=$$@.new $(PATH_REPORT) > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	mv $$@.new $$@
$(REPORTS)/$(1)_arrival_%.rpt: scripts/path_report.tcl $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) CORE_PERIOD_NS=$(FLOW_PERIOD_NS) SDC=constraints/$(1)_func.sdc MODE=func CORNER=$$* WHAT=arrival \
	  REPORT=$$@.new $(PATH_REPORT) > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call path_reports,$(level))))

# Gather them into one report
.PHONY: path-report
path-report: $(foreach level,$(LEVELS),$($(level)_PATH_REPORTS))
	cat $^ > $(REPORTS)/paths.rpt
	@echo "wrote $(REPORTS)/paths.rpt"
