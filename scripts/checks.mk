# Project checks beside the sign-off command

BUILD ?= build
CHECK_DIR ?= $(BUILD)/signoff/checks
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CELL_MODELS := $(sort $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) $(CHECK_PLATFORM)/verilog/stdcell/empty.v
export BUILD CHECK_DIR CELL_MODELS

comma := ,

# Read a key of designs/LEVEL.json, and the level's RTL in its order
design_key = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' designs/$(1).json $(2))
design_files = $(foreach pattern,$(call design_key,$(1),files),$(sort $(wildcard $(pattern))))

# Chain lists of the top: each bank's, the walker's, then the top's own, at their scan bus offsets
package_constant = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\);.*/\1/p' rtl/dpc_pkg.sv)
SCAN_BANK := $(call package_constant,SCAN_BANK)
TOP_CHAIN_LISTS := $(subst $(eval) ,$(comma),$(foreach bank,0 1 2 3,$(BUILD)/dpc_bank/scan_chains.tsv:$(shell expr $(bank) \* $(SCAN_BANK))) \
  $(BUILD)/dpc_walker/scan_chains.tsv:$(shell expr 4 \* $(SCAN_BANK)) $(BUILD)/boreray_dpc/scan_chains.tsv:0)
FINAL_NETLISTS := $(BUILD)/dpc_bank/final.v $(BUILD)/dpc_walker/final.v $(BUILD)/boreray_dpc/final.v

.PHONY: checks check-scan check-scan-dpc_bank check-scan-dpc_walker check-scan-boreray_dpc check-reset check-reset-netlist \
  check-flat check-clock check-floorplan check-floorplan-dpc_bank check-floorplan-dpc_walker check-floorplan-boreray_dpc \
  check-equiv check-cases check-handoff checks-revb channel-cuts layout-cells correlation check-vt

# Every check of a whole build, after the sign-off runs of all levels
checks: check-vt check-scan check-reset check-reset-netlist check-flat check-clock check-floorplan

# SLVT share of the standard cells in every level's final layout
check-vt:
	python3 scripts/vt_share.py $(foreach level,$(LEVELS),$(level) $(BUILD)/$(level)/final.def)

# Scan shift through every chain of a final netlist
check-scan: check-scan-dpc_bank check-scan-dpc_walker check-scan-boreray_dpc
check-scan-dpc_bank check-scan-dpc_walker: check-scan-%:
	bash scripts/scan_shift.sh $* $(BUILD)/$*/scan_chains.tsv $(BUILD)/$*/final.v
check-scan-boreray_dpc:
	bash scripts/scan_shift.sh boreray_dpc $(TOP_CHAIN_LISTS) $(FINAL_NETLISTS)

# Control outputs known after reset, on the RTL and on the final netlists
check-reset:
	bash scripts/reset_known.sh rtl
check-reset-netlist:
	RESET_KNOWN_NAME=final bash scripts/reset_known.sh $(FINAL_NETLISTS)

# Flat timing, and clock insertion and skew, from the sign-off runs of every level
check-flat:
	bash scripts/flat_timing.sh
check-clock:
	bash scripts/clock_tree.sh

# Flat timing, the clock check and known outputs after reset with the revision B banks, beside the
# ECO's own checks. Revision B keeps revision A's placement, so the floorplan checks stand for both
REVB_CHECKS  := $(CHECK_DIR)/revision_b
REVB_SIGNOFF := $(REVB_CHECKS)/signoff
checks-revb: eco-check
	python3 scripts/vt_share.py dpc_bank_revb $(BUILD)/eco/dpc_bank/final.def
	@rm -rf $(REVB_SIGNOFF) && mkdir -p $(REVB_SIGNOFF)
	@ln -s $(abspath $(BUILD)/signoff/dpc_bank-revb) $(REVB_SIGNOFF)/dpc_bank
	@ln -s $(abspath $(BUILD)/signoff/dpc_walker) $(REVB_SIGNOFF)/dpc_walker
	@ln -s $(abspath $(BUILD)/signoff/boreray_dpc-revb) $(REVB_SIGNOFF)/boreray_dpc
	CHECK_DIR=$(REVB_CHECKS) SIGNOFF_OUT=$(REVB_SIGNOFF) bash scripts/flat_timing.sh
	CHECK_DIR=$(REVB_CHECKS) SIGNOFF_OUT=$(REVB_SIGNOFF) bash scripts/clock_tree.sh
	CHECK_DIR=$(REVB_CHECKS) RESET_KNOWN_NAME=final bash scripts/reset_known.sh \
	  $(BUILD)/eco/dpc_bank/final.v $(BUILD)/dpc_walker/final.v $(BUILD)/boreray_dpc/final.v

