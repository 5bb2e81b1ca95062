# Chip lines in the layouts and the abstracts

LINES_OUT := $(BUILD)/lines
LINES_GDS_LEVELS ?= hst_slice hst_top
LINES_LEFS ?= $(BUILD)/hst_slice/hst_slice.lef $(BUILD)/hst_top/hst_top.lef
LINES_GDS := $(TIMED) $(PYTHON_EXE) scripts/gds_lines.py --threads 4 --out $(LINES_OUT)
LINES_ABSTRACT := $(TIMED) openroad -no_init -no_splash -threads 4 -python -exit scripts/abstract_lines.py \
  --out $(LINES_OUT)

.PHONY: lines-check lines-gds-check lines-abstract-check
lines-check: lines-gds-check lines-abstract-check

# These rules read the levels' files as they stand and never start a stage of
# the flow, so the files are not prerequisites; a missing file fails the check

# Layouts with every line drawn, under the kit's Metal5 rules. The planted
# faults go into the slice: a wide bar that only Mn.e can see, and a box
# abutting a line, which merges with it and only the contact count can see.
lines-gds-check:
	@mkdir -p $(LINES_OUT)
	@if $(LINES_GDS) $(BUILD)/hst_slice/final.gds --fault wide > $(LINES_OUT)/gds_lines_wide.log 2>&1; then \
	  echo "the layout line check passed a wide bar beside a line"; exit 1; \
	fi
	@grep -q "^FAIL .*M5.e" $(LINES_OUT)/gds_lines_hst_slice_wide.rpt \
	  || { echo "the layout line check failed on the wide bar for another reason"; \
	       tail -5 $(LINES_OUT)/gds_lines_wide.log; exit 1; }
	@echo "the layout line check caught a wide bar beside a line (M5.e)"
	@if $(LINES_GDS) $(BUILD)/hst_slice/final.gds --fault touch > $(LINES_OUT)/gds_lines_touch.log 2>&1; then \
	  echo "the layout line check passed a box abutting a line"; exit 1; \
	fi
	@grep -q "^FAIL .*touch or cross a chip line" $(LINES_OUT)/gds_lines_hst_slice_touch.rpt \
	  || { echo "the layout line check failed on the abutting box for another reason"; \
	       tail -5 $(LINES_OUT)/gds_lines_touch.log; exit 1; }
	@echo "the layout line check caught a box abutting a line"
	@status=0; \
	for level in $(LINES_GDS_LEVELS); do \
	  $(LINES_GDS) $(BUILD)/$$level/final.gds 2>&1 | tee $(LINES_OUT)/gds_lines_$$level.log || status=1; \
	done; \
	exit $$status

# Abstracts under chip lines, checked by the router. The kit's technology
# lets the router read every obstruction at the layer's width, which hides
# what DESIGNRULEWIDTH does, so each abstract is also checked with the
# obstructions read at their drawn width. There the cover without
# DESIGNRULEWIDTH must fail against the lines.
lines-abstract-check:
	@mkdir -p $(LINES_OUT)
	@status=0; \
	for lef in $(LINES_LEFS); do \
	  level=$$(basename $$lef .lef); \
	  if $(LINES_ABSTRACT) $$lef --obstructions drawn --fault cover \
	      > $(LINES_OUT)/abstract_lines_$${level}_cover.log 2>&1; then \
	    echo "the abstract line check passed $$level's cover without DESIGNRULEWIDTH"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*Metal Spacing on Metal5" $(LINES_OUT)/abstract_lines_$${level}_drawn_cover.rpt \
	    || { echo "the abstract line check failed on $$level's cover for another reason"; \
	         tail -5 $(LINES_OUT)/abstract_lines_$${level}_cover.log; exit 1; }; \
	  echo "the abstract line check caught $$level's cover without DESIGNRULEWIDTH"; \
	  for obstructions in kit drawn; do \
	    $(LINES_ABSTRACT) $$lef --obstructions $$obstructions > $(LINES_OUT)/abstract_lines_$${level}_$$obstructions.log 2>&1 \
	      || status=1; \
	    grep "^[0-9:]* \(NOTE\|PASS\|FAIL\|router markers\|Metal5 cover\|USEMINSPACING\)" \
	      $(LINES_OUT)/abstract_lines_$${level}_$$obstructions.log || status=1; \
	  done; \
	done; \
	exit $$status
