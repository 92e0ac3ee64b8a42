# Tool commands of the flow
#
# The Makefile names steps only. Each command below runs one step of one
# level, with the level's settings passed in the environment.

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
VIEW_TOOL   := openroad
GDS_TOOL    := klayout

# Threads of one run; two runs side by side stay within eight
THREADS ?= 4

# Synthesis effort, from 0 to 4
SYNTH_EFFORT ?= medium

# run_synth(level): netlist build/LEVEL/synth.v
define run_synth
	@mkdir -p $(BUILD)/$(1)/logs
	@DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT) \
	DONT_USE="$(DONT_USE_CELLS)" LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(call macro_libs,$(1))" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(call blackboxes,$(1))" \
	SET_RC=$(PLATFORM_DIR)/setRC.tcl SDC_HELPER_DIR=$(SIGNOFF_DIR) SDC=constraints/$(1).flow.sdc \
	$(SYNTH_TOOL) --run-record $(BUILD)/$(1)/logs/synth.run.json tools/synth.tcl \
	  > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -E "^Note: \[FLOW-040\]|^cells|^area|^worst slack" $(BUILD)/$(1)/logs/synth.log || true
endef

# run_layout(level,script): one stage of the layout flow
define run_layout
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOK=tools/layout_hook.tcl $(3) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(2)$(4).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2)$(4).log; exit 1; }
	@grep -E "^(floorplan|scan|cts|grt|repair|finish|checks|[0-9][0-9]_[a-z]+):|^Percentage drop" $(BUILD)/$(1)/logs/$(2)$(4).log || true
endef

# run_picture(level,def,png): layout picture without a display
define run_picture
	@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(2) IMAGE_PNG=$(abspath $(3)) QT_QPA_PLATFORM=offscreen \
	$(VIEW_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/image.tcl > $(BUILD)/$(1)/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/image.log; exit 1; }
endef

# run_gds(level): merge the routed DEF with the cells' and partitions' GDS
define run_gds
	@$(GDS_TOOL) -zz -rd def_file=$(BUILD)/$(1)/final.def -rd out_file=$(BUILD)/$(1)/final.gds \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$(1) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1))" \
	  -rd gds_files="$(CELL_GDS) $(call block_gds,$(1))" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -r flow/gds_merge.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef

# check_overflow(level): stop before detailed routing while the last global route of the level leaves
# gcell edges short of their real tracks. The router's last summary line counts them: GRT-9010 says
# that all have free tracks, GRT-9012 gives the count of those short of free tracks, and GRT-0115
# follows a route that gave up. A log without either summary also stops. ROUTE_WITH_OVERFLOW=1 routes
# all the same, for a first GDS, and says so.
define check_overflow
	@last=$$(grep -E "GRT-(9010|9012|0115)" $(BUILD)/$(1)/logs/grt.log | tail -1); \
	short=$$(printf '%s\n' "$$last" | sed -n -e 's/.*GRT-9010.*all have free tracks.*/0/p' \
	  -e 's/.*GRT-9012.* \([0-9][0-9]*\) gcell edges\{0,1\} short of free tracks.*/\1/p'); \
	if [ "$$short" != 0 ]; then \
	  printf '%s\n' "$${last:-grt: no summary of the global route in $(BUILD)/$(1)/logs/grt.log}" | cut -c1-240; \
	  if [ "$(ROUTE_WITH_OVERFLOW)" = 1 ]; then echo "grt: $(1) still overflows, routed all the same (ROUTE_WITH_OVERFLOW=1)"; \
	  else echo "grt: $(1) still overflows, so detailed routing does not start"; exit 1; fi; \
	else echo "grt: $(1) leaves no gcell edge short of tracks"; fi
endef

# check_matches(level,log): a constraint that names nothing leaves a not-found warning in the log
define check_matches
	@if grep -E "STA-0(349|350|351|352|366|367|471)" $(BUILD)/$(1)/logs/$(2).log; then \
	  echo "checks: FAIL constraints name objects that do not exist"; exit 1; fi
endef

# Simulator and equivalence checker commands
include tools/sim.mk
