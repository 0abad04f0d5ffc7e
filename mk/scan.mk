# Scan shift simulation

SCAN_BUILD := build/scan
SCAN_BANK_NETLIST ?= build/flow/results/asap7/sdu_bank/base/6_final.v
SCAN_TOP_NETLIST ?= build/flow_top/results/asap7/sdu_top/eco/6_final.v
SCAN_BAD_CASES := $(sort $(wildcard tests/cases/scan_*.txt))
SCAN_FLUSH := $(PYTHON_EXE) tests/scan_flush.py

.PHONY: scan-flush-bank scan-flush-top scan-flush-bad

scan-flush-bank:
	$(SCAN_FLUSH) --design sdu_bank --netlist $(SCAN_BANK_NETLIST) --out $(SCAN_BUILD)/sdu_bank

# The top runs flat, with the partition netlist under its four instances
scan-flush-top:
	$(SCAN_FLUSH) --design sdu_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_BANK_NETLIST) \
		--out $(SCAN_BUILD)/sdu_top

# Every case must break exactly the chain that it names
scan-flush-bad:
	@test -n "$(SCAN_BAD_CASES)" || { echo "scan: FAIL no bad case in tests/cases"; exit 1; }
	@failed=0; \
	for case in $(SCAN_BAD_CASES); do \
		name=$$(basename $$case .txt); \
		$(SCAN_FLUSH) --design sdu_bank --netlist $(SCAN_BANK_NETLIST) --case $$case \
			--out $(SCAN_BUILD)/$$name || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
