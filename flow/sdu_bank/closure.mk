# Counter-bank settings after placement

# Clock tree
# The SRAM clock pins come off the clock net before the tree is built and go
# back on the register tree after it. Timing is repaired in POST_CTS_TCL,
# once the SDC has been read again against the built tree.
export PRE_CTS_TCL = $(BANK_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(BANK_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list {$(CLOCK_TREE_BUFFERS)} -root_buf BUFx12f_ASAP7_75t_L

# SRAM clock pins
# Each SRAM gets its own clock buffer, fed from the register tree at the
# level where the SRAM sees the clock this many ps (at FF) ahead of the mean
# register arrival, and padded up to it with BUFx2 stages. At SS that is
# about 30 ps, the SRAMs' share of the skew across both levels. Hold buffers
# on the address and data inputs make up the rest of the SRAMs' hold.
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_EARLY = 15

# Clock routing layers and rule
# The clock nets keep the default rule. With double width and spacing on
# every clock net, global routing charged each about 200 tracks of usage in
# tiles of about 20 (GRT-0273 on the entry clocks). With double spacing on the
# 144 trunk nets alone, it detoured the roots of the gated entry clocks (62.4
# fF against 17.4 fF without the rule, 163 ps of wire on one), and the latest
# register's clock reached 400 ps at SS against 269 ps without the rule.
export CLOCK_LAYERS = M5-M6
export CLOCK_NDR_LAYERS =

# Hold margin, in ps
# Sign-off read hold 3.7 ps worse than the flow at a margin of 5 (RUN-3),
# and flat timing at the top reads a block 4 to 6 ps worse again, so the
# partition keeps 10 ps in the flow to end with at least 5 on its own.
export HOLD_SLACK_MARGIN = 10

# Hold margin of the route stage's repair, in ps
# Sign-off read the worst hold path at FF 5.3 ps worse than global route did
# at a margin of 10 (4.7 ps, coalescing entries on gated clocks), so the
# repair on global-route parasitics keeps 15.
export ROUTE_HOLD_SLACK_MARGIN = 15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/post_global_route.tcl

# Finishing
export POST_FINAL_REPORT_TCL = $(BANK_FLOW)/post_final_report.tcl
