# Back end of both levels: clock tree, routing, fill, GDS and the slice's views

GDS := $(PYTHON_EXE) flow/gds.py
CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: backend slice-backend top-backend
backend: slice-backend top-backend
slice-backend: slice-gds slice-abstract
top-backend: top-gds

# Stages after placement of one level: name, top module, streams of its
# macros, clock tree script, and the stage that fill starts from
define backend_stages
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-finish $(1)-gds
$(1)-cts: $(BUILD)/$(2)/cts.odb
$(1)-global-route: $(BUILD)/$(2)/global_route.odb
$(1)-route: $(BUILD)/$(2)/route.odb
$(1)-finish: $(BUILD)/$(2)/final.odb
$(1)-gds: $(BUILD)/$(2)/final.gds

# Clock tree and timing repair
$(BUILD)/$(2)/cts.sum: $(4) flow/summary.tcl flow/clock_leaves.tcl flow/slice_clock.tcl $$($(1)_OPENROAD) $(BUILD)/$(2)/place.odb FORCE
	$$(checksum)
$(BUILD)/$(2)/cts.odb: $(BUILD)/$(2)/cts.sum
	$$($(1)_ENV) $(TIMED) $(OPENROAD) $(4) 2>&1 | tee $$($(1)_OUT)/cts.log
	@cat $$($(1)_OUT)/cts.rpt

# Global route, repair on its parasitics and antenna repair
$(BUILD)/$(2)/global_route.sum: flow/global_route.tcl flow/summary.tcl $$($(1)_OPENROAD) \
    $(BUILD)/$(2)/cts.odb FORCE
	$$(checksum)
$(BUILD)/$(2)/global_route.odb: $(BUILD)/$(2)/global_route.sum
	$$($(1)_ENV) $(TIMED) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $$($(1)_OUT)/global_route.log
	@cat $$($(1)_OUT)/global_route.rpt

# Detailed route
$(BUILD)/$(2)/route.sum: flow/route.tcl $$($(1)_OPENROAD) $(BUILD)/$(2)/global_route.odb FORCE
	$$(checksum)
$(BUILD)/$(2)/route.odb: $(BUILD)/$(2)/route.sum
	$$($(1)_ENV) $(TIMED) $(OPENROAD) flow/route.tcl 2>&1 | tee $$($(1)_OUT)/route.log
	@cat $$($(1)_OUT)/route.rpt

# Fill, final views, extraction and picture
$(BUILD)/$(2)/finish.sum: flow/finish.tcl flow/summary.tcl flow/picture.py $$($(1)_OPENROAD) \
    $(BUILD)/$(2)/$(5).odb FORCE
	$$(checksum)
$(BUILD)/$(2)/final.odb $(BUILD)/$(2)/final.def $(BUILD)/$(2)/final.v \
    $(foreach corner,$(CORNER_NAMES),$(BUILD)/$(2)/final_$(corner).spef) &: $(BUILD)/$(2)/finish.sum
	$$($(1)_ENV) FINISH_FROM=$(5) $(TIMED) $(OPENROAD) flow/finish.tcl 2>&1 | tee $$($(1)_OUT)/finish.log
	$$($(1)_ENV) $(TIMED) $(PICTURE) $$($(1)_OUT)/final.def $$($(1)_OUT)/final.png 2>&1 \
	  | tee -a $$($(1)_OUT)/finish.log
	@cat $$($(1)_OUT)/final.rpt

# Stream, with the cells and macros merged where they lie
$(BUILD)/$(2)/gds.sum: flow/gds.py $$($(1)_COMMON) $(BUILD)/$(2)/final.def $(3) FORCE
	$$(checksum)
$(BUILD)/$(2)/final.gds: $(BUILD)/$(2)/gds.sum
	$$($(1)_ENV) $(TIMED) $(GDS) $$($(1)_OUT)/final.def $$@ 2>&1 | tee $$($(1)_OUT)/gds.log
endef

$(eval $(call backend_stages,slice,hst_slice,,flow/cts.tcl,route))
$(eval $(call backend_stages,top,hst_top,$(BUILD)/hst_slice/final.gds,flow/cts_top.tcl,timing_eco))

# The top's clock segments trimmed on the extracted routed layout: one
# session measures and plans, another applies the plan and routes again
$(BUILD)/hst_top/clock_eco.sum: flow/clock_eco.tcl flow/corner_rc.tcl $(top_OPENROAD) $(BUILD)/hst_top/route.odb FORCE
	$(checksum)
$(BUILD)/hst_top/clock_eco.odb: $(BUILD)/hst_top/clock_eco.sum
	$(top_ENV) ECO_STEP=measure $(TIMED) $(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(top_OUT)/clock_eco.log
	$(top_ENV) ECO_STEP=apply $(TIMED) $(OPENROAD) flow/clock_eco.tcl 2>&1 | tee -a $(top_OUT)/clock_eco.log
	@cat $(top_OUT)/clock_eco.rpt

# Delay cells on paths short of setup trimmed on the extracted routed top, in
# the same two sessions
$(BUILD)/hst_top/timing_eco.sum: flow/timing_eco.tcl flow/corner_rc.tcl $(top_OPENROAD) $(BUILD)/hst_top/clock_eco.odb FORCE
	$(checksum)
$(BUILD)/hst_top/timing_eco.odb: $(BUILD)/hst_top/timing_eco.sum
	$(top_ENV) ECO_STEP=measure $(TIMED) $(OPENROAD) flow/timing_eco.tcl 2>&1 | tee $(top_OUT)/timing_eco.log
	$(top_ENV) ECO_STEP=apply $(TIMED) $(OPENROAD) flow/timing_eco.tcl 2>&1 | tee -a $(top_OUT)/timing_eco.log
	@cat $(top_OUT)/timing_eco.rpt

# The slice's views come from the routed slice, each corner in a session of its own
$(BUILD)/hst_slice/abstract.sum: $(BUILD)/hst_slice/final.odb \
  $(foreach corner,$(CORNER_NAMES),$(BUILD)/hst_slice/final_$(corner).spef)
