# Checks and continuous integration

SIGNOFF := signoff run -j 8
CHECK_OUT := $(BUILD)/checks
ODB_CHECK := openroad -no_init -no_splash -threads 8 -python -exit scripts/check_floorplan.py

.PHONY: ci ci-checks vectors model-check function-check slice-function-check top-function-check
.PHONY: floorplan-check flow-gate-check early-check slice-early-check top-early-check bench-seeds-check
.PHONY: slice-150-function-check top-150-function-check slice-150-early-check top-150-early-check

# Run every check side by side. The top's mutant group takes longest on its
# one core, so it starts first, and the benches, coverage and the slice flow
# to placement run beside it.
CI_JOBS ?= 8

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=line ci-checks
	@echo "ci: every check passed"

ci-checks: top-mutants-check slice-mutants-check slice-function-check top-function-check model-check \
  slice-150-function-check top-150-function-check bench-seeds-check floorplan-check flow-gate-check \
  slice-early-check top-early-check slice-150-early-check top-150-early-check lockstep-check mutant-proof \
  antenna-self-test

# Regenerate the vector cases from the reference model
vectors:
	python3 model/gen_vectors.py

# Reference model, committed vectors and the R1 sweep
model-check:
	python3 model/test_model.py
	python3 model/gen_vectors.py --check
	python3 model/r1_sweep.py

# Design, bench and mutants at both levels
function-check: slice-function-check top-function-check slice-150-function-check top-150-function-check
	$(MAKE) --no-print-directory -j 2 slice-mutants-check top-mutants-check

# The mutants run on one core in each level's own run, the two runs side by
# side: at eight cores, sign-off once failed to start a mutant's bench ("Text
# file busy", its bench script still open for writing while another bench
# started), which a serial run cannot meet
MUTANTS := signoff run -j 1

top-function-check:
	$(SIGNOFF) signoff/hst_top.toml --only lock,design,bench,coverage --out $(CHECK_OUT)/hst_top_function

slice-function-check:
	$(SIGNOFF) signoff/hst_slice.toml --only lock,design,bench,coverage --out $(CHECK_OUT)/hst_slice_function

# The 150 MHz grade's bench runs at its own period
top-150-function-check:
	$(SIGNOFF) signoff/hst_top_150.toml --only lock,design,bench --out $(CHECK_OUT)/hst_top_150_function

slice-150-function-check:
	$(SIGNOFF) signoff/hst_slice_150.toml --only lock,design,bench --out $(CHECK_OUT)/hst_slice_150_function

.PHONY: top-mutants-check slice-mutants-check
top-mutants-check:
	$(MUTANTS) signoff/hst_top.toml --only mutants --out $(CHECK_OUT)/hst_top_mutants

slice-mutants-check:
	$(MUTANTS) signoff/hst_slice.toml --only mutants --out $(CHECK_OUT)/hst_slice_mutants

# Every bench run of both sign-offs from random starts, the runner seen to
# fail on a planted failure first
BENCH_SEEDS ?= 1-8
bench-seeds-check:
	python3 tb/bench_seeds.py --self-test -j 4
	python3 tb/bench_seeds.py --seeds $(BENCH_SEEDS) -j 4

# Placed slice against the floorplan and scan targets, and the check seen to fail
floorplan-check: $(BUILD)/hst_slice/place.odb
	@mkdir -p $(CHECK_OUT)
	$(ODB_CHECK) --level hst_slice --db $< --settings flow/config/hst_slice.tcl
	openroad -no_init -no_splash -threads 8 -python -exit flow/check_lines.py $< $(CHECK_OUT)/place_lines.rpt
	@for fault in orientation pin; do \
	  if $(ODB_CHECK) --level hst_slice --db $< --settings flow/config/hst_slice.tcl --fault $$fault \
	      > $(CHECK_OUT)/floorplan_$$fault.log 2>&1; then \
	    echo "floorplan check passed a planted $$fault fault"; exit 1; \
	  fi; \
	  grep -q "^FAIL" $(CHECK_OUT)/floorplan_$$fault.log \
	    || { echo "floorplan check failed without a FAIL line on $$fault"; exit 1; }; \
	  echo "floorplan check caught a planted $$fault fault"; \
	done

# The flow's constraint, supply and macro gates, each seen to fail on a planted fault
flow-gate-check: $(BUILD)/hst_slice/place.odb
	@mkdir -p $(CHECK_OUT)
	LEVEL=hst_slice OUT_DIR=$(CHECK_OUT)/flow_gate SDC=$(SLICE_SDC) CORE_PERIOD_NS=$(FLOW_PERIOD_NS) DB=$< \
	  openroad -no_init -no_splash -threads 8 -exit flow/gate_selftest.tcl > $(CHECK_OUT)/flow_gate.log 2>&1 \
	  || { grep -v "^unconnected" $(CHECK_OUT)/flow_gate.log | tail -20; exit 1; }
	@grep -v "^unconnected" $(CHECK_OUT)/flow_gate.log | grep "caught\|self-test"

# Constraints and taps of the placed slice and the synthesized top
early-check: slice-early-check top-early-check slice-150-early-check top-150-early-check

slice-early-check: $(BUILD)/hst_slice/place.odb
	$(SIGNOFF) signoff/hst_slice.toml --early $(BUILD)/hst_slice/place.odb --out $(CHECK_OUT)/hst_slice_early

top-early-check: $(BUILD)/hst_top/synth.v
	$(SIGNOFF) signoff/hst_top.toml --early $(BUILD)/hst_top/synth.v --out $(CHECK_OUT)/hst_top_early

slice-150-early-check: $(BUILD)/hst_slice/place.odb
	$(SIGNOFF) signoff/hst_slice_150.toml --early $(BUILD)/hst_slice/place.odb --out $(CHECK_OUT)/hst_slice_150_early

top-150-early-check: $(BUILD)/hst_top/synth.v
	$(SIGNOFF) signoff/hst_top_150.toml --early $(BUILD)/hst_top/synth.v --out $(CHECK_OUT)/hst_top_150_early
