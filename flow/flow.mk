include flow/stamps.mk

BANK_DIR := build/rtm_bank
TOP_DIR := build/rtm
KIT := flow/asap7.tcl flow/open.tcl
WRAPPERS := rtl/rtm_pkg.sv rtl/rtm_sram_tag.sv rtl/rtm_sram_data.sv rtl/rtm_sram_spill.sv \
  rtl/rtm_clock_gate.sv rtl/rtm_sync.sv rtl/rtm_reset_sync.sv
BANK_RTL := $(WRAPPERS) $(sort $(wildcard rtl/rtm_bank*.sv))
TOP_RTL := $(WRAPPERS) $(filter-out $(WRAPPERS) rtl/rtm_bank%,$(sort $(wildcard rtl/rtm*.sv)))
BANK_VIEWS := $(BANK_DIR)/views/rtm_bank.lef $(foreach corner,SS TT FF,$(BANK_DIR)/views/rtm_bank_$(corner).lib)
EARLY_VIEWS := $(BANK_DIR)/early/rtm_bank.lef $(foreach corner,SS TT FF,$(BANK_DIR)/early/rtm_bank_$(corner).lib)
BANK_CHECK := $(call stamps,scripts/check_floorplan.tcl flow/scan_rules.tcl flow/rtm_bank.tcl signoff/rtm_bank.limits.toml)
TOP_CHECK := $(call stamps,scripts/check_floorplan.tcl flow/scan_rules.tcl flow/rtm.tcl signoff/rtm.limits.toml)

.PHONY: bank-synth bank-floorplan bank-scan bank-pdn bank-place bank-cts bank-grt bank-route bank-clocked bank-eco bank-final bank-gds
.PHONY: bank-abstract bank-check bank-check-final top-check-final power-sources check-floorplan-test
.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-cts top-grt top-route top-clocked top-eco top-final top-gds top-check

bank-synth: $(BANK_DIR)/synth.v
bank-floorplan: $(BANK_DIR)/floorplan.odb
bank-scan: $(BANK_DIR)/scan.odb
bank-pdn: $(BANK_DIR)/pdn.odb
bank-place: $(BANK_DIR)/placed.odb
bank-cts: $(BANK_DIR)/cts.odb
bank-grt: $(BANK_DIR)/grt.odb
bank-route: $(BANK_DIR)/routed.odb
bank-clocked: $(BANK_DIR)/clocked.odb
bank-eco: $(BANK_DIR)/eco.odb
bank-final: $(BANK_DIR)/final.odb
bank-gds: $(BANK_DIR)/final.gds
bank-abstract: $(BANK_VIEWS)

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-scan: $(TOP_DIR)/scan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/placed.odb
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/routed.odb
top-clocked: $(TOP_DIR)/clocked.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds

# bank
$(BANK_DIR)/synth.v: $(call stamps,$(BANK_RTL) flow/synth.tcl flow/asap7.tcl flow/rtm_bank.tcl)
	mkdir -p $(@D)
	DESIGN=rtm_bank OUT=$(@D) RTL="$(BANK_RTL)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(BANK_DIR)/floorplan.odb: $(BANK_DIR)/synth.v $(call stamps,flow/floorplan_bank.tcl $(KIT) flow/rtm_bank.tcl)
	DESIGN=rtm_bank OUT=$(@D) openroad -exit -no_init -log $(@D)/floorplan.log flow/floorplan_bank.tcl

$(BANK_DIR)/scan.odb: $(BANK_DIR)/floorplan.odb $(call stamps,flow/scan_swap.tcl)
	DESIGN=rtm_bank OUT=$(@D) openroad -exit -no_init -log $(@D)/scan.log flow/scan_swap.tcl

$(BANK_DIR)/pdn.odb: $(BANK_DIR)/scan.odb $(call stamps,flow/pdn_bank.tcl)
	DESIGN=rtm_bank OUT=$(@D) openroad -exit -no_init -log $(@D)/pdn.log flow/pdn_bank.tcl

$(BANK_DIR)/placed.odb: $(BANK_DIR)/pdn.odb $(call stamps,flow/place.tcl flow/scan_stitch.tcl flow/scan_rules.tcl flow/rtm_bank.tcl sdc/rtm_bank_func.sdc sdc/rtm_bank_boundary.tcl sdc/rtm_corners.tcl)
	DESIGN=rtm_bank OUT=$(@D) openroad -exit -no_init -log $(@D)/place.log flow/place.tcl

