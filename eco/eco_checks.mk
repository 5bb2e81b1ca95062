# Own checks on the blanking ECO's top

# Release 1.4 was made at the 137.5 MHz grade
export CORE_PERIOD_NS ?= 7.272

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
TIMED ?= /usr/bin/time -f "%e s elapsed"
ECO_BUILD ?= $(BUILD)/hst_top_eco
ECO_START ?= $(BUILD)/hst_top
ECO_SLICE ?= $(BUILD)/hst_slice
ECO_CHECKS ?= $(ECO_BUILD)/checks

# The checks read the ECO's files as they stand and never start a stage of
# the ECO, so its files are not prerequisites and a missing one fails. Run
# with -k to see every result.
.PHONY: eco-own-checks
eco-own-checks: eco-rules-check eco-flat-timing eco-floorplan-check eco-scan-check eco-x-check \
  eco-netlist-x-check eco-lines-check

# Clock layers, padding and reserved tracks, each seen to fail on a planted fault
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no -- . ':!runs'),-dirty)
.PHONY: eco-rules-check
eco-rules-check:
	@mkdir -p $(ECO_CHECKS)
	openroad -no_init -no_splash -threads 4 -python -exit scripts/check_rules.py --db $(ECO_BUILD)/final.odb \
	  --commit $(LAYOUT_COMMIT) --prove --report $(ECO_CHECKS)/rules_hst_top.rpt \
	  --summary $(ECO_CHECKS)/rules_hst_top.txt --rerun "make -f eco/eco.mk eco-rules-check" \
	  2>&1 | { grep -v "^swig/python detected a memory leak" || true; }

# Flat timing with the ECO's top over the released slice, seen to fail on a
# planted clock delay
ECO_FLAT := BUILD=$(BUILD) TOP_DIR=$(ECO_BUILD) SLICE_DIR=$(ECO_SLICE) PORT_NETS_DIR=$(ECO_CHECKS) \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl
.PHONY: eco-flat-timing
eco-flat-timing:
	@mkdir -p $(ECO_CHECKS)
	@rm -f $(ECO_CHECKS)/flat_timing.rpt $(ECO_CHECKS)/flat_timing_fault.rpt
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  python3 scripts/merge_port_nets.py --top $(ECO_BUILD)/final_$$corner.spef \
	    --slice $(ECO_SLICE)/final_$$corner.spef --out $(ECO_CHECKS)/port_nets_$$corner.spef \
	    --instance u_slice0 --instance u_slice1 --instance u_slice2 --instance u_slice3 || exit 1; \
	done
	@status=0; \
	REPORT=$(ECO_CHECKS)/flat_timing.rpt $(ECO_FLAT) > $(ECO_CHECKS)/flat_timing.log 2>&1 || status=1; \
	grep -v "^Warning" $(ECO_CHECKS)/flat_timing.log; \
	if REPORT=$(ECO_CHECKS)/flat_timing_fault.rpt FAULT=skew $(ECO_FLAT) \
	    > $(ECO_CHECKS)/flat_timing_fault.log 2>&1; then \
	  echo "ECO flat timing passed a planted clock delay"; exit 1; \
	fi; \
	base=$$(sed -n 's/^clk_core slow .*spread \([0-9.]*\) ns.*/\1/p' $(ECO_CHECKS)/flat_timing.rpt); \
	planted=$$(sed -n 's/^clk_core slow .*spread \([0-9.]*\) ns.*/\1/p' $(ECO_CHECKS)/flat_timing_fault.rpt); \
	awk -v base="$$base" -v planted="$$planted" 'BEGIN { exit !(base != "" && planted - base > 1.0) }' \
	  || { echo "ECO flat timing missed the planted clock delay (spread $$base, then $$planted ns)"; exit 1; }; \
	echo "ECO flat timing caught a planted clock delay"; \
	exit $$status

# Utilization, channels, aspect, pins and chains of the routed ECO, and the
# check seen to fail on a turned slice and on a moved pin. A database
# written from a DEF, as the ECO's is, can flag no cell as sequential, so
# the flops are also taken from the cell Liberty.
ECO_FLOORPLAN := openroad -no_init -no_splash -threads 4 -python -exit scripts/check_floorplan.py \
  --level hst_top --db $(ECO_BUILD)/final.odb --settings flow/config/hst_top.tcl \
  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: eco-floorplan-check
