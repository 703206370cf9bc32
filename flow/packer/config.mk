# Packer top level

export PACKER_HOME := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PACKER_SCRIPTS = $(PACKER_HOME)/flow/scripts

export DESIGN_NAME = packer
export DESIGN_NICKNAME = packer
export PLATFORM = asap7

# Threads
export NUM_CORES ?= 6

# Sources
export SYNTH_HDL_FRONTEND = slang
# The bank is a black box here. Its sources are read for their ports only,
# with the register-file model that line_memory instantiates.
export VERILOG_FILES = $(PACKER_HOME)/rtl/packer_pkg.sv \
                       $(filter-out %/packer_pkg.sv,$(sort $(wildcard $(PACKER_HOME)/rtl/lib/*.sv $(PACKER_HOME)/rtl/*.sv))) \
                       $(PACKER_HOME)/sim/fakeregfile_128x64.sv
export SDC_FILE = $(PACKER_HOME)/flow/constraints/packer.sdc
export PACKER_SDC = $(SDC_FILE)

# Bank views
# The bank is a hardened block, read as the abstract and timing views of its
# own run. Point BANK_VIEWS elsewhere for an interim abstract.
export BANK_VIEWS ?= $(PACKER_HOME)/build/bank/results/asap7/bank/eco
export BANK_LEF = $(BANK_VIEWS)/bank.lef
export ADDITIONAL_LEFS += $(BANK_LEF)
# Yosys reads the bank's Liberty badly next to its RTL (a blackbox cell with
# the generate scope as a parameter), so Liberty views reach only OpenROAD,
# through the corner lists below.
export SYNTH_BLACKBOXES = bank fakeregfile_128x64
export SYNTH_CANONICALIZE_TCL = $(PACKER_SCRIPTS)/packer_synth_canonicalize.tcl

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/bank_fast.lib

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# Strip and gap widths follow the channel track counts. The die height is the
# two bank rows plus the spine and the outer strips, rounded up to 4.32 um so
# that both the rows (0.27 um) and the bank grid (1.728 um in x) fit it, and
# the die is twice as wide as it is high.
export PACKER_NORTH_STRIP = 21
export PACKER_SOUTH_STRIP = 21
export PACKER_SPINE = 22
export PACKER_BANK_GAP = 10
export PACKER_BANK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(BANK_LEF) 2>/dev/null)
PACKER_DIE_HEIGHT := $(shell echo $(PACKER_BANK_SIZE) | awk '{ h = $(PACKER_NORTH_STRIP) + $(PACKER_SPINE) + $(PACKER_SOUTH_STRIP) + 2 * $$2; printf "%.3f", 4.32 * int((h + 4.3199) / 4.32) }')
PACKER_DIE_WIDTH := $(shell echo $(PACKER_DIE_HEIGHT) | awk '{ printf "%.3f", 2 * $$1 }')
export DIE_AREA = 0 0 $(PACKER_DIE_WIDTH) $(PACKER_DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo $(PACKER_DIE_WIDTH) | awk '{ printf "%.3f", $$1 - 1.08 }') $(shell echo $(PACKER_DIE_HEIGHT) | awk '{ printf "%.3f", $$1 - 1.08 }')

export POST_FLOORPLAN_TCL = $(PACKER_SCRIPTS)/packer_floorplan.tcl
export SCAN_ENABLE_PORT = scan_en
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(PACKER_SCRIPTS)/packer_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(PACKER_SCRIPTS)/packer_pdn.tcl
export POST_PDN_TCL = $(PACKER_SCRIPTS)/packer_channels.tcl

# Placement
# Chains are stitched after the full global placement, so that the
# serpentine order follows where the flops end up.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PACKER_SCRIPTS)/packer_scan_ports.tcl
export POST_DETAIL_PLACE_TCL = $(PACKER_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAINS = clk:0,1,2,3 ring_clk:4
export SCAN_CHAIN_LIMIT = 1200
export TNS_END_PERCENT = 100

# Routing
# Clock nets go on M6 and M7, the least resistive layers that the top may
# use, so the trunks lose less to their wires.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7
# The clock layer range alone left express trunk stages on M4 and M5 at
# 100 to 124 ps of slew (run 31). Resistance-aware layer assignment put every
# trunk net on M6 and M7.
export ENABLE_RESISTANCE_AWARE = 1
# Global route: M7 over the banks opened to the router (packer_route_view.tcl),
# and timing repair in packer_post_grt.tcl instead of the flow's
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PACKER_SCRIPTS)/packer_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PACKER_SCRIPTS)/packer_post_grt.tcl

# Clock tree
# Clock buffers are LVT, as in the bank. packer_clock_tree.tcl builds the
# trunks of both clocks from their pins, with placed buffers along the strips
# and the spine and a tap for each bank clock pin and each register group,
# padded so that every tap lands on one arrival at the slow corner. A bank's
# arrival counts its own tree, the clock tree path of its Liberty view. The
# builder then makes only the leaf level under the taps, which the script
# names in -clk_nets. Leaves are clustered with a linear exponent and a
# buffer every 60 um.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" \
  -clustering_exponent 1 -distance_between_buffers 60
export PRE_CTS_TCL = $(PACKER_SCRIPTS)/packer_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PACKER_SCRIPTS)/packer_post_cts.tcl

# Repair margins
# Detailed routing takes a few picoseconds of setup and hold from the global
# routes' estimate, so both are repaired to 10 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Final views
# The bank's GDS is merged in, and the register-file macros inside it are
# empty abstracts.
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(PACKER_SCRIPTS)/packer_final_rc.tcl
