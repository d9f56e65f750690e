DESIGN      := paarl_se
NUM_THREADS := 8

include tools/tools.mk

# KIT
PDK_ROOT  ?= /opt/pdk
SC_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8

# REVISION
# A0 builds from rtl/ and constraints/. REVISION=c0 builds the all-layer revision C0 in build/c0, from the copy of
# the sources with the B0 and C0 patches applied that make c0-tree writes, and REVISION=d0 the 125 MHz grade D0 in
# build/d0, from C0's copy with the D0 patch on top (make d0-tree). B0 is an ECO of A0 (its own targets).
REVISION ?= a0
C0       := build/c0
C0_SRC   := $(C0)/src
D0       := build/d0
D0_SRC   := $(D0)/src
REVISION_SRC := $(if $(filter c0,$(REVISION)),$(C0_SRC),$(if $(filter d0,$(REVISION)),$(D0_SRC)))

# FOLDERS
BUILD   := build/$(DESIGN)
ifeq ($(REVISION),c0)
BUILD   := $(C0)
endif
ifeq ($(REVISION),d0)
BUILD   := $(D0)
endif
RESULTS := $(BUILD)
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs
STAMPS  := $(BUILD)/stamps
KIT     := $(BUILD)/kit

# RTL
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_SOURCE := constraints
ifneq ($(REVISION_SRC),)
RTL_FILES  := $(sort $(wildcard $(REVISION_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(REVISION_SRC)/rtl/*.sv)))
SDC_SOURCE := $(REVISION_SRC)/constraints
endif

# SETTINGS SHARED BY THE STAGES
export DESIGN NUM_THREADS
export RESULTS_DIR := $(abspath $(RESULTS))
export REPORTS_DIR := $(abspath $(REPORTS))
export FLOW_DIR    := $(abspath flow)
export SDC_DIR     := $(abspath $(SDC_SOURCE))
export SDC_FILE    := $(abspath $(SDC_SOURCE)/func.sdc)
export SDC_SCAN    := $(abspath $(SDC_SOURCE)/scan_shift.sdc)
export FLOW_REVISION := $(REVISION)
# D0's synthesis leaves the port paths to layout (tools/synth.tcl), because at 8.0 ns their false misses relaxed
# every other path by 1 ns (run 67).
export SYNTH_UNTIMED_PORTS := $(if $(filter d0,$(REVISION)),1,0)
REVISION_SETTINGS := $(if $(filter c0 d0,$(REVISION)),flow/c0_settings.tcl) $(if $(filter d0,$(REVISION)),flow/d0_settings.tcl)
export SIGNOFF_SDC_DIR := /opt/signoff
export LIB_SLOW    := $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST    := $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# Sign-off reads the cells through the flow platform's technology and merged cell LEF, whose antenna figures
# differ from the kit's own LEF: read with the kit's LEF, 62 port nets passed the router's antenna check and
# failed sign-off's. The flow reads the same views.
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/sky130hd/lef
export TECH_LEF    := $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef
export CELL_LEF    := $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef
export SRAM_LEF    := $(abspath $(KIT))/$(SRAM_NAME).lef
export SRAM_LIB    := $(abspath $(KIT))/$(SRAM_NAME)_TT_1p8V_25C.lib
export RCX_SLOW    := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_FAST    := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export LIB_TYPICAL := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export RCX_TYPICAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export RTL_LIST    := $(abspath $(BUILD))/rtl.f

# Probe and low-power cells have no place here. clkbuf_1 is too weak for any clock or long net. The enable flops'
# scan twins (sedfxtp) are about 0.2 ns slower than a mux ahead of sdfxtp, so enables are built as muxes.
# and2_0's nitride poly cut lies 0.16 um inside its left edge, and all 18 npc.2 markers of the first GDS were at
# one of them beside another cell.
export DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__and2_0

# STAGE RUNNER
# A stage runs again only when the hash of its inputs, commands and settings differs from its stamp, because file
# dates mean nothing in a fresh checkout. $(1) stage, $(2) inputs, $(3) outputs, $(4) commands.
STAGE_SETTINGS = $(DESIGN) $(NUM_THREADS) $(SYNTH_UNTIMED_PORTS) $(DONT_USE) $(LIB_SLOW) $(LIB_FAST) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
                 $(SRAM_LIB) $(RCX_SLOW) $(RCX_FAST) $(SDC_FILE) $(SDC_SCAN) $(SIGNOFF_SDC_DIR)
define run_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS)
	@hash=$$( { cat $(2); echo '$(subst ',,$(4)) $(STAGE_SETTINGS)'; } | sha256sum | cut -c1-64); \
	missing=0; for f in $(3); do [ -f $$f ] || missing=1; done; \
	if [ $$missing = 0 ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    echo "$(1): running, log in $(LOGS)/$(1).log"; \
	    start=$$(date +%s); \
	    ( $(4) ) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth-revised eco pictures-d0 d0-tree d0-bench d0-lanes d0-route d0-tracker-proof d0-mutant-tests signoff-d0 d0-abstract d0-abstract-bad d0-power-sources pictures-c0 signoff-c0 c0-route c0-tree c0-bench c0-mutant-tests c0-abstract c0-abstract-bad power-breakdown free-space mutant-proofs b0-mutant-proofs b0-mutant-tests synth floorplan place cts route final check-route signoff check-floorplan check-layout lanes-test model-test function-check early-check scan-sim reset-sim equiv ci versions clean b0-tree b0-bench b0-eco b0-equiv b0-xor b0-xor-bad clock-report check-spares check-final handoff handoff-bad handoff-bad-model timing-compare rc-compare area-growth b0-reseed pictures b0-reference b0-reference-bad b0-frozen

# KIT COPIES
# The SRAM view limits address and mask slew to 0.04 ns, which no cell meets, so the flow reads a copy without it.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(KIT)
	sed -e '/max_transition *: *0.04;/d' $< > $@

# The SRAM LEF gives its pins no antenna figures, so a long net into the macro could break the rule in the GDS
# while the router's check passes. The flow and sign-off read a copy in which every input pin has a gate area.
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM_NAME).lef
	@mkdir -p $(KIT)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(RTL_LIST): FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

FORCE:

# LAYOUT BASE
# The stages from synthesis to routing build a revision from its sources with the register file's ECO patch taken
# back out (eco/cfg_reset_a0.patch, and eco/cfg_reset_c0.patch for C0 and D0), which keeps the placement and
# routes that were signed off before it. The ECO stage then brings the routed database to the revision's own RTL.
BASE_PATCH     := eco/cfg_reset_$(if $(filter c0 d0,$(REVISION)),c0,a0).patch
BASE_SRC       := $(BUILD)/base
BASE_RTL_FILES := $(addprefix $(BASE_SRC)/,$(notdir $(RTL_FILES)))
BASE_RTL_LIST  := $(abspath $(BUILD))/base_rtl.f

$(BASE_RTL_LIST): FORCE
	@rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	@cp $(RTL_FILES) $(BASE_SRC)/
	@patch -s -d $(BASE_SRC) -p2 -R --no-backup-if-mismatch < $(BASE_PATCH)
	@printf '%s\n' $(abspath $(BASE_RTL_FILES)) > $@

# SYNTHESIS
SYNTH_INPUTS = $(BASE_RTL_LIST) $(BASE_RTL_FILES) $(SRAM_LIB) $(SDC_FILE) $(SYNTH_SCRIPT)

synth: $(BASE_RTL_LIST) $(SRAM_LIB) $(SRAM_LEF)
	$(call run_stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.v,RTL_LIST=$(BASE_RTL_LIST) $(SYNTH_CMD))

# The revision's own RTL, synthesized for the ECO stage. Its port paths are timed in every revision, because the
# register file's cones that the ECO takes from it hang on the AXI4-Lite ports (untimed, D0's read decode came out
# 4 ns short at placement).
REVISED        := $(RESULTS)/eco
REVISED_INPUTS  = $(RTL_LIST) $(RTL_FILES) $(SRAM_LIB) $(SDC_FILE) $(SYNTH_SCRIPT)

synth-revised: $(RTL_LIST) $(SRAM_LIB) $(SRAM_LEF)
	$(call run_stage,synth_revised,$(REVISED_INPUTS),$(REVISED)/1_synth.v,mkdir -p $(REVISED)/reports && \
	    RESULTS_DIR=$(abspath $(REVISED)) REPORTS_DIR=$(abspath $(REVISED))/reports SYNTH_UNTIMED_PORTS=0 $(SYNTH_CMD))

# FLOORPLAN, SCAN SWAP AND POWER GRID
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.v $(SRAM_LIB) $(SRAM_LEF) $(SDC_FILE) flow/setup.tcl $(PNR_HOOKS) \
                   $(REVISION_SETTINGS) flow/floorplan.tcl \
                   flow/scan_swap.tcl flow/pdn.tcl

floorplan: synth $(SRAM_LEF)
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def,\
	    $(PNR_CMD) flow/floorplan.tcl && $(PNR_CMD) flow/scan_swap.tcl && $(PNR_CMD) flow/pdn.tcl)

# PLACEMENT
PLACE_INPUTS = $(RESULTS)/2_floorplan.def $(SDC_FILE) flow/setup.tcl $(PNR_HOOKS) $(REVISION_SETTINGS) \
               flow/place.tcl flow/scan_stitch.tcl \
               flow/spares.tcl flow/picture.tcl

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb $(RESULTS)/3_place.def,\
	    $(PNR_CMD) flow/place.tcl && \
	    PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(REPORTS)/3_place.png $(IMAGE_CMD) flow/picture.tcl)

# CLOCK TREE
CTS_INPUTS = $(RESULTS)/3_place.def $(SDC_FILE) flow/setup.tcl $(PNR_HOOKS) $(REVISION_SETTINGS) flow/cts.tcl \
             flow/tracker_spares.tcl

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def,$(PNR_CMD) flow/cts.tcl)

# ROUTING
# Global routing and its repair, the gate on the router's capacity, then detailed routing in a second session.
ROUTE_INPUTS = $(RESULTS)/4_cts.def $(SDC_FILE) $(SRAM_LEF) flow/setup.tcl $(PNR_HOOKS) $(REVISION_SETTINGS) \
               flow/route.tcl flow/detail_route.tcl flow/tracker_spares.tcl \
               flow/congestion.py tools/route_gate.sh tools/routed_repair.tcl

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb $(RESULTS)/5_route.def,\
	    $(PNR_CMD) flow/route.tcl && $(call ROUTE_GATE,$(LOGS)/route.log) && $(PNR_CMD) flow/detail_route.tcl)

# REGISTER FILE ECO
# The state elements of the register file whose cones read other leaves in the revised synthesis take their cones
# from it on the routed database (flow/cone_eco.py writes the edits, flow/cone_eco.tcl makes them and routes what
# they touched). The reference netlist is the base synthesis with the same cones from the revised one, for the
# sign-off equivalence check.
ECO_SCOPE  := u_hub.u_regfile.*
# Setup slack that the repair on routed wires aims for, on the layout tool's extraction, and whether it also moves
# cells and takes any gain. D0's reset path to m_strain_tvalid reads about 0.06 ns kinder there than on the final
# extraction (runs/ record of D0's port nets).
ECO_MARGIN := $(if $(filter d0,$(REVISION)),0.1,0.05)
ECO_MORE   := $(if $(filter d0,$(REVISION)),1,0)
ECO_INPUTS  = $(RESULTS)/5_route.def $(RESULTS)/1_synth.v $(REVISED)/1_synth.v $(SDC_FILE) flow/setup.tcl $(PNR_HOOKS) \
              $(REVISION_SETTINGS) flow/cone_eco.py flow/cone_eco.tcl flow/b0_reference.py tests/scan/netlist.tcl \
              tools/eco_repair.tcl

eco: route synth-revised
	$(call run_stage,eco,$(ECO_INPUTS),$(RESULTS)/5_3_eco.odb $(RESULTS)/5_3_eco.def $(RESULTS)/5_3_reference.v,\
	    CHECK_DB=$(abspath $(RESULTS))/5_route.odb CHECK_NETLIST=$(abspath $(RESULTS))/5_route.v \
	        $(PNR_CMD) tests/scan/netlist.tcl && \
	    python3 flow/cone_eco.py --routed $(RESULTS)/5_route.v --revised $(REVISED)/1_synth.v --scope '$(ECO_SCOPE)' \
	        --prefix cfg_eco_ --liberty $(LIB_SLOW) --out $(RESULTS)/5_3_eco_edits.tcl --report $(REPORTS)/5_3_eco_edits.txt && \
	    ECO_EDITS=$(abspath $(RESULTS))/5_3_eco_edits.tcl ECO_MARGIN=$(ECO_MARGIN) ECO_MORE=$(ECO_MORE) $(PNR_CMD) flow/cone_eco.tcl && \
	    python3 flow/b0_reference.py --a0 $(RESULTS)/1_synth.v --b0 $(REVISED)/1_synth.v --scope '$(ECO_SCOPE)' --changed '$(ECO_SCOPE)' --replace-ports \
	        --out $(RESULTS)/5_3_reference.v --report $(REPORTS)/5_3_reference.txt)

# FINAL VIEWS AND GDS
# The stream takes every cell and macro from the kit's GDS, placed and wired as the routed DEF gives them.
GDS_LIBRARIES = $(SC_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds
LAYER_MAP     = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
FINAL_INPUTS  = $(RESULTS)/5_3_eco.def $(SDC_FILE) flow/setup.tcl $(PNR_HOOKS) $(REVISION_SETTINGS) flow/final.tcl \
                flow/extract.tcl \
                flow/final_timing.tcl flow/gds.py flow/picture.tcl

# $(1) DEF, $(2) SPEF, $(3) corner, $(4) extraction rules
extract = EXTRACT_DEF=$(abspath $(1)) EXTRACT_SPEF=$(abspath $(2)) EXTRACT_CORNER=$(3) EXTRACT_RULES=$(4) \
    $(RCX_CMD) flow/extract.tcl
extract_final = $(call extract,$(RESULTS)/6_final.def,$(RESULTS)/6_final_$(1).spef,$(1),$(2))
GDS_ARGS = --top $(DESIGN) --map $(LAYER_MAP) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
    $(addprefix --gds ,$(GDS_LIBRARIES))

final: eco
	$(call run_stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.gds,\
	    $(PNR_CMD) flow/final.tcl && \
	    $(call extract_final,slow,$(RCX_SLOW)) && $(call extract_final,fast,$(RCX_FAST)) && \
	    $(PNR_CMD) flow/final_timing.tcl && \
	    python3 flow/gds.py --def $(RESULTS)/6_final.def $(GDS_ARGS) --out $(RESULTS)/6_final.gds && \
	    PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(REPORTS)/6_final.png $(IMAGE_CMD) flow/picture.tcl)

# CHECKS
check-floorplan: place
	python3 flow/check_floorplan.py --def $(RESULTS)/3_place.def --floorplan-def $(RESULTS)/2_floorplan.def \
	    --lef $(CELL_LEF) --lef $(SRAM_LEF) --settings flow/setup.tcl

check-layout: place
	CHECK_DB=$(RESULTS)/3_place.odb $(PNR_CMD) flow/check_layout.tcl

# SIMULATION
# The sign-off bench runs inside the sign-off command; these are the project's own runs of the LANES = 2 build and of
# the refused LANES = 3 build.
KIT_MODELS = $(SRAM_DIR)/verilog/$(SRAM_NAME).v

# The LANES = 2 bench of the revision's own sources
REVISION_TB := $(if $(REVISION_SRC),$(REVISION_SRC)/,)tb
LANES_DIR   := $(if $(REVISION_SRC),$(BUILD),build)/lanes

lanes-test:
	@mkdir -p $(LANES_DIR)
	$(SIM_RUN) --top paarl_se_lanes2_tb $(RTL_FILES) $(REVISION_TB)/paarl_se_lanes2_tb.sv $(KIT_MODELS) $(CLOCK_GATE_MODEL) \
	    > $(LANES_DIR)/lanes2.log 2>&1 || { tail -20 $(LANES_DIR)/lanes2.log; exit 1; }
	@grep -qx 'BENCH PASS' $(LANES_DIR)/lanes2.log && ! grep -q 'BENCH FAIL' $(LANES_DIR)/lanes2.log || \
	    { tail -20 $(LANES_DIR)/lanes2.log; exit 1; }
	@if $(SIM_RUN) --top paarl_se_lanes3_tb $(RTL_FILES) $(REVISION_TB)/paarl_se_lanes3_tb.sv $(KIT_MODELS) $(CLOCK_GATE_MODEL) \
	    > $(LANES_DIR)/lanes3.log 2>&1; then echo "LANES = 3 elaborated"; exit 1; fi
	@grep -q lanes_must_be_2_or_4 $(LANES_DIR)/lanes3.log || { tail -20 $(LANES_DIR)/lanes3.log; exit 1; }
	@echo "lanes-test: LANES = 2 passes, LANES = 3 is refused"

model-test:
	python3 -m pytest -q model/

# SIGN-OFF
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ifneq ($(filter c0 d0,$(REVISION)),)
SIGNOFF_CONFIG := signoff/$(DESIGN)_$(REVISION).toml
endif

function-check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early-check: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out build/signoff/early

# NETLIST CHECKS
# Each check writes its netlist from the database of CHECK_STAGE, so `make scan-sim CHECK_STAGE=3_place` checks the
# placed design. The checks do not build the stage, and a missing database fails them.
CHECK_STAGE    ?= 6_final
CHECK_DB       ?= $(RESULTS)/$(CHECK_STAGE).odb
CHECK_DIR      ?= $(if $(REVISION_SRC),$(BUILD),build)/netcheck/$(CHECK_STAGE)
SCAN_REPORT    ?= $(REPORTS)/5_3_scan_chains.txt
NETLIST_MODELS  = $(CELL_MODELS) $(KIT_MODELS)
SIM_TIMEOUT    := 600

# $(1) log, $(2) line that the testbench prints on a pass
sim_passed = grep -qx '$(2)' $(1) && ! grep -q FAIL $(1)

# $(1) label, $(2) log
sim_failed = { grep -h FAIL $(2) || grep -v warning $(2) | tail -10; } | head -20; \
             echo "$(1): FAIL, log in $(2)"; exit 1

# $(1) log, $(2) label
write_netlist = mkdir -p $(CHECK_DIR); rm -f $@; \
    test -f $(CHECK_DB) || { echo "$(2) $(CHECK_STAGE): FAIL, $(CHECK_DB) is missing"; exit 1; }; \
    $(PNR_CMD) tests/scan/netlist.tcl > $(1) 2>&1 && test -s $@ || \
    { tail -20 $(1); echo "$(2) $(CHECK_STAGE): FAIL, log in $(1)"; exit 1; }

$(CHECK_DIR)/netlist.v: FORCE
	@export CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$@; $(call write_netlist,$(CHECK_DIR)/netlist.log,netlist checks)

$(CHECK_DIR)/scan_netlist.svh: $(CHECK_DIR)/netlist.v
	@export CHECK_DB=$(CHECK_DB) CHECK_INCLUDE=$@; $(call write_netlist,$(CHECK_DIR)/chain_walk.log,scan-sim)

$(CHECK_DIR)/equiv_netlist.v: FORCE
	@export CHECK_DB=$(CHECK_DB) CHECK_EQUIV_NETLIST=$@; $(call write_netlist,$(CHECK_DIR)/equiv_netlist.log,equiv)

# The chain lengths come from the stitch report of placement, and the testbench holds them against the walk.
scan-sim: $(CHECK_DIR)/netlist.v $(CHECK_DIR)/scan_netlist.svh
	@start=$$(date +%s); \
	lengths=$$(awk '$$1 == "chain" { printf " +chain%d=%d", $$2, $$3 }' $(SCAN_REPORT)); \
	timeout $(SIM_TIMEOUT) $(call GATE_SIM_RUN,scan_shift_tb,$(CHECK_DIR)) tb/scan_shift_tb.sv \
	    $(CHECK_DIR)/netlist.v $(NETLIST_MODELS) $$lengths > $(CHECK_DIR)/scan_sim.log 2>&1 && \
	$(call sim_passed,$(CHECK_DIR)/scan_sim.log,SCAN SHIFT PASS) || \
	    { $(call sim_failed,scan-sim $(CHECK_STAGE),$(CHECK_DIR)/scan_sim.log); }; \
	echo "scan-sim $(CHECK_STAGE): SCAN SHIFT PASS, chains of $$(echo $$lengths | sed 's/+chain[0-9]=//g')" \
	    "flops, $$(( $$(date +%s) - start )) s"

reset-sim: $(CHECK_DIR)/netlist.v
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(call GATE_SIM_RUN,reset_state_tb) tb/reset_state_tb.sv $(RTL_FILES) \
	    $(NETLIST_MODELS) > $(CHECK_DIR)/reset_rtl.log 2>&1 && \
	$(call sim_passed,$(CHECK_DIR)/reset_rtl.log,RESET STATE PASS) || \
	    { $(call sim_failed,reset-sim RTL,$(CHECK_DIR)/reset_rtl.log); }; \
	timeout $(SIM_TIMEOUT) $(call GATE_SIM_RUN,reset_state_tb) tb/reset_state_tb.sv $(CHECK_DIR)/netlist.v \
	    $(NETLIST_MODELS) > $(CHECK_DIR)/reset_netlist.log 2>&1 && \
	$(call sim_passed,$(CHECK_DIR)/reset_netlist.log,RESET STATE PASS) || \
	    { $(call sim_failed,reset-sim $(CHECK_STAGE),$(CHECK_DIR)/reset_netlist.log); }; \
	echo "reset-sim $(CHECK_STAGE): RESET STATE PASS on the RTL and the netlist, $$(( $$(date +%s) - start )) s"

equiv: $(CHECK_DIR)/equiv_netlist.v $(RTL_LIST) $(SRAM_LIB) $(SRAM_LEF)
	@$(call EQUIV_RUN,$(CHECK_DIR)/equiv,$(CHECK_DIR)/equiv_netlist.v,equiv $(CHECK_STAGE))

# MUTANT PROOFS
# A control mutant of the sign-off run survives the bench because no port shows it. A property proof of it against
# the original, under the specification's clocks and reset lengths, keeps that claim checked. The bad run weakens
# one assumption and must find a difference.
MUTANT_PROOFS := tests/formal/mutant_proofs.py

mutant-proofs:
	python3 $(MUTANT_PROOFS) --out $(BUILD)/mutant_proofs
	python3 $(MUTANT_PROOFS) --bad --out $(BUILD)/mutant_proofs

# MUTANT TESTS
# Sign-off's mutant 11 inverts the enable of the register file's command registers, so a capture is judged by the
# copy of the core reset one cfg_clk cycle early, which the bench never sees. The capture command test of
# tests/regfile_mutants must pass on rtl/ and fail on a copy with the mutant.
.PHONY: mutant-tests
mutant-tests:
	python3 tests/c0_mutants/c0_mutants.py --revision a0 --source . --out $(BUILD)/mutant_tests \
	    --simulator '$(SIM_RUN)' --models '$(KIT_MODELS) $(CLOCK_GATE_MODEL)'

# CONFIGURATION RESET PROOF
# No register but the first stage of the configuration reset synchronizer may sample cfg_rst_n, and a request that
# the falling pin may have caught must never reach the core. The check lists what the pin reaches in the hub, then
# proves the property by k-induction, on rtl/ or with REVISION=c0 or d0 on that revision's copy. The bad runs put
# the pin back into the write address handshake and let a write act on the edge after its handshake.
CFG_RESET_PROOF  := tests/formal/cfg_reset_proof.py
CFG_RESET_SOURCE ?= $(if $(REVISION_SRC),$(REVISION_SRC),.)
CFG_RESET_OUT    ?= $(BUILD)/cfg_reset_proof

.PHONY: cfg-reset-proof b0-cfg-reset-proof c0-cfg-reset-proof d0-cfg-reset-proof
cfg-reset-proof:
	python3 $(CFG_RESET_PROOF) --source $(CFG_RESET_SOURCE) --out $(CFG_RESET_OUT)
	python3 $(CFG_RESET_PROOF) --source $(CFG_RESET_SOURCE) --out $(CFG_RESET_OUT) --bad

# C0 MUTANT TESTS
# Four mutants of C0's sign-off run survive the bench. A unit test of the baseline bank (6) and of the CORDIC (30)
# and the capture command test of the block (12, A0's mutant 11) must pass on the C0 copy and fail on a copy with
# the mutant, and the control mutant 93 is proved invisible with the sender and ingress proof of A0's mutant 91,
# whose bad run must fail. A later revision passes its own copy as C0_MUTANT_SOURCE.
C0_MUTANT_SOURCE ?= $(C0_SRC)

c0-mutant-tests: c0-tree
	python3 tests/c0_mutants/c0_mutants.py --source $(C0_MUTANT_SOURCE) --out $(C0)/mutant_tests \
	    --simulator '$(SIM_RUN)' --models '$(KIT_MODELS) $(CLOCK_GATE_MODEL)'

# The same tests on D0's copy, whose units keep C0's mutated lines and numbers
d0-mutant-tests: d0-tree
	python3 tests/c0_mutants/c0_mutants.py --revision d0 --source $(D0_SRC) --out $(D0)/mutant_tests \
	    --simulator '$(SIM_RUN)' --models '$(KIT_MODELS) $(CLOCK_GATE_MODEL)'

# METAL-ONLY REVISION B0
# The B0 sources are A0's with eco/b0.patch applied, in a copy under build/b0 that make rebuilds, so A0's RTL and
# scripts stay as they are. The ECO itself is flow/eco_b0.tcl on A0's routed database.
B0               := build/b0
B0_SRC           := $(B0)/src
B0_START         ?= $(RESULTS)/6_final.odb
B0_THREADS       ?= 4
B0_RTL_LIST      := $(abspath $(B0))/rtl.f

b0-tree:
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb model tests doc constraints design.json $(B0_SRC)/
	patch -d $(B0_SRC) -p1 --forward --no-backup-if-mismatch < eco/b0.patch
	python3 $(B0_SRC)/model/gen_cases.py --quiet --output $(B0_SRC)/tests/cases
	python3 eco/b0_design.py $(B0_SRC)
	printf '%s\n' $(abspath $(patsubst rtl/%,$(B0_SRC)/rtl/%,$(RTL_FILES))) > $(B0_RTL_LIST)

b0-bench: b0-tree
	$(SIGNOFF) run signoff/paarl_se_b0.toml --only lock,design,bench --out $(B0)/signoff/bench

# The ECO fails on a router or antenna violation, an unrouted net, a changed li1 shape, or a cell that was added,
# moved or resized. Its GDS is merged as the final stage merges A0's.
B0_START_DEF     ?= $(B0_START:.odb=.def)
B0_SCAN_START    ?= $(REPORTS)/5_3_scan_chains.txt
B0_OUTPUTS        = $(addprefix $(B0)/6_b0,.odb .def .v _equiv.v _slow.spef _fast.spef .gds) \
                    $(addprefix $(B0)/reports/,eco_b0.txt scan_chains.txt 6_b0.png)

b0-eco: b0-tree
	@mkdir -p $(B0)/reports $(B0)/logs
	@$(call require,b0-eco,$(B0_START) $(B0_SCAN_START))
	@rm -f $(B0_OUTPUTS)
	B0_START=$(abspath $(B0_START)) B0_RESULTS=$(abspath $(B0)) B0_REPORTS=$(abspath $(B0)/reports) \
	    B0_SCAN_START=$(abspath $(B0_SCAN_START)) SDC_FILE=$(abspath $(B0_SRC))/constraints/func.sdc \
	    NUM_THREADS=$(B0_THREADS) $(PNR_CMD) flow/eco_b0.tcl > $(B0)/eco.log 2>&1 || \
	    { tail -40 $(B0)/eco.log; exit 1; }
	$(call extract,$(B0)/6_b0.def,$(B0)/6_b0_slow.spef,slow,$(RCX_SLOW)) > $(B0)/logs/extract_slow.log 2>&1 && \
	$(call extract,$(B0)/6_b0.def,$(B0)/6_b0_fast.spef,fast,$(RCX_FAST)) > $(B0)/logs/extract_fast.log 2>&1 || \
	    { tail -20 $(B0)/logs/extract_*.log; exit 1; }
	python3 flow/gds.py --def $(B0)/6_b0.def $(GDS_ARGS) --out $(B0)/6_b0.gds > $(B0)/logs/gds.log 2>&1 || \
	    { tail -20 $(B0)/logs/gds.log; exit 1; }
	PICTURE_DEF=$(B0)/6_b0.def PICTURE_PNG=$(B0)/reports/6_b0.png $(IMAGE_CMD) flow/picture.tcl \
	    > $(B0)/logs/picture.log 2>&1 || { tail -20 $(B0)/logs/picture.log; exit 1; }
	@cat $(B0)/reports/eco_b0.txt

# The stage synthesis of the B0 RTL, which is also sign-off's files.synth for B0, builds its operators as A0's
# synthesis did (A0_CHOICES), so the logic that B0 leaves alone has A0's structure in both netlists.
A0_CHOICES := $(REPORTS)/synth_choices.txt

b0-equiv: b0-tree
	@test -f $(B0)/6_b0_equiv.v || { echo "b0-equiv: run b0-eco first"; exit 1; }
	@$(call require,b0-equiv,$(A0_CHOICES))
	RTL_LIST=$(B0_RTL_LIST) $(call EQUIV_RUN,$(B0)/equiv,$(B0)/6_b0_equiv.v,equiv b0,$(abspath $(A0_CHOICES)))

# B0 MUTANT PROOFS
b0-mutant-proofs: b0-tree
	python3 $(B0_SRC)/tests/formal/mutant_proofs.py --out $(B0)/mutant_proofs
	python3 $(B0_SRC)/tests/formal/mutant_proofs.py --bad --out $(B0)/mutant_proofs

# B0 MUTANT TESTS
# Two mutants of B0's sign-off run survive the bench: one opens lane 0's lag product gate in every cycle (13), and
# one is A0's mutant 11 in the register file (12). A unit test of the lag product and the capture command test must
# pass on the B0 copy, or on the copy named by B0_MUTANT_SOURCE, and fail on a copy with the mutant.
B0_MUTANT_SOURCE ?= $(B0_SRC)

b0-mutant-tests: b0-tree
	python3 tests/c0_mutants/c0_mutants.py --revision b0 --source $(B0_MUTANT_SOURCE) --out $(B0)/mutant_tests \
	    --simulator '$(SIM_RUN)' --models '$(KIT_MODELS) $(CLOCK_GATE_MODEL)'

# B0 CONFIGURATION RESET PROOF
b0-cfg-reset-proof: b0-tree
	python3 $(CFG_RESET_PROOF) --source $(B0_SRC) --out $(B0)/cfg_reset_proof
	python3 $(CFG_RESET_PROOF) --source $(B0_SRC) --out $(B0)/cfg_reset_proof --bad

# B0 REFERENCE NETLIST
# Sign-off's equivalence check compares B0's ECO netlist with files.synth. flow/b0_reference.py writes it from A0's
# synthesized netlist, taking the state elements whose logic B0 changes, with their cones, from the stage synthesis
# of the B0 RTL that b0-equiv leaves. The reference is tied to the B0 RTL through the ECO netlist: b0-equiv proves
# that netlist equal to the B0 RTL, and sign-off proves it equal to the reference.
B0_REFERENCE := $(B0)/reference/paarl_se_b0.v

b0-reference:
	@$(call require,b0-reference,$(RESULTS)/5_3_reference.v $(B0)/equiv/synth/1_synth.v)
	@mkdir -p $(B0)/reference
	python3 flow/b0_reference.py --a0 $(RESULTS)/5_3_reference.v --b0 $(B0)/equiv/synth/1_synth.v --prefix b0_metal_ \
	    --out $(B0_REFERENCE) --report $(B0)/reference/report.txt

# A0's reference holds copies from the register file ECO under the script's default prefix, so B0's copies under
# that prefix repeat names, and the script must stop.
b0-reference-bad:
	@$(call require,b0-reference-bad,$(RESULTS)/5_3_reference.v $(B0)/equiv/synth/1_synth.v)
	@mkdir -p $(B0)/reference/bad
	@if python3 flow/b0_reference.py --a0 $(RESULTS)/5_3_reference.v --b0 $(B0)/equiv/synth/1_synth.v \
	    --out $(B0)/reference/bad/paarl_se_b0.v --report $(B0)/reference/bad/report.txt \
	    > $(B0)/reference/bad/run.log 2>&1; then \
	    echo "b0-reference-bad: FAIL, the script wrote a reference with repeated names"; exit 1; fi
	@grep -q "would stand twice\|is one of A0's already" $(B0)/reference/bad/run.log || \
	    { cat $(B0)/reference/bad/run.log; echo "b0-reference-bad: FAIL, not stopped on a repeated name"; exit 1; }
	@printf '%s\n' "b0-reference-bad: the script stops on repeated names: $$(tail -1 $(B0)/reference/bad/run.log)"

# B0 FREEZE
# Sign-off's [frozen] table for B0 holds li1, whose layer freeze also counts mcon vias. flow/b0_frozen.py lists the
# nets whose mcon vias the ECO changed, after checking that no li1 wire changed, and writes the table that
# signoff/paarl_se_b0.toml includes. The committed table must equal the one written from the present layouts.
B0_FROZEN := signoff/paarl_se_b0_frozen.toml

b0-frozen:
	@$(call require,b0-frozen,$(RESULTS)/6_final.def $(B0)/6_b0.def)
	@mkdir -p $(B0)/reports
	python3 flow/b0_frozen.py --a0 $(RESULTS)/6_final.def --b0 $(B0)/6_b0.def --out $(B0)/reports/frozen.toml
	@cmp -s $(B0)/reports/frozen.toml $(B0_FROZEN) || { diff $(B0_FROZEN) $(B0)/reports/frozen.toml | head -20; \
	    echo "b0-frozen: FAIL, $(B0_FROZEN) differs from the table of these layouts ($(B0)/reports/frozen.toml)"; exit 1; }
	@echo "b0-frozen: PASS, $(B0_FROZEN) is the table of these layouts"

# RESEED SELECT
# The unwrap loop's registers behind the reseed select, timed at ss with the B0 constraints on A0's layout (the
# reserve for the hold-off mux) and on B0's (what is left after it), each on its own extraction.
B0_RESEED := $(B0)/reports/reseed_timing.txt

# $(1) revision, $(2) database, $(3) SPEF
reseed_session = RESEED_REVISION=$(1) RESEED_DB=$(abspath $(2)) RESEED_SPEF=$(abspath $(3)) \
    RESEED_SDC=$(abspath $(B0_SRC))/constraints/func.sdc RESEED_SRAM_LIB=$(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib \
    RESEED_REPORT=$(abspath $(B0)/reports/reseed_$(1).txt) NUM_THREADS=$(CHECK_THREADS) \
    $(PNR_CMD) flow/reseed_timing.tcl > $(B0)/logs/reseed_$(1).log 2>&1 || \
    { tail -20 $(B0)/logs/reseed_$(1).log; echo "b0-reseed: FAIL, the $(1) session stopped"; exit 1; }

b0-reseed:
	@$(call require,b0-reseed,$(RESULTS)/6_final.odb $(FINAL_SPEF)_slow.spef $(B0)/6_b0.odb $(B0)/6_b0_slow.spef)
	@mkdir -p $(B0)/reports $(B0)/logs
	@$(call reseed_session,A0,$(RESULTS)/6_final.odb,$(FINAL_SPEF)_slow.spef)
	@$(call reseed_session,B0,$(B0)/6_b0.odb,$(B0)/6_b0_slow.spef)
	@{ cat $(B0)/reports/reseed_A0.txt; tail -n +2 $(B0)/reports/reseed_B0.txt; } > $(B0_RESEED)
	@cat $(B0_RESEED)
	@awk '$$1 == "A0" { for (i = 3; i <= 5; i++) if ($$i < 1.5) bad = 1 } $$1 == "B0" { for (i = 3; i <= 5; i++) if ($$i < 0) bad = 1 } \
	    END { exit bad }' $(B0_RESEED) || { echo "b0-reseed: FAIL, A0 under the 1.5 ns reserve or B0 under 0"; exit 1; }
	@echo "b0-reseed: PASS, A0 holds the 1.5 ns reserve and B0 meets setup"

# BASE-LAYER XOR
# Every layer below mcon, flattened from the top cell, must be equal in A0 and B0. The kit's KLayout map names
# li1, the metals and the well pins only, so the script takes diffusion, poly, licon and the implants from the
# kit's layer properties by name.
LAYER_PROPERTIES := $(dir $(LAYER_MAP))sky130A.lyp
B0_XOR_INPUTS     = $(RESULTS)/6_final.gds $(B0)/6_b0.gds $(LAYER_MAP) $(LAYER_PROPERTIES)
B0_XOR_REPORT    := $(B0)/reports/b0_xor.txt

# $(1) B0 GDS, $(2) report
b0_xor_run = python3 flow/b0_xor.py --a0 $(RESULTS)/6_final.gds --b0 $(1) --top $(DESIGN) --map $(LAYER_MAP) \
    --properties $(LAYER_PROPERTIES) --threads $(B0_THREADS) --report $(2)

b0-xor:
	@$(call require,b0-xor,$(B0_XOR_INPUTS))
	@mkdir -p $(B0)/reports; rm -f $(B0_XOR_REPORT)
	$(call b0_xor_run,$(B0)/6_b0.gds,$(B0_XOR_REPORT))

# The XOR on copies of A0's GDS from tests/xor/make_bad.py. The unchanged copy must pass, the copy with one cell
# moved by a site must fail on diffusion and poly, and the copy with one added li1 square must fail on li1.drawing
# alone.
XOR_BUILD := build/xor

# $(1) case, $(2) exit status, $(3) extended pattern of the verdict line
xor_case = $(call b0_xor_run,$(XOR_BUILD)/$(1).gds,$(XOR_BUILD)/$(1).txt) > $(XOR_BUILD)/$(1).log 2>&1; \
    status=$$?; verdict=$$(tail -1 $(XOR_BUILD)/$(1).txt 2>/dev/null); \
    if [ $$status -eq $(2) ] && echo "$$verdict" | grep -Eqx '$(3)'; then echo "$(1): $$verdict"; \
    else echo "$(1): unexpected, exit $$status, $${verdict:-no verdict}, log in $(XOR_BUILD)/$(1).log"; failed=1; fi

b0-xor-bad:
	@$(call require,b0-xor-bad,$(RESULTS)/6_final.gds $(LAYER_MAP) $(LAYER_PROPERTIES))
	@mkdir -p $(XOR_BUILD); rm -f $(XOR_BUILD)/unchanged.* $(XOR_BUILD)/moved_cell.* $(XOR_BUILD)/added_li1.*
	python3 tests/xor/make_bad.py --gds $(RESULTS)/6_final.gds --top $(DESIGN) --map $(LAYER_MAP) \
	    --properties $(LAYER_PROPERTIES) --out $(XOR_BUILD)
	@failed=0; \
	$(call xor_case,unchanged,0,B0 XOR PASS); \
	$(call xor_case,moved_cell,1,B0 XOR FAIL: .*diff\.drawing .*poly\.drawing .*); \
	$(call xor_case,added_li1,1,B0 XOR FAIL: li1\.drawing [0-9]+/[0-9]+:[^;]*); \
	test $$failed -eq 0 && echo "b0-xor-bad: the XOR passes the unchanged copy and fails both bad copies"

# B0 CHECKS
# The project's own checks on the B0 database, with B0's constraints and RTL, and their outputs under build/b0.
# They read the sources and layout that b0-eco left and build nothing. check-spares compares the spares with the
# start DEF and reports what is left.
B0_RTL_FILES  = $(patsubst rtl/%,$(B0_SRC)/rtl/%,$(RTL_FILES))
B0_CHECK_VARS = CHECK_STAGE=6_b0 CHECK_DB=$(B0)/6_b0.odb CHECK_DIR=$(B0)/netcheck FINAL_DB=$(B0)/6_b0.odb \
                FINAL_SPEF=$(B0)/6_b0 LOGS=$(B0)/logs SDC_FILE=$(abspath $(B0_SRC))/constraints/func.sdc \
                SDC_SCAN=$(abspath $(B0_SRC))/constraints/scan_shift.sdc
B0_CHECKS     = b0-clock-report b0-spares b0-scan-sim b0-reset-sim

.PHONY: b0-checks $(B0_CHECKS)

b0-clock-report:
	@$(MAKE) --no-print-directory clock-report $(B0_CHECK_VARS) CLOCK_TABLE=$(B0)/reports/clock_report.txt

b0-spares:
	@$(MAKE) --no-print-directory check-spares $(B0_CHECK_VARS) REPORTS=$(B0)/reports \
	    SPARES_START_DEF=$(abspath $(B0_START_DEF))

b0-scan-sim:
	@$(MAKE) --no-print-directory scan-sim $(B0_CHECK_VARS) SCAN_REPORT=$(B0)/reports/scan_chains.txt

b0-reset-sim:
	@$(MAKE) --no-print-directory reset-sim $(B0_CHECK_VARS) RTL_FILES="$(B0_RTL_FILES)"

b0-checks:
	@failed=""; \
	for target in $(B0_CHECKS); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "b0-checks: failed:$$failed"; exit 1; fi; \
	echo "b0-checks: $(B0_CHECKS) pass"

# REVISION C0
# The C0 sources are B0's with c0/c0.patch applied on top, in a copy that make rebuilds. The stages and checks then
# run with REVISION=c0 on that copy, in build/c0.
c0-tree:
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r rtl tb model tests doc constraints design.json $(C0_SRC)/
	patch -d $(C0_SRC) -p1 --forward --no-backup-if-mismatch < eco/b0.patch
	patch -d $(C0_SRC) -p1 --forward --no-backup-if-mismatch < c0/c0.patch
	python3 $(C0_SRC)/model/gen_cases.py --quiet --output $(C0_SRC)/tests/cases
	python3 eco/b0_design.py $(C0_SRC)

c0-bench: c0-tree
	$(SIGNOFF) run signoff/paarl_se_c0.toml --only lock,design,bench --out $(C0)/signoff/bench

# REVISION D0
# D0 is C0 at 125 MHz in an outline of its own. Its sources are C0's copy with d0/d0.patch applied on top, and the
# stages and checks run with REVISION=d0 in build/d0.
d0-tree:
	rm -rf $(D0_SRC)
	mkdir -p $(D0_SRC)
	cp -r rtl tb model tests doc constraints design.json $(D0_SRC)/
	patch -d $(D0_SRC) -p1 --forward --no-backup-if-mismatch < eco/b0.patch
	patch -d $(D0_SRC) -p1 --forward --no-backup-if-mismatch < c0/c0.patch
	patch -d $(D0_SRC) -p1 --forward --no-backup-if-mismatch < d0/d0.patch
	python3 $(D0_SRC)/model/gen_cases.py --quiet --output $(D0_SRC)/tests/cases
	python3 eco/b0_design.py $(D0_SRC)

d0-bench: d0-tree
	$(SIGNOFF) run signoff/paarl_se_d0.toml --only lock,design,bench --out $(D0)/signoff/bench

# D0's unwrap tracker keeps C0's state and function. The proof pairs every register of C0's and D0's alignment
# stages and tracker, at CORES = 1 and 2, and the bad run must find a copy with one term changed unequal.
TRACKER_PROOF := python3 tests/formal/tracker_proof.py --reference $(C0_SRC) --revised $(D0_SRC) \
                 --out $(D0)/tracker_proof

d0-tracker-proof: c0-tree d0-tree
	$(TRACKER_PROOF)
	$(TRACKER_PROOF) --bad

# C0 drops into A0's place: its abstract must have A0's outline and pins, and its floorplan A0's met5 strap ends,
# which are the supply feed points that both sign-off configurations read. Obstructions and antenna figures follow
# the inside and may differ.
C0_ABSTRACT_INPUTS = build/paarl_se/handoff/$(DESIGN).lef build/paarl_se/6_final.def $(C0)/handoff/$(DESIGN).lef \
                     $(C0)/6_final.def $(C0)/2_floorplan.def

# $(1) C0 abstract, $(2) report
abstract_compare = python3 flow/abstract_compare.py --reference-lef build/paarl_se/handoff/$(DESIGN).lef --lef $(1) \
    --reference-def build/paarl_se/6_final.def --def $(C0)/6_final.def --report $(2)

c0-abstract:
	@$(call require,c0-abstract,$(C0_ABSTRACT_INPUTS))
	@mkdir -p $(C0)/reports
	@$(call abstract_compare,$(C0)/handoff/$(DESIGN).lef,$(C0)/reports/abstract_compare.txt)
	@python3 flow/power_sources.py --def $(C0)/2_floorplan.def --out $(C0)/reports/power_sources.toml
	@cmp -s $(C0)/reports/power_sources.toml signoff/paarl_se_power.toml || \
	    { echo "c0-abstract: FAIL, C0's met5 strap ends differ from signoff/paarl_se_power.toml"; exit 1; }
	@echo "c0-abstract: PASS, A0's outline, pins and met5 strap ends"

# The comparison seen to fail: C0's abstract with one pin's port moved by 0.1 um.
c0-abstract-bad:
	@$(call require,c0-abstract-bad,$(C0_ABSTRACT_INPUTS))
	@mkdir -p $(C0)/bad
	@awk '/^  PIN s_bin_tvalid$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$3 = sprintf("%.2f", $$3 + 0.1); done = 1 } \
	    { print }' $(C0)/handoff/$(DESIGN).lef > $(C0)/bad/$(DESIGN).lef
	@if $(call abstract_compare,$(C0)/bad/$(DESIGN).lef,$(C0)/bad/abstract_compare.txt) > /dev/null; then \
	    echo "c0-abstract-bad: FAIL, the comparison passed a moved pin"; exit 1; fi
	@grep -q '^FAIL pin s_bin_tvalid shapes' $(C0)/bad/abstract_compare.txt || \
	    { cat $(C0)/bad/abstract_compare.txt; echo "c0-abstract-bad: FAIL, not failed on the moved pin"; exit 1; }
	@echo "c0-abstract-bad: the comparison fails on the moved pin of s_bin_tvalid"

# LANE LATENCY
# A wrapper around the unchanged bench counts the core cycles from a region's first bin to its first strain beat in
# the workload run, on the A0 sources and the B0, C0 and D0 copies. The bench cannot see latency, so each revision
# must come out exactly the stages that it adds or takes out longer than the one before it. B0's changes sit in
# the tracker's cycle and add none, C0 takes CORDIC iterations 8 to 15 two to a stage (13 stages where B0 has 17),
# and D0 adds D0_STAGES.
LATENCY       := build/latency
D0_STAGES     ?= 4
LATENCY_STEPS := B0:A0:0 C0:B0:-4 D0:C0:$(D0_STAGES)

# $(1) label, $(2) source copy
latency_sim = $(SIM_RUN) --top latency_tb $$(ls $(2)/rtl/*.sv | grep '_pkg\.sv$$') $$(ls $(2)/rtl/*.sv | grep -v '_pkg\.sv$$') \
    $(2)/tb/paarl_se_tb.sv tests/latency/latency_tb.sv $(KIT_MODELS) $(CLOCK_GATE_MODEL) \
    +test=workload +cases=$(2)/tests/cases +label=$(1) > $(LATENCY)/$(1).log 2>&1

.PHONY: latency
latency: b0-tree c0-tree d0-tree
	@mkdir -p $(LATENCY)
	@timeout $(SIM_TIMEOUT) $(call latency_sim,A0,.) || { $(call sim_failed,latency A0,$(LATENCY)/A0.log); }
	@timeout $(SIM_TIMEOUT) $(call latency_sim,B0,$(B0_SRC)) || { $(call sim_failed,latency B0,$(LATENCY)/B0.log); }
	@timeout $(SIM_TIMEOUT) $(call latency_sim,C0,$(C0_SRC)) || { $(call sim_failed,latency C0,$(LATENCY)/C0.log); }
	@timeout $(SIM_TIMEOUT) $(call latency_sim,D0,$(D0_SRC)) || { $(call sim_failed,latency D0,$(LATENCY)/D0.log); }
	@for label in A0 B0 C0 D0; do \
	    $(call sim_passed,$(LATENCY)/$$label.log,BENCH PASS) || { $(call sim_failed,latency $$label,$(LATENCY)/$$label.log); }; \
	    grep "^LATENCY $$label:" $(LATENCY)/$$label.log; \
	done
	@failed=0; \
	for step in $(LATENCY_STEPS); do \
	    label=$${step%%:*}; rest=$${step#*:}; before=$${rest%%:*}; change=$${rest#*:}; \
	    figure=$$(sed -n "s/^LATENCY $$label: first bin at cycle [0-9]*, first strain at cycle [0-9]*, \([0-9]*\) cycles$$/\1/p" $(LATENCY)/$$label.log); \
	    previous=$$(sed -n "s/^LATENCY $$before: first bin at cycle [0-9]*, first strain at cycle [0-9]*, \([0-9]*\) cycles$$/\1/p" $(LATENCY)/$$before.log); \
	    if [ -z "$$figure" ] || [ -z "$$previous" ]; then echo "latency: FAIL, no latency line for $$label or $$before"; failed=1; \
	    elif [ $$figure -ne $$(( previous + change )) ]; then \
	        echo "latency: FAIL, $$label takes $$figure cycles and $$before $$previous, expected a change of $$change"; failed=1; \
	    else echo "latency: $$label takes $$figure cycles, $$before $$previous, a change of $$change as expected"; fi; \
	done; \
	[ $$failed = 0 ] && echo "latency: PASS"

# FINAL CHECKS AND HAND-OFF
# These read the final layout and build nothing, so a missing input fails them. They run on four threads, because
# other work shares the machine.
FINAL_DB      ?= $(RESULTS)/6_final.odb
FINAL_DEF     ?= $(RESULTS)/6_final.def
FINAL_SPEF    ?= $(RESULTS)/6_final
CHECK_THREADS := 4
CLOCK_TABLE   ?= $(REPORTS)/clock_report.txt

# $(1) label, $(2) files
require = for file in $(2); do test -s $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done

# One session for each corner and mode, because with several corners loaded the timer mixes their clock
# latencies. A session that stops before it writes its rows leaves a row that says so.
clock-report: $(SRAM_LIB)
	@$(call require,clock-report,$(FINAL_DB) $(FINAL_SPEF)_slow.spef $(FINAL_SPEF)_fast.spef)
	@mkdir -p $(LOGS) $(dir $(CLOCK_TABLE)); rm -f $(CLOCK_TABLE)
	@failed=0; \
	for corner in slow fast; do for mode in func scan_shift; do \
	    log=$(LOGS)/clock_report_$${corner}_$$mode.log; \
	    CLOCK_DB=$(abspath $(FINAL_DB)) CLOCK_PARASITICS=$(abspath $(FINAL_SPEF))_$$corner.spef \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_TABLE=$(abspath $(CLOCK_TABLE)) NUM_THREADS=$(CHECK_THREADS) \
	        $(PNR_CMD) flow/clock_report.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep -q "^$$corner  *$$mode  *parasitics" $(CLOCK_TABLE) 2>/dev/null || \
	        echo "$$corner $$mode: not measured, the session stopped, log in $$log" >> $(CLOCK_TABLE); \
	done; done; \
	if [ $$failed -gt 0 ]; then echo "CLOCK REPORT FAIL: $$failed of 4 sessions" >> $(CLOCK_TABLE); \
	else echo "CLOCK REPORT PASS" >> $(CLOCK_TABLE); fi; \
	cat $(CLOCK_TABLE); \
	test $$failed -eq 0

check-spares: $(SRAM_LIB)
	@$(call require,check-spares,$(FINAL_DB))
	@mkdir -p $(LOGS) $(REPORTS)
	@CHECK_DB=$(abspath $(FINAL_DB)) NUM_THREADS=$(CHECK_THREADS) $(PNR_CMD) flow/check_spares.tcl \
	    > $(LOGS)/check_spares.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|CHECK SPARES)' $(LOGS)/check_spares.log > $(REPORTS)/check_spares.txt; \
	cat $(REPORTS)/check_spares.txt; \
	if [ $$status -ne 0 ] || ! grep -qx 'CHECK SPARES PASS' $(REPORTS)/check_spares.txt; then \
	    grep -q '^CHECK SPARES' $(REPORTS)/check_spares.txt || tail -5 $(LOGS)/check_spares.log; \
	    echo "check-spares: FAIL, log in $(LOGS)/check_spares.log"; exit 1; \
	fi

# WIRE ESTIMATES AND AREA GROWTH
# Reports for the records: the placement and global-route estimates of the routed netlist against its extraction,
# on the longest nets of each lane and of the hub, and the cell area of each stage by class.
rc-compare:
	@$(call require,rc-compare,$(RESULTS)/5_1_placement_estimate_slow.spef $(RESULTS)/5_1_route_estimate_slow.spef $(FINAL_SPEF)_slow.spef)
	@mkdir -p $(REPORTS)
	@python3 flow/rc_compare.py --placement $(RESULTS)/5_1_placement_estimate_slow.spef \
	    --global-route $(RESULTS)/5_1_route_estimate_slow.spef --extracted $(FINAL_SPEF)_slow.spef \
	    > $(REPORTS)/rc_compare.txt
	@sed -n '1,9p' $(REPORTS)/rc_compare.txt

area-growth:
	@$(call require,area-growth,$(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(RESULTS)/4_cts.def $(FINAL_DEF))
	@mkdir -p $(REPORTS)
	@python3 flow/growth.py --lef $(CELL_LEF) --stage floorplan=$(RESULTS)/2_floorplan.def \
	    --stage place=$(RESULTS)/3_place.def --stage cts=$(RESULTS)/4_cts.def --stage final=$(FINAL_DEF) \
	    > $(REPORTS)/area_growth.txt
	@cat $(REPORTS)/area_growth.txt

# The floorplan targets again, on the routed and filled layout.
check-final: $(SRAM_LEF)
	@$(call require,check-final,$(FINAL_DEF) $(RESULTS)/2_floorplan.def)
	@mkdir -p $(REPORTS)
	@python3 flow/check_floorplan.py --def $(FINAL_DEF) --floorplan-def $(RESULTS)/2_floorplan.def \
	    --lef $(CELL_LEF) --lef $(SRAM_LEF) --settings flow/setup.tcl --pending signoff/pending \
	    --key check-final-$(REVISION) > $(REPORTS)/check_final.txt 2>&1; \
	status=$$?; cat $(REPORTS)/check_final.txt; \
	test $$status -eq 0 || { echo "check-final: FAIL"; exit 1; }

# HAND-OFF VIEWS
# A0's and C0's views come from their final layouts, and REVISION=b0 takes B0's from the ECO's database and
# constraints. The timing models come from one session for each corner, and each mode's SDC from a session of its
# own.
ifeq ($(REVISION),b0)
HANDOFF_LAYOUT  := $(B0)/6_b0
HANDOFF         := $(B0)/handoff
HANDOFF_SDC_DIR := $(B0_SRC)/constraints
HANDOFF_LOG     := $(LOGS)/handoff_b0
else
HANDOFF_LAYOUT  := $(RESULTS)/6_final
HANDOFF         := $(BUILD)/handoff
HANDOFF_SDC_DIR := $(SDC_SOURCE)
HANDOFF_LOG     := $(LOGS)/handoff
endif
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func scan_shift
HANDOFF_INPUTS   = $(addprefix $(HANDOFF_LAYOUT),.odb .def .gds _slow.spef _fast.spef) \
                   $(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_SDC_DIR)/scan_shift.sdc
HANDOFF_VIEWS    = $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v _pg.v \
                   $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_SETTINGS = HANDOFF_DB=$(abspath $(HANDOFF_LAYOUT)).odb HANDOFF_DIR=$(abspath $(HANDOFF)) \
                   HANDOFF_SDC_FUNC=$(abspath $(HANDOFF_SDC_DIR))/func.sdc \
                   HANDOFF_SDC_SCAN=$(abspath $(HANDOFF_SDC_DIR))/scan_shift.sdc NUM_THREADS=$(CHECK_THREADS)

# $(1) log, $(2) settings of the session
handoff_session = $(2) $(HANDOFF_SETTINGS) $(PNR_CMD) flow/handoff.tcl > $(1) 2>&1 || \
    { tail -20 $(1); echo "handoff: FAIL, log in $(1)"; exit 1; }

# Each view is read once as the top would read it, one check a session: the abstract against the DEF, each
# timing model as a macro in a wrapper, each SPEF on the netlist, the netlist with supplies, and each mode's SDC
# on the netlist. A session that stops before it writes its line leaves a line that says so.
# $(1) folder of the views, $(2) stem of the logs
HANDOFF_CHECKS = abstract:: $(foreach corner,$(HANDOFF_CORNERS),model:$(corner): parasitics:$(corner):) \
                 supplies:: $(foreach mode,$(HANDOFF_MODES),sdc::$(mode))
readback = report=$(abspath $(1))/readback.txt; mkdir -p $(1)/readback; failed=0; checks=0; \
    echo "Views in $(abspath $(1)), read against $(abspath $(HANDOFF_LAYOUT)).def." > $$report; \
    for check in $(HANDOFF_CHECKS); do \
        view=$${check%%:*}; corner=$$(echo $$check | cut -d: -f2); mode=$$(echo $$check | cut -d: -f3); \
        log=$(2)_$$view$${corner:+_$$corner}$${mode:+_$$mode}.log; \
        lines=$$(grep -cE '^[^ ].*: (PASS|FAIL)' $$report); checks=$$((checks + 1)); \
        CHECK_VIEW=$$view CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_VIEWS=$(abspath $(1)) \
        CHECK_REPORT=$$report CHECK_WORK=$(abspath $(1))/readback CHECK_DEF=$(abspath $(HANDOFF_LAYOUT)).def \
        NUM_THREADS=$(CHECK_THREADS) $(PNR_CMD) flow/handoff_check.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
        if [ $$(grep -cE '^[^ ].*: (PASS|FAIL)' $$report) -eq $$lines ]; then \
            echo "$$view $$corner$$mode: FAIL, not read, the session stopped, log in $$log" >> $$report; \
        fi; \
    done; \
    $(readback_layout); \
    if [ $$failed -gt 0 ]; then echo "READBACK FAIL: $$failed of $$checks checks" >> $$report; \
    else echo "READBACK PASS: $$checks checks" >> $$report; fi; \
    cat $$report; \
    test $$failed -eq 0

# The GDS against the abstract in pins, labels and outline, and the abstract placed in a small top whose router must
# reach every pin from a top pin just outside the edge that the pin faces. Part of readback, with its variables.
readback_layout = for check in gds pin_access; do \
        log=$(2)_$$check.log; lines=$$(grep -cE '^[^ ].*: (PASS|FAIL)' $$report); checks=$$((checks + 1)); \
        if [ $$check = gds ]; then python3 flow/gds_readback.py --gds $(1)/$(DESIGN).gds --lef $(1)/$(DESIGN).lef \
            --map $(LAYER_MAP) --top $(DESIGN) --report $$report; \
        else CHECK_VIEWS=$(abspath $(1)) CHECK_REPORT=$$report CHECK_WORK=$(abspath $(1))/readback \
            NUM_THREADS=$(CHECK_THREADS) $(PNR_CMD) flow/pin_access.tcl; fi > $$log 2>&1 || failed=$$((failed + 1)); \
        if [ $$(grep -cE '^[^ ].*: (PASS|FAIL)' $$report) -eq $$lines ]; then \
            echo "$$(echo $$check | tr _ ' '): FAIL, not read, the script stopped, log in $$log" >> $$report; \
        fi; \
    done

# Each model against a timing session of the block at its corner, on the SPEF of the hand-off that the model is
# written from. A session that stops leaves a table without its end line, which fails the comparison.
# block_sessions: $(1) stem of the logs; model_compare: $(1) folder of the models
block_sessions = mkdir -p $(HANDOFF)/compare; for corner in $(HANDOFF_CORNERS); do \
    COMPARE_PHASE=ports COMPARE_CORNER=$$corner COMPARE_DB=$(abspath $(HANDOFF_LAYOUT)).odb COMPARE_SDC=$(abspath $(HANDOFF_SDC_DIR))/func.sdc \
    COMPARE_SPEF=$(abspath $(HANDOFF))/$(DESIGN)_$$corner.spef COMPARE_OUT=$(abspath $(HANDOFF))/compare/block_$$corner.tsv \
    NUM_THREADS=$(CHECK_THREADS) sh -c '$(PNR_CMD) flow/model_compare.tcl && COMPARE_PHASE=inputs $(PNR_CMD) flow/model_compare.tcl' \
    > $(1)_$$corner.log 2>&1 || tail -3 $(1)_$$corner.log; done
model_compare = python3 flow/model_compare.py --report $(1)/model_compare.txt --table $(1)/model_compare.tsv \
    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(1)/$(DESIGN)_$(corner).lib:$(HANDOFF)/compare/block_$(corner).tsv)

handoff: $(SRAM_LIB) $(SRAM_LEF)
	@$(call require,handoff,$(HANDOFF_INPUTS))
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF) $(LOGS)
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF)/$(DESIGN).gds
	cp $(HANDOFF_LAYOUT)_slow.spef $(HANDOFF)/$(DESIGN)_slow.spef
	cp $(HANDOFF_LAYOUT)_fast.spef $(HANDOFF)/$(DESIGN)_fast.spef
	@$(call handoff_session,$(HANDOFF_LOG)_layout.log,HANDOFF_VIEW=layout)
	@for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,$(HANDOFF_LOG)_model_$$corner.log,HANDOFF_VIEW=model HANDOFF_CORNER=$$corner); \
	done
	@for mode in $(HANDOFF_MODES); do \
	    $(call handoff_session,$(HANDOFF_LOG)_sdc_$$mode.log,HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode); \
	done
	@$(call require,handoff,$(HANDOFF_VIEWS))
	@ls -l $(HANDOFF_VIEWS)
	@$(call readback,$(HANDOFF),$(HANDOFF_LOG)_check)
	@$(call block_sessions,$(HANDOFF_LOG)_compare)
	@$(call model_compare,$(HANDOFF))

# The read-back seen to fail: a copy of the views with one pin taken out of the abstract, one net out of the slow
# SPEF and one port renamed in the functional SDC. It passes when exactly the checks that read those files fail.
# The abstract also has one notch pin buried under an obstruction, and the GDS has one label taken out, one pin
# moved, one pin on the next metal up and the bounding box for the L, each of which must be named by its check.
HANDOFF_BAD        := $(HANDOFF)/bad
HANDOFF_BAD_CHECKS := abstract model_slow model_typical model_fast parasitics_slow sdc_func gds pin_access
HANDOFF_BAD_GDS    := --unlabel s_bin_tlast --move 'm_strain_tdata[0]' --relayer s_axil_rvalid
HANDOFF_BAD_FAULTS := 'gds:pin s_bin_tlast has no label' 'gds:pin m_strain_tdata.0. on met3 is at' \
                      'gds:pin s_axil_rvalid is on met3' 'gds:outline differs' 'pin access:s_bin_tdata.0.'

handoff-bad: $(SRAM_LIB) $(SRAM_LEF)
	@$(call require,handoff-bad,$(HANDOFF_VIEWS))
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)
	@for view in $(notdir $(HANDOFF_VIEWS)); do ln -s ../$$view $(HANDOFF_BAD)/$$view; done
	@rm $(HANDOFF_BAD)/$(DESIGN).lef $(HANDOFF_BAD)/$(DESIGN)_slow.spef $(HANDOFF_BAD)/$(DESIGN)_func.sdc
	@rm $(HANDOFF_BAD)/$(DESIGN).gds
	awk '/^  PIN s_bin_tvalid$$/ { skip = 1 } !skip { print } /^  END s_bin_tvalid$$/ { skip = 0 }' \
	    $(HANDOFF)/$(DESIGN).lef | \
	awk '$$1 == "PIN" { inside = $$2 == "s_bin_tdata[0]" } inside && $$1 == "LAYER" { layer = $$2 } \
	    inside && $$1 == "RECT" { box = sprintf("RECT %.3f %.3f %.3f %.3f ;", $$2 - 0.5, $$3 - 0.5, $$4 + 0.5, $$5 + 0.5) } \
	    { print } /^  OBS/ { print "    LAYER " layer " ;"; print "      " box }' > $(HANDOFF_BAD)/$(DESIGN).lef
	python3 tests/handoff/make_bad_gds.py --gds $(HANDOFF)/$(DESIGN).gds --top $(DESIGN) --map $(LAYER_MAP) \
	    $(HANDOFF_BAD_GDS) --out $(HANDOFF_BAD)/$(DESIGN).gds
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	    $(HANDOFF)/$(DESIGN)_slow.spef > $(HANDOFF_BAD)/$(DESIGN)_slow.spef
	sed '0,/get_ports {m_strain_tready}/s//get_ports {m_strain_tready_n}/' \
	    $(HANDOFF)/$(DESIGN)_func.sdc > $(HANDOFF_BAD)/$(DESIGN)_func.sdc
	@if ( $(call readback,$(HANDOFF_BAD),$(HANDOFF_LOG)_bad) ) > /dev/null; then \
	    echo "handoff-bad: FAIL, the read-back passed on the bad views"; exit 1; fi
	@cat $(HANDOFF_BAD)/readback.txt
	@failed=$$(grep -E '^[^ ].*: FAIL' $(HANDOFF_BAD)/readback.txt | cut -d: -f1 | tr ' ' _ | sort | tr '\n' ' '); \
	expected=$$(echo $(HANDOFF_BAD_CHECKS) | tr ' ' '\n' | sort | tr '\n' ' '); \
	if [ "$$failed" != "$$expected" ]; then \
	    echo "handoff-bad: FAIL, failed checks: $$failed, expected: $$expected"; exit 1; fi; \
	for fault in $(HANDOFF_BAD_FAULTS); do \
	    awk -v check="$${fault%%:*}" '$$0 ~ "^" check ": " { on = 1; next } /^[^ ]/ { on = 0 } on' \
	        $(HANDOFF_BAD)/readback.txt | grep -q -- "$${fault#*:}" || \
	        { echo "handoff-bad: FAIL, no fault of $${fault%%:*} matches $${fault#*:}"; exit 1; }; \
	done; \
	echo "handoff-bad: the read-back failed exactly $$expected, and named every fault of the GDS and the buried pin"
	@$(MAKE) --no-print-directory handoff-bad-model

# The model comparison seen to fail: the slow model with every delay of m_strain_tvalid 2% shorter, which makes its
# late clock-to-output arcs about 0.15 ns kinder than the block. It passes when the faults that this adds to those
# of the real models are exactly those arcs.
HANDOFF_BAD_MODEL := $(HANDOFF)/bad_model

handoff-bad-model:
	@$(call require,handoff-bad-model,$(HANDOFF)/model_compare.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/compare/block_$(corner).tsv))
	@rm -rf $(HANDOFF_BAD_MODEL); mkdir -p $(HANDOFF_BAD_MODEL)
	@for corner in $(filter-out slow,$(HANDOFF_CORNERS)); do ln -s ../$(DESIGN)_$$corner.lib $(HANDOFF_BAD_MODEL)/; done
	awk '/^ *pin\(/ { tvalid = /"m_strain_tvalid"/ } tvalid && /cell_(rise|fall)\(/ { table = 1 } table && /}/ { table = 0 } \
	    table && /"/ { line = $$0; $$0 = ""; while (match(line, /[0-9]+\.[0-9]+/)) { \
	    $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) * 0.98); \
	    line = substr(line, RSTART + RLENGTH) } $$0 = $$0 line } { print }' \
	    $(HANDOFF)/$(DESIGN)_slow.lib > $(HANDOFF_BAD_MODEL)/$(DESIGN)_slow.lib
	@if $(call model_compare,$(HANDOFF_BAD_MODEL)) > /dev/null; then \
	    echo "handoff-bad-model: FAIL, the comparison passed on the kinder model"; exit 1; fi
	@grep '^  FAIL' $(HANDOFF)/model_compare.txt | sort > $(HANDOFF_BAD_MODEL)/faults_real.txt; \
	grep '^  FAIL' $(HANDOFF_BAD_MODEL)/model_compare.txt | sort > $(HANDOFF_BAD_MODEL)/faults_bad.txt; \
	comm -13 $(HANDOFF_BAD_MODEL)/faults_real.txt $(HANDOFF_BAD_MODEL)/faults_bad.txt > $(HANDOFF_BAD_MODEL)/faults_added.txt; \
	cat $(HANDOFF_BAD_MODEL)/faults_added.txt; tail -1 $(HANDOFF_BAD_MODEL)/model_compare.txt; \
	if [ ! -s $(HANDOFF_BAD_MODEL)/faults_added.txt ] || grep -qv ' m_strain_tvalid max ' $(HANDOFF_BAD_MODEL)/faults_added.txt; then \
	    echo "handoff-bad-model: FAIL, the kinder model added other faults than the m_strain_tvalid arcs"; exit 1; fi; \
	echo "handoff-bad-model: the comparison failed on exactly the m_strain_tvalid arcs made kinder"

# TIMING AGAINST SIGN-OFF
# One session for each corner and mode on the final database and the flow's SPEF of that corner, set beside the
# timing reports of the sign-off run in SIGNOFF_OUT. A pair of figures may differ by 2% of the core period. A
# session that stops leaves no table, which fails the comparison.
SIGNOFF_OUT      ?= build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))
TIMING_COMPARE   ?= $(BUILD)/timing_compare
# 2% of each mode's clock period (the core clock in func, 40 ns in scan_shift)
CORE_PERIOD       = $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(SDC_FILE))
TIMING_TOLERANCE  = func=$(shell awk 'BEGIN { printf "%.3f", 0.02 * $(CORE_PERIOD) }') scan_shift=0.8
SIGNOFF_CORNERS  := slow=ss_100C_1v60 fast=ff_n40C_1v95
KIT_SRAM_LIB     := $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

timing-compare:
	@$(call require,timing-compare,$(FINAL_DB) $(FINAL_SPEF)_slow.spef $(FINAL_SPEF)_fast.spef)
	@rm -rf $(TIMING_COMPARE); mkdir -p $(TIMING_COMPARE)
	@for corner in slow fast; do for mode in func scan_shift; do \
	    log=$(TIMING_COMPARE)/$${mode}_$$corner.log; \
	    TIMING_DB=$(abspath $(FINAL_DB)) TIMING_SPEF=$(abspath $(FINAL_SPEF))_$$corner.spef TIMING_CORNER=$$corner \
	    TIMING_MODE=$$mode TIMING_SRAM_LIB=$(KIT_SRAM_LIB) TIMING_HOOK=$(PNR_TIMING_HOOK) TIMING_OUT=$(abspath $(TIMING_COMPARE))/$${mode}_$$corner.tsv \
	    NUM_THREADS=$(CHECK_THREADS) $(PNR_CMD) flow/timing_session.tcl > $$log 2>&1 || \
	        { grep -m1 -i error $$log; echo "timing-compare: the $$corner $$mode session stopped, log in $$log"; }; \
	done; done
	@python3 flow/timing_compare.py --signoff $(SIGNOFF_OUT) --flow $(TIMING_COMPARE) \
	    $(addprefix --corner ,$(SIGNOFF_CORNERS)) --mode func --mode scan_shift $(addprefix --tolerance ,$(TIMING_TOLERANCE)) \
	    --report $(TIMING_COMPARE)/timing_compare.txt

# POWER BREAKDOWN
# Workload power by class, clock level and unit, from a typical-corner session on the final layout with the
# activity and typical parasitics of the sign-off run in SIGNOFF_OUT, whose power figure it is set beside.
POWER_TABLES := $(REPORTS)/power

power-breakdown:
	@$(call require,power-breakdown,$(FINAL_DEF) $(SIGNOFF_OUT)/activity/activity.tcl \
	    $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef $(SIGNOFF_OUT)/report.json)
	@mkdir -p $(POWER_TABLES) $(LOGS)
	@BREAKDOWN_DEF=$(abspath $(FINAL_DEF)) BREAKDOWN_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/tt_025C_1v80.spef \
	    BREAKDOWN_ACTIVITY=$(abspath $(SIGNOFF_OUT))/activity/activity.tcl BREAKDOWN_SRAM_LIB=$(KIT_SRAM_LIB) \
	    BREAKDOWN_OUT=$(abspath $(POWER_TABLES)) $(POWER_CMD) flow/power_breakdown.tcl > $(LOGS)/power_breakdown.log 2>&1 || \
	    { tail -20 $(LOGS)/power_breakdown.log; echo "power-breakdown: FAIL, log in $(LOGS)/power_breakdown.log"; exit 1; }
	@python3 flow/power_breakdown.py --tables $(POWER_TABLES) --signoff-report $(SIGNOFF_OUT)/report.json \
	    --label "$(REVISION), $(FINAL_DEF)" > $(REPORTS)/power_breakdown.txt
	@cat $(REPORTS)/power_breakdown.txt

# ROUTE CHECK
# Unrouted nets fail, and so do router violations and negative slack unless the pending list carries them.
check-route: final
	python3 flow/check_route.py --summary $(REPORTS)/6_final.txt --pending signoff/pending --design $(DESIGN)

# SIGN-OFF RUN
# The whole sign-off command and the design's own scripts, on the routed A0 and on the B0 ECO of it, then the
# hand-off views of both, then C0 and D0, each built from synthesis. Every script runs even when one before it
# fails, and the target fails if any did. SIGNOFF_FLAGS passes --release and --record to every sign-off run.
SIGNOFF_FLAGS  ?=
A0_SCRIPTS      = check-final check-spares clock-report scan-sim reset-sim equiv mutant-proofs mutant-tests cfg-reset-proof \
                  rc-compare area-growth
B0_SCRIPTS      = b0-eco b0-equiv b0-reference b0-reference-bad b0-frozen b0-checks b0-mutant-proofs b0-mutant-tests b0-cfg-reset-proof \
                  b0-reseed b0-xor

signoff: free-space final
	@failed=""; \
	for target in $(A0_SCRIPTS); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory timing-compare || failed="$$failed timing-compare"; \
	for target in $(B0_SCRIPTS); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	$(SIGNOFF) run signoff/paarl_se_b0.toml $(SIGNOFF_FLAGS) || failed="$$failed sign-off-b0"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff REVISION=b0 || failed="$$failed handoff-b0"; \
	$(MAKE) --no-print-directory signoff-c0 || failed="$$failed c0"; \
	$(MAKE) --no-print-directory signoff-d0 || failed="$$failed d0"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every script and the four sign-off runs passed"

# C0 is built from synthesis in build/c0, with the same scripts and the whole sign-off run of its own
# configuration, then its views, its power breakdown and its abstract against A0's, which needs A0's views.
C0_SCRIPTS = check-final check-spares clock-report scan-sim reset-sim equiv latency c0-mutant-tests cfg-reset-proof \
             rc-compare area-growth

signoff-c0: free-space
	@$(MAKE) --no-print-directory c0-tree > /dev/null
	@$(MAKE) --no-print-directory final REVISION=c0
	@failed=""; \
	for target in $(C0_SCRIPTS); do $(MAKE) --no-print-directory $$target REVISION=c0 || failed="$$failed $$target"; done; \
	$(SIGNOFF) run signoff/paarl_se_c0.toml $(SIGNOFF_FLAGS) || failed="$$failed sign-off-c0"; \
	for target in timing-compare power-breakdown handoff; do \
	    $(MAKE) --no-print-directory $$target REVISION=c0 || failed="$$failed $$target-c0"; done; \
	test -s build/paarl_se/handoff/$(DESIGN).lef || $(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	for target in c0-abstract c0-abstract-bad; do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "make signoff-c0: failed:$$failed"; exit 1; fi; \
	echo "make signoff-c0: every script and the C0 sign-off run passed"

# D0 is built from synthesis in build/d0 with the same scripts as C0, its LANES = 2 bench, the whole sign-off run of
# its own configuration, the timing comparison, power breakdown and views, and its abstract against A0's pin edges
# and order and against the strap ends that its configuration reads.
D0_SCRIPTS = check-final check-spares clock-report scan-sim reset-sim equiv latency lanes-test d0-tracker-proof \
             d0-mutant-tests cfg-reset-proof rc-compare area-growth

signoff-d0: free-space
	@$(MAKE) --no-print-directory d0-tree > /dev/null
	@$(MAKE) --no-print-directory final REVISION=d0
	@failed=""; \
	for target in $(D0_SCRIPTS); do $(MAKE) --no-print-directory $$target REVISION=d0 || failed="$$failed $$target"; done; \
	$(SIGNOFF) run signoff/paarl_se_d0.toml $(SIGNOFF_FLAGS) || failed="$$failed sign-off-d0"; \
	for target in timing-compare power-breakdown handoff; do \
	    $(MAKE) --no-print-directory $$target REVISION=d0 || failed="$$failed $$target-d0"; done; \
	test -s build/paarl_se/handoff/$(DESIGN).lef || $(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	for target in d0-abstract d0-abstract-bad; do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "make signoff-d0: failed:$$failed"; exit 1; fi; \
	echo "make signoff-d0: every script and the D0 sign-off run passed"

# D0 has an outline of its own: its abstract keeps A0's pins on the same edges in the same order, and its floorplan's
# met5 strap ends are the ones that signoff/paarl_se_d0_power.toml gives sign-off.
D0_ABSTRACT_INPUTS = build/paarl_se/handoff/$(DESIGN).lef build/paarl_se/6_final.def $(D0)/handoff/$(DESIGN).lef \
                     $(D0)/6_final.def $(D0)/2_floorplan.def

# $(1) D0 abstract, $(2) report
pin_order_compare = python3 flow/abstract_compare.py --order --reference-lef build/paarl_se/handoff/$(DESIGN).lef \
    --lef $(1) --reference-def build/paarl_se/6_final.def --def $(D0)/6_final.def --report $(2)

d0-abstract:
	@$(call require,d0-abstract,$(D0_ABSTRACT_INPUTS))
	@mkdir -p $(D0)/reports
	@$(call pin_order_compare,$(D0)/handoff/$(DESIGN).lef,$(D0)/reports/pin_order.txt)
	@python3 flow/power_sources.py --def $(D0)/2_floorplan.def --out $(D0)/reports/power_sources.toml
	@cmp -s $(D0)/reports/power_sources.toml signoff/paarl_se_d0_power.toml || \
	    { echo "d0-abstract: FAIL, D0's met5 strap ends differ from signoff/paarl_se_d0_power.toml"; exit 1; }
	@echo "d0-abstract: PASS, A0's pin edges and order and the strap ends of signoff/paarl_se_d0_power.toml"

# The comparison seen to fail: two strain data pins of D0's abstract swapped.
d0-abstract-bad:
	@$(call require,d0-abstract-bad,$(D0_ABSTRACT_INPUTS))
	@mkdir -p $(D0)/bad
	@python3 flow/swap_pins.py --lef $(D0)/handoff/$(DESIGN).lef --pin 'm_strain_tdata[0]' --pin 'm_strain_tdata[5]' \
	    --out $(D0)/bad/$(DESIGN).lef
	@if $(call pin_order_compare,$(D0)/bad/$(DESIGN).lef,$(D0)/bad/pin_order.txt) > /dev/null; then \
	    echo "d0-abstract-bad: FAIL, the comparison passed two swapped pins"; exit 1; fi
	@grep -q "^FAIL edge .*m_strain_tdata\[5\]" $(D0)/bad/pin_order.txt || \
	    { cat $(D0)/bad/pin_order.txt; echo "d0-abstract-bad: FAIL, not failed on the swapped pins"; exit 1; }
	@echo "d0-abstract-bad: the comparison fails on the swapped strain data pins"

# The strap ends that D0's sign-off configuration reads, written from D0's floorplan once its outline is set.
d0-power-sources:
	@$(call require,d0-power-sources,$(D0)/2_floorplan.def)
	python3 flow/power_sources.py --def $(D0)/2_floorplan.def --out signoff/paarl_se_d0_power.toml

# FREE SPACE
# A stage that writes its database to a full disk stops late in the run, so ci and signoff look first. A clean
# build took 4.3 GB under make ci and 13 GB under make signoff (release run 31).
FREE_GB ?= 8
signoff: FREE_GB = 40
signoff-c0: FREE_GB = 16
signoff-d0: FREE_GB = 16

free-space:
	@mkdir -p build
	@free=$$(df -Pk build/ | awk 'NR == 2 && $$4 ~ /^[0-9]+$$/ { print int($$4 / 1048576) }'); \
	[ -n "$$free" ] || { echo "free-space: FAIL, df gave no figure for build/"; exit 1; }; \
	if [ "$$free" -lt $(FREE_GB) ]; then echo "free-space: FAIL, $$free GB free for build/, $(FREE_GB) GB needed"; exit 1; fi; \
	echo "free-space: $$free GB free for build/, $(FREE_GB) GB needed"

# CONTINUOUS INTEGRATION
# The netlist checks run on the routed database that check-route has just built, and so does the B0 ECO, through its
# incremental routing and its equivalence proof.
ci: free-space model-test lanes-test function-check check-floorplan check-layout early-check check-route equiv scan-sim reset-sim \
    check-final clock-report mutant-proofs mutant-tests cfg-reset-proof b0-eco b0-equiv b0-reference b0-reference-bad b0-frozen b0-mutant-proofs \
    b0-mutant-tests b0-cfg-reset-proof c0-bench latency c0-mutant-tests c0-cfg-reset-proof c0-route d0-bench d0-lanes d0-tracker-proof \
    d0-mutant-tests d0-cfg-reset-proof d0-route

# C0's flow in CI runs from synthesis through detailed routing and the ECO stage, on the copy that c0-bench has just
# written.
c0-route:
	@$(MAKE) --no-print-directory eco REVISION=c0

c0-cfg-reset-proof: c0-tree
	@$(MAKE) --no-print-directory cfg-reset-proof REVISION=c0

d0-cfg-reset-proof: d0-tree
	@$(MAKE) --no-print-directory cfg-reset-proof REVISION=d0

d0-lanes: d0-tree
	@$(MAKE) --no-print-directory lanes-test REVISION=d0

# D0's flow in CI runs from synthesis through detailed routing and the ECO stage, on the copy that d0-bench has just
# written.
d0-route:
	@$(MAKE) --no-print-directory eco REVISION=d0

# README PICTURES
# The placed and final pictures that the stages draw, scaled to a page's width with ImageMagick.
pictures:
	@$(call require,pictures,$(REPORTS)/3_place.png $(REPORTS)/6_final.png)
	magick $(REPORTS)/3_place.png -resize 450x -colors 16 -strip doc/img/placed.png
	magick $(REPORTS)/6_final.png -resize 450x -colors 16 -strip doc/img/routed.png

pictures-c0:
	@$(call require,pictures-c0,$(C0)/reports/6_final.png)
	magick $(C0)/reports/6_final.png -resize 450x -colors 16 -strip doc/img/routed_c0.png

pictures-d0:
	@$(call require,pictures-d0,$(D0)/reports/6_final.png)
	magick $(D0)/reports/6_final.png -resize 450x -colors 16 -strip doc/img/routed_d0.png

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
