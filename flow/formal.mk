# Formal proofs

BUILD ?= build
FORMAL := $(BUILD)/formal
FORMAL_RTL ?= rtl
GENERATED := $(FORMAL)/generated
CELL_MODEL := tests/scan/sg13g2_slgcp_1.v

MUTANT_SBY := RTL_DIR=$(abspath $(FORMAL_RTL)) GENERATED_DIR=$(abspath $(GENERATED)) \
  sby -f --prefix $(FORMAL)/blank_mutant tests/formal/blank_mutant.sby

.PHONY: mutant-proof

# Prove the surviving blanking mutant equal to the design at the fit outputs,
# show the state is reached, and see the proof fail on an observable mutant.
mutant-proof:
	@echo "mutant-proof: generating the mutants and the register list from $(FORMAL_RTL)"
	mkdir -p $(GENERATED)
	python3 tests/formal/make_mutant.py --mutation survivor \
	  $(FORMAL_RTL)/hst_peak_lane.sv $(GENERATED)/hst_peak_lane_survivor.sv
	python3 tests/formal/make_mutant.py --mutation bin-compare \
	  $(FORMAL_RTL)/hst_peak_lane.sv $(GENERATED)/hst_peak_lane_bin_compare.sv
	yosys -q -l $(GENERATED)/lane_netlist.log -p "read_slang --top hst_peak_lane \
	  $(FORMAL_RTL)/hst_peak_lane.sv $(FORMAL_RTL)/hst_clock_gate.sv $(CELL_MODEL); \
	  proc; write_json $(GENERATED)/lane.json"
	yosys -q -l $(GENERATED)/fit_netlist.log -p "read_slang --top hst_fit \
	  $(FORMAL_RTL)/hst_fit.sv $(FORMAL_RTL)/hst_divider.sv; proc; write_json $(GENERATED)/fit.json"
	python3 tests/formal/register_equalities.py \
	  --instance original_lane mutant_lane --netlist $(GENERATED)/lane.json \
	  --instance original_fit mutant_fit --netlist $(GENERATED)/fit.json \
	  --except original_lane.at_blank --except original_fit.zone_at_blank \
	  --except original_fit.u_divider.quotient $(GENERATED)/register_equalities.svh

	@echo "mutant-proof: proving the survivor by k-induction"
	$(MUTANT_SBY) prove > $(FORMAL)/prove.log 2>&1 || { tail -n 20 $(FORMAL)/prove.log; exit 1; }
	grep -q "summary: successful proof by k-induction" $(FORMAL)/prove.log
	grep "summary: Elapsed clock\|DONE" $(FORMAL)/prove.log

	@echo "mutant-proof: reaching a lane 0 write with the flags apart"
	$(MUTANT_SBY) reach > $(FORMAL)/reach.log 2>&1 || { tail -n 20 $(FORMAL)/reach.log; exit 1; }
	grep "reached cover statement blank_mutant_miter.flags_apart_at_write" $(FORMAL)/reach.log

	@echo "mutant-proof: self-test, the proof must fail on the bin-compare mutant"
	@if $(MUTANT_SBY) planted_proof > $(FORMAL)/planted_proof.log 2>&1; then \
	  echo "mutant-proof: the proof passed the bin-compare mutant"; exit 1; \
	fi
	grep -q "DONE (FAIL, rc=2)" $(FORMAL)/planted_proof.log
	grep "failed assertion blank_mutant_miter.lane_flag_on_bin_0" $(FORMAL)/planted_proof.log

	@echo "mutant-proof: self-test, the bin-compare mutant must change the word"
	@if $(MUTANT_SBY) planted_word > $(FORMAL)/planted_word.log 2>&1; then \
	  echo "mutant-proof: the bin-compare mutant left every word unchanged"; exit 1; \
	fi
	grep -q "DONE (FAIL, rc=2)" $(FORMAL)/planted_word.log
	grep "failed assertion blank_mutant_miter.same_word" $(FORMAL)/planted_word.log
	@echo "mutant-proof: PASS, the survivor is proved equal at write, word, last_result and sat_event"
