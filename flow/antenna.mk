# Antenna check on the GDS

ANTENNA_OUT := $(CHECK_OUT)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4
ANTENNA_REPORT := openroad -no_init -no_splash -threads 1 -python -exit scripts/antenna_report.py

.PHONY: antenna-check antenna-self-test $(foreach level,$(LEVELS),$(level)-antenna-check)
antenna-check: $(foreach level,$(LEVELS),$(level)-antenna-check)
antenna-self-test: $(ANTENNA_OUT)/cases.rpt

# Derive the strict deck from the kit's. The kit's deck takes a gate as
# protected once a diode joins its net on any layer, and then allows 20,000
# times the gate area. This copy holds every gate to the unprotected limit
# (Ant.b, 200) and drops a layer's metal from the sum only where a diode joins
# the gate through the metal up to that layer, which is how the wafer sees it.
# Each edit is counted, so a changed kit deck stops the check.
$(ANTENNA_OUT)/strict.drc: $(ANTENNA_DECKS)/antenna.drc flow/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	    "script_dir = '$(ANTENNA_DECKS)'"; do \
	  count=$$(grep -cF "$$edit" $@.new || true); \
	  [ "$$count" = 1 ] || { echo "antenna: FAIL the kit's deck took the edit \"$$edit\" $$count times"; exit 1; }; \
	done
	mv $@.new $@

# Self-test: an unprotected gate and one whose diode joins only above its
# plate must fail, a gate with a diode on Metal1 must pass
$(ANTENNA_OUT)/cases.rpt: $(ANTENNA_OUT)/strict.drc tests/cases/antenna_cases.py scripts/antenna_report.py
	$(PYTHON_EXE) tests/cases/antenna_cases.py $(ANTENNA_OUT)/cases.gds
	klayout -b -r $< -rd input=$(ANTENNA_OUT)/cases.gds -rd topcell=antenna_cases \
	  -rd report=$(abspath $(ANTENNA_OUT))/cases.lyrdb -rd threads=1 > $(ANTENNA_OUT)/cases.log 2>&1
	$(ANTENNA_REPORT) $(ANTENNA_OUT)/cases.lyrdb $(ANTENNA_OUT)/cases.log --cases | tee $@.new
	mv $@.new $@

# Each level's stream, with the metal and gates inside its macros. The deck
# writes its report relative to its own folder, so the path is absolute.
define antenna_level
$(1)-antenna-check: $(ANTENNA_OUT)/$(1).rpt
$(ANTENNA_OUT)/$(1).rpt: $(ANTENNA_OUT)/strict.drc $(ANTENNA_OUT)/cases.rpt scripts/antenna_report.py \
    $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.odb
	@echo "antenna: $(1), the strict deck on $(BUILD)/$(1)/final.gds"
	$(TIMED) klayout -b -r $$< -rd input=$(BUILD)/$(1)/final.gds -rd topcell=$(1) \
	  -rd report=$(abspath $(ANTENNA_OUT))/$(1).lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)/$(1).log 2>&1
	$(ANTENNA_REPORT) $(ANTENNA_OUT)/$(1).lyrdb $(ANTENNA_OUT)/$(1).log --db $(BUILD)/$(1)/final.odb | tee $$@.new
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call antenna_level,$(level))))
