# Scan shift and unknown-output checks

NETLIST_STAGE ?= place
SCAN_SIMULATOR ?= verilator
SCAN_SHIFT := python3 scripts/scan_shift.py --stage $(NETLIST_STAGE) --simulator $(SCAN_SIMULATOR)
XCHECK := python3 scripts/xcheck.py

.PHONY: scan-check slice-scan-check top-scan-check
.PHONY: x-check slice-x-check top-x-check netlist-x-check

# Shift through every chain of both netlists, each check seen to fail on a
# broken chain. The netlists are taken as they are, and a missing one fails.
scan-check: slice-scan-check top-scan-check

slice-scan-check:
	$(SCAN_SHIFT) --level hst_slice
	$(SCAN_SHIFT) --level hst_slice --self-test open
	$(SCAN_SHIFT) --level hst_slice --self-test skip

top-scan-check:
	$(SCAN_SHIFT) --level hst_top
	$(SCAN_SHIFT) --level hst_top --self-test skip
	@if $(SCAN_SHIFT) --level hst_top --judge-lengths 724,724,724,724,724,724,724,724,1881,1880; then \
	  echo "the chain balance passed the lengths of release 1.2"; exit 1; \
	fi

# No unknown control output after reset in the RTL of both levels, the check
# seen to fail on a forced unknown
x-check: slice-x-check top-x-check

slice-x-check:
	$(XCHECK) --level hst_slice
	$(XCHECK) --level hst_slice --self-test

top-x-check:
	$(XCHECK) --level hst_top
	$(XCHECK) --level hst_top --self-test

# The same benches on the netlists, where scan_out comes from the last flop
# of each chain; a short run, as the top takes about a minute a thousand cycles
netlist-x-check:
	$(XCHECK) --level hst_slice --netlist $(NETLIST_STAGE) --cycles 3000
	$(XCHECK) --level hst_top --netlist $(NETLIST_STAGE) --cycles 1500
