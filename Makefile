SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test lint bench bank-test model signoff signoff-bank signoff-top early clean-signoff

all: bank-place top-place

-include flow/flow.mk

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module rtm \
	  rtl/rtm_pkg.sv $(filter-out rtl/rtm_pkg.sv,$(wildcard rtl/*.sv)) \
	  rtl/macros/*.sv tb/rtm_tb_pkg.sv tb/cells/ICGx2_ASAP7_75t_L.v

bench:
	tests/bench/run.sh

bank-test:
	tests/bank/run.sh

model:
	model/run.sh

test:
	scripts/ci.sh
