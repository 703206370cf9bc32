# Bank partition flow

FLOW_HOME ?= /opt/orfs/flow
BANK_CONFIG = flow/bank/config.mk
BANK_WORK = build/bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/bank/base
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/bank/eco

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin and must never be mapped. SDFH stays free, so
# that repair can size the scan flops that the swap brings in, in LVT only.
BANK_CORES ?= 12
# The flow's own make runs serially: under a parallel make its synthesis rule,
# which names two targets, runs Yosys twice at once on one memory dump file.
BANK_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) \
  NUM_CORES=$(BANK_CORES) FLOW_HOME=$(FLOW_HOME) 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL ICG* DFFHQx4*'

BANK_RTL = rtl/packer_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/bank*.sv)

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-abstract bank-interim-views bank-image bank-clean

bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-place: $(BANK_RESULTS)/3_place.odb
bank-cts: $(BANK_RESULTS)/4_cts.odb
bank-route: $(BANK_RESULTS)/5_route.odb
bank-final: $(BANK_ECO_RESULTS)/6_final.gds
bank-abstract: $(BANK_WORK)/views/bank.lef

# Each stage starts again when the content of its inputs or hook scripts
# changes, or when the stage before it has been rebuilt
BANK_STAMPS = $(BANK_WORK)/stamps
BANK_SYNTH_STAMP := $(call content_stamp,$(BANK_STAMPS)/synth,$(BANK_RTL) flow/constraints/bank.sdc \
  flow/constraints/bank_budgets.tcl $(BANK_CONFIG))
BANK_FLOORPLAN_STAMP := $(call content_stamp,$(BANK_STAMPS)/floorplan,flow/scripts/scan_swap.tcl \
  flow/scripts/bank_macros.tcl flow/scripts/bank_pdn.tcl)
BANK_PLACE_STAMP := $(call content_stamp,$(BANK_STAMPS)/place,flow/scripts/scan_stitch.tcl \
  flow/scripts/bank_pins.tcl flow/scripts/connect_supplies.tcl flow/scripts/bank_skip_io.tcl \
  flow/scripts/bank_spares.tcl flow/scripts/spare_cells.tcl)
BANK_CTS_STAMP := $(call content_stamp,$(BANK_STAMPS)/cts,flow/scripts/bank_post_cts.tcl)

$(BANK_RESULTS)/1_synth.odb: $(BANK_SYNTH_STAMP)
	$(BANK_FLOW) clean_synth
	$(BANK_FLOW) synth

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(BANK_FLOORPLAN_STAMP)
	$(BANK_FLOW) do-floorplan

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_floorplan.odb $(BANK_PLACE_STAMP)
	$(BANK_FLOW) do-place

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb $(BANK_CTS_STAMP)
	$(BANK_FLOW) do-cts

$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/4_cts.odb
	$(BANK_FLOW) do-route

$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/5_route.odb
	$(BANK_FLOW) do-finish
	$(BANK_FLOW) do-gds

# Repair the setup paths that detailed routing lengthened, on the routed
# database, as the eco variant of the flow
BANK_ECO_STAMP := $(call content_stamp,$(BANK_STAMPS)/eco,flow/scripts/bank_eco.tcl)

$(BANK_ECO_RESULTS)/6_final.gds: $(BANK_RESULTS)/6_final.gds $(BANK_ECO_STAMP)
	mkdir -p $(BANK_ECO_RESULTS)
	$(BANK_FLOW) FLOW_VARIANT=eco BANK_ECO_SOURCE=$(CURDIR)/$(BANK_RESULTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/bank_eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(BANK_FLOW) FLOW_VARIANT=eco do-finish
	$(BANK_FLOW) FLOW_VARIANT=eco do-gds

# Write the abstract with the flow, then each corner's timing view in a
# session of its own from the routed database and its parasitics. The flow's
# abstract step also writes a slow timing model, which the slow view then
# replaces. The top reads the views from build/bank/views.
BANK_VIEWS_STAMP := $(call content_stamp,$(BANK_STAMPS)/views,flow/scripts/bank_views.tcl)
BANK_VIEW_LOGS = $(BANK_WORK)/logs/asap7/bank/eco
bank_view = FLOW_HOME=$(FLOW_HOME) BANK_VIEW_CORNER=$(2) BANK_VIEW_ODB=$(BANK_ECO_RESULTS)/6_final.odb \
  BANK_VIEW_SPEF=$(BANK_ECO_RESULTS)/6_final.spef BANK_VIEW_SDC=$(BANK_ECO_RESULTS)/6_final.sdc \
  BANK_VIEW_LIB=$(BANK_ECO_RESULTS)/bank_$(1).lib BANK_VIEW_WORK=$(BANK_WORK)/objects/asap7/bank/eco/views_$(2) \
  openroad -no_splash -no_init -threads $(BANK_CORES) -exit flow/scripts/bank_views.tcl \
  > $(BANK_VIEW_LOGS)/bank_views_$(2).log 2>&1 || { tail -20 $(BANK_VIEW_LOGS)/bank_views_$(2).log; exit 1; }

$(BANK_WORK)/views/bank.lef: $(BANK_ECO_RESULTS)/6_final.gds $(BANK_VIEWS_STAMP)
	cp $(BANK_ECO_RESULTS)/6_final.odb $(BANK_ECO_RESULTS)/6_views.odb
	if [ -f $(BANK_ECO_RESULTS)/6_final.spef ]; then cp $(BANK_ECO_RESULTS)/6_final.spef $(BANK_ECO_RESULTS)/6_views.spef; fi
	cp $(BANK_ECO_RESULTS)/6_final.sdc $(BANK_ECO_RESULTS)/6_views.sdc
	$(BANK_FLOW) FLOW_VARIANT=eco ABSTRACT_SOURCE=6_views CORNERS=slow do-generate_abstract
	mkdir -p $(BANK_VIEW_LOGS)
	$(call bank_view,slow,SS)
	$(call bank_view,fast,FF)
	$(call bank_view,typ,TT)
	mkdir -p $(BANK_WORK)/views
	cp $(BANK_ECO_RESULTS)/bank.lef $(BANK_ECO_RESULTS)/bank_slow.lib $(BANK_ECO_RESULTS)/bank_fast.lib \
	  $(BANK_ECO_RESULTS)/bank_typ.lib $(BANK_WORK)/views/

# Write interim views from the bank's clock tree, so the top can be placed before the bank is
# routed. Views of the placed bank are no use, because the unbuffered clock net puts about
# 680 ps of clock delay into every arc.
bank-interim-views: $(BANK_RESULTS)/4_cts.odb
	$(BANK_FLOW) ABSTRACT_SOURCE=4_cts CORNERS=slow do-generate_abstract
	$(BANK_FLOW) ABSTRACT_SOURCE=4_cts CORNERS=fast do-generate_abstract

# Draw the placed bank
bank-image: $(BANK_RESULTS)/3_place.odb
	IMAGE_ODB=$(BANK_RESULTS)/3_place.odb IMAGE_PNG=$(BANK_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -exit flow/scripts/layout_image.tcl

bank-clean:
	rm -rf $(BANK_WORK)/results $(BANK_WORK)/logs $(BANK_WORK)/reports $(BANK_WORK)/objects