eco-floorplan-check:
	@mkdir -p $(ECO_CHECKS)
	$(ECO_FLOORPLAN)
	@for fault in orientation pin; do \
	  if $(ECO_FLOORPLAN) --fault $$fault > $(ECO_CHECKS)/floorplan_$$fault.log 2>&1; then \
	    echo "ECO floorplan check passed a planted $$fault fault"; exit 1; \
	  fi; \
	  case $$fault in \
	    orientation) grep -q "^FAIL u_slice[0-3] orientation" $(ECO_CHECKS)/floorplan_$$fault.log ;; \
	    pin) grep -q "^FAIL pin sides" $(ECO_CHECKS)/floorplan_$$fault.log ;; \
	  esac || { echo "ECO floorplan check failed for another reason than the planted $$fault fault"; exit 1; }; \
	  echo "ECO floorplan check caught a planted $$fault fault"; \
	done

# Shift through every chain of the ECO's netlist. Each chain's length is the
# released stitch report's plus the flops that the released netlist does not
# hold. The chain check is seen to fail on a forked chain and on a flop
# taken off its chain, and the balance judgement on release 1.2's lengths.
SCAN_SIMULATOR ?= verilator
ECO_SCAN := python3 scripts/scan_shift.py --level hst_top --stage final --simulator $(SCAN_SIMULATOR) \
  --slice-dir $(ECO_SLICE) --top-dir $(ECO_BUILD) --base-dir $(ECO_START) --out $(ECO_CHECKS)/own_sim
ECO_SCAN_WORK := $(ECO_CHECKS)/own_sim/hst_top_final_$(SCAN_SIMULATOR)
.PHONY: eco-scan-check
eco-scan-check:
	$(ECO_SCAN)
	rm -f $(ECO_SCAN_WORK)_skip/scan_shift.rpt $(ECO_SCAN_WORK)_drop/scan_shift.rpt
	$(ECO_SCAN) --self-test skip
	@grep -q "^FAIL chain 10 netlist: after [0-9]* flops the chain forks" $(ECO_SCAN_WORK)_skip/scan_shift.rpt \
	  || { echo "the ECO scan check failed for another reason than the forked chain"; exit 1; }
	$(ECO_SCAN) --self-test drop
	@grep -q "^FAIL chain 10 netlist: [0-9]* flops, stitch report [0-9]* + [0-9]* ECO flops$$" \
	  $(ECO_SCAN_WORK)_drop/scan_shift.rpt \
	  || { echo "the ECO scan check failed for another reason than the flop taken off its chain"; exit 1; }
	@echo "the ECO scan check caught a forked chain and a flop taken off its chain"
	@if $(ECO_SCAN) --judge-lengths 724,724,724,724,724,724,724,724,1881,1880 > $(ECO_CHECKS)/scan_balance_fault.log; then \
	  echo "the chain balance passed the lengths of release 1.2"; exit 1; \
	fi
	@grep -q "^FAIL chain balance: 724 to 1881 flops" $(ECO_CHECKS)/scan_balance_fault.log \
	  || { echo "the chain balance failed for another reason on the lengths of release 1.2"; exit 1; }
	@echo "the chain balance failed on the lengths of release 1.2"

# No unknown control output after reset in the patched RTL and in the ECO's
# netlist, each seen to fail on a forced unknown. The netlist run is short,
# as the top takes about a minute a thousand cycles.
ECO_XCHECK := python3 scripts/xcheck.py --level hst_top --source-dir $(ECO_BUILD)/src --slice-dir $(ECO_SLICE) \
  --top-dir $(ECO_BUILD) --out $(ECO_CHECKS)/own_sim
.PHONY: eco-x-check eco-netlist-x-check
eco-x-check:
	$(ECO_XCHECK)
	rm -f $(ECO_CHECKS)/own_sim/xcheck_hst_top_fault/xcheck.rpt
	$(ECO_XCHECK) --self-test
	@grep -q "^FAIL .* apb_pready = x" $(ECO_CHECKS)/own_sim/xcheck_hst_top_fault/xcheck.rpt \
	  || { echo "the ECO x-check failed for another reason than the forced unknown"; exit 1; }

