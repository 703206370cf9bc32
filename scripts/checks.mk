# Scan, reset and threshold checks

CHECK_BANK_RESULTS ?= build/bank/results/asap7/bank/eco
CHECK_PACKER_RESULTS ?= build/packer/results/asap7/packer/eco
SCAN_BANK_DB ?= $(CHECK_BANK_RESULTS)/6_final.odb
SCAN_PACKER_DB ?= $(CHECK_PACKER_RESULTS)/6_final.odb
FOUR_STATE_BANK_NETLIST ?= build/bank/results/asap7/bank/base/1_2_yosys.v
SLVT_DATABASES ?= $(CHECK_BANK_RESULTS)/6_final.odb $(CHECK_PACKER_RESULTS)/6_final.odb
# The folder of the scan and four-state simulations' work, one for each top
CHECK_SCRATCH ?= build/scratch/checks
# The folder that holds the RTL of the four-state runs (rtl/ and sim/)
FOUR_STATE_SOURCES ?= .

.PHONY: checks scan-shift-bank scan-shift-packer four-state slvt-share flat-timing clock-insertion hold-buffers bridge-bench \
  budget-check view-flat clock-stages power-groups spare-report clock-slew

checks: bridge-bench scan-shift-bank scan-shift-packer four-state slvt-share flat-timing clock-insertion clock-slew budget-check \
  view-flat spare-report

# Shift every chain of a placed or routed level
scan-shift-bank:
	scripts/scan_shift.sh bank $(SCAN_BANK_DB)

scan-shift-packer:
	SCAN_SHIFT_WORK=$(CHECK_SCRATCH)/scan_packer scripts/scan_shift.sh packer $(SCAN_PACKER_DB)

# Count the spare cells of both final layouts and their reach
spare-report:
	status=0; \
	for odb in $(SLVT_DATABASES); do \
	  SPARE_ODB=$$odb openroad -no_splash -no_init -exit scripts/spare_report.tcl || status=1; \
	done; \
	exit $$status

# Run all three configurations before giving the verdict
four_state = FOUR_STATE_SOURCES=$(FOUR_STATE_SOURCES) FOUR_STATE_WORK=$(CHECK_SCRATCH)/four_state_$(1) \
  scripts/four_state.sh

four-state:
	status=0; \
	$(call four_state,packer_rtl) packer || status=1; \
	$(call four_state,bank_rtl) bank || status=1; \
	$(call four_state,bank_netlist) bank $(FOUR_STATE_BANK_NETLIST) || status=1; \
	exit $$status

slvt-share:
	SLVT_DATABASES="$(SLVT_DATABASES)" openroad -no_splash -no_init -threads 1 -exit scripts/slvt_share.tcl

# Flat timing and clock figures across both levels
# Both read the final netlists and parasitics that the sign-off runs of the
# two levels wrote, so they run after make signoff-bank and signoff-packer.
FLAT_BANK ?= build/signoff/bank
FLAT_PACKER ?= build/signoff/packer
# The folder of the flat checks' logs and work, one for each top that they read
FLAT_LOGS ?= build/flat
FLAT_TIMING_RUNS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)-$(corner)))
FLAT_CLOCK_RUNS = func-SS func-TT func-FF
flat_setting = FLAT_MODE=$(word 1,$(subst -, ,$(1))) FLAT_CORNER=$(word 2,$(subst -, ,$(1))) \
  FLAT_WORK=$(FLAT_LOGS)/$(1) FLAT_PACKER_NETLIST=$(FLAT_PACKER)/layout/final.v \
  FLAT_BANK_NETLIST=$(FLAT_BANK)/layout/final.v \
  FLAT_PACKER_SPEF=$(FLAT_PACKER)/parasitics/$(word 2,$(subst -, ,$(1))).spef \
  FLAT_BANK_SPEF=$(FLAT_BANK)/parasitics/$(word 2,$(subst -, ,$(1))).spef

flat-timing: $(addprefix flat-timing-,$(FLAT_TIMING_RUNS))

clock-insertion: $(addprefix clock-insertion-,$(FLAT_CLOCK_RUNS))

flat-timing-%:
	mkdir -p $(FLAT_LOGS)
	$(call flat_setting,$*) sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_LOGS)/timing-$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|passed, ' $(FLAT_LOGS)/timing-$*.log; exit $$status

clock-insertion-%:
	mkdir -p $(FLAT_LOGS)
	$(call flat_setting,$*) sta -no_splash -exit scripts/clock_insertion.tcl > $(FLAT_LOGS)/clock-$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|clock: )|passed, ' $(FLAT_LOGS)/clock-$*.log; exit $$status

