# Over-count ECO sources and lint

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_COPY := rtl tb model constraints designs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
ECO_LINT_RULES := $(ECO_BUILD)/lint.vlt

.PHONY: eco-rtl eco-lint

# Copy the frozen sources and apply every patch in order
# A patch must apply exactly, without fuzz, so that one written against other
# sources fails here instead of landing in the wrong place.
eco-rtl:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPY) $(ECO_SRC)/
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@for patch_file in $(ECO_PATCHES); do \
		echo "eco: applying $$patch_file"; \
		patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file \
			|| { echo "eco: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	@echo "eco: sources ready in $(ECO_SRC)"

# Lint the patched partition with every warning on
# The waivers are properties of the frozen design: the package also holds the
# top's register offsets, the check enable starts from a known count on
# purpose, and the scan inputs are connected only when the chains are stitched.
# The kit's cell models are not linted.
eco-lint: eco-rtl
	@printf '%s\n' '`verilator_config' \
		'lint_off -rule UNUSEDPARAM -file "*rtl/sdu_pkg.sv"' \
		'lint_off -rule PROCASSINIT -file "*rtl/sdu_check_enable.sv"' \
		'lint_off -rule UNUSEDSIGNAL -file "*rtl/sdu_bank.sv" -match "*scan_in*"' \
		'lint_off -file "$(FLOW_HOME)/platforms/asap7/verilog/stdcell/*"' \
		'lint_off -rule SPECIFYIGN -file "$(FLOW_HOME)/platforms/asap7/verilog/stdcell/*"' \
		> $(ECO_LINT_RULES)
	@echo "eco: linting sdu_bank with Verilator"
	cd $(ECO_SRC) && verilator --lint-only -Wall --timescale 1ns/1ps --top-module sdu_bank \
		$(abspath $(ECO_LINT_RULES)) \
		$$(python3 -c 'import json; print(" ".join(json.load(open("designs/sdu_bank.json"))["files"]))') \
		rtl/macros/fakeregfile_128x64.sv $(ECO_CELLS)
	@echo "eco: lint PASS"

# Spare cells and kept flops of the frozen partition against the change's needs
ECO_FROZEN_NETLIST ?= build/flow/results/asap7/sdu_bank/base/6_final.v
.PHONY: eco-spares eco-spares-bad

eco-spares:
	@mkdir -p $(ECO_BUILD)
	python3 tests/spare_check.py --netlist $(ECO_FROZEN_NETLIST) --needs eco/spare_needs.toml \
		| tee $(ECO_BUILD)/spares.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q '^check: PASS spares' $(ECO_BUILD)/spares.log

# Show that the check fails on a netlist with too few NOR2 and no kept port flop
eco-spares-bad:
	@mkdir -p $(ECO_BUILD)
	@if python3 tests/spare_check.py --netlist tests/cases/spare_netlist_short.v --needs eco/spare_needs.toml \
		> $(ECO_BUILD)/spares_bad.log 2>&1; then cat $(ECO_BUILD)/spares_bad.log; \
		echo "eco: the spare check passed a short netlist"; exit 1; fi
	@grep -q 'NOR2 needed 8, free 6, SHORT' $(ECO_BUILD)/spares_bad.log && \
		grep -q 'u_port_code_high.u_flop: needed 1, found 0, SHORT' $(ECO_BUILD)/spares_bad.log || \
		{ cat $(ECO_BUILD)/spares_bad.log; echo "eco: the spare check failed for another reason"; exit 1; }
	@echo "eco: the spare check rejects the short netlist, as it must"