# clock tree, routing and the final database, the same scripts at both levels
STAGE_SETTINGS = flow/asap7.tcl flow/open.tcl flow/$(if $(filter $(BANK_DIR)/%,$@),rtm_bank,rtm).tcl
$(BANK_DIR)/cts.odb $(TOP_DIR)/cts.odb: %/cts.odb: %/placed.odb $(call stamps,flow/cts.tcl flow/bank_facing.tcl flow/clock_balance.tcl flow/clock_arrivals.tcl flow/clock_gates.tcl flow/clock_leaves.tcl flow/clock_clear.tcl flow/bank_budgets.tcl)
$(TOP_DIR)/cts.odb: $(call stamps,flow/clock_top.tcl) $(BANK_VIEWS)
$(BANK_DIR)/grt.odb $(TOP_DIR)/grt.odb: %/grt.odb: %/cts.odb $(call stamps,flow/grt.tcl flow/bank_budgets.tcl)
$(BANK_DIR)/routed.odb $(TOP_DIR)/routed.odb: %/routed.odb: %/grt.odb $(call stamps,flow/drt.tcl)
# the ECO stage starts from the clock balanced on extracted arrivals, which swaps threshold
# voltages only, and swaps threshold voltages itself (flow/eco.tcl), which needs no routing; the
# top's against the routed bank's views. the top then takes delay buffers at bank outputs short
# of their minimum-delay budget and buffers at capacitance misses, with their nets routed again
# (flow/eco_route.tcl)
$(BANK_DIR)/eco.odb $(TOP_DIR)/eco.odb: %/eco.odb: %/clocked.odb $(call stamps,flow/eco.tcl)

$(BANK_DIR)/clocked.odb: $(BANK_DIR)/routed.odb $(call stamps,flow/clock_routed.tcl flow/clock_arrivals.tcl flow/rtm_bank.tcl $(KIT))
	DESIGN=rtm_bank OUT=$(@D) REPAIR_CORNERS="SS FF" openroad -exit -no_init -log $(@D)/clocked.log flow/clock_routed.tcl

$(TOP_DIR)/clocked.odb: $(TOP_DIR)/routed.odb $(BANK_VIEWS) $(call stamps,flow/clock_routed.tcl flow/clock_arrivals.tcl flow/rtm.tcl $(KIT))
	DESIGN=rtm OUT=$(@D) REPAIR_CORNERS="SS FF" openroad -exit -no_init -log $(@D)/clocked.log flow/clock_routed.tcl
$(BANK_DIR)/final.odb $(TOP_DIR)/final.odb: %/final.odb: %/eco.odb $(call stamps,flow/final.tcl)

$(BANK_DIR)/cts.odb $(BANK_DIR)/grt.odb $(BANK_DIR)/routed.odb $(BANK_DIR)/eco.odb $(BANK_DIR)/final.odb: $(call stamps,flow/rtm_bank.tcl $(KIT))
	DESIGN=rtm_bank OUT=$(@D) $(STAGE_CORNERS_$(basename $(@F))) openroad -exit -no_init -log $(@D)/$(basename $(@F)).log flow/$(STAGE_$(basename $(@F))).tcl

$(TOP_DIR)/cts.odb $(TOP_DIR)/grt.odb $(TOP_DIR)/routed.odb $(TOP_DIR)/final.odb: $(call stamps,flow/rtm.tcl $(KIT))
	DESIGN=rtm OUT=$(@D) $(STAGE_CORNERS_$(basename $(@F))) openroad -exit -no_init -log $(@D)/$(basename $(@F)).log flow/$(STAGE_$(basename $(@F))).tcl

# the routed bank's mean clock arrival at its flops, one corner a session, for the top's ECO
BANK_INSERTION := $(foreach corner,SS TT FF,$(BANK_DIR)/views/insertion_$(corner).txt)
$(BANK_INSERTION): $(BANK_DIR)/views/insertion_%.txt: $(BANK_DIR)/final.odb \
  $(call stamps,flow/bank_insertion.tcl sdc/rtm_bank_func.sdc sdc/rtm_bank_boundary.tcl sdc/rtm_corners.tcl flow/rtm_bank.tcl $(KIT))
	mkdir -p $(@D)
	DESIGN=rtm_bank OUT=$(BANK_DIR) CORNER=$* INSERTION=$@ openroad -exit -no_init -log $(BANK_DIR)/insertion_$*.log flow/bank_insertion.tcl

