# Bank partition

export DESIGN_NAME = bank
export DESIGN_NICKNAME = bank
export PLATFORM = asap7

# Sources
export VERILOG_FILES = rtl/packer_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank*.sv))
export SDC_FILE = flow/constraints/bank.sdc
export BANK_SDC = flow/constraints/bank.sdc

# Register-file macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis maps at the slow one, the back end repairs at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical, for the top's power figure alone
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flops and clock buffers come from the first threshold flavour
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# Floorplan
# The outline holds the synthesis at QUEUE_DEPTH 7 (3,133 um2 with the macros)
# at 53% in a core of the planned aspect ratio, with a 1.08 um margin for the
# edge pins. The width is a multiple of 1.728 um, the top's bank grid.
export DIE_AREA = 0 0 84.672 73.44
export CORE_AREA = 1.08 1.08 83.592 72.36
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# Macros and power grid
export MACRO_PLACEMENT_TCL = flow/scripts/bank_macros.tcl
export MACRO_CHANNEL = 16
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = flow/scripts/bank_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
# Spare groups are made with the chains after the placement without pins,
# which only roughly places the logic, so they move to their points again
# after the full global placement, before the detailed placer spreads them.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/bank_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/bank_spares.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/connect_supplies.tcl
export SCAN_CHAINS = clk:0,1,2,3,4 ring_clk:5
export SCAN_CHAIN_LIMIT = 1200
export PRE_IO_PLACEMENT_TCL = flow/scripts/bank_pins.tcl

# Repair margins
# The slew margin keeps the fast corner's 320 ps limit met after routing,
# which a 10-fold buffer on a fan-out of 88 missed by 15 ps. Hold inside the
# bank reads a few picoseconds worse in flat timing than here, so the hold
# margin is 12 ps, with room for more hold buffers in bank_post_cts.tcl.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# Clock tree, in LVT buffers
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/bank_post_cts.tcl

# Routing
export MAX_ROUTING_LAYER = M6
