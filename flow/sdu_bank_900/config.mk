# Counter-bank partition of the 900 MHz grade, ORFS configuration
#
# The grade is the 850 MHz partition's flow (flow/sdu_bank) on the late
# change's sources, with the core clock at 1.111 ns and its own constraints.
# The outline and pin placement are the 850 MHz partition's, so that the grade
# drops into the same four sites. Only what differs is set here.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../sdu_bank/config.mk)
GRADE_FLOW := $(BANK_ROOT)/flow/sdu_bank_900
export GRADE_FLOW

# Constraints of the grade, which the flow and sign-off both read
export SDC_FILE = $(BANK_ROOT)/constraints/sdu_bank_900.sdc

# Synthesis maps for the grade's period
export ABC_CLOCK_PERIOD_IN_PS = 1111
