# Scan, reset and threshold checks

CHECK_BANK_RESULTS ?= build/bank/results/asap7/bank/base
CHECK_PACKER_RESULTS ?= build/packer/results/asap7/packer/base
SCAN_BANK_DB ?= $(CHECK_BANK_RESULTS)/3_place.odb
SCAN_PACKER_DB ?= $(CHECK_PACKER_RESULTS)/3_place.odb
FOUR_STATE_BANK_NETLIST ?= $(CHECK_BANK_RESULTS)/1_2_yosys.v
SLVT_DATABASES ?= $(CHECK_BANK_RESULTS)/3_place.odb $(CHECK_PACKER_RESULTS)/3_place.odb

.PHONY: checks scan-shift-bank scan-shift-packer four-state slvt-share

checks: scan-shift-bank scan-shift-packer four-state slvt-share

# Shift every chain of a placed or routed level
scan-shift-bank:
	scripts/scan_shift.sh bank $(SCAN_BANK_DB)

scan-shift-packer:
	scripts/scan_shift.sh packer $(SCAN_PACKER_DB)

# Run all three configurations before giving the verdict
four-state:
	status=0; \
	scripts/four_state.sh packer || status=1; \
	scripts/four_state.sh bank || status=1; \
	scripts/four_state.sh bank $(FOUR_STATE_BANK_NETLIST) || status=1; \
	exit $$status

slvt-share:
	SLVT_DATABASES="$(SLVT_DATABASES)" openroad -no_splash -no_init -threads 1 -exit scripts/slvt_share.tcl
