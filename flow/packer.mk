# Packer top-level flow

FLOW_HOME ?= /opt/orfs/flow
PACKER_CONFIG = $(CURDIR)/flow/packer/config.mk
PACKER_WORK = $(CURDIR)/build/packer
PACKER_RESULTS = $(PACKER_WORK)/results/asap7/packer/base
PACKER_ECO_RESULTS = $(PACKER_WORK)/results/asap7/packer/eco
PACKER_CORES ?= 12

# DFFHQx4 has no scan twin, so keep it out on the command line, where the
# platform's own list cannot overwrite it.
PACKER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# Serial for the reason given in flow/bank.mk
PACKER_MAKE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PACKER_CONFIG) WORK_HOME=$(PACKER_WORK) \
  NUM_CORES=$(PACKER_CORES) DONT_USE_CELLS="$(PACKER_DONT_USE)"

.PHONY: packer-netlist packer-synth packer-floorplan packer-place packer-cts packer-route packer-final packer-image packer-check packer-bumps packer-early packer-clean

# Synthesize to a netlist alone, which needs no bank views
packer-netlist:
	$(PACKER_MAKE) $(PACKER_RESULTS)/1_2_yosys.v
	cp $(PACKER_RESULTS)/1_2_yosys.v $(PACKER_WORK)/synth.v

