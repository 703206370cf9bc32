# Packer build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

.PHONY: ci test bench signoff signoff-bank signoff-packer packer-build model help

help:
	@echo "make ci          landing checks (function, early constraints, bank through placement)"
	@echo "make bench       the testbench on the RTL"
	@echo "make model       the Murphi models and the throughput table"
	@echo "make signoff     every level to GDS, then the sign-off runs, the hand-off views and own scripts"
	@echo "make views       hand-off views of both levels in build/views, after the sign-off runs"
	@echo "make pin-order   the pin order document from both final databases"

include flow/stamps.mk
include flow/bank.mk
include flow/packer.mk
include flow/views.mk
include model/model.mk
include scripts/checks.mk
include flow/eco.mk
include flow/pictures.mk

# Landing checks
ci test:
	scripts/ci.sh

# Testbench on the RTL
bench:
	signoff run signoff/packer.toml --only lock,design,bench --out build/signoff/bench

# Full sign-off of both levels
# Two jobs let the bank's sign-off run beside the top's flow, 3 and 12
# threads on the 15 cores. Placement and routing depend on the thread count,
# so these defaults are the release's and a plain make signoff repeats it.
# The ERRORS[4] ECO then takes the signed-off top in metal only, and its
# sign-off run, the views and the checks follow. Every check of the final
# layout or RTL runs on both tops, the changed one being the one handed over.
signoff:
	$(MAKE) -j2 signoff-packer
	$(MAKE) -j2 signoff-packer-errors4 views
	$(MAKE) -j2 -k checks views-errors4 checks-errors4

# Sign-off runs write their figures to runs/signoff.csv
SIGNOFF_CORES ?= 10
SIGNOFF_BANK_CORES ?= 3

signoff-bank: bank-final
	signoff run signoff/bank.toml -j $(SIGNOFF_BANK_CORES) --record --out build/signoff/bank

# The top's stamps hash the bank's views, so the top is made by a make of
# its own once the views exist. Hashed before, they would change after the
# bank is built, and the next make would build the top again.
packer-build: bank-abstract
	$(MAKE) packer-final

# The top's run needs the bank's run on record for the bank's GDS (its levels
# check), so the two sign-off runs never overlap.
signoff-packer: packer-build signoff-bank
	signoff run signoff/packer.toml -j $(SIGNOFF_CORES) --record --out build/signoff/packer

# Hold the placed bank and both levels' settings to the floorplan and scan targets
bank-check:
	CHECK_ODB=$(BANK_RESULTS)/3_place.odb CHECK_SYNTH=$(BANK_RESULTS)/1_synth.odb \
	  CHECK_BANK_CONFIG=flow/bank/config.mk CHECK_CONFIG=flow/packer/config.mk \
	  openroad -no_splash -no_init -exit scripts/check_bank.tcl
