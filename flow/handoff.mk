include flow/stamps.mk

HANDOFF_DIR := build/handoff
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
FLAT_DIR := build/flat
HANDOFF_LEVELS := rtm rtm_bank
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner)_written.sdc))))
HANDOFF_TIMING := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_REPORTS)/timing_$(level)_$(mode)_$(corner).rpt $(HANDOFF_REPORTS)/ports_$(level)_$(mode)_$(corner).tsv)))
HANDOFF_FLAT := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_REPORTS)/, \
  partition_budgets_$(corner).tsv clock_sinks_$(corner).tsv flat_$(corner).txt))

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(addprefix $(HANDOFF_DIR)/sdc/,rtm_neighbour_clock.tcl rtm_bank_boundary.tcl rtm_corners.tcl) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_REPORTS)/pin_order_$(level).tsv) \
  $(HANDOFF_TIMING) $(HANDOFF_FLAT)

# layout: the top's gds already holds the bank's, streamed in by flow/gds.tcl
$(HANDOFF_DIR)/rtm.gds $(HANDOFF_DIR)/rtm_bank.gds: $(HANDOFF_DIR)/%.gds: build/%/final.gds
	mkdir -p $(@D)
	cp $< $@

# abstracts: the top's from its final database, the bank's as the top was built with it
$(HANDOFF_DIR)/rtm.lef: $(TOP_DIR)/final.odb $(call stamps,flow/handoff_lef.tcl)
	mkdir -p $(HANDOFF_LOGS)
	OUT=$(TOP_DIR) HANDOFF=$(HANDOFF_DIR) openroad -exit -no_init -log $(HANDOFF_LOGS)/lef_rtm.log flow/handoff_lef.tcl

$(HANDOFF_DIR)/rtm_bank.lef: $(filter %.lef,$(BANK_VIEWS))
	mkdir -p $(@D)
	cp $< $@

# timing models, one corner a session
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rtm_$(corner).lib): $(HANDOFF_DIR)/rtm_%.lib: $(TOP_DIR)/final.odb \
  $(BANK_VIEWS) $(call stamps,flow/timing_model.tcl sdc/rtm_func.sdc sdc/rtm_neighbour_clock.tcl sdc/rtm_corners.tcl)
	mkdir -p $(HANDOFF_LOGS)
	DESIGN=rtm OUT=$(TOP_DIR) CORNER=$* HANDOFF=$(HANDOFF_DIR) openroad -exit -no_init -log $(HANDOFF_LOGS)/lib_rtm_$*.log flow/timing_model.tcl

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rtm_bank_$(corner).lib): $(HANDOFF_DIR)/rtm_bank_%.lib: $(BANK_DIR)/final.odb \
  $(call stamps,flow/timing_model.tcl sdc/rtm_bank_func.sdc sdc/rtm_bank_boundary.tcl sdc/rtm_corners.tcl)
	mkdir -p $(HANDOFF_LOGS)
	DESIGN=rtm_bank OUT=$(BANK_DIR) CORNER=$* HANDOFF=$(HANDOFF_DIR) openroad -exit -no_init -log $(HANDOFF_LOGS)/lib_rtm_bank_$*.log flow/timing_model.tcl

# netlists and parasitics as the final stage wrote them
# the kit has one set of extraction rules, so every corner gets the same spef under its own name
$(HANDOFF_DIR)/rtm.v $(HANDOFF_DIR)/rtm_bank.v: $(HANDOFF_DIR)/%.v: build/%/final.odb
	mkdir -p $(@D)
	cp build/$*/final.v $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rtm_$(corner).spef): $(HANDOFF_DIR)/rtm_%.spef: $(TOP_DIR)/final.odb
	mkdir -p $(@D)
	cp $(TOP_DIR)/final.spef $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rtm_bank_$(corner).spef): $(HANDOFF_DIR)/rtm_bank_%.spef: $(BANK_DIR)/final.odb
	mkdir -p $(@D)
	cp $(BANK_DIR)/final.spef $@

# constraints as signed off
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC)): $(HANDOFF_DIR)/%: $(call stamps,$(addprefix sdc/,$(HANDOFF_SDC)))
	mkdir -p $(@D)
	cp sdc/$* $@