# Each stage starts again when the content of its inputs or hook scripts
# changes, or when the stage before it has been rebuilt. The bank's timing
# views count from the floorplan on, where the banks are placed.
PACKER_STAMPS = $(PACKER_WORK)/stamps
PACKER_RTL = $(sort $(wildcard rtl/*.sv rtl/lib/*.sv)) sim/fakeregfile_128x64.sv
PACKER_BANK_VIEWS = $(addprefix $(BANK_ECO_RESULTS)/,bank.lef bank_slow.lib bank_fast.lib)
# The synthesis database carries the bank's abstract, which the floorplan
# reads from it, so the bank's LEF counts from synthesis on (run 27: a top
# synthesized before the bank's spare cells kept the old abstract).
PACKER_SYNTH_STAMP := $(call content_stamp,$(PACKER_STAMPS)/synth,$(PACKER_RTL) flow/constraints/packer.sdc \
  flow/packer/config.mk flow/scripts/packer_synth_canonicalize.tcl $(BANK_ECO_RESULTS)/bank.lef)
PACKER_FLOORPLAN_STAMP := $(call content_stamp,$(PACKER_STAMPS)/floorplan,$(PACKER_BANK_VIEWS) \
  $(addprefix flow/scripts/,packer_floorplan.tcl packer_banks.tcl scan_swap.tcl packer_pins.tcl packer_pdn.tcl packer_channels.tcl))
PACKER_PLACE_STAMP := $(call content_stamp,$(PACKER_STAMPS)/place,flow/scripts/scan_stitch.tcl \
  flow/scripts/packer_scan_ports.tcl flow/scripts/connect_supplies.tcl flow/scripts/packer_spares.tcl \
  flow/scripts/spare_cells.tcl)
PACKER_CTS_STAMP := $(call content_stamp,$(PACKER_STAMPS)/cts,flow/scripts/packer_pre_cts.tcl \
  flow/scripts/packer_clock_tree.tcl flow/scripts/packer_post_cts.tcl flow/scripts/packer_port_split.tcl \
  flow/scripts/packer_budget_reference.tcl)
PACKER_ROUTE_STAMP := $(call content_stamp,$(PACKER_STAMPS)/route,flow/scripts/packer_pre_grt.tcl \
  flow/scripts/packer_route_view.tcl flow/scripts/packer_post_grt.tcl)
PACKER_FINAL_STAMP := $(call content_stamp,$(PACKER_STAMPS)/final,flow/scripts/packer_final_rc.tcl $(BANK_ECO_RESULTS)/6_final.gds)

$(PACKER_RESULTS)/1_synth.odb: $(PACKER_SYNTH_STAMP)
	$(PACKER_MAKE) clean_synth
	$(PACKER_MAKE) synth
	cp $(PACKER_RESULTS)/1_2_yosys.v $(PACKER_WORK)/synth.v

$(PACKER_RESULTS)/2_floorplan.odb: $(PACKER_RESULTS)/1_synth.odb $(BANK_WORK)/views/bank.lef $(PACKER_FLOORPLAN_STAMP)
	$(PACKER_MAKE) do-floorplan
	cp $(PACKER_RESULTS)/2_floorplan.odb $(PACKER_WORK)/floorplan.odb

$(PACKER_RESULTS)/3_place.odb: $(PACKER_RESULTS)/2_floorplan.odb $(PACKER_PLACE_STAMP)
	$(PACKER_MAKE) do-place
	cp $(PACKER_RESULTS)/3_place.odb $(PACKER_WORK)/placed.odb
	cp $(PACKER_RESULTS)/3_place.sdc $(PACKER_WORK)/placed.sdc

$(PACKER_RESULTS)/4_cts.odb: $(PACKER_RESULTS)/3_place.odb $(PACKER_CTS_STAMP)
	$(PACKER_MAKE) do-cts

$(PACKER_RESULTS)/5_route.odb: $(PACKER_RESULTS)/4_cts.odb $(PACKER_ROUTE_STAMP)
	$(PACKER_MAKE) do-route

$(PACKER_RESULTS)/6_final.gds: $(PACKER_RESULTS)/5_route.odb $(PACKER_FINAL_STAMP)
	$(PACKER_MAKE) do-finish
	$(PACKER_MAKE) do-gds

# Repair the last slew misses on the routed database, as the eco variant of
# the flow, whose finish and GDS stages then run as usual, with setup and
# hold. The ECO routes the nets that it changed and keeps every other wire
# (packer_eco.tcl, packer_eco_route.tcl), and the threshold swaps that follow
# mend what that route moved without a new wire (packer_eco_vt.tcl).
# Before it, the bank budget check on the flat routed base lists each pin
# that misses its budget, which the ECO mends at the top's share
# (packer_eco_budget.tcl).
PACKER_ECO_STAMP := $(call content_stamp,$(PACKER_STAMPS)/eco,$(addprefix flow/scripts/,packer_eco.tcl packer_eco_route.tcl packer_eco_extract.tcl packer_eco_vt.tcl \
  packer_budget_reference.tcl packer_route_view.tcl packer_eco_budget.tcl packer_budget_misses.sh) flow/constraints/packer.sdc \
  flow/constraints/packer_func.sdc flow/constraints/packer_shift.sdc flow/constraints/bank_budgets.tcl \
  scripts/budget_check.tcl scripts/flat_design.tcl scripts/check_common.tcl)
PACKER_BUDGET_WORK = $(PACKER_ECO_RESULTS)/budget
PACKER_BUDGET_RUNS = func-SS shift-SS func-FF shift-FF

$(PACKER_ECO_RESULTS)/6_final.gds: $(PACKER_RESULTS)/6_final.gds $(PACKER_ECO_STAMP)
	mkdir -p $(PACKER_ECO_RESULTS)
	flow/scripts/packer_budget_misses.sh $(PACKER_BUDGET_WORK) $(PACKER_RESULTS)/6_final.v $(PACKER_RESULTS)/6_final.spef \
	  $(BANK_ECO_RESULTS)/6_final.v $(BANK_ECO_RESULTS)/6_final.spef
	$(PACKER_MAKE) FLOW_VARIANT=eco PACKER_ECO_SOURCE=$(PACKER_RESULTS) \
	  PACKER_BUDGET_MISSES="$(foreach run,$(PACKER_BUDGET_RUNS),$(PACKER_BUDGET_WORK)/$(run).misses)" \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/packer_eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(PACKER_MAKE) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/packer_eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run
	$(PACKER_MAKE) FLOW_VARIANT=eco PACKER_VT_SOURCE=$(PACKER_ECO_RESULTS)/5_4_eco.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/packer_eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract run
	$(PACKER_MAKE) FLOW_VARIANT=eco PACKER_VT_SOURCE=$(PACKER_ECO_RESULTS)/5_4_eco.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/packer_eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt run
	$(PACKER_MAKE) FLOW_VARIANT=eco do-finish
	$(PACKER_MAKE) FLOW_VARIANT=eco do-gds

# Synthesize with the banks as black boxes
packer-synth: $(PACKER_RESULTS)/1_synth.odb

# Floorplan, banks, pins, taps and power grid
packer-floorplan: $(PACKER_RESULTS)/2_floorplan.odb

# Global and detailed placement
packer-place: $(PACKER_RESULTS)/3_place.odb
	IMAGE_ODB=$(PACKER_WORK)/placed.odb IMAGE_PNG=$(PACKER_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -exit flow/scripts/layout_image.tcl

# Clock tree and the repair after it
packer-cts: $(PACKER_RESULTS)/4_cts.odb

# Global and detailed routing
packer-route: $(PACKER_RESULTS)/5_route.odb

# Fill, final report, merged GDS
packer-final: $(PACKER_ECO_RESULTS)/6_final.gds

# Draw the routed top
packer-image: $(PACKER_ECO_RESULTS)/6_final.gds
	IMAGE_ODB=$(PACKER_ECO_RESULTS)/6_final.odb IMAGE_PNG=$(PACKER_WORK)/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -exit flow/scripts/layout_image.tcl

# Hold the placed top to the floorplan and scan targets
packer-check:
	CHECK_ODB=$(PACKER_WORK)/placed.odb CHECK_CONFIG=flow/packer/config.mk CHECK_BANK_CONFIG=flow/bank/config.mk \
	  CHECK_PACKAGE=rtl/packer_pkg.sv CHECK_BANK_SYNTH=build/bank/results/asap7/bank/base/1_synth.odb \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# Write the bump feed points for sign-off
packer-bumps:
	BUMPS_ODB=$(PACKER_ECO_RESULTS)/6_final.odb openroad -no_splash -no_init -exit scripts/bump_sources.tcl

# Constraints and taps of the placed top
packer-early:
	signoff run signoff/packer.toml --early $(PACKER_WORK)/placed.odb --out build/signoff/packer_early

packer-clean:
	rm -rf $(PACKER_WORK)/results $(PACKER_WORK)/logs $(PACKER_WORK)/objects $(PACKER_WORK)/reports
