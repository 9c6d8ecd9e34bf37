include flow/stamps.mk

FLAT_CORNERS := SS TT FF
FLAT_INPUTS := build/rtm_bank/final.odb build/rtm/final.odb

.PHONY: flat flat-test $(addprefix flat-,$(FLAT_CORNERS))

# flat timing across both levels, one sta session a corner
flat: $(addprefix flat-,$(FLAT_CORNERS))

$(addprefix flat-,$(FLAT_CORNERS)): flat-%: $(FLAT_INPUTS) $(call stamps,scripts/flat_timing.tcl scripts/flat_timing.sh sdc/rtm_func.sdc sdc/rtm_neighbour_clock.tcl sdc/rtm_corners.tcl sdc/rtm_bank_boundary.tcl)
	scripts/flat_timing.sh --corner $*

# the check must fail on a late bank clock, a spine path over its port budget and an untimed bank port
flat-test: $(FLAT_INPUTS) $(call stamps,tests/cases/flat_late_bank_clock.sdc tests/cases/flat_slow_bank_input.sdc tests/cases/flat_untimed_bank_input.sdc scripts/flat_timing_fails.sh scripts/flat_timing.tcl scripts/flat_timing.sh sdc/rtm_func.sdc sdc/rtm_neighbour_clock.tcl sdc/rtm_corners.tcl sdc/rtm_bank_boundary.tcl)
	scripts/flat_timing_fails.sh
