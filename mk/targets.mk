# Checks of targets that signoff does not measure

TARGETS_BUILD := build/targets
TARGETS_BANK_RESULTS ?= build/flow/results/asap7/sdu_bank/base
TARGETS_TOP_RESULTS ?= build/flow_top/results/asap7/sdu_top/base
TARGETS_BUDGET_TCL = $(dir $(patsubst %/,%,$(dir $(realpath $(shell command -v signoff)))))sdc.tcl

# Inputs, each of which can be given on the command line
SLVT_PARTITION ?= $(TARGETS_BANK_RESULTS)/6_final.v
SLVT_TOP ?= build/flow_top/results/asap7/sdu_top/eco/6_final.v
UTIL_SYNTH ?= $(TARGETS_BANK_RESULTS)/1_synth.odb
UTIL_FLOORPLAN ?= $(TARGETS_BANK_RESULTS)/2_floorplan.odb
UTIL_FINAL ?= $(TARGETS_BANK_RESULTS)/6_final.odb
FLAT_TOP ?= build/signoff/sdu_top
FLAT_BANK ?= build/signoff/sdu_bank
FLAT_SDC ?= constraints/sdu_top.sdc
FLAT_BANK_SDC ?= constraints/sdu_bank.sdc
PORT_CORNER ?= SS

# Close a check's log with a verdict of its own when the tool stopped before
# giving one, or when its exit status disagrees with the verdict.
TARGETS_VERDICT = \
	if ! grep -q '^check: ' $$log; then echo "check: FAIL $$name, the tool stopped before its verdict"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q '^check: PASS' $$log; then echo "check: FAIL $$name, exit status $$status"; exit 1; fi; \
	if [ $$status -eq 0 ] && ! grep -q '^check: PASS' $$log; then exit 1; fi; \
	exit $$status

# Judge a bad case: the check must fail, and for the planted reason
TARGETS_REJECTED = \
	if [ $$status -eq 0 ] || grep -q '^check: PASS' $$log; then \
		echo "$$name: the check passed the bad case"; exit 1; fi; \
	if ! grep -q -E "$$reason" $$log; then \
		tail -5 $$log; echo "$$name: the check failed for another reason"; exit 1; fi; \
	echo "$$name: the check rejects the bad case, as it must"

.PHONY: check-slvt check-slvt-bad check-utilization check-utilization-bad check-port-budgets check-port-budgets-ff check-port-budgets-bad

# SLVT share of each level and of the chip, on the final netlists
check-slvt:
	@mkdir -p $(TARGETS_BUILD)
	@name=slvt; log=$(TARGETS_BUILD)/slvt.log; \
	python3 tests/slvt_share.py --partition $(SLVT_PARTITION) --top $(SLVT_TOP) 2>&1 | tee $$log; \
	status=$${PIPESTATUS[0]}; $(TARGETS_VERDICT)

# Show that the share check fails on a partition with 30% SLVT cells
check-slvt-bad:
	@mkdir -p $(TARGETS_BUILD)
	@name=slvt; log=$(TARGETS_BUILD)/slvt_bad.log; reason='^slvt: sdu_bank: 3 of 10 cells SLVT, 30.0% .*FAIL$$'; \
	python3 tests/slvt_share.py --partition tests/cases/slvt_bank_over.v --top tests/cases/slvt_top.v 2>&1 | tee $$log; \
	status=$${PIPESTATUS[0]}; $(TARGETS_REJECTED)

# Partition utilization at the floorplan, and when routed for information
check-utilization:
	@mkdir -p $(TARGETS_BUILD)
	@name=utilization; log=$(TARGETS_BUILD)/utilization.log; \
	openroad -python -exit tests/utilization.py --synth $(UTIL_SYNTH) --floorplan $(UTIL_FLOORPLAN) \
		--outline flow/sdu_bank/outline.mk --final $(UTIL_FINAL) 2>&1 | tee $$log | grep --line-buffered -E '^(utilization|check):'; \
	status=$${PIPESTATUS[0]}; $(TARGETS_VERDICT)

# Show that the utilization check fails on a core that is too wide and tall
check-utilization-bad:
	@mkdir -p $(TARGETS_BUILD)
	@name=utilization; log=$(TARGETS_BUILD)/utilization_bad.log; reason='^check: FAIL utilization, 40\.[0-9]+% at the start'; \
	openroad -python -exit tests/utilization.py --synth $(UTIL_SYNTH) --outline tests/cases/util_outline_wide.mk \
		2>&1 | tee $$log | grep --line-buffered -E '^(utilization|check):'; \
	status=$${PIPESTATUS[0]}; $(TARGETS_REJECTED)

