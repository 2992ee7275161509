# Stages by content
# A stage reads checkout files through copies under $(INPUTS_DIR), which
# are written only when the content differs, so that a new date alone
# redoes nothing. Inputs that are many files or a setting go into a stamp,
# a checksum list that is likewise rewritten only when it differs.

INPUTS_DIR := $(abspath $(BUILD_DIR))/inputs

# $(call kept,FILES) names the copies of checkout files
kept = $(patsubst $(CURDIR)/%,$(INPUTS_DIR)/%,$(abspath $(1)))

.PHONY: FORCE
FORCE:

# These recipes start with + so that make -n runs them too. Make then reads
# each copy's date again, where it would otherwise take every copy for new
# and list every stage after it.
$(INPUTS_DIR)/%: FORCE
	+@scripts/keep_copy.sh $* $@

# $(call content_stamp,STAMP,COMMAND) keeps what COMMAND prints in STAMP.
# COMMAND must fail when an input is missing.
define content_stamp
	+@mkdir -p $(dir $(1)) && { $(2); } > $(1).part
	+@cmp -s $(1).part $(1) && rm $(1).part || { mv $(1).part $(1) && echo "inputs changed: $(1)"; }
endef

# $(call keep_result,NEW,TARGET) moves NEW over TARGET only when they differ
keep_result = cmp -s $(1) $(2) && rm $(1) || mv $(1) $(2)

.NOTINTERMEDIATE: $(INPUTS_DIR)/%
