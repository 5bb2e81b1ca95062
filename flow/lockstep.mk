# Lockstep check against release 1.4

BUILD ?= build
LOCKSTEP_CANDIDATE ?= .
LOCKSTEP := python3 tests/lockstep/lockstep.py --out $(BUILD)/lockstep --candidate $(LOCKSTEP_CANDIDATE)

.PHONY: lockstep-check lockstep-compare lockstep-self-test

# The self-test runs whatever the comparison found, and the target fails if
# either of them fails.
lockstep-check:
	@status=0; \
	$(LOCKSTEP) || status=1; \
	if $(LOCKSTEP) --self-test; then self_test=passed; else self_test=failed; status=1; fi; \
	if [ $$status -eq 0 ]; then \
	  echo "LOCKSTEP CHECK PASS: the tree matches release 1.4 but for the listed misses, and the self-test caught its planted fault"; \
	else \
	  echo "LOCKSTEP CHECK FAIL: see $(BUILD)/lockstep/lockstep.rpt and $(BUILD)/lockstep/self_test.rpt (self-test $$self_test)"; \
	fi; \
	exit $$status

lockstep-compare:
	$(LOCKSTEP)

lockstep-self-test:
	$(LOCKSTEP) --self-test
