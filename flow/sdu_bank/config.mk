# Counter-bank partition, ORFS configuration

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON := $(BANK_ROOT)/flow/common
BANK_FLOW := $(BANK_ROOT)/flow/sdu_bank
export FLOW_COMMON BANK_FLOW

export PLATFORM = asap7
export DESIGN_NAME = sdu_bank
export DESIGN_NICKNAME = sdu_bank

# Pin the thread count so that every run repeats exactly
export NUM_CORES = 4

# Sources
# The file list comes from the design description. The simulation models in
# rtl/macros are left out, because the flow takes the kit's views of the SRAMs.
BANK_RTL ?= $(addprefix $(BANK_ROOT)/,$(filter-out rtl/macros/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_ROOT)/designs/sdu_bank.json 2>/dev/null)))
export VERILOG_FILES = $(BANK_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BANK_ROOT)/constraints/sdu_bank.sdc

# Keep the SDC under a second name, because ORFS drops SDC_FILE after
# synthesis and the tree step and the checks read it again
export SOURCE_SDC_FILE = $(SDC_FILE)

# Budget helpers of the SDC, shipped beside the signoff command
export SIGNOFF_SDC_HELPER := $(dir $(patsubst %/,%,$(dir $(realpath $(shell command -v signoff)))))sdc.tcl

# Counter SRAMs
# The kit has only a typical view of the register file, so both corners name
# it and the SDC derates it by 10%.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT is offered for the
# merge loop, the victim select and the ECC read path. Its share must stay
# under 28% of the cells, and ABC's area script, which maps for delay, would
# push it past that.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ABC_AREA = 0

# Map adders and comparators with ABC, not with the kit's FAx1 and HAxp5,
# which are slow at the slow corner
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Keep the large units as modules, so that spare cells and timing reports
# find them by name. Wrappers, skid buffers and synchronizers fall under the
# size limit and are flattened into their parents.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_REPEATABLE_BUILD = 1

# Keep the register names of the RTL
export SYNTH_CANONICALIZE_TCL = $(FLOW_COMMON)/register_arrays.tcl

# Keep DFFHQx4 out of synthesis, since it has no scan twin. The platform
# assigns this list outright, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4*

# Swap every flop for its scan twin on the synthesized netlist
export POST_SYNTH_TCL = $(FLOW_COMMON)/scan_swap.tcl

# Floorplan
# The outline is fixed at RTL freeze. make bank-outline writes it once, from
# the synthesized area, and later runs only read it.
-include $(BANK_FLOW)/outline.mk
export FOOTPRINT_TCL = $(BANK_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BANK_FLOW)/pdn.tcl

# Routing layers
# The partition owns M1 to M6. The top routes over it on M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement, spare cells and scan chains
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/post_detail_place.tcl
export SPARE_SCOPES = u_coalesce/merge_* u_fire_output/*
export SPARE_CLOCK = clk

# Spare gates, four sets of twelve in each group
# A 20-input OR for the late change's increment test alone takes 19 two-input
# gates, more than one set of twelve near the merge logic could give.
export SPARE_GATE_SETS = 4
export SCAN_CHAINS = clk 4
export SCAN_ENABLE_PORT = scan_en
export SCAN_SYNC_PATTERNS = *u_sync* *sync_stage1*

# Clock tree, routing, finishing and views
# These settings act from the clock tree on, so they sit in a file of their
# own that only the later stages depend on.
include $(BANK_FLOW)/closure.mk
