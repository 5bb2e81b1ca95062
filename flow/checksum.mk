# A stage reruns when the checksum of its inputs changes, not their dates.
# Each stage's NAME.sum holds the tool versions, the stage's settings and the
# md5 of each input (its prerequisites, and the files that SUM_FILES names
# where the inputs are made by an earlier stage). It is rewritten only when
# that changes, and the stage's products depend on it.
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)
define checksum
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; echo "$(STAGE_SETTINGS)"; md5sum $(filter-out FORCE,$^) $(SUM_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sum=) changed"; fi
endef
.PHONY: FORCE
