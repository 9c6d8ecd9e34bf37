include flow/stamps.mk

SIM_DIR := build/sims
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_SOURCES := $(addprefix $(CELL_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(CELL_MODELS)/empty.v
# the routed netlists, written with the final databases
SIM_BANK_NETLIST := build/rtm_bank/final.v
SIM_TOP_NETLIST := build/rtm/final.v

.PHONY: reset-xsim reset-xsim-netlist scan-sim-bank scan-sim-top sim-checks-fail

reset-xsim:
	scripts/reset_xsim.sh rtl

reset-xsim-netlist: build/rtm/synth.v build/rtm_bank/synth.v
	scripts/reset_xsim.sh netlist $^

scan-sim-bank: build/rtm_bank/final.odb
	scripts/scan_shift.sh rtm_bank $(SIM_BANK_NETLIST)

scan-sim-top: build/rtm/final.odb build/rtm_bank/final.odb
	scripts/scan_shift.sh rtm $(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST)

sim-checks-fail:
	scripts/reset_xsim_fails.sh
	scripts/scan_shift_fails.sh

# Only RVT models ship with the kit. Each cell is copied for the L and SL flavours, each UDP is
# kept once, and the clock gates are left to the project's own models. The gates that only form
# timing-check conditions are dropped, which halves the run time of a shift. Flops and latches
# get a 10 ps output delay, so that a clock that reaches its flop a few delta cycles late through
# a gate or buffer still captures the old value of the flop before it.
$(SIM_DIR)/cells/asap7_cells.v: $(CELL_SOURCES) $(call stamps,flow/sim.mk)
	mkdir -p $(@D)
	cat $(CELL_SOURCES) | awk -v own_models='ICGx2_ASAP7_75t_L ICGx5_ASAP7_75t_L' ' \
	  BEGIN { print "`timescale 1ns/10ps"; split("R L SL", flavours, " "); split(own_models, owned, " "); \
	    for (k in owned) own[owned[k]] = 1 } \
	  /^(module|primitive)[ \t]/ { kind = $$1; name = $$2; sub(/\(.*/, "", name); block = "" } \
	  /Additional timing wires/ { timing = 1 } \
	  /^[ \t]*specify/ { timing = 0 } \
	  kind != "" && !timing { block = block $$0 "\n" } \
	  /^endprimitive/ { if (!(name in seen)) printf "%s", block; seen[name] = 1; kind = "" } \
	  /^endmodule/ { \
	    for (i = 1; i <= 3; i++) { \
	      copy = block; cell = name; \
	      if (block ~ /altos_(dff|latch) \(/) gsub(/\n[ \t]*buf \(Q/, "\n\tbuf #0.01 (Q", copy); \
	      gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavours[i], copy); \
	      sub(/_ASAP7_75t_R$$/, "_ASAP7_75t_" flavours[i], cell); \
	      if (!(cell in own)) printf "%s", copy \
	    } \
	    kind = "" \
	  }' > $@.tmp
	mv $@.tmp $@