# Floorplan and scan targets of a placed level
check-floorplan: check-floorplan-dpc_bank check-floorplan-dpc_walker check-floorplan-boreray_dpc
check-floorplan-dpc_bank check-floorplan-dpc_walker check-floorplan-boreray_dpc: check-floorplan-%:
	bash scripts/floorplan_check.sh $*

# The bank after global placement, scan stitched, equal to its RTL
check-equiv:
	$(call run_equiv,dpc_bank,05_place)

# Every hand-off file present and not empty, for each revision and level
HANDOFF_DIR ?= $(HANDOFF)
handoff_views = $(1).gds $(1).v $(1).lef $(foreach corner,ss tt ff,$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(1).func.sdc $(1).shift.sdc $(1).flow.sdc $(1).scan_chains.tsv
check-handoff:
	@echo "== hand-off files in $(HANDOFF_DIR), in bytes"
	@find $(HANDOFF_DIR) -type f -printf '%12s  %P\n' 2>/dev/null | sort -k2
	@missing=0; \
	for file in $(foreach revision,revision_a revision_b,$(foreach level,$(LEVELS),\
	    $(addprefix $(HANDOFF_DIR)/$(revision)/$(level)/,$(call handoff_views,$(level))))); do \
	  if [ ! -s $$file ]; then echo "check-handoff: missing or empty $$file"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "check-handoff: FAIL $$missing files missing or empty"; exit 1; fi
	@echo "check-handoff: PASS every file of both revisions and all three levels is present and not empty"

# Wires of the top's global route through the busiest cut of each strip and channel, against their
# tracks: the table of the floorplan document's routing section
channel-cuts:
	@mkdir -p $(CHECK_DIR)
	CUTS_DB=$(BUILD)/boreray_dpc/08_grt.odb CUTS_OUT=$(CHECK_DIR)/channel_cuts.txt $(PNR) scripts/channel_cuts.tcl
	@cat $(CHECK_DIR)/channel_cuts.txt

# Cells that the layout added to each level, by kind, and its hold buffers by class, after the clock
# tree, the global route and the last stage
layout-cells:
	@mkdir -p $(CHECK_DIR)/layout_cells
	@for level in dpc_bank dpc_walker boreray_dpc; do for stage in 07_cts 08_grt 10_finish; do \
	  CELLS_DB=$(BUILD)/$$level/$$stage.odb CELLS_OUT=$(CHECK_DIR)/layout_cells/$$level.$$stage.tsv \
	    $(PNR) scripts/layout_cells.tcl > $(CHECK_DIR)/layout_cells/$$level.$$stage.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/layout_cells/$$level.$$stage.log; exit 1; }; \
	done; echo "== $$level: clock tree, global route, final"; \
	paste $(CHECK_DIR)/layout_cells/$$level.07_cts.tsv $(CHECK_DIR)/layout_cells/$$level.08_grt.tsv \
	  $(CHECK_DIR)/layout_cells/$$level.10_finish.tsv | cut -f1,2,4,6 | tail -n +2; done

