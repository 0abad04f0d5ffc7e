# Over-count ECO model and bench runs

ECO_VERIFY_BUILD := build/eco_verify
ECO_VERIFY_CASES := $(ECO_VERIFY_BUILD)/cases
ECO_VERIFY_NEW_RUNS := +test=overcount
ECO_VERIFY_NEW_CASES := overcount

# Partition sources of the frozen design
ECO_VERIFY_PARTITION = $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/sdu_bank.json"))["files"]))')

# Sources of design.json under the folder given, then any RTL file there that it does not list
ECO_VERIFY_FILES = $(PYTHON_EXE) -c 'import glob, json, os, sys; root = sys.argv[1]; \
	design = json.load(open("design.json")); files = [os.path.join(root, f) for f in design["files"]]; \
	print(" ".join(files + sorted(set(glob.glob(os.path.join(root, "rtl", "*.sv"))) - set(files))))'

ECO_VERIFY_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ZERODLY -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL -j $(SIM_JOBS) --top-module sdu_tb

# Run one bench line from the case folder and print its verdict as the bench target does
# A run passes only when it exits cleanly with BENCH PASS as its last line. A run
# that fails must have finished with its own BENCH FAIL, so a crash is never taken
# for a failing check.
ECO_VERIFY_JUDGE = name=$$(echo "$$run" | sed "s/^+//; s/ +/,/g"); \
	log=$(abspath $(ECO_VERIFY_BUILD))/$$prefix.$$(echo "$$name" | tr "=," "_-").log; \
	start=$$(date +%s.%N); \
	(cd $(ECO_VERIFY_CASES) && $$binary $$run +period_ns=$(SIM_PERIOD_NS)) > $$log 2>&1; code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -E "^(FIGURE |- )" $$log | grep -v "^\s*$$" | tail -n 1); \
	if grep -q -E "%Error|%Fatal" $$log; then verdict=CRASH; \
	elif [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; \
	elif echo "$$last" | grep -q "^BENCH FAIL: [1-9]"; then verdict=FAIL; \
	else verdict=CRASH; fi; \
	printf "%-26s %s %6.2f s  %s\n" "$$name" $$verdict $$seconds "$$(grep -m 1 "^ERROR" $$log)"

.PHONY: eco-model eco-cases eco-bench eco-bench-frozen-fails

# Check the patched pipeline model, frozen runs and over-count runs
eco-model: eco-rtl
	@test -n "$(ECO_SRC)" || { echo "eco-model: ECO_SRC is not set, mk/eco.mk is missing"; exit 1; }
	@echo "eco-model: Murphi runs of $(ECO_SRC)/model/murphi"
	$(PYTHON_EXE) $(ECO_SRC)/model/murphi/run_models.py --build $(ECO_VERIFY_BUILD)/model

# Write every case again with the patched model
# Frozen runs that update fired counters expect other results after the change,
# so their stimulus is kept and their expected values are rewritten. The new
# cases must match what the patch commits.
eco-cases: eco-rtl
	@test -n "$(ECO_SRC)" -a -d "$(ECO_SRC)/model" || { echo "eco-cases: no patched sources in '$(ECO_SRC)'"; exit 1; }
	@rm -rf $(ECO_VERIFY_CASES)
	@mkdir -p $(ECO_VERIFY_CASES)/tests
	@cp -R $(ECO_SRC)/model $(ECO_VERIFY_CASES)/model
	@cp -R tests/cases $(ECO_VERIFY_CASES)/tests/cases
	@cp $(ECO_SRC)/tests/cases/* $(ECO_VERIFY_CASES)/tests/cases/
	@echo "eco-cases: writing the cases with the patched model"
	@cd $(ECO_VERIFY_CASES) && $(PYTHON_EXE) model/sdu_model.py && $(PYTHON_EXE) model/gen_cases.py > gen_cases.log
	@for name in $(ECO_VERIFY_NEW_CASES); do \
		cmp -s $(ECO_SRC)/tests/cases/$$name.txt $(ECO_VERIFY_CASES)/tests/cases/$$name.txt \
			|| { echo "eco-cases: FAIL, tests/cases/$$name.txt of the patch is not what the generator writes"; exit 1; }; \
	done
	@for path in tests/cases/*.txt; do \
		cmp -s $$path $(ECO_VERIFY_CASES)/$$path || echo "eco-cases: $$path expects other results after the change"; \
	done

# Build the patched bench on the patched RTL and run every frozen run and the new ones
eco-bench: eco-cases
	@echo "eco-bench: building sdu_tb on $(ECO_SRC)/rtl"
	@mkdir -p $(ECO_VERIFY_BUILD)/eco
	@$(ECO_VERIFY_VERILATOR) --Mdir $(ECO_VERIFY_BUILD)/eco/obj $$($(ECO_VERIFY_FILES) $(ECO_SRC)) \
		$(ECO_SRC)/rtl/macros/*.sv $(SIM_CELLS) $(ECO_SRC)/tb/sdu_tb.sv \
		> $(ECO_VERIFY_BUILD)/eco/build.log 2>&1 || { grep -m 5 '^%Error' $(ECO_VERIFY_BUILD)/eco/build.log; exit 1; }
	@$(PYTHON_EXE) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(ECO_VERIFY_BUILD)/eco/runs.txt
	@printf '%s\n' $(ECO_VERIFY_NEW_RUNS) >> $(ECO_VERIFY_BUILD)/eco/runs.txt
	@passed=0; failed=0; binary=$(abspath $(ECO_VERIFY_BUILD))/eco/obj/Vsdu_tb; prefix=eco; \
	while read -r run; do \
		$(ECO_VERIFY_JUDGE); \
		if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < $(ECO_VERIFY_BUILD)/eco/runs.txt; \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run the new runs on the frozen RTL, where each of them must fail its own checks
# The frozen RTL is rtl/ of the checkout. Its partition sources must be the
# committed ones, since only the partition changes in the ECO.
eco-bench-frozen-fails: eco-cases
	@git diff --quiet HEAD -- $(ECO_VERIFY_PARTITION) \
		|| { echo "eco-bench-frozen-fails: FAIL, the partition sources in rtl/ differ from the committed ones"; exit 1; }
	@echo "eco-bench-frozen-fails: building sdu_tb on the frozen rtl"
	@mkdir -p $(ECO_VERIFY_BUILD)/frozen
	@$(ECO_VERIFY_VERILATOR) --Mdir $(ECO_VERIFY_BUILD)/frozen/obj $$($(ECO_VERIFY_FILES) .) \
		rtl/macros/*.sv $(SIM_CELLS) $(ECO_SRC)/tb/sdu_tb.sv \
		> $(ECO_VERIFY_BUILD)/frozen/build.log 2>&1 || { grep -m 5 '^%Error' $(ECO_VERIFY_BUILD)/frozen/build.log; exit 1; }
	@caught=0; missed=0; binary=$(abspath $(ECO_VERIFY_BUILD))/frozen/obj/Vsdu_tb; prefix=frozen; \
	for run in $(ECO_VERIFY_NEW_RUNS); do \
		$(ECO_VERIFY_JUDGE); \
		if [ $$verdict = FAIL ]; then caught=$$((caught + 1)); else missed=$$((missed + 1)); fi; \
	done; \
	echo "eco-bench-frozen-fails: $$caught failed on the frozen RTL as required, $$missed did not"; \
	test $$missed -eq 0
