# Packer top-level flow

FLOW_HOME ?= /opt/orfs/flow
PACKER_CONFIG = $(CURDIR)/flow/packer/config.mk
PACKER_WORK = $(CURDIR)/build/packer
PACKER_RESULTS = $(PACKER_WORK)/results/asap7/packer/base
PACKER_CORES ?= 6

# DFFHQx4 has no scan twin, so keep it out on the command line, where the
# platform's own list cannot overwrite it.
PACKER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PACKER_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PACKER_CONFIG) WORK_HOME=$(PACKER_WORK) \
  NUM_CORES=$(PACKER_CORES) DONT_USE_CELLS="$(PACKER_DONT_USE)"

.PHONY: packer-netlist packer-synth packer-floorplan packer-place packer-check packer-bumps packer-early packer-clean

# Synthesize to a netlist alone, which needs no bank views
packer-netlist:
	$(PACKER_MAKE) $(PACKER_RESULTS)/1_2_yosys.v
	cp $(PACKER_RESULTS)/1_2_yosys.v $(PACKER_WORK)/synth.v

# Synthesize with the banks as black boxes
packer-synth:
	$(PACKER_MAKE) synth
	cp $(PACKER_RESULTS)/1_2_yosys.v $(PACKER_WORK)/synth.v

# Floorplan, banks, pins, taps and power grid
packer-floorplan: packer-synth
	$(PACKER_MAKE) floorplan
	cp $(PACKER_RESULTS)/2_floorplan.odb $(PACKER_WORK)/floorplan.odb

# Global and detailed placement
packer-place: packer-floorplan
	$(PACKER_MAKE) place
	cp $(PACKER_RESULTS)/3_place.odb $(PACKER_WORK)/placed.odb
	cp $(PACKER_RESULTS)/3_place.sdc $(PACKER_WORK)/placed.sdc
	IMAGE_ODB=$(PACKER_WORK)/placed.odb IMAGE_PNG=$(PACKER_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -exit flow/scripts/layout_image.tcl

# Hold the placed top to the floorplan and scan targets
packer-check:
	CHECK_ODB=$(PACKER_WORK)/placed.odb CHECK_CONFIG=flow/packer/config.mk CHECK_BANK_CONFIG=flow/bank/config.mk \
	  CHECK_PACKAGE=rtl/packer_pkg.sv CHECK_BANK_SYNTH=build/bank/results/asap7/bank/base/1_synth.odb \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# Write the bump feed points for sign-off
packer-bumps:
	openroad -no_splash -no_init -exit scripts/bump_sources.tcl

# Constraints and taps of the placed top
packer-early:
	signoff run signoff/packer.toml --early $(PACKER_WORK)/placed.odb --out build/signoff/packer_early

packer-clean:
	rm -rf $(PACKER_WORK)/results $(PACKER_WORK)/logs $(PACKER_WORK)/objects $(PACKER_WORK)/reports