# Slack of every endpoint on the flow's views of each routed level against sign-off's extraction, from
# the whole sign-off runs in SIGNOFF_OUT (build/signoff): the correlation table of the floorplan
# document. The placement estimate is taken on the routed database too, so that only the wires differ.
CORRELATION_VIEWS := 10_finish:placement 08_grt:grt 10_finish:rcx 10_finish:spef
correlation:
	@mkdir -p $(CHECK_DIR)/correlation
	@for level in dpc_bank dpc_walker boreray_dpc; do \
	  for view in $(CORRELATION_VIEWS); do \
	    LEVEL=$$level BUILD_DIR=$(BUILD)/$$level PLATFORM_DIR=$(CHECK_PLATFORM) ENDPOINT_STAGE=$${view%%:*} \
	    ENDPOINT_VIEW=$${view##*:} ENDPOINT_SPEF_DIR=$(or $(SIGNOFF_OUT),$(BUILD)/signoff)/$$level/parasitics \
	    ENDPOINT_OUT=$(CHECK_DIR)/correlation/$$level.$${view##*:}.tsv \
	      $(PNR) scripts/endpoint_slack.tcl > $(CHECK_DIR)/correlation/$$level.$${view##*:}.log 2>&1 \
	      || { tail -5 $(CHECK_DIR)/correlation/$$level.$${view##*:}.log; exit 1; }; \
	  done; \
	  python3 scripts/correlation.py $(CHECK_DIR)/correlation/$$level.spef.tsv \
	    $(foreach view,placement grt rcx,$(CHECK_DIR)/correlation/$$level.$(view).tsv) > $(CHECK_DIR)/correlation/$$level.txt || exit 1; \
	  echo "== $$level"; cat $(CHECK_DIR)/correlation/$$level.txt; \
	done

# Each check once on its bad input: every one of these must fail
CASES := tests/cases
CASE_DIR := $(CHECK_DIR)/cases
check-cases:
	@rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR)
	@echo "== scan shift on a chain listed one flop short"
	! CHECK_DIR=$(CASE_DIR) bash scripts/scan_shift.sh scan_toy $(CASES)/scan_shift/short_chain.tsv $(CASES)/scan_shift/scan_toy.v
	@echo "== reset check on a ready that no reset sets"
	! CHECK_DIR=$(CASE_DIR) bash scripts/reset_known.sh $(CASES)/reset_known/unreset_ready.sv
	@echo "== flat timing and clock tree on a top with a long trunk to two banks"
	@cp -r $(CASES)/flat_hierarchy $(CASE_DIR)/flat
	@for level in dpc_bank dpc_walker boreray_dpc; do \
	  mkdir -p $(CASE_DIR)/flat/$$level/parasitics; \
	  for corner in SS FF; do \
	    printf '*SPEF "IEEE 1481-1998"\n*DESIGN "%s"\n*DATE "0"\n*VENDOR "none"\n*PROGRAM "none"\n*VERSION "0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 UH\n\n*D_NET %s 1.0\n*CONN\n*I %s O\n*CAP\n1 %s 1.0\n*END\n' \
	      $$level $$( [ $$level = boreray_dpc ] && echo trunk_1 || echo clk_1 ) \
	      $$( [ $$level = boreray_dpc ] && echo trunk_buffer_1:Y || echo clock_1:Y ) \
	      $$( [ $$level = boreray_dpc ] && echo trunk_buffer_1:Y || echo clock_1:Y ) > $(CASE_DIR)/flat/$$level/parasitics/$$corner.spef; \
	  done; \
	done
	! CHECK_DIR=$(CASE_DIR) SIGNOFF_OUT=$(CASE_DIR)/flat FLAT_CONSTRAINTS=$(CASE_DIR)/flat/constraints bash scripts/flat_timing.sh
	! CHECK_DIR=$(CASE_DIR) SIGNOFF_OUT=$(CASE_DIR)/flat FLAT_CONSTRAINTS=$(CASE_DIR)/flat/constraints bash scripts/clock_tree.sh
	@echo "== floorplan check of the placed bank against settings that break the targets"
	! CHECK_DIR=$(CASE_DIR) bash scripts/floorplan_check.sh dpc_bank $(BUILD)/dpc_bank/05_place.odb \
	  $(BUILD)/dpc_bank/scan_chains.tsv $(CASES)/floorplan/wrong_settings.cfg.tcl
	@echo "== channel cuts of a database that is not the top's global route"
	! CUTS_DB=$(BUILD)/dpc_bank/05_place.odb CUTS_OUT=$(CASE_DIR)/channel_cuts.txt $(PNR) scripts/channel_cuts.tcl
	@echo "== layout cells of a database that does not exist"
	! CELLS_DB=$(CASE_DIR)/missing.odb CELLS_OUT=$(CASE_DIR)/layout_cells.tsv $(PNR) scripts/layout_cells.tcl
	@echo "== endpoint slack on sign-off's extraction from a folder that holds none"
	! LEVEL=dpc_bank BUILD_DIR=$(BUILD)/dpc_bank PLATFORM_DIR=$(CHECK_PLATFORM) ENDPOINT_STAGE=05_place ENDPOINT_VIEW=spef \
	  ENDPOINT_SPEF_DIR=$(CASE_DIR) ENDPOINT_OUT=$(CASE_DIR)/endpoints.tsv $(PNR) scripts/endpoint_slack.tcl
	@echo "== correlation with a view that lacks sign-off's endpoints"
	! python3 scripts/correlation.py $(CASES)/correlation/signoff.tsv $(CASES)/correlation/short_view.tsv
	@echo "== SLVT share of a layout with half its cells SLVT"
	! python3 scripts/vt_share.py slvt_heavy $(CASES)/vt_share/slvt_heavy.def
	@echo "check-cases: every check failed on its bad input"
