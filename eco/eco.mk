# Revision B of the cache bank
#
# Included by the Makefile after scripts/checks.mk. Revision A keeps its own RTL,
# scripts and database; revision B is built from a patched copy in build/eco.

ECO_BUILD     := $(BUILD)/eco
ECO_SOURCE    := $(ECO_BUILD)/source
ECO_LEVEL     := $(ECO_BUILD)/dpc_bank
ECO_PATCH     := eco/revision_b.patch
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_dpc_bank))
ECO_START     := $(ECO_BUILD)/start/10_finish.odb
ECO_BENCH_SOURCES := $(sort $(wildcard models/*.sv tb/*.sv scripts/*.sh scripts/*.sv))

.PHONY: eco eco-check eco-source eco-lint eco-bench eco-bench-reference eco-synth eco-patch eco-dpc_bank eco-gds eco-image eco-views \
  eco-parasitics eco-equiv eco-scan eco-scan-top

eco: eco-dpc_bank eco-gds eco-image eco-views eco-parasitics
eco-check: eco-equiv eco-scan eco-scan-top

# Patched copy of the RTL, models, testbench and scripts
$(ECO_BUILD)/stamps/source.sha: FORCE $(ECO_PATCH) $(wildcard rtl/*.sv) $(ECO_BENCH_SOURCES)
	$(call write_stamp,$(ECO_PATCH) $(wildcard rtl/*.sv) $(ECO_BENCH_SOURCES))
$(ECO_SOURCE)/patched: $(ECO_BUILD)/stamps/source.sha
	@echo "== revision B sources in $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl models tb scripts $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	@touch $@
eco-source: $(ECO_SOURCE)/patched

# Lint of the patched RTL
eco-lint: $(ECO_SOURCE)/patched
	cd $(ECO_SOURCE) && verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module boreray_dpc \
	  rtl/dpc_pkg.sv $(filter-out rtl/dpc_pkg.sv,$(sort $(wildcard rtl/*.sv))) models/*.sv
	@echo "eco-lint: PASS"

# Every testbench run on the patched RTL, in the copy's own build folder
eco-bench: $(ECO_SOURCE)/patched
	cd $(ECO_SOURCE) && bash scripts/run_bench.sh verilator

# The replay run of the revision B testbench on the revision A RTL, for the figure to compare with
eco-bench-reference: $(ECO_SOURCE)/patched
	@rm -rf $(ECO_BUILD)/reference && mkdir -p $(ECO_BUILD)/reference
	cp -r rtl $(ECO_SOURCE)/models $(ECO_SOURCE)/tb $(ECO_SOURCE)/scripts $(ECO_BUILD)/reference/
	cd $(ECO_BUILD)/reference && bash scripts/run_bench.sh verilator replay

# Synthesis of the patched RTL into build/eco/dpc_bank
$(ECO_LEVEL)/synth.v: private BUILD := $(ECO_BUILD)
$(ECO_LEVEL)/synth.v: private RTL_dpc_bank := $(ECO_RTL_FILES)
$(ECO_LEVEL)/synth.v: $(ECO_SOURCE)/patched constraints/dpc_bank.flow.sdc tools/synth.tcl
	@echo "== synthesis of dpc_bank, revision B"
	$(call run_synth,dpc_bank)
eco-synth: $(ECO_LEVEL)/synth.v

# Copy of the routed revision A database, netlist and DEF, so that a later run of the flow does not
# change the start of the ECO under it; the DEF is the start of the sign-off comparison
$(ECO_START): $(BUILD)/dpc_bank/10_finish.odb
	@mkdir -p $(@D)
	cp $(BUILD)/dpc_bank/10_finish.odb $(BUILD)/dpc_bank/final.v $(BUILD)/dpc_bank/final.def $(@D)/

# Patch of the routed netlist: cones of the revision B netlist for every input that changed. The split
# signal is the hold itself, which equals the data input of the compare stage's collision register; the
# hints bias the random values so that the tags compare equal and the hit meets the fill write buffer often.
ECO_START_NETLIST := $(ECO_BUILD)/start/final.v
ECO_LIBERTY := $(SLOW_LIB_FILES) $(foreach m,$(MACROS_dpc_bank),$(LIB_DIR)/$(m).lib)
ECO_HINTS := --ignore-port scan_out \
  --settle u_request/tag_codeword \
  --bind box:u_tag_way0/u_macro:rd_out=register:u_request/tag_codeword \
  --bind box:u_tag_way1/u_macro:rd_out=register:u_request/tag_codeword \
  --bind 'register:u_fill/u_buffer/q[577-581]=register:u_request/tag_addr[8-12]' \
  --bias u_request/tag_valid --bias u_fill/buffer_valid \
  --split u_request/compare_collision --split-reset rst_n --cell-suffix ASAP7_75t_SL

$(ECO_LEVEL)/patch.tcl: $(ECO_LEVEL)/synth.v $(ECO_START) eco/cone_copy.py eco/eco.mk
	@echo "== cones of revision B against the routed revision A netlist"
	python3 eco/cone_copy.py --start $(ECO_START_NETLIST) --target $(ECO_LEVEL)/synth.v --top dpc_bank \
	  --liberty $(ECO_LIBERTY) $(ECO_HINTS) --tcl $@ --report $(ECO_LEVEL)/reports/patch.txt
eco-patch: $(ECO_LEVEL)/patch.tcl

# ECO on the routed database: patch, place, route, fill, final views
$(ECO_LEVEL)/final.def: $(ECO_LEVEL)/patch.tcl $(ECO_START) eco/revision_b.tcl flow/setup.tcl flow/dpc_bank.cfg.tcl \
    flow/dpc_bank.grt.tcl
	@echo "== ECO of dpc_bank, revision B"
	@mkdir -p $(ECO_LEVEL)/logs $(ECO_LEVEL)/reports
	LEVEL=dpc_bank BUILD_DIR=$(ECO_LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) ECO_START=$(ECO_START) ECO_PATCH=$< \
	  $(PNR) eco/revision_b.tcl > $(ECO_LEVEL)/logs/eco.log 2>&1 || { tail -30 $(ECO_LEVEL)/logs/eco.log; exit 1; }
	@grep -E "^eco:" $(ECO_LEVEL)/logs/eco.log
eco-dpc_bank: $(ECO_LEVEL)/final.def

# GDS and picture of the ECO layout
$(ECO_LEVEL)/final.gds: private BUILD := $(ECO_BUILD)
$(ECO_LEVEL)/final.gds: $(ECO_LEVEL)/final.def flow/gds_merge.py
	@echo "== gds of dpc_bank, revision B"
	$(call run_gds,dpc_bank)
eco-gds: $(ECO_LEVEL)/final.gds

# Abstract and timing views of the revision B bank, for the top of revision B, rebuilt when the layout or the
# scripts that read it change
ECO_LAYOUT := $(ECO_LEVEL)/final.def flow/setup.tcl flow/dpc_bank.cfg.tcl constraints/dpc_bank.flow.sdc
$(ECO_BUILD)/stamps/dpc_bank_views.sha: FORCE $(ECO_LAYOUT) flow/views.tcl
	$(call write_stamp,$(ECO_LAYOUT) flow/views.tcl)
$(ECO_LEVEL)/views/dpc_bank_ss.lib: private BUILD := $(ECO_BUILD)
$(ECO_LEVEL)/views/dpc_bank_ss.lib: $(ECO_BUILD)/stamps/dpc_bank_views.sha
	@echo "== views of dpc_bank, revision B"
	$(call run_layout,dpc_bank,views,VIEW_CORNER=fast,_ff)
	$(call run_layout,dpc_bank,views,VIEW_CORNER=typical,_tt)
	$(call run_layout,dpc_bank,views,VIEW_CORNER=slow,_ss)
$(ECO_LEVEL)/views/dpc_bank_tt.lib $(ECO_LEVEL)/views/dpc_bank_ff.lib $(ECO_LEVEL)/views/dpc_bank.lef: \
  $(ECO_LEVEL)/views/dpc_bank_ss.lib
eco-views: $(ECO_LEVEL)/views/dpc_bank_ss.lib

# Parasitics of the revision B bank, one file a corner
$(ECO_BUILD)/stamps/dpc_bank_parasitics.sha: FORCE $(ECO_LAYOUT) flow/parasitics.tcl $(RCX_RULES)
	$(call write_stamp,$(ECO_LAYOUT) flow/parasitics.tcl $(RCX_RULES))
$(ECO_LEVEL)/views/dpc_bank_ss.spef: private BUILD := $(ECO_BUILD)
$(ECO_LEVEL)/views/dpc_bank_ss.spef: $(ECO_BUILD)/stamps/dpc_bank_parasitics.sha
	@echo "== parasitics of dpc_bank, revision B"
	$(call run_layout,dpc_bank,parasitics,VIEW_CORNER=fast,_ff)
	$(call run_layout,dpc_bank,parasitics,VIEW_CORNER=typical,_tt)
	$(call run_layout,dpc_bank,parasitics,VIEW_CORNER=slow,_ss)
$(ECO_LEVEL)/views/dpc_bank_tt.spef $(ECO_LEVEL)/views/dpc_bank_ff.spef: $(ECO_LEVEL)/views/dpc_bank_ss.spef
eco-parasitics: $(ECO_LEVEL)/views/dpc_bank_ss.spef

$(ECO_LEVEL)/dpc_bank.png: private BUILD := $(ECO_BUILD)
$(ECO_LEVEL)/dpc_bank.png: $(ECO_LEVEL)/final.def flow/image.tcl
	$(call run_picture,dpc_bank,$(ECO_LEVEL)/final.def,$@)
eco-image: $(ECO_LEVEL)/dpc_bank.png

# Equivalence of the routed revision B netlist with the patched RTL, by the project's own recipe
eco-equiv: private BUILD := $(ECO_BUILD)
eco-equiv: private design_files = $(foreach pattern,$(call design_key,$(1),files),$(sort $(wildcard $(ECO_SOURCE)/$(pattern))))
eco-equiv: private equiv_memory_libs = $(foreach macro,$(MACROS_dpc_bank),$(EQUIV_LIBRARY_DIR)/$(macro).lib)
eco-equiv: $(ECO_LEVEL)/final.def
	$(call run_equiv,dpc_bank,10_finish)

# Scan shift through every chain of the ECO netlist, with the new register in its chain
eco-scan: $(ECO_LEVEL)/final.def
	CHECK_DIR=$(ECO_BUILD)/checks bash scripts/scan_shift.sh dpc_bank $(ECO_LEVEL)/scan_chains.tsv $(ECO_LEVEL)/final.v

# Scan shift through every chain of the top with the revision B banks
eco-scan-top: $(ECO_LEVEL)/final.def
	CHECK_DIR=$(ECO_BUILD)/checks/top bash scripts/scan_shift.sh boreray_dpc \
	  $(subst $(BUILD)/dpc_bank/,$(ECO_LEVEL)/,$(TOP_CHAIN_LISTS)) $(ECO_LEVEL)/final.v $(BUILD)/dpc_walker/final.v \
	  $(BUILD)/boreray_dpc/final.v

# Top of revision B: the released top layout, merged with the revision B banks and the released walker
ECO_TOP := $(ECO_BUILD)/boreray_dpc
ECO_RELEASED := $(BUILD)
$(ECO_TOP)/final.gds: private BUILD := $(ECO_BUILD)
$(ECO_TOP)/final.gds: $(ECO_LEVEL)/final.gds $(ECO_LEVEL)/views/dpc_bank_ss.lib $(BUILD)/boreray_dpc/final.def \
  $(BUILD)/dpc_walker/final.gds
	@echo "== GDS of boreray_dpc with the revision B banks"
	@mkdir -p $(ECO_TOP)/logs
	@ln -sfn ../dpc_walker $(ECO_BUILD)/dpc_walker
	@cp $(ECO_RELEASED)/boreray_dpc/final.def $(ECO_RELEASED)/boreray_dpc/final.v $(ECO_RELEASED)/boreray_dpc/synth.v $(ECO_TOP)/
	$(call run_gds,boreray_dpc)
eco-top: $(ECO_TOP)/final.gds
.PHONY: eco-top

# Timing views of the revision B top: the released top layout, timed through the revision B bank's views and the
# released walker's, one corner a session
ECO_TOP_VIEW_INPUTS := $(BUILD)/boreray_dpc/stamps/finish.sha flow/views.tcl \
  $(foreach corner,ss tt ff,$(ECO_LEVEL)/views/dpc_bank_$(corner).lib $(BUILD)/dpc_walker/views/dpc_walker_$(corner).lib)
$(ECO_BUILD)/stamps/boreray_dpc_views.sha: FORCE $(ECO_TOP_VIEW_INPUTS)
	$(call write_stamp,$(ECO_TOP_VIEW_INPUTS))
$(ECO_TOP)/views/boreray_dpc_ss.lib: private BUILD := $(ECO_BUILD)
$(ECO_TOP)/views/boreray_dpc_ss.lib: $(ECO_BUILD)/stamps/boreray_dpc_views.sha | $(BUILD)/boreray_dpc/10_finish.odb
	@echo "== views of boreray_dpc with the revision B banks"
	@mkdir -p $(ECO_TOP)
	@ln -sfn ../../boreray_dpc/10_finish.odb $(ECO_TOP)/10_finish.odb
	$(call run_layout,boreray_dpc,views,VIEW_CORNER=fast BLOCK_VIEWS="dpc_bank $(ECO_LEVEL)/views",_ff)
	$(call run_layout,boreray_dpc,views,VIEW_CORNER=typical BLOCK_VIEWS="dpc_bank $(ECO_LEVEL)/views",_tt)
	$(call run_layout,boreray_dpc,views,VIEW_CORNER=slow BLOCK_VIEWS="dpc_bank $(ECO_LEVEL)/views",_ss)
$(ECO_TOP)/views/boreray_dpc_tt.lib $(ECO_TOP)/views/boreray_dpc_ff.lib: $(ECO_TOP)/views/boreray_dpc_ss.lib
eco-top-views: $(ECO_TOP)/views/boreray_dpc_ss.lib
.PHONY: eco-top-views

# Hand-off of revision B: the bank's own views; the released walker; the released top's layout, netlist, LEF and
# parasitics, with its GDS merged with the revision B banks and its Liberty timed through them
ECO_HANDOFF := $(HANDOFF)/revision_b
$(ECO_LEVEL)/final.v $(ECO_LEVEL)/scan_chains.tsv: $(ECO_LEVEL)/final.def
$(eval $(call handoff_level,$(ECO_HANDOFF)/dpc_bank,dpc_bank,$(ECO_LEVEL)/final.gds,$(ECO_LEVEL)/final.v,\
  $(ECO_LEVEL)/views,$(ECO_LEVEL)/views,$(ECO_LEVEL)/views,$(ECO_LEVEL)/scan_chains.tsv))
$(eval $(call handoff_level,$(ECO_HANDOFF)/dpc_walker,dpc_walker,$(BUILD)/dpc_walker/final.gds,$(BUILD)/dpc_walker/final.v,\
  $(BUILD)/dpc_walker/views,$(BUILD)/dpc_walker/views,$(BUILD)/dpc_walker/views,$(BUILD)/dpc_walker/scan_chains.tsv))
$(eval $(call handoff_level,$(ECO_HANDOFF)/boreray_dpc,boreray_dpc,$(ECO_TOP)/final.gds,$(BUILD)/boreray_dpc/final.v,\
  $(BUILD)/boreray_dpc/views,$(ECO_TOP)/views,$(BUILD)/boreray_dpc/views,$(BUILD)/boreray_dpc/scan_chains.tsv))
eco-handoff: $(filter $(ECO_HANDOFF)/%,$(HANDOFF_FILES))
	@echo "hand-off views of revision B in $(ECO_HANDOFF)"
handoff: eco-handoff
.PHONY: eco-handoff
