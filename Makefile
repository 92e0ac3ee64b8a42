# boreray-dpc: RTL to GDS and hand-off views
BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  ?= /opt/signoff
LEVELS       := dpc_bank dpc_walker boreray_dpc
PARTITIONS   := dpc_bank dpc_walker

# Kit files
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RCX_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules
SLOW_LIB_FILES := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Flops without a scan twin, latches, the smallest drives and all clock gates but the one the RTL places
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# The memories have no GDS and keep their LEF view
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*

# Macros of each level
MACROS_dpc_bank    := fakeram7_64x256 fakeram_32x46 fakeregfile_64x64
MACROS_dpc_walker  := fakeregfile_64x64 fakeregfile_128x64
MACROS_boreray_dpc :=

# Sources of each level, the package first; the top reads the partitions' port lists only
RTL_COMMON := rtl/dpc_pkg.sv rtl/dpc_clock_gate.sv rtl/dpc_sync.sv
RTL_dpc_bank := $(RTL_COMMON) rtl/dpc_sram_tag.sv rtl/dpc_sram_data.sv rtl/dpc_rf_64x64.sv \
  $(sort $(wildcard rtl/dpc_secded_*.sv rtl/dpc_bank_*.sv)) rtl/dpc_bank.sv
RTL_dpc_walker := $(RTL_COMMON) rtl/dpc_rf_64x64.sv rtl/dpc_rf_128x64.sv \
  $(sort $(wildcard rtl/dpc_gate_*.sv rtl/dpc_walker_*.sv)) rtl/dpc_walker.sv
RTL_boreray_dpc := $(RTL_COMMON) $(sort $(wildcard rtl/dpc_top_*.sv)) rtl/dpc_bank.sv rtl/dpc_walker.sv rtl/boreray_dpc.sv

# The top takes the partitions as black boxes with their slow views
blackboxes = $(if $(filter boreray_dpc,$(1)),$(PARTITIONS))
block_libs = $(if $(filter boreray_dpc,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_ss.lib))
block_lefs = $(if $(filter boreray_dpc,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef))
block_gds  = $(if $(filter boreray_dpc,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds))
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) $(call block_libs,$(1))
macro_lefs = $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) $(call block_lefs,$(1))

# Hand-off: one folder a revision and level
HANDOFF   := $(BUILD)/handoff
CORNERS   := ss tt ff
SDC_MODES := func shift flow

# handoff_level(folder,level,gds,netlist,lef folder,liberty folder,spef folder,chain list): the hand-off files of
# one level, each after the build file that it is copied from
define handoff_level
$(1)/$(2).gds: $(3)
$(1)/$(2).v: $(4)
$(1)/$(2).lef: $(5)/$(2).lef
$(foreach corner,$(CORNERS),$(1)/$(2)_$(corner).lib: $(6)/$(2)_$(corner).lib
$(1)/$(2)_$(corner).spef: $(7)/$(2)_$(corner).spef
)
$(foreach mode,$(SDC_MODES),$(1)/$(2).$(mode).sdc: constraints/$(2).$(mode).sdc
)
$(1)/$(2).scan_chains.tsv: $(8)
HANDOFF_FILES += $(addprefix $(1)/$(2),.gds .v .lef $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(SDC_MODES),.$(mode).sdc) .scan_chains.tsv)
endef

# The included files define targets of their own, so name the default
.DEFAULT_GOAL := all

include tools/tools.mk
include scripts/checks.mk
include eco/eco.mk
include model/model.mk

