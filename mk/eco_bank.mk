# Over-count ECO of the routed partition

# Frozen results, and where the ECO's synthesis and layout go
ECO_BANK_FROZEN ?= build/flow/results/asap7/sdu_bank/base
ECO_BANK_SYNTH_HOME ?= build/eco_bank_synth
ECO_BANK_WORK_HOME ?= build/flow
ECO_BANK_VARIANT ?= eco
ECO_BANK_SYNTH_RESULTS = $(ECO_BANK_SYNTH_HOME)/results/asap7/sdu_bank/base
ECO_BANK_RESULTS = $(ECO_BANK_WORK_HOME)/results/asap7/sdu_bank/$(ECO_BANK_VARIANT)

ECO_BANK_RTL = $(addprefix $(abspath build/eco/src)/,$(filter-out rtl/macros/%,$(shell \
	python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/sdu_bank.json)))

ORFS_ECO_BANK = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/sdu_bank/config.mk)

.PHONY: eco-bank-synth eco-bank eco-bank-signoff

# Synthesize the patched partition with the frozen partition's settings
# Only Yosys runs: the netlist before the scan swap is the one that the
# equivalence check compares the routed ECO with.
eco-bank-synth: eco-rtl
	$(ORFS_ECO_BANK) WORK_HOME=$(abspath $(ECO_BANK_SYNTH_HOME)) BANK_RTL="$(ECO_BANK_RTL)" clean_synth
	$(ORFS_ECO_BANK) WORK_HOME=$(abspath $(ECO_BANK_SYNTH_HOME)) BANK_RTL="$(ECO_BANK_RTL)" \
		do-yosys-canonicalize do-yosys
	python3 flow/sdu_bank/eco_compare.py $(ECO_BANK_FROZEN)/1_2_yosys.v $(ECO_BANK_SYNTH_RESULTS)/1_2_yosys.v

# Make the change with spare gates on the frozen routed database
# The frozen database and its constraints are copied into the variant, which
# then gets its own final report and GDS.
eco-bank:
	@test -f $(ECO_BANK_FROZEN)/6_final.odb || { echo "eco-bank: no $(ECO_BANK_FROZEN)/6_final.odb"; exit 1; }
	mkdir -p $(ECO_BANK_RESULTS)
	cp $(ECO_BANK_FROZEN)/6_final.odb $(ECO_BANK_RESULTS)/6_eco_source.odb
	cp $(ECO_BANK_FROZEN)/6_final.sdc $(ECO_BANK_RESULTS)/6_eco_source.sdc
	$(ORFS_ECO_BANK) WORK_HOME=$(abspath $(ECO_BANK_WORK_HOME)) FLOW_VARIANT=$(ECO_BANK_VARIANT) \
		run RUN_SCRIPT=$(abspath flow/sdu_bank/eco.tcl) RUN_LOG_NAME_STEM=6_eco
	cp $(ECO_BANK_RESULTS)/6_1_fill.sdc $(ECO_BANK_RESULTS)/6_final.sdc
	$(ORFS_ECO_BANK) WORK_HOME=$(abspath $(ECO_BANK_WORK_HOME)) FLOW_VARIANT=$(ECO_BANK_VARIANT) \
		do-6_report do-gds PRE_FINAL_REPORT_TCL=$(abspath flow/sdu_bank/pre_final_report.tcl)

# Sign-off of the ECO database, on the patched sources and cases
eco-bank-signoff: eco-bank-synth eco-cases eco-bank
	signoff run signoff/sdu_bank_eco.toml -D frozen=$(ECO_BANK_FROZEN) -D eco=$(ECO_BANK_RESULTS) \
		--out build/signoff/sdu_bank_eco -j 4 $(SIGNOFF_RECORD)