eco-netlist-x-check:
	$(ECO_XCHECK) --netlist final --cycles 1500
	rm -f $(ECO_CHECKS)/own_sim/xcheck_hst_top_final_fault/xcheck.rpt
	$(ECO_XCHECK) --netlist final --cycles 1500 --self-test
	@grep -q "^FAIL .* apb_pready = x" $(ECO_CHECKS)/own_sim/xcheck_hst_top_final_fault/xcheck.rpt \
	  || { echo "the ECO netlist x-check failed for another reason than the forced unknown"; exit 1; }

# Chip lines in the ECO's layout and abstract, with the planted faults of
# the released checks put into the ECO's own files
ECO_LINES := $(ECO_CHECKS)/lines
ECO_LINES_RUN := $(notdir $(abspath $(ECO_BUILD)))
ECO_LINES_GDS := $(TIMED) $(PYTHON_EXE) scripts/gds_lines.py --threads 4 --out $(ECO_LINES)
ECO_LINES_ABSTRACT := $(TIMED) openroad -no_init -no_splash -threads 4 -python -exit scripts/abstract_lines.py \
  --out $(ECO_LINES)
.PHONY: eco-lines-check eco-lines-gds-check eco-lines-abstract-check
eco-lines-check: eco-lines-gds-check eco-lines-abstract-check

eco-lines-gds-check:
	@mkdir -p $(ECO_LINES)
	@for fault in wide touch; do \
	  rm -f $(ECO_LINES)/gds_lines_$(ECO_LINES_RUN)_$$fault.rpt; \
	  if $(ECO_LINES_GDS) $(ECO_BUILD)/final.gds --fault $$fault > $(ECO_LINES)/gds_lines_$$fault.log 2>&1; then \
	    echo "the ECO layout line check passed a planted $$fault fault"; exit 1; \
	  fi; \
	  case $$fault in \
	    wide) grep -q "^FAIL .*M5.e" $(ECO_LINES)/gds_lines_$(ECO_LINES_RUN)_wide.rpt ;; \
	    touch) grep -q "^FAIL .*touch or cross a chip line" $(ECO_LINES)/gds_lines_$(ECO_LINES_RUN)_touch.rpt ;; \
	  esac || { echo "the ECO layout line check failed for another reason than the planted $$fault fault"; \
	            tail -5 $(ECO_LINES)/gds_lines_$$fault.log; exit 1; }; \
	  echo "the ECO layout line check caught a planted $$fault fault"; \
	done
	$(ECO_LINES_GDS) $(ECO_BUILD)/final.gds 2>&1 | tee $(ECO_LINES)/gds_lines_$(ECO_LINES_RUN).log

# The ECO's abstract is written by its views, and its absence fails here
eco-lines-abstract-check:
	@mkdir -p $(ECO_LINES)
	@rm -f $(ECO_LINES)/abstract_lines_hst_top_drawn_cover.rpt
	@if $(ECO_LINES_ABSTRACT) $(ECO_BUILD)/hst_top.lef --obstructions drawn --fault cover \
	    > $(ECO_LINES)/abstract_lines_hst_top_cover.log 2>&1; then \
	  echo "the ECO abstract line check passed a cover without DESIGNRULEWIDTH"; exit 1; \
	fi
	@grep -q "^FAIL .*Metal Spacing on Metal5" $(ECO_LINES)/abstract_lines_hst_top_drawn_cover.rpt \
	  || { echo "the ECO abstract line check failed for another reason than the cover without DESIGNRULEWIDTH"; \
	       tail -5 $(ECO_LINES)/abstract_lines_hst_top_cover.log; exit 1; }
	@echo "the ECO abstract line check caught a cover without DESIGNRULEWIDTH"
	@status=0; \
	for obstructions in kit drawn; do \
	  $(ECO_LINES_ABSTRACT) $(ECO_BUILD)/hst_top.lef --obstructions $$obstructions \
	    > $(ECO_LINES)/abstract_lines_hst_top_$$obstructions.log 2>&1 || status=1; \
	  grep "^[0-9:]* \(NOTE\|PASS\|FAIL\|router markers\|Metal5 cover\|USEMINSPACING\)" \
	    $(ECO_LINES)/abstract_lines_hst_top_$$obstructions.log || status=1; \
	done; \
	exit $$status
