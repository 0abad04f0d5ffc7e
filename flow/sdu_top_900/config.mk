# sdu_top, 900 MHz grade

# Partition views and sources of the grade
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BANK_VIEWS ?= $(GRADE_ROOT)/build/sdu_bank_900/views
TOP_BANK_GDS ?= $(GRADE_ROOT)/build/flow_900/results/asap7/sdu_bank/base/6_final.gds
TOP_RTL_FILES ?= $(shell $(PYTHON_EXE) $(GRADE_ROOT)/flow/sdu_top/rtl_files.py \
	$(GRADE_ROOT)/designs/sdu_top_900.json $(GRADE_ROOT))

# Start from the 850 MHz top's settings
# floorplan.py gives the same die, pins and partition sites from the grade's
# abstract, whose outline and pins are the 850 MHz partition's.
include $(GRADE_ROOT)/flow/sdu_top/config.mk

# Constraints, read by the flow and by sign-off
export SDC_FILE = $(TOP_ROOT)/constraints/sdu_top_900.sdc

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Placement
# The update repeaters' registered ready and push logic join their entries
# under the partitions' update pins (post_global_place.tcl).
export REPEATER_CONTROL = 1

# Timing ECO
# Long clock leaves that carry a dummy load of the tree builder are split on
# the routed database, which the tree stage's split leaves alone.
export ECO_LEAF_SPAN = $(CLOCK_LEAF_SPAN)
export ECO_TRUNK_REGISTER_SPAN = 30