# the top's ECO: the swaps on the routed database, kept as eco_swaps.odb, then the routing ECO,
# which judges the bank outputs' budgets at all three corners: new cells with their global routes
# (eco_placed.odb), and the detailed route of their nets
ECO_ROUTE = DESIGN=rtm OUT=$(@D) ECO_INPUT=eco_swaps.odb BANK_INSERTION=$(BANK_DIR)/views REPAIR_CORNERS="SS TT FF"
$(TOP_DIR)/eco.odb: $(BANK_INSERTION) \
  $(call stamps,flow/eco_route.tcl flow/eco_drt.tcl flow/eco_budget.tcl sdc/rtm_bank_boundary.tcl sdc/rtm_corners.tcl flow/rtm.tcl $(KIT))
	DESIGN=rtm OUT=$(@D) $(STAGE_CORNERS_eco) openroad -exit -no_init -log $(@D)/eco.log flow/eco.tcl
	mv $(@D)/eco.odb $(@D)/eco_swaps.odb
	$(ECO_ROUTE) openroad -exit -no_init -log $(@D)/eco_route.log flow/eco_route.tcl
	$(ECO_ROUTE) openroad -exit -no_init -log $(@D)/eco_drt.log flow/eco_drt.tcl

STAGE_cts := cts
STAGE_grt := grt
STAGE_routed := drt
STAGE_eco := eco
STAGE_final := final

# timing repair after the tree sees the slow and the fast corner at once
STAGE_CORNERS_cts := REPAIR_CORNERS="SS FF"
STAGE_CORNERS_grt := REPAIR_CORNERS="SS FF"
STAGE_CORNERS_eco := REPAIR_CORNERS="SS FF"

# gds: the def with every cell's layout, the bank's own for the top
$(BANK_DIR)/final.gds: $(BANK_DIR)/final.odb $(call stamps,flow/gds.py flow/gds.tcl)
	DESIGN=rtm_bank OUT=$(BANK_DIR) openroad -exit -no_init -log $(BANK_DIR)/gds.log flow/gds.tcl

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(BANK_DIR)/final.gds $(call stamps,flow/gds.py flow/gds.tcl)
	DESIGN=rtm OUT=$(TOP_DIR) openroad -exit -no_init -log $(TOP_DIR)/gds.log flow/gds.tcl

# early views from the placed bank, for the top through placement
$(BANK_DIR)/early/rtm_bank_SS.lib $(BANK_DIR)/early/rtm_bank.lef &: $(BANK_DIR)/placed.odb $(call stamps,flow/abstract.tcl)
	DESIGN=rtm_bank OUT=$(BANK_DIR) VIEWS=$(BANK_DIR)/early CORNER=SS openroad -exit -no_init -log $(BANK_DIR)/early_SS.log flow/abstract.tcl

$(BANK_DIR)/early/rtm_bank_TT.lib $(BANK_DIR)/early/rtm_bank_FF.lib: $(BANK_DIR)/early/rtm_bank_%.lib: $(BANK_DIR)/placed.odb $(call stamps,flow/abstract.tcl)
	DESIGN=rtm_bank OUT=$(BANK_DIR) VIEWS=$(BANK_DIR)/early CORNER=$* openroad -exit -no_init -log $(BANK_DIR)/early_$*.log flow/abstract.tcl

# the slow session also writes the lef
$(BANK_DIR)/views/rtm_bank_SS.lib $(BANK_DIR)/views/rtm_bank.lef &: $(BANK_DIR)/final.odb $(call stamps,flow/abstract.tcl)
	DESIGN=rtm_bank OUT=$(BANK_DIR) CORNER=SS openroad -exit -no_init -log $(BANK_DIR)/abstract_SS.log flow/abstract.tcl

$(BANK_DIR)/views/rtm_bank_TT.lib $(BANK_DIR)/views/rtm_bank_FF.lib: $(BANK_DIR)/views/rtm_bank_%.lib: $(BANK_DIR)/final.odb $(call stamps,flow/abstract.tcl)
	DESIGN=rtm_bank OUT=$(BANK_DIR) CORNER=$* openroad -exit -no_init -log $(BANK_DIR)/abstract_$*.log flow/abstract.tcl

bank-check: $(BANK_DIR)/placed.odb $(BANK_CHECK)
	DESIGN=rtm_bank SETTINGS=flow/rtm_bank.tcl ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

# top, with the bank as its abstract
$(TOP_DIR)/synth.v: $(call stamps,$(TOP_RTL) flow/synth.tcl flow/asap7.tcl flow/rtm.tcl) $(EARLY_VIEWS)
	mkdir -p $(@D)
	BANK_VIEWS=$(BANK_DIR)/early DESIGN=rtm OUT=$(@D) RTL="$(TOP_RTL)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(call stamps,flow/floorplan_top.tcl flow/north_tracks.tcl $(KIT) flow/rtm.tcl)
	BANK_VIEWS=$(BANK_DIR)/early DESIGN=rtm OUT=$(@D) openroad -exit -no_init -log $(@D)/floorplan.log flow/floorplan_top.tcl