# the constraints source their corner figures from sdc/, as in the checkout
HANDOFF_SDC_TCL := rtm_neighbour_clock.tcl rtm_bank_boundary.tcl rtm_corners.tcl
$(addprefix $(HANDOFF_DIR)/sdc/,$(HANDOFF_SDC_TCL)): $(HANDOFF_DIR)/sdc/%: $(call stamps,$(addprefix sdc/,$(HANDOFF_SDC_TCL)))
	mkdir -p $(@D)
	cp sdc/$* $@

# constraints as the timer holds them on the final database, self-contained for chip integration,
# one corner a session, since the top's port delays carry the neighbours' clock at that corner
define handoff_written_sdc
$(HANDOFF_DIR)/$(1)_$(2)_$(3)_written.sdc: build/$(1)/final.odb $(call stamps,sdc/$(1)_$(2).sdc $(if $(filter rtm,$(1)),sdc/rtm_neighbour_clock.tcl,sdc/rtm_bank_boundary.tcl) sdc/rtm_corners.tcl flow/handoff_sdc.tcl) \
  $(if $(filter rtm,$(1)),$(BANK_VIEWS))
	mkdir -p $(HANDOFF_LOGS)
	DESIGN=$(1) OUT=build/$(1) MODE=$(2) CORNER=$(3) HANDOFF=$(HANDOFF_DIR) openroad -exit -no_init \
	  -log $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log flow/handoff_sdc.tcl
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_written_sdc,$(level),$(mode),$(corner))))))

# pin order of each level
$(HANDOFF_REPORTS)/pin_order_%.tsv: build/%/final.odb $(call stamps,flow/pin_order.tcl)
	mkdir -p $(HANDOFF_LOGS)
	OUT=build/$* HANDOFF=$(HANDOFF_DIR) openroad -exit -no_init -log $(HANDOFF_LOGS)/pin_order_$*.log flow/pin_order.tcl

# timing of each level, one session for each mode and corner
define handoff_timing
$(HANDOFF_REPORTS)/timing_$(1)_$(2)_$(3).rpt $(HANDOFF_REPORTS)/ports_$(1)_$(2)_$(3).tsv &: build/$(1)/final.odb \
  $(call stamps,sdc/$(1)_$(2).sdc $(if $(filter rtm,$(1)),sdc/rtm_neighbour_clock.tcl,sdc/rtm_bank_boundary.tcl) sdc/rtm_corners.tcl flow/timing_reports.tcl) $(if $(filter rtm,$(1)),$(BANK_VIEWS))
	mkdir -p $(HANDOFF_LOGS)
	DESIGN=$(1) OUT=build/$(1) MODE=$(2) CORNER=$(3) HANDOFF=$(HANDOFF_DIR) openroad -exit -no_init \
	  -log $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log flow/timing_reports.tcl
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# flat timing across both levels. its verdict is FAIL while the clock and slack misses stand,
# so its exit status is not taken; flat_reports.tcl stops on any file or figure it lacks
$(FLAT_DIR)/%/port_budgets.tsv $(FLAT_DIR)/%/sinks.tsv $(FLAT_DIR)/%/summary.txt: build/rtm_bank/final.odb \
  build/rtm/final.odb $(call stamps,scripts/flat_timing.tcl scripts/flat_timing.sh sdc/rtm_func.sdc sdc/rtm_neighbour_clock.tcl sdc/rtm_corners.tcl sdc/rtm_bank_boundary.tcl)
	-scripts/flat_timing.sh --corner $* --out $(FLAT_DIR)/$*

$(HANDOFF_REPORTS)/partition_budgets_%.tsv $(HANDOFF_REPORTS)/clock_sinks_%.tsv $(HANDOFF_REPORTS)/flat_%.txt: \
  $(FLAT_DIR)/%/port_budgets.tsv $(FLAT_DIR)/%/sinks.tsv $(FLAT_DIR)/%/summary.txt $(call stamps,scripts/flat_reports.tcl)
	tclsh scripts/flat_reports.tcl $(FLAT_DIR)/$* $(HANDOFF_REPORTS) $*