# Stages in order, each with its script and the database it leaves
STAGES := floorplan pdn scan_swap place resize cts grt drt repair finish
stage_out_floorplan := 02_floorplan.odb
stage_out_pdn       := 03_pdn.odb
stage_out_scan_swap := 04_scan.odb
stage_out_place     := 05_place.odb
stage_out_resize    := 06_resize.odb
stage_out_cts       := 07_cts.odb
stage_out_grt       := 08_grt.odb
stage_out_drt       := 09_drt.odb
stage_out_repair    := 09_repair.odb
stage_out_finish    := 10_finish.odb
stage_before_floorplan := synth
stage_before_pdn       := floorplan
stage_before_scan_swap := pdn
stage_before_place     := scan_swap
stage_before_resize    := place
stage_before_cts       := resize
stage_before_grt       := cts
stage_before_drt       := grt
stage_before_repair    := drt
stage_before_finish    := repair
FLOW_COMMON := flow/setup.tcl

.PHONY: all handoff ci-place clean FORCE $(LEVELS) \
  $(foreach l,$(LEVELS),synth-$(l) $(foreach s,$(STAGES) gds views parasitics image,$(s)-$(l)))
FORCE:

all: handoff

# write_stamp(files): hash of the files' contents, rewritten only when it changes
define write_stamp
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define level_rules
# Synthesis
$(BUILD)/$(1)/stamps/synth.sha: FORCE $(RTL_$(1)) constraints/$(1).flow.sdc tools/synth.tcl $(call block_libs,$(1))
	$$(call write_stamp,$(RTL_$(1)) constraints/$(1).flow.sdc tools/synth.tcl $(call block_libs,$(1)))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@echo "== synthesis of $(1)"
	$$(call run_synth,$(1))
synth-$(1): $(BUILD)/$(1)/synth.v

# Routed layout in GDS
$(BUILD)/$(1)/stamps/gds.sha: FORCE $(BUILD)/$(1)/stamps/finish.sha flow/gds_merge.py $(call block_gds,$(1))
	$$(call write_stamp,$(BUILD)/$(1)/stamps/finish.sha flow/gds_merge.py $(call block_gds,$(1)))
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds.sha | $(BUILD)/$(1)/10_finish.odb
	@echo "== gds of $(1)"
	$$(call run_gds,$(1))
gds-$(1): $(BUILD)/$(1)/final.gds

# Abstract and one timing view a corner, each in a session of its own
$(BUILD)/$(1)/stamps/views.sha: FORCE $(BUILD)/$(1)/stamps/finish.sha flow/views.tcl
	$$(call write_stamp,$(BUILD)/$(1)/stamps/finish.sha flow/views.tcl)
$(BUILD)/$(1)/views/$(1)_ss.lib: $(BUILD)/$(1)/stamps/views.sha | $(BUILD)/$(1)/10_finish.odb
	@echo "== views of $(1)"
	$$(call run_layout,$(1),views,VIEW_CORNER=fast,_ff)
	$$(call run_layout,$(1),views,VIEW_CORNER=typical,_tt)
	$$(call run_layout,$(1),views,VIEW_CORNER=slow,_ss)
$(BUILD)/$(1)/views/$(1)_tt.lib $(BUILD)/$(1)/views/$(1)_ff.lib $(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_ss.lib
views-$(1): $(BUILD)/$(1)/views/$(1)_ss.lib

# Parasitics of each corner from the routed database, each in a session of its own
$(BUILD)/$(1)/stamps/parasitics.sha: FORCE $(BUILD)/$(1)/stamps/finish.sha flow/parasitics.tcl $(RCX_RULES)
	$$(call write_stamp,$(BUILD)/$(1)/stamps/finish.sha flow/parasitics.tcl $(RCX_RULES))
$(BUILD)/$(1)/views/$(1)_ss.spef: $(BUILD)/$(1)/stamps/parasitics.sha | $(BUILD)/$(1)/10_finish.odb
	@echo "== parasitics of $(1)"
	$$(call run_layout,$(1),parasitics,VIEW_CORNER=fast,_ff)
	$$(call run_layout,$(1),parasitics,VIEW_CORNER=typical,_tt)
	$$(call run_layout,$(1),parasitics,VIEW_CORNER=slow,_ss)
$(BUILD)/$(1)/views/$(1)_tt.spef $(BUILD)/$(1)/views/$(1)_ff.spef: $(BUILD)/$(1)/views/$(1)_ss.spef
parasitics-$(1): $(BUILD)/$(1)/views/$(1)_ss.spef

# Picture of the routed layout
$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/stamps/gds.sha | $(BUILD)/$(1)/10_finish.odb
	$$(call run_picture,$(1),$(BUILD)/$(1)/final.def,$$@)
image-$(1): $(BUILD)/$(1)/$(1).png

# Netlist and chain list, written by the finish and placement stages
$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/10_finish.odb
$(BUILD)/$(1)/scan_chains.tsv: $(BUILD)/$(1)/05_place.odb

$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1).png
endef

