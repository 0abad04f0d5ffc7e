# Sign-off runs

SIGNOFF_OUT := build/signoff
BANK_SYNTH_V := build/flow/results/asap7/sdu_bank/base/1_2_yosys.v
BANK_PLACED := build/flow/results/asap7/sdu_bank/base/3_place.odb

.PHONY: signoff-function signoff-early-bank signoff-early-top ci signoff bank-signoff

# Lock, design description, bench, coverage and mutants at both levels
signoff-function:
	signoff run signoff/sdu_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/sdu_bank.function
	signoff run signoff/sdu_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/sdu_top.function

# Constraints and taps before routing
signoff-early-bank: $(BANK_PLACED)
	signoff run signoff/sdu_bank.toml --early $(BANK_PLACED)

# The top is synthesized in a folder of its own against a placeholder Liberty
# of the partition, because CI builds no partition views
TOP_EARLY_BUILD := build/flow_top_early
TOP_EARLY_VIEWS := build/sdu_bank/placeholder

signoff-early-top: TOP_BUILD = $(TOP_EARLY_BUILD)
signoff-early-top: TOP_BANK_VIEWS = $(TOP_EARLY_VIEWS)
signoff-early-top:
	$(PYTHON_EXE) flow/sdu_top/bank_placeholder.py rtl/sdu_bank.sv $(TOP_EARLY_VIEWS)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	signoff run signoff/sdu_top.toml --early $(TOP_EARLY_BUILD)/results/asap7/sdu_top/base/1_2_yosys.v

# Sign-off runs record their figures in runs/signoff.csv only in make signoff
SIGNOFF_RECORD ?=

# Everything that runs on every landing, each step counted
CI_STEPS := signoff-function bank-ci signoff-early-bank signoff-early-top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: make $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: make $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off run of the partition on its final database
bank-signoff: bank-views
	signoff run signoff/sdu_bank.toml --out $(SIGNOFF_OUT)/sdu_bank -j 4 $(SIGNOFF_RECORD)

# Both levels from their sources to GDS, the sign-off command on each, then
# the project's own checks of the targets that sign-off does not measure and
# the bad case of each, then the late change's partition and top levels,
# every step counted
SIGNOFF_STEPS := bank-signoff top-final top-eco top-signoff \
	top-flat-timing top-clock-insertion top-channels check-slvt check-utilization \
	check-port-budgets check-port-budgets-ff scan-flush-bank scan-flush-top four-state \
	top-flat-timing-bad top-clock-insertion-bad top-channels-bad check-slvt-bad \
	check-utilization-bad check-port-budgets-bad scan-flush-bad bank-check-floorplan-bad \
	bank-via-widths-bad eco-spares eco-spares-bad eco-bench eco-bench-frozen-fails eco-bank-signoff \
	eco-lef-pins-bad eco-top-signoff

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: make $$step"; \
		if $(MAKE) --no-print-directory $$step SIGNOFF_RECORD=--record; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "signoff: make $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