# Port budgets of every copy of the partition, flat across both levels
# The budgets are read from the partition's sign-off configuration, its entry
# for every port in func.
TARGETS_BANK_CONFIG ?= signoff/sdu_bank.toml
TARGETS_PORT_LIMIT = python3 -c 'import sys, tomllib; \
	ports = tomllib.load(open("$(TARGETS_BANK_CONFIG)", "rb"))["timing"]["port"]; \
	print(*[port for port in ports if port.get("name") == "*" and "func" in port.get("modes", [])][0][sys.argv[1]])'
TARGETS_PORT_BUDGETS = env FLOW_HOME=$(FLOW_HOME) FLAT_TOP=$(FLAT_TOP) FLAT_BANK=$(FLAT_BANK) FLAT_SDC=$(FLAT_SDC) \
	FLAT_CORNER=$(PORT_CORNER) FLAT_MODE=func SIGNOFF_SDC_HELPER=$(TARGETS_BUDGET_TCL) \
	PORT_INPUT_NS="$$($(TARGETS_PORT_LIMIT) input_ns)" PORT_OUTPUT_NS="$$($(TARGETS_PORT_LIMIT) output_ns)"

check-port-budgets:
	@mkdir -p $(TARGETS_BUILD)
	@name="port budgets"; log=$(TARGETS_BUILD)/port_budgets_$(PORT_CORNER).log; \
	$(TARGETS_PORT_BUDGETS) FLAT_EXTRA_SDC= PORT_TABLE=$(TARGETS_BUILD)/port_budgets_$(PORT_CORNER).csv \
		sta -no_init -exit tests/port_budgets.tcl 2>&1 | tee $$log \
		| grep --line-buffered -E '^(flat|port budgets|check):'; \
	status=$${PIPESTATUS[0]}; $(TARGETS_VERDICT)

# Show that the port check fails when the top's driver of u_bank1/upd_valid
# is 600 ps slower
# The same at FF, where the hold side binds
check-port-budgets-ff:
	@$(MAKE) --no-print-directory check-port-budgets PORT_CORNER=FF

check-port-budgets-bad:
	@mkdir -p $(TARGETS_BUILD)
	@name="port budgets"; log=$(TARGETS_BUILD)/port_budgets_bad.log; \
	reason='^port budgets: FAIL u_bank1/upd_valid input setup side'; \
	$(TARGETS_PORT_BUDGETS) FLAT_EXTRA_SDC=tests/cases/port_late_update.tcl sta -no_init -exit tests/port_budgets.tcl \
		2>&1 | tee $$log | grep --line-buffered -E '^(flat:|port case:|port budgets: FAIL|check:)'; \
	status=$${PIPESTATUS[0]}; $(TARGETS_REJECTED)

# Setup and hold at the SRAM inputs, in the partition alone and flat, at SS and
# FF in both modes, four runs at a time
SRAM_RUNS := bank/SS/func bank/SS/shift bank/FF/func bank/FF/shift flat/SS/func flat/SS/shift flat/FF/func flat/FF/shift
SRAM_EXTRA_SDC ?=
SRAM_LABEL ?= sram_inputs
SRAM_JOBS ?= 4
SRAM_INPUTS = env FLOW_HOME=$(FLOW_HOME) FLAT_TOP=$(FLAT_TOP) FLAT_BANK=$(FLAT_BANK) \
	FLAT_SDC=$(FLAT_SDC) FLAT_BANK_SDC=$(FLAT_BANK_SDC) SIGNOFF_SDC_HELPER=$(TARGETS_BUDGET_TCL) SRAM_EXTRA_SDC=$(SRAM_EXTRA_SDC)

