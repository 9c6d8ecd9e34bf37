ifndef stamps
STAMP_DIR := build/stamps
STAMPED :=

# a committed file is a prerequisite through its content stamp, because every checkout dates
# the files anew
stamps = $(eval STAMPED += $(1))$(patsubst %,$(STAMP_DIR)/%.md5,$(1))

.PHONY: source-stamps
source-stamps: export STAMPED_FILES = $(sort $(STAMPED))
source-stamps:
	+@flow/stamps.sh $(STAMP_DIR)

# the empty recipe line is marked recursive, so that make -n also reads the stamp's date again
# after the refresh and lists only the stages whose sources changed
$(STAMP_DIR)/%.md5: source-stamps ; +$(empty)
endif
