# Hand-off views of both levels: frozen, after the over-count change, and the 900 MHz grade

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Sources of each configuration: GDS, final netlist and the sign-off run
HANDOFF_sdu_bank_DIR := build/flow/results/asap7/sdu_bank/base
HANDOFF_sdu_bank_eco_DIR := $(ECO_BANK_RESULTS)
HANDOFF_sdu_top_DIR := $(TOP_ECO_RESULTS)
HANDOFF_sdu_top_eco_DIR := $(ECO_TOP_RESULTS)
HANDOFF_sdu_bank_SIGNOFF := build/signoff/sdu_bank
HANDOFF_sdu_bank_eco_SIGNOFF := build/signoff/sdu_bank_eco
HANDOFF_sdu_top_SIGNOFF := build/signoff/sdu_top
HANDOFF_sdu_top_eco_SIGNOFF := $(ECO_TOP_SIGNOFF_OUT)
HANDOFF_sdu_bank_900_DIR := $(B9_RESULTS)
HANDOFF_sdu_top_900_DIR := $(T9_RESULTS)/eco
HANDOFF_sdu_bank_900_SIGNOFF := build/signoff/sdu_bank_900
HANDOFF_sdu_top_900_SIGNOFF := $(T9_SIGNOFF_OUT)
HANDOFF_CONFIGS := sdu_bank sdu_bank_eco sdu_top sdu_top_eco sdu_bank_900 sdu_top_900

# Make target that builds each configuration when its results are missing
HANDOFF_sdu_bank_TARGET := bank-signoff
HANDOFF_sdu_bank_eco_TARGET := eco-bank-signoff
HANDOFF_sdu_top_TARGET := top-eco top-signoff
HANDOFF_sdu_top_eco_TARGET := eco-top-signoff
HANDOFF_sdu_bank_900_TARGET := bank900-signoff
HANDOFF_sdu_top_900_TARGET := top900-eco top900-signoff

.PHONY: handoff

# Build what is missing, then collect the views and list them with their sums
handoff:
	@for config in $(HANDOFF_CONFIGS); do \
		case $$config in \
		sdu_bank) dir=$(HANDOFF_sdu_bank_DIR); out=$(HANDOFF_sdu_bank_SIGNOFF); targets="$(HANDOFF_sdu_bank_TARGET)";; \
		sdu_bank_eco) dir=$(HANDOFF_sdu_bank_eco_DIR); out=$(HANDOFF_sdu_bank_eco_SIGNOFF); targets="$(HANDOFF_sdu_bank_eco_TARGET)";; \
		sdu_top) dir=$(HANDOFF_sdu_top_DIR); out=$(HANDOFF_sdu_top_SIGNOFF); targets="$(HANDOFF_sdu_top_TARGET)";; \
		sdu_top_eco) dir=$(HANDOFF_sdu_top_eco_DIR); out=$(HANDOFF_sdu_top_eco_SIGNOFF); targets="$(HANDOFF_sdu_top_eco_TARGET)";; \
		sdu_bank_900) dir=$(HANDOFF_sdu_bank_900_DIR); out=$(HANDOFF_sdu_bank_900_SIGNOFF); targets="$(HANDOFF_sdu_bank_900_TARGET)";; \
		sdu_top_900) dir=$(HANDOFF_sdu_top_900_DIR); out=$(HANDOFF_sdu_top_900_SIGNOFF); targets="$(HANDOFF_sdu_top_900_TARGET)";; \
		esac; \
		if [ ! -f $$dir/6_final.gds ] || [ ! -f $$out/parasitics/SS.spef ]; then \
			echo "handoff: building $$config (make $$targets)"; \
			$(MAKE) --no-print-directory $$targets || exit 1; \
		fi; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	@set -e; \
	for config in $(HANDOFF_CONFIGS); do \
		case $$config in \
		sdu_bank) dir=$(HANDOFF_sdu_bank_DIR); out=$(HANDOFF_sdu_bank_SIGNOFF);; \
		sdu_bank_eco) dir=$(HANDOFF_sdu_bank_eco_DIR); out=$(HANDOFF_sdu_bank_eco_SIGNOFF);; \
		sdu_top) dir=$(HANDOFF_sdu_top_DIR); out=$(HANDOFF_sdu_top_SIGNOFF);; \
		sdu_top_eco) dir=$(HANDOFF_sdu_top_eco_DIR); out=$(HANDOFF_sdu_top_eco_SIGNOFF);; \
		sdu_bank_900) dir=$(HANDOFF_sdu_bank_900_DIR); out=$(HANDOFF_sdu_bank_900_SIGNOFF);; \
		sdu_top_900) dir=$(HANDOFF_sdu_top_900_DIR); out=$(HANDOFF_sdu_top_900_SIGNOFF);; \
		esac; \
		echo "handoff: $$config from $$dir and $$out"; \
		cp $$dir/6_final.gds $(HANDOFF)/gds/$$config.gds; \
		cp $$dir/6_final.v $(HANDOFF)/netlist/$$config.v; \
		for corner in $(HANDOFF_CORNERS); do \
			cp $$out/parasitics/$$corner.spef $(HANDOFF)/spef/$${config}_$$corner.spef; \
		done; \
		for mode in $(HANDOFF_MODES); do \
			for corner in $(HANDOFF_CORNERS); do \
				cp $$out/timing/$$mode/$$corner/effective.sdc $(HANDOFF)/sdc/$${config}_$${mode}_$$corner.sdc; \
			done; \
		done; \
	done
	@set -e; \
	for corner in slow typical fast; do \
		cp $(TOP_BANK_VIEWS)/sdu_bank_$$corner.lib $(HANDOFF)/lib/sdu_bank_$$corner.lib; \
		cp $(ECO_TOP_BANK_VIEWS)/sdu_bank_$$corner.lib $(HANDOFF)/lib/sdu_bank_eco_$$corner.lib; \
		cp $(B9_VIEWS)/sdu_bank_$$corner.lib $(HANDOFF)/lib/sdu_bank_900_$$corner.lib; \
	done
	cp $(TOP_BANK_VIEWS)/sdu_bank.lef $(HANDOFF)/lef/sdu_bank.lef
	cp $(ECO_TOP_BANK_VIEWS)/sdu_bank.lef $(HANDOFF)/lef/sdu_bank_eco.lef
	cp $(B9_VIEWS)/sdu_bank.lef $(HANDOFF)/lef/sdu_bank_900.lef
	$(PYTHON_EXE) tests/lef_pins.py --frozen $(HANDOFF)/lef/sdu_bank.lef --eco $(HANDOFF)/lef/sdu_bank_eco.lef \
		> $(HANDOFF)/lef_pins.log 2>&1 || { cat $(HANDOFF)/lef_pins.log; echo "handoff: the abstracts' pins differ"; exit 1; }
	$(PYTHON_EXE) tests/lef_pins.py --frozen $(HANDOFF)/lef/sdu_bank.lef --eco $(HANDOFF)/lef/sdu_bank_900.lef \
		> $(HANDOFF)/lef_pins_900.log 2>&1 || { cat $(HANDOFF)/lef_pins_900.log; echo "handoff: the grade's abstract pins differ"; exit 1; }
	cd $(HANDOFF) && find gds lef lib netlist spef sdc -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF), listed in MANIFEST.sha256"