$(TOP_DIR)/scan.odb: $(TOP_DIR)/floorplan.odb $(call stamps,flow/scan_swap.tcl)
	BANK_VIEWS=$(BANK_DIR)/early DESIGN=rtm OUT=$(@D) openroad -exit -no_init -log $(@D)/scan.log flow/scan_swap.tcl

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/scan.odb $(call stamps,flow/pdn_top.tcl)
	BANK_VIEWS=$(BANK_DIR)/early DESIGN=rtm OUT=$(@D) openroad -exit -no_init -log $(@D)/pdn.log flow/pdn_top.tcl

$(TOP_DIR)/placed.odb: $(TOP_DIR)/pdn.odb $(call stamps,flow/place.tcl flow/scan_stitch.tcl flow/scan_rules.tcl flow/rtm.tcl sdc/rtm_func.sdc sdc/rtm_neighbour_clock.tcl sdc/rtm_corners.tcl)
	BANK_VIEWS=$(BANK_DIR)/early DESIGN=rtm OUT=$(@D) openroad -exit -no_init -log $(@D)/place.log flow/place.tcl

top-check: $(TOP_DIR)/placed.odb $(TOP_CHECK)
	BANK_VIEWS=$(BANK_DIR)/early DESIGN=rtm SETTINGS=flow/rtm.tcl ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

# the same targets on the final databases
bank-check-final: $(BANK_DIR)/final.odb $(BANK_CHECK)
	DESIGN=rtm_bank SETTINGS=flow/rtm_bank.tcl ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

top-check-final: $(TOP_DIR)/final.odb $(TOP_CHECK)
	DESIGN=rtm SETTINGS=flow/rtm.tcl ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

# feed points of the top's IR analysis, committed with this generator
power-sources: $(TOP_DIR)/pdn.odb $(call stamps,flow/power_sources.tcl)
	BANK_VIEWS=$(BANK_DIR)/early DESIGN=rtm OUT=$(TOP_DIR) openroad -exit -no_init flow/power_sources.tcl

# routed layout pictures for the run records
$(BANK_DIR)/final.png $(TOP_DIR)/final.png: %/final.png: %/final.gds $(call stamps,flow/layout_png.py)
	klayout -zz -r flow/layout_png.py -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$@ -rd width=900

# the floorplan check must fail on a settings file with the data srams mirrored
check-floorplan-test: $(BANK_DIR)/placed.odb $(call stamps,tests/cases/rtm_bank_mirrored_data.tcl) $(BANK_CHECK)
	! DESIGN=rtm_bank SETTINGS=tests/cases/rtm_bank_mirrored_data.tcl ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

# layout pictures for the run records
$(BANK_DIR)/placed.png $(TOP_DIR)/placed.png: %/placed.png: %/placed.odb $(call stamps,flow/picture.tcl flow/picture.py)
	ODB=$< BOXES=$*/boxes.txt openroad -exit -no_init flow/picture.tcl
	python3 flow/picture.py $*/boxes.txt $@ 3

# floorplan picture of the top: bank copies with their srams, the spine and the clock trunk
$(TOP_DIR)/floorplan.png: $(TOP_DIR)/final.odb $(BANK_DIR)/final.odb $(call stamps,flow/floorplan_png.tcl flow/floorplan_png.py)
	ODB=$< BANK_ODB=$(BANK_DIR)/final.odb BOXES=$(@D)/floorplan.txt openroad -exit -no_init flow/floorplan_png.tcl
	klayout -zz -r flow/floorplan_png.py -rd boxes=$(@D)/floorplan.txt -rd out=$@ -rd width=900

# checksums of every stage's database and netlist of both levels, to compare two builds of one
# commit at the same thread counts (the top's swapped database ahead of its routing ECO too); the
# spef's date line is left out. a missing stage fails
STAGE_FILES := synth.v floorplan.odb scan.odb pdn.odb placed.odb placed.v cts.odb cts.v grt.odb routed.odb \
  clocked.odb eco.odb final.odb final.v final.gds
.PHONY: stage-sums
stage-sums:
	set -o pipefail; cd build && for level in rtm_bank rtm; do \
	  md5sum $(addprefix $$level/,$(STAGE_FILES)) $$([ $$level = rtm ] && echo rtm/eco_swaps.odb) && \
	  grep -v '^\*DATE' $$level/final.spef | md5sum | sed "s|-\$$|$$level/final.spef|" || exit 1; \
	done > stage_sums.txt
	cat build/stage_sums.txt