# Read the slew at every pin of the top's clock networks, against the
# -clock_path limit of its constraints, with the bank's view of each corner
CLOCK_SLEW_RUNS = $(FLAT_TIMING_RUNS)
bank_view_lib = build/bank/views/bank_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typ)).lib

clock-slew: $(addprefix clock-slew-,$(CLOCK_SLEW_RUNS))

clock-slew-%:
	mkdir -p $(FLAT_LOGS)
	$(call flat_setting,$*) SLEW_MODE=$(word 1,$(subst -, ,$*)) SLEW_CORNER=$(word 2,$(subst -, ,$*)) \
	  SLEW_WORK=$(FLAT_LOGS)/slew-$* SLEW_BANK_LIB=$(call bank_view_lib,$(word 2,$(subst -, ,$*))) \
	  sta -no_splash -threads 1 -exit scripts/clock_slew.tcl > $(FLAT_LOGS)/slew-$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|passed, ' $(FLAT_LOGS)/slew-$*.log; exit $$status

# Hold every bank placement to both halves of the bank's port budgets, at the
# slow and fast corners. Like the checks above, it reads the sign-off runs'
# netlists and parasitics.
BUDGET_RUNS = func-SS shift-SS func-FF shift-FF

budget-check: $(addprefix budget-check-,$(BUDGET_RUNS))

budget-check-%:
	mkdir -p $(FLAT_LOGS)
	$(call flat_setting,$*) sta -no_splash -threads 2 -exit scripts/budget_check.tcl > $(FLAT_LOGS)/budget-$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|budget: )|^  |passed, ' $(FLAT_LOGS)/budget-$*.log; exit $$status

# Split the clock insertion by stage, placing the top's sinks from the sign-off DEF
clock-stages: $(addprefix clock-stages-,$(FLAT_CLOCK_RUNS))

clock-stages-%:
	mkdir -p $(FLAT_LOGS)
	$(call flat_setting,$*) FLAT_PACKER_DEF=$(FLAT_PACKER)/layout/final.def \
	  FLAT_BANK_DEF=$(FLAT_BANK)/layout/final.def \
	  sta -no_splash -threads 2 -exit scripts/clock_stages.tcl > $(FLAT_LOGS)/stages-$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|table: )|passed, ' $(FLAT_LOGS)/stages-$*.log; exit $$status

# Split the top's own power by group, from its sign-off run
POWER_SIGNOFF ?= build/signoff/packer

power-groups:
	POWER_ODB=$(POWER_SIGNOFF)/layout/final.odb POWER_TABLE=$(POWER_SIGNOFF)/power/instances.tsv \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_groups.tcl

# Count the top's hold buffers by path class, after the tree or after routing
# With HOLD_SPEF, also time each class at FF and split the input ports' need by cause
HOLD_ODB ?= $(CHECK_PACKER_RESULTS)/6_final.odb

hold-buffers:
	HOLD_ODB=$(HOLD_ODB) openroad -no_splash -no_init -threads 1 -exit scripts/hold_buffers.tcl

# Load the bridge's hold registers once per acknowledge, which the top's
# testbench cannot see from the ports; pass only on a complete report
bridge-bench:
	mkdir -p build/bridge
	verilator --binary --timing -Wno-fatal --Mdir build/bridge --top-module ring_bridge_tb \
	  tests/ring_bridge_tb.sv rtl/lib/ring_bridge.sv rtl/lib/sync_2ff.sv > build/bridge/build.log 2>&1
	build/bridge/Vring_bridge_tb | tee build/bridge/run.log
	grep -q '^ring bridge: [1-9][0-9]* passed, 0 failed' build/bridge/run.log

# Compare the top's view of each bank pin group with the flat design, setup
# at SS and hold at FF; the table stage needs all four sessions and fails
# where a view reads more than 15 ps of setup or 5 ps of hold above flat
VIEW_FLAT_RUNS = top-SS flat-SS top-FF flat-FF

view-flat: $(addprefix view-flat-,$(VIEW_FLAT_RUNS))
	VIEW_STAGE=table VIEW_WORK=$(FLAT_LOGS)/view sta -no_splash -threads 1 -exit scripts/view_flat.tcl

view-flat-%:
	mkdir -p $(FLAT_LOGS)/view
	$(call flat_setting,func-$(word 2,$(subst -, ,$*))) VIEW_STAGE=$(word 1,$(subst -, ,$*)) \
	  VIEW_CORNER=$(word 2,$(subst -, ,$*)) VIEW_WORK=$(FLAT_LOGS)/view \
	  VIEW_BANK_LIB=$(call bank_view_lib,$(word 2,$(subst -, ,$*))) \
	  sta -no_splash -threads 1 -exit scripts/view_flat.tcl > $(FLAT_LOGS)/view-$*.log 2>&1