.PHONY: sram-inputs sram-inputs-1-0 sram-inputs-bad
sram-inputs:
	@mkdir -p $(TARGETS_BUILD)
	@printf '%s\n' $(SRAM_RUNS) | xargs -P $(SRAM_JOBS) -I{} sh -c 'set -- $$(echo {} | tr / " "); \
		$(SRAM_INPUTS) SRAM_LEVEL=$$1 FLAT_CORNER=$$2 FLAT_MODE=$$3 sta -no_init -exit tests/sram_inputs.tcl \
		> $(TARGETS_BUILD)/$(SRAM_LABEL)_$$1_$$2_$$3.log 2>&1; true'
	@status=0; for run in $(SRAM_RUNS); do \
		log=$(TARGETS_BUILD)/$(SRAM_LABEL)_$$(echo $$run | tr / _).log; \
		grep -E '^sram: .* worst ' $$log; \
		if ! grep -q '^check: ' $$log; then echo "check: FAIL sram inputs $$run, the tool stopped before its verdict"; status=1; \
		elif ! grep -q '^check: PASS' $$log; then grep '^check: ' $$log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check: PASS sram inputs, $(words $(SRAM_RUNS)) runs"; \
	else echo "check: FAIL sram inputs"; fi; exit $$status

# The same under Release 1.0's partition constraint, for the record
sram-inputs-1-0:
	@$(MAKE) --no-print-directory sram-inputs SRAM_EXTRA_SDC=tests/cases/sram_checks_release_1_0.tcl \
		SRAM_LABEL=sram_inputs_1_0

# Show that the check fails when the counter SRAMs' hold time is 40% longer
sram-inputs-bad:
	@mkdir -p $(TARGETS_BUILD)
	@name="sram inputs"; log=$(TARGETS_BUILD)/sram_inputs_bad.log; \
	reason='^check: FAIL sram inputs, bank func FF'; \
	$(SRAM_INPUTS) SRAM_EXTRA_SDC=tests/cases/sram_hold_late.tcl SRAM_LEVEL=bank FLAT_CORNER=FF FLAT_MODE=func \
		sta -no_init -exit tests/sram_inputs.tcl 2>&1 | tee $$log | grep --line-buffered -E '^(sram|check):'; \
	status=$${PIPESTATUS[0]}; $(TARGETS_REJECTED)

# Worst path of each path class, setup at SS and hold at FF, in the partition
# alone, the top alone and flat, three runs at a time
PATHS_RUNS := bank/SS bank/FF top/SS top/FF flat/SS flat/FF
PATHS_VIEWS ?= build/sdu_bank/views
PATHS_EXTRA_SDC ?=
TIMING_PATHS = env FLOW_HOME=$(FLOW_HOME) FLAT_TOP=$(FLAT_TOP) FLAT_BANK=$(FLAT_BANK) PATHS_VIEWS=$(PATHS_VIEWS) \
	FLAT_SDC=$(FLAT_SDC) FLAT_BANK_SDC=$(FLAT_BANK_SDC) SIGNOFF_SDC_HELPER=$(TARGETS_BUDGET_TCL) PATHS_EXTRA_SDC=$(PATHS_EXTRA_SDC)

.PHONY: timing-paths timing-paths-bad
timing-paths:
	@mkdir -p $(TARGETS_BUILD)
	@printf '%s\n' $(PATHS_RUNS) | xargs -P 3 -I{} sh -c 'set -- $$(echo {} | tr / " "); \
		$(TIMING_PATHS) PATHS_LEVEL=$$1 FLAT_CORNER=$$2 FLAT_MODE=func sta -no_init -exit tests/timing_paths.tcl \
		> $(TARGETS_BUILD)/timing_paths_$$1_$$2.log 2>&1; true'
	@status=0; for run in $(PATHS_RUNS); do \
		log=$(TARGETS_BUILD)/timing_paths_$$(echo $$run | tr / _).log; \
		grep -E '^paths: \S+ func ' $$log; \
		if ! grep -q '^check: ' $$log; then echo "check: FAIL timing paths $$run, the tool stopped before its verdict"; status=1; \
		elif ! grep -q '^check: PASS' $$log; then grep '^check: ' $$log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check: PASS timing paths, $(words $(PATHS_RUNS)) runs"; \
	else echo "check: FAIL timing paths"; fi; exit $$status

# Show that the check fails when the setup uncertainty is a whole period
timing-paths-bad:
	@mkdir -p $(TARGETS_BUILD)
	@name="timing paths"; log=$(TARGETS_BUILD)/timing_paths_bad.log; \
	reason='^check: FAIL timing paths, bank func SS setup'; \
	$(TIMING_PATHS) PATHS_EXTRA_SDC=tests/cases/flat_uncertainty_period.tcl PATHS_LEVEL=bank FLAT_CORNER=SS FLAT_MODE=func \
		sta -no_init -exit tests/timing_paths.tcl 2>&1 | tee $$log | grep --line-buffered -E '^(paths|check):'; \
	status=$${PIPESTATUS[0]}; $(TARGETS_REJECTED)
