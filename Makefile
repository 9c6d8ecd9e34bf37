SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test lint bench bank-test model proof signoff signoff-bank signoff-top checks

all: bank-gds bank-abstract top-gds

include flow/stamps.mk
include flow/flow.mk
-include flow/sim.mk
-include flow/flat.mk
include flow/handoff.mk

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

proof:
	tests/proof/run.sh

test:
	scripts/ci.sh

# full sign-off of both levels from a clean checkout, then the project's own checks; each run
# records its figures in runs/signoff.csv, and the bank's run must be in build/signoff/rtm_bank,
# where the top's levels check reads it
signoff: signoff-bank signoff-top checks

signoff-bank: bank-gds bank-abstract $(call stamps,signoff/rtm_bank.toml signoff/rtm_bank.limits.toml)
	mkdir -p build/signoff
	-signoff run signoff/rtm_bank.toml --out build/signoff/rtm_bank -j 8 --record > build/signoff/rtm_bank.log 2>&1
	tail -n 1 build/signoff/rtm_bank.log

signoff-top: signoff-bank top-gds $(call stamps,signoff/rtm.toml signoff/rtm.limits.toml signoff/rtm.coverage.toml signoff/rtm.power.toml)
	-signoff run signoff/rtm.toml --out build/signoff/rtm -j 8 --record > build/signoff/rtm.log 2>&1
	tail -n 1 build/signoff/rtm.log

checks: bank-check-final top-check-final flat scan-sim-bank scan-sim-top reset-xsim
