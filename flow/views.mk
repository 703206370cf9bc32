# Hand-off views

VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_BANK_FINAL ?= $(BANK_ECO_RESULTS)
VIEWS_BANK_ABSTRACT ?= $(BANK_WORK)/views
VIEWS_PACKER_FINAL ?= $(PACKER_ECO_RESULTS)
VIEWS_SIGNOFF ?= build/signoff
VIEWS_THREADS ?= 2
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift

# Cell libraries of one corner, in the platform's own files
views_library_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
views_cell_libraries = $(foreach vt,LVT RVT SLVT,$(addprefix $(views_library_dir)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
views_regfile_library = $(views_library_dir)/fakeregfile_128x64.lib

# The bank's own flow names its timing views by corner
views_bank_corner_SS = slow
views_bank_corner_TT = typ
views_bank_corner_FF = fast

VIEWS_BANK = $(addprefix $(VIEWS_DIR)/bank/,bank.gds bank.lef bank.v \
  $(VIEWS_CORNERS:%=bank_%.lib) $(VIEWS_CORNERS:%=bank_%.spef) $(VIEWS_MODES:%=bank_%.sdc))
VIEWS_PACKER = $(addprefix $(VIEWS_DIR)/packer/,packer.gds packer.lef packer.v \
  $(VIEWS_CORNERS:%=packer_%.lib) $(VIEWS_CORNERS:%=packer_%.spef) $(VIEWS_MODES:%=packer_%.sdc))

.PHONY: views views-bank views-packer pin-order

views: views-bank views-packer
	@echo "views: $(words $(VIEWS_BANK) $(VIEWS_PACKER)) files in $(VIEWS_DIR)/bank and $(VIEWS_DIR)/packer"

views-bank: $(VIEWS_BANK)

views-packer: $(VIEWS_PACKER)

# Copy the layouts, with the banks already merged into the top's GDS
$(VIEWS_DIR)/bank/bank.gds: $(VIEWS_BANK_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/packer/packer.gds: $(VIEWS_PACKER_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Copy the bank's abstract and timing views
$(VIEWS_DIR)/bank/bank.lef: $(VIEWS_BANK_ABSTRACT)/bank.lef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/bank/bank_%.lib: $(VIEWS_BANK_ABSTRACT)/bank.lef
	mkdir -p $(@D)
	cp $(VIEWS_BANK_ABSTRACT)/bank_$(views_bank_corner_$*).lib $@

# Copy the netlists and parasitics of the sign-off runs
$(VIEWS_DIR)/bank/bank.v: $(VIEWS_SIGNOFF)/bank/layout/final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/packer/packer.v: $(VIEWS_SIGNOFF)/packer/layout/final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/bank/bank_%.spef: $(VIEWS_SIGNOFF)/bank/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/packer/packer_%.spef: $(VIEWS_SIGNOFF)/packer/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# Write the top's abstract from its final database
define views_abstract_tcl
read_db $$::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $$::env(VIEWS_LEF)
endef

$(VIEWS_WORK)/abstract.tcl: flow/views.mk
	$(shell mkdir -p $(@D))$(file >$@,$(views_abstract_tcl))

$(VIEWS_DIR)/packer/packer.lef: $(VIEWS_PACKER_FINAL)/6_final.gds $(VIEWS_WORK)/abstract.tcl
	mkdir -p $(@D)
	VIEWS_ODB=$(VIEWS_PACKER_FINAL)/6_final.odb VIEWS_LEF=$@ \
	  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit $(VIEWS_WORK)/abstract.tcl \
	  > $(VIEWS_WORK)/packer_lef.log 2>&1 || { tail -20 $(VIEWS_WORK)/packer_lef.log; exit 1; }

# Write one timing view of the top per corner, each in a session of its own,
# from the final constraints without the clock drivers, which the views would
# otherwise count into every arc. The session links the sign-off netlist, not
# the flow's database: under that database's module hierarchy a clock gate
# clone named with slashes cannot be found by the names in the parasitics.
views_lef_files = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

define views_timing_tcl
foreach lef $$::env(VIEWS_LEFS) {
  read_lef $$lef
}
foreach library $$::env(VIEWS_LIBERTY) {
  read_liberty $$library
}
read_verilog $$::env(VIEWS_NETLIST)
link_design packer
read_sdc $$::env(VIEWS_SDC)
read_spef $$::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $$::env(VIEWS_LIB)
endef

$(VIEWS_WORK)/timing.tcl: flow/views.mk
	$(shell mkdir -p $(@D))$(file >$@,$(views_timing_tcl))

$(VIEWS_WORK)/packer.sdc: $(VIEWS_PACKER_FINAL)/6_final.gds
	mkdir -p $(@D)
	grep -v 'set_driving_cell .*get_ports {\(ring_\)\?clk}' $(VIEWS_PACKER_FINAL)/6_final.sdc > $@

$(VIEWS_DIR)/packer/packer_%.lib: $(VIEWS_SIGNOFF)/packer/layout/final.v $(VIEWS_WORK)/packer.sdc \
  $(VIEWS_SIGNOFF)/packer/parasitics/%.spef $(VIEWS_BANK_ABSTRACT)/bank.lef $(VIEWS_WORK)/timing.tcl
	mkdir -p $(@D)
	VIEWS_LEFS="$(views_lef_files) $(VIEWS_BANK_ABSTRACT)/bank.lef" \
	  VIEWS_LIBERTY="$(call views_cell_libraries,$*) $(VIEWS_BANK_ABSTRACT)/bank_$(views_bank_corner_$*).lib" \
	  VIEWS_NETLIST=$(VIEWS_SIGNOFF)/packer/layout/final.v VIEWS_SDC=$(VIEWS_WORK)/packer.sdc \
	  VIEWS_SPEF=$(VIEWS_SIGNOFF)/packer/parasitics/$*.spef VIEWS_LIB=$@ \
	  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit $(VIEWS_WORK)/timing.tcl \
	  > $(VIEWS_WORK)/packer_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/packer_$*.log; exit 1; }

# Write each mode's constraints as the timer resolves them on the final
# netlist, so that they no longer need the sign-off tool's clock arrival
# script. Budgets count from the register nearest the mean clock arrival at
# the slow corner.
define views_mode_tcl
foreach library $$::env(VIEWS_LIBERTY) {
  read_liberty $$library
}
read_verilog $$::env(VIEWS_NETLIST)
link_design $$::env(VIEWS_DESIGN)
read_spef $$::env(VIEWS_SPEF)
set ::clock_tree_built 1
source $$::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $$::env(VIEWS_OUTPUT)
endef

$(VIEWS_WORK)/mode.tcl: flow/views.mk
	$(shell mkdir -p $(@D))$(file >$@,$(views_mode_tcl))

$(VIEWS_DIR)/bank/bank_%.sdc: $(VIEWS_SIGNOFF)/bank/layout/final.v $(VIEWS_SIGNOFF)/bank/parasitics/SS.spef \
  flow/constraints/bank_%.sdc flow/constraints/bank.sdc flow/constraints/bank_budgets.tcl $(VIEWS_WORK)/mode.tcl
	mkdir -p $(@D)
	VIEWS_LIBERTY="$(call views_cell_libraries,SS) $(views_regfile_library)" VIEWS_DESIGN=bank \
	  VIEWS_NETLIST=$(VIEWS_SIGNOFF)/bank/layout/final.v VIEWS_SPEF=$(VIEWS_SIGNOFF)/bank/parasitics/SS.spef \
	  VIEWS_MODE_SDC=flow/constraints/bank_$*.sdc VIEWS_OUTPUT=$@ \
	  sta -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_WORK)/mode.tcl \
	  > $(VIEWS_WORK)/bank_$*_sdc.log 2>&1 || { tail -20 $(VIEWS_WORK)/bank_$*_sdc.log; exit 1; }

$(VIEWS_DIR)/packer/packer_%.sdc: $(VIEWS_SIGNOFF)/packer/layout/final.v $(VIEWS_SIGNOFF)/packer/parasitics/SS.spef \
  flow/constraints/packer_%.sdc flow/constraints/packer.sdc $(VIEWS_BANK_ABSTRACT)/bank.lef $(VIEWS_WORK)/mode.tcl
	mkdir -p $(@D)
	VIEWS_LIBERTY="$(call views_cell_libraries,SS) $(VIEWS_BANK_ABSTRACT)/bank_slow.lib" VIEWS_DESIGN=packer \
	  VIEWS_NETLIST=$(VIEWS_SIGNOFF)/packer/layout/final.v VIEWS_SPEF=$(VIEWS_SIGNOFF)/packer/parasitics/SS.spef \
	  VIEWS_MODE_SDC=flow/constraints/packer_$*.sdc VIEWS_OUTPUT=$@ \
	  sta -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_WORK)/mode.tcl \
	  > $(VIEWS_WORK)/packer_$*_sdc.log 2>&1 || { tail -20 $(VIEWS_WORK)/packer_$*_sdc.log; exit 1; }

# Write the pin order document from both final databases
pin-order:
	PIN_ORDER_DATABASES="$(VIEWS_BANK_FINAL)/6_final.odb $(VIEWS_PACKER_FINAL)/6_final.odb" \
	  PIN_ORDER_OUTPUT=doc/pins.rst openroad -no_splash -no_init -threads 1 -exit scripts/pin_order.tcl
