BANK_DIR := build/rtm_bank
TOP_DIR := build/rtm
KIT := flow/asap7.tcl flow/open.tcl
WRAPPERS := rtl/rtm_pkg.sv rtl/rtm_sram_tag.sv rtl/rtm_sram_data.sv rtl/rtm_sram_spill.sv \
  rtl/rtm_clock_gate.sv rtl/rtm_sync.sv rtl/rtm_reset_sync.sv
BANK_RTL := $(WRAPPERS) $(sort $(wildcard rtl/rtm_bank*.sv))
TOP_RTL := $(WRAPPERS) $(filter-out $(WRAPPERS) rtl/rtm_bank%,$(sort $(wildcard rtl/rtm*.sv)))
BANK_VIEWS := $(BANK_DIR)/views/rtm_bank.lef $(foreach corner,SS TT FF,$(BANK_DIR)/views/rtm_bank_$(corner).lib)

.PHONY: bank-synth bank-floorplan bank-scan bank-pdn bank-place bank-abstract bank-check check-floorplan-test
.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-check

bank-synth: $(BANK_DIR)/synth.v
bank-floorplan: $(BANK_DIR)/floorplan.odb
bank-scan: $(BANK_DIR)/scan.odb
bank-pdn: $(BANK_DIR)/pdn.odb
bank-place: $(BANK_DIR)/placed.odb
bank-abstract: $(BANK_VIEWS)

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-scan: $(TOP_DIR)/scan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/placed.odb

# bank
$(BANK_DIR)/synth.v: $(BANK_RTL) flow/synth.tcl flow/asap7.tcl flow/rtm_bank.tcl
	mkdir -p $(@D)
	DESIGN=rtm_bank OUT=$(@D) RTL="$(BANK_RTL)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(BANK_DIR)/floorplan.odb: $(BANK_DIR)/synth.v flow/floorplan_bank.tcl $(KIT) flow/rtm_bank.tcl
	DESIGN=rtm_bank OUT=$(@D) openroad -exit -no_init -log $(@D)/floorplan.log flow/floorplan_bank.tcl

$(BANK_DIR)/scan.odb: $(BANK_DIR)/floorplan.odb flow/scan_swap.tcl
	DESIGN=rtm_bank OUT=$(@D) openroad -exit -no_init -log $(@D)/scan.log flow/scan_swap.tcl

$(BANK_DIR)/pdn.odb: $(BANK_DIR)/scan.odb flow/pdn_bank.tcl
	DESIGN=rtm_bank OUT=$(@D) openroad -exit -no_init -log $(@D)/pdn.log flow/pdn_bank.tcl

$(BANK_DIR)/placed.odb: $(BANK_DIR)/pdn.odb flow/place.tcl sdc/rtm_bank_func.sdc
	DESIGN=rtm_bank OUT=$(@D) openroad -exit -no_init -log $(@D)/place.log flow/place.tcl

# the slow session also writes the lef
$(BANK_DIR)/views/rtm_bank_SS.lib $(BANK_DIR)/views/rtm_bank.lef &: $(BANK_DIR)/placed.odb flow/abstract.tcl
	DESIGN=rtm_bank OUT=$(BANK_DIR) CORNER=SS openroad -exit -no_init -log $(BANK_DIR)/abstract_SS.log flow/abstract.tcl

$(BANK_DIR)/views/rtm_bank_TT.lib $(BANK_DIR)/views/rtm_bank_FF.lib: $(BANK_DIR)/views/rtm_bank_%.lib: $(BANK_DIR)/placed.odb flow/abstract.tcl
	DESIGN=rtm_bank OUT=$(BANK_DIR) CORNER=$* openroad -exit -no_init -log $(BANK_DIR)/abstract_$*.log flow/abstract.tcl

bank-check: $(BANK_DIR)/placed.odb
	DESIGN=rtm_bank SETTINGS=flow/rtm_bank.tcl ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

# top, with the bank as its abstract
$(TOP_DIR)/synth.v: $(TOP_RTL) $(BANK_VIEWS) flow/synth.tcl flow/asap7.tcl flow/rtm.tcl
	mkdir -p $(@D)
	DESIGN=rtm OUT=$(@D) RTL="$(TOP_RTL)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v flow/floorplan_top.tcl $(KIT) flow/rtm.tcl
	DESIGN=rtm OUT=$(@D) openroad -exit -no_init -log $(@D)/floorplan.log flow/floorplan_top.tcl

$(TOP_DIR)/scan.odb: $(TOP_DIR)/floorplan.odb flow/scan_swap.tcl
	DESIGN=rtm OUT=$(@D) openroad -exit -no_init -log $(@D)/scan.log flow/scan_swap.tcl

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/scan.odb flow/pdn_top.tcl
	DESIGN=rtm OUT=$(@D) openroad -exit -no_init -log $(@D)/pdn.log flow/pdn_top.tcl

$(TOP_DIR)/placed.odb: $(TOP_DIR)/pdn.odb flow/place.tcl sdc/rtm_func.sdc
	DESIGN=rtm OUT=$(@D) openroad -exit -no_init -log $(@D)/place.log flow/place.tcl

top-check: $(TOP_DIR)/placed.odb
	DESIGN=rtm SETTINGS=flow/rtm.tcl ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

# the floorplan check must fail on a settings file with the data srams mirrored
check-floorplan-test: $(BANK_DIR)/placed.odb
	! DESIGN=rtm_bank SETTINGS=tests/cases/rtm_bank_mirrored_data.tcl ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

# layout pictures for the run records
$(BANK_DIR)/placed.png $(TOP_DIR)/placed.png: %/placed.png: %/placed.odb flow/picture.tcl flow/picture.py
	ODB=$< BOXES=$*/boxes.txt openroad -exit -no_init flow/picture.tcl
	python3 flow/picture.py $*/boxes.txt $@ 3
