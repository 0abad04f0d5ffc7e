# sdu_top ORFS configuration

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/sdu_top
FLOW_COMMON := $(TOP_ROOT)/flow/common
export TOP_FLOW FLOW_COMMON

export DESIGN_NAME = sdu_top
export DESIGN_NICKNAME = sdu_top
export PLATFORM = asap7
export WORK_HOME ?= $(TOP_ROOT)/build/flow_top
# Pinned, so that every run repeats exactly
export NUM_CORES = 8

# Partition views, from the partition flow unless given on the command line
TOP_BANK_VIEWS ?= $(TOP_ROOT)/build/sdu_bank/views
export TOP_BANK_LEF ?= $(TOP_BANK_VIEWS)/sdu_bank.lef
export TOP_BANK_LIB_SLOW ?= $(TOP_BANK_VIEWS)/sdu_bank_slow.lib
export TOP_BANK_LIB_FAST ?= $(TOP_BANK_VIEWS)/sdu_bank_fast.lib
TOP_BANK_GDS ?= $(TOP_ROOT)/build/flow/results/asap7/sdu_bank/base/6_final.gds

# Sources
TOP_RTL_FILES ?= $(shell $(PYTHON_EXE) $(TOP_FLOW)/rtl_files.py $(TOP_ROOT)/design.json)
export VERILOG_FILES = $(TOP_RTL_FILES)
export SDC_FILE = $(TOP_ROOT)/constraints/sdu_top.sdc

# Budget helpers of the SDC, shipped beside the signoff command
export SIGNOFF_SDC_HELPER := $(dir $(patsubst %/,%,$(dir $(realpath $(shell command -v signoff)))))sdc.tcl
export TOP_SDC_FILE = $(SDC_FILE)

# Macros
# The kit has only a typical view of the fire-queue and descriptor SRAMs, so
# both corners name it and the SDC derates it by 10%.
TOP_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_BANK_LEF)
export ADDITIONAL_LIBS = $(TOP_SRAM_LIBS) $(TOP_BANK_LIB_SLOW)

# Merge the partition's layout into the GDS. The placeholder views have none,
# and the partition then stays empty.
export ADDITIONAL_GDS = $(wildcard $(TOP_BANK_GDS))
export GDS_ALLOW_EMPTY = fake.*$(if $(ADDITIONAL_GDS),,|sdu_bank)

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(TOP_BANK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(TOP_BANK_LIB_FAST)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. The top's logic is
# shallow, and SLVT is left out of it.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = sdu_bank
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 4096

# Keep DFFHQx4 out of synthesis, since it has no scan twin. The platform
# assigns this list outright, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4*

# Swap every flop for its scan twin on the synthesized netlist
export POST_SYNTH_TCL = $(FLOW_COMMON)/scan_swap.tcl

# Floorplan, from floorplan.py
TOP_PLAN_DIR ?= $(WORK_HOME)/floorplan
export TOP_FLOORPLAN = $(TOP_PLAN_DIR)/floorplan.tcl
-include $(TOP_PLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/channels.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export PLACE_DENSITY = 0.50
export TNS_END_PERCENT = 100

# Scan: four core chains and one APB chain on scan_in[20:16], stitched by location
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export SCAN_CHAINS = clk 4 pclk 1
export SCAN_FIRST_PORT = 16
export SCAN_ENABLE_PORT = scan_en
export SCAN_SYNC_PATTERNS = *_sync.stage*

# Clock tree
# The trunk, its branches and taps are placed by pre_cts.tcl, and the tree
# builder fills in only below the taps. Timing is repaired in post_cts.tcl,
# once the branches are balanced and the SDC has been read again.
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list {$(CLOCK_TREE_BUFFERS)} -root_buf BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_HUB_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_PAD_BUFFER = BUFx2_ASAP7_75t_L

# Offsets of the top's register targets from the partitions' registers, in
# ps at SS. The tree is balanced on placement estimates, on which run 11 put
# the top's registers at the partitions' arrival. After routing, flat timing
# at SS read the partition pins 15 ps earlier and the top's branches 7 to 15
# ps later than estimated, so the top's registers came 25 to 35 ps after the
# partitions' (make top-clock-insertion, 58bde92). The margins' fire
# registers capture the partitions' fire outputs, whose hold side of the port
# budget was down to -22.2 ps, so they are aimed 30 ps earlier. The rest are
# aimed 15 ps earlier, because the response registers in the east region
# capture rsp_data with 3% of its setup budget left.
export CLOCK_REGISTER_OFFSET = -15
export CLOCK_MARGIN_OFFSET = -30

# Margin in ps over the lower end of the partitions' port budgets that the
# timing ECO and its hold repair keep on the hold side of every port
# (port_budgets.tcl), for the view's midway latency and for port nets that a
# repair changes before they are routed again.
export PORT_BUDGET_HOLD_MARGIN = 3

# Register targets of the clock balance in the timing ECO, in ps from the
# partitions' registers. The margins' fire registers capture the partitions'
# fire outputs, whose hold side of the port budget binds at FF, so they are
# balanced at FF and aimed early. The rest are balanced at SS, the east
# region's with the partitions, since its widest leaves already reach about
# 40 ps past its mean (run 13). The SRAMs lead the register target at SS by
# MACRO_CLOCK_EARLY_SLOW.
export CLOCK_TRIM_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
export CLOCK_BALANCE_OFFSETS = clk_crossbar 0 clk_spine 0 clk_east 0 clk_gates 0 clk_south -10 clk_north -10
export CLOCK_BALANCE_FAST = clk_south clk_north
export MACRO_CLOCK_EARLY_SLOW = 35

# SRAM clock pins, on a branch of their own that is padded to this many ps
# (at FF) ahead of the mean register arrival. At 25 ps (run 11) the SRAMs
# saw the clock 55 ps ahead of the top's registers at SS, which with the
# partitions' own early SRAM pins set the skew across both levels.
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_EARLY = 20

# Clock routing layers and the layers of its double-spacing rule
export CLOCK_LAYERS = M5-M7
export CLOCK_NDR_LAYERS = M5 M6 M7

# Hold margin in ps, kept for the few ps that flat timing and sign-off's
# extraction read worse. At 5 ps, sign-off found one input path of run 10
# 0.6 ps short at FF.
export HOLD_SLACK_MARGIN = 10

# Slew and load margins of the flow's design repair, in percent
# Without them, 52 pins read over Liberty's 0.32 ns at SS on sign-off's
# extraction (up to 0.44 ns, mostly scan-enable nets of the update repeaters
# and the dispatch buffer), which the global-route estimate had passed.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Clock leaves
# A leaf whose registers span more than this many um gets a copy of its
# buffer for its far half. The north margin's leaf spanned 92 um and broke
# the 60 ps clock slew limit at TT at four registers.
export CLOCK_LEAF_SPAN = 60

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/post_final_report.tcl