# stage_rules(level,stage): stamp over the stage's scripts and the stage before, then the stage
define stage_rules
$(BUILD)/$(1)/stamps/$(2).sha: FORCE $(BUILD)/$(1)/stamps/$(stage_before_$(2)).sha $(FLOW_COMMON) tools/layout_hook.tcl flow/$(2).tcl \
    flow/$(1).cfg.tcl $(wildcard flow/$(1).$(2).tcl) constraints/$(1).flow.sdc $(if $(filter floorplan,$(2)),$(call block_lefs,$(1)))
	$$(call write_stamp,$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/$(stage_out_$(2)): $(BUILD)/$(1)/stamps/$(2).sha | $(BUILD)/$(1)/$(if $(filter floorplan,$(2)),synth.v,$(stage_out_$(stage_before_$(2))))
	@echo "== $(2) of $(1)"
	$(if $(filter drt,$(2)),$$(call check_overflow,$(1)))
	$$(call run_layout,$(1),$(2))
$(2)-$(1): $(BUILD)/$(1)/$(stage_out_$(2))
endef

$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))
$(foreach l,$(LEVELS),$(foreach s,$(STAGES),$(eval $(call stage_rules,$(l),$(s)))))

# The top needs the partitions' views
$(BUILD)/boreray_dpc/stamps/synth.sha: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_ss.lib)
$(BUILD)/boreray_dpc/stamps/floorplan.sha: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
$(BUILD)/boreray_dpc/stamps/gds.sha: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)

# Hand-off of revision A, every level from its own build folder; revision B's files come from eco/eco.mk
$(foreach l,$(LEVELS),$(eval $(call handoff_level,$(HANDOFF)/revision_a/$(l),$(l),$(BUILD)/$(l)/final.gds,\
  $(BUILD)/$(l)/final.v,$(BUILD)/$(l)/views,$(BUILD)/$(l)/views,$(BUILD)/$(l)/views,$(BUILD)/$(l)/scan_chains.tsv)))

# Copy a file into the hand-off where its content differs. A source that is missing stops make.
$(HANDOFF_FILES): FORCE
	@mkdir -p $(@D)
	@cmp -s $(filter-out FORCE,$^) $@ || { echo "handoff: $(@:$(HANDOFF)/%=%)"; cp $(filter-out FORCE,$^) $@; }

handoff: $(filter $(HANDOFF)/revision_a/%,$(HANDOFF_FILES)) $(foreach l,$(LEVELS),$(BUILD)/$(l)/$(l).png)
	@echo "hand-off views of revision A in $(HANDOFF)/revision_a"

# CI: the bank through global placement, with its checks
ci-place: $(BUILD)/dpc_bank/05_place.odb
	@echo "== placement checks of dpc_bank"
	$(call run_layout,dpc_bank,checks)
	$(call check_matches,dpc_bank,checks)

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l)) $(HANDOFF)

# Checks that CI runs on every landing
.PHONY: test
test:
	bash scripts/ci.sh

# Whole sign-off of both revisions at every level, then the project's own checks
SIGNOFF_CONFIGS := dpc_bank dpc_walker boreray_dpc dpc_bank_revb boreray_dpc_revb
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_CONFIGS))
signoff: handoff eco eco-top
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(MAKE) --no-print-directory signoff-$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-revb || status=1; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	exit $$status
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
