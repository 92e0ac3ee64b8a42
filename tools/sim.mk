# Simulator and equivalence checker commands

SIM_THREADS ?= 4
SIM := poppy sim --threads $(SIM_THREADS)
SIM_RTL_FLAGS :=
SIM_NETLIST_FLAGS := -nospecify +notimingchecks

EQUIV := eqcheck
EQUIV_REFERENCE := gatesyn ref
EQUIV_THREADS ?= 4

# The router runs the flat timing, clock and floorplan checks
PNR ?= $(LAYOUT_TOOL) -threads $(SIM_THREADS) -no_init -no_splash -exit

# Hand the commands to the scripts, which never name a tool
export SIM SIM_RTL_FLAGS SIM_NETLIST_FLAGS EQUIV PNR

# Slow corner cells of every Vt, and the memories of a level
EQUIV_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIBRARY_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
equiv_memory_libs = $(foreach macro,$(MACROS_$(1)),$(EQUIV_LIBRARY_DIR)/$(macro).lib)
equiv_quoted = $(subst $(eval) ,$(comma) ,$(foreach lib,$(1),'$(lib)'))

# run_equiv(level,stage): prove the netlist of a placed stage equal to the RTL,
# in the real folder below the build link, with the inputs one folder down
define run_equiv
	@rm -rf $(CHECK_DIR)/equiv/$(1) && mkdir -p $(CHECK_DIR)/equiv/$(1)/in
	@echo "equiv: $(1) after $(2) against its RTL"
	@echo "equiv: writing the placed netlist"
	@PLACED_DB=$(BUILD)/$(1)/$(2).odb PLACED_NETLIST=$(CHECK_DIR)/equiv/$(1)/placed.v \
	  $(PNR) scripts/placed_netlist.tcl > $(CHECK_DIR)/equiv/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/equiv/$(1)/netlist.log; exit 1; }
	@python3 tools/eqcheck/remove_port.py $(1) scan_out $(CHECK_DIR)/equiv/$(1)/placed.v $(CHECK_DIR)/equiv/$(1)/in/net.v
	@echo "equiv: writing the reference from the RTL"
	@$(EQUIV_REFERENCE) --top $(1) $(addprefix --lib ,$(EQUIV_CELL_LIBS) $(call equiv_memory_libs,$(1))) \
	  --remove-port scan_out --findings $(CHECK_DIR)/equiv/$(1)/in/findings.txt -o $(CHECK_DIR)/equiv/$(1)/in/ref.v \
	  $(call design_files,$(1)) > $(CHECK_DIR)/equiv/$(1)/reference.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/equiv/$(1)/reference.log; exit 1; }
	@sed -e "s|@TOP@|$(1)|g" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_CELL_LIBS) $(call equiv_memory_libs,$(1)))|" \
	  tools/eqcheck/job.yaml.in > $(CHECK_DIR)/equiv/$(1)/job.yaml
	@echo "equiv: proving, see $(CHECK_DIR)/equiv/$(1)/equiv.out"
	@cd "$$(readlink -f $(CHECK_DIR)/equiv/$(1))" && $(EQUIV) --config job.yaml > equiv.out 2>&1; \
	  status=$$?; grep -h "Verdict" equiv.out || tail -5 equiv.out; \
	  if [ $$status -ne 0 ]; then echo "equiv: FAIL for $(1) (exit $$status)"; exit 1; fi
	@echo "equiv: PASS for $(1)"
endef
