DESIGN      := paarl_se
NUM_THREADS := 8

include tools/tools.mk

# KIT
PDK_ROOT  ?= /opt/pdk
SC_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8

# FOLDERS
BUILD   := build/$(DESIGN)
RESULTS := $(BUILD)
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs
STAMPS  := $(BUILD)/stamps
KIT     := $(BUILD)/kit

# RTL
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# SETTINGS SHARED BY THE STAGES
export DESIGN NUM_THREADS
export RESULTS_DIR := $(abspath $(RESULTS))
export REPORTS_DIR := $(abspath $(REPORTS))
export FLOW_DIR    := $(abspath flow)
export SDC_DIR     := $(abspath constraints)
export SDC_FILE    := $(abspath constraints/func.sdc)
export SDC_SCAN    := $(abspath constraints/scan_shift.sdc)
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
STAGE_SETTINGS = $(DESIGN) $(NUM_THREADS) $(DONT_USE) $(LIB_SLOW) $(LIB_FAST) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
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

.PHONY: synth floorplan place cts route final check-route signoff check-floorplan check-layout lanes-test model-test function-check early-check scan-sim reset-sim equiv ci versions clean b0-tree b0-bench b0-eco b0-equiv clock-report check-spares check-final handoff pictures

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

# SYNTHESIS
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SRAM_LIB) $(SDC_FILE) $(SYNTH_SCRIPT)

synth: $(RTL_LIST) $(SRAM_LIB) $(SRAM_LEF)
	$(call run_stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.v,$(SYNTH_CMD))

# FLOORPLAN, SCAN SWAP AND POWER GRID
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.v $(SRAM_LIB) $(SRAM_LEF) $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl \
                   flow/scan_swap.tcl flow/pdn.tcl

floorplan: synth $(SRAM_LEF)
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def,\
	    $(PNR_CMD) flow/floorplan.tcl && $(PNR_CMD) flow/scan_swap.tcl && $(PNR_CMD) flow/pdn.tcl)

# PLACEMENT
PLACE_INPUTS = $(RESULTS)/2_floorplan.def $(SDC_FILE) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
               flow/spares.tcl flow/picture.tcl

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb $(RESULTS)/3_place.def,\
	    $(PNR_CMD) flow/place.tcl && \
	    PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(REPORTS)/3_place.png $(IMAGE_CMD) flow/picture.tcl)

# CLOCK TREE
CTS_INPUTS = $(RESULTS)/3_place.def $(SDC_FILE) flow/setup.tcl flow/cts.tcl flow/tracker_spares.tcl

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def,$(PNR_CMD) flow/cts.tcl)

# ROUTING
# Global routing and its repair, the gate on the router's capacity, then detailed routing in a second session.
ROUTE_INPUTS = $(RESULTS)/4_cts.def $(SDC_FILE) $(SRAM_LEF) flow/setup.tcl flow/route.tcl flow/detail_route.tcl flow/tracker_spares.tcl \
               flow/congestion.py tools/route_gate.sh

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb $(RESULTS)/5_route.def,\
	    $(PNR_CMD) flow/route.tcl && $(call ROUTE_GATE,$(LOGS)/route.log) && $(PNR_CMD) flow/detail_route.tcl)

# FINAL VIEWS AND GDS
# The stream takes every cell and macro from the kit's GDS, placed and wired as the routed DEF gives them.
GDS_LIBRARIES = $(SC_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds
LAYER_MAP     = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
FINAL_INPUTS  = $(RESULTS)/5_route.def $(SDC_FILE) flow/setup.tcl flow/final.tcl flow/gds.py flow/picture.tcl

final: route
	$(call run_stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.gds,\
	    $(PNR_CMD) flow/final.tcl && \
	    python3 flow/gds.py --def $(RESULTS)/6_final.def --top $(DESIGN) --map $(LAYER_MAP) \
	        --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	        --out $(RESULTS)/6_final.gds && \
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

lanes-test:
	@mkdir -p build/lanes
	$(SIM_RUN) --top paarl_se_lanes2_tb $(RTL_FILES) tb/paarl_se_lanes2_tb.sv $(KIT_MODELS) $(CLOCK_GATE_MODEL) \
	    > build/lanes/lanes2.log 2>&1 || { tail -20 build/lanes/lanes2.log; exit 1; }
	@grep -qx 'BENCH PASS' build/lanes/lanes2.log && ! grep -q 'BENCH FAIL' build/lanes/lanes2.log || \
	    { tail -20 build/lanes/lanes2.log; exit 1; }
	@if $(SIM_RUN) --top paarl_se_lanes3_tb $(RTL_FILES) tb/paarl_se_lanes3_tb.sv $(KIT_MODELS) $(CLOCK_GATE_MODEL) \
	    > build/lanes/lanes3.log 2>&1; then echo "LANES = 3 elaborated"; exit 1; fi
	@grep -q lanes_must_be_2_or_4 build/lanes/lanes3.log || { tail -20 build/lanes/lanes3.log; exit 1; }
	@echo "lanes-test: LANES = 2 passes, LANES = 3 is refused"

model-test:
	python3 -m pytest -q model/

# SIGN-OFF
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

function-check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early-check: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out build/signoff/early

# NETLIST CHECKS
# Each check writes its netlist from the database of CHECK_STAGE, so `make scan-sim CHECK_STAGE=3_place` checks the
# placed design. The checks do not build the stage, and a missing database fails them.
CHECK_STAGE    ?= 6_final
CHECK_DB       ?= $(RESULTS)/$(CHECK_STAGE).odb
CHECK_DIR      ?= build/netcheck/$(CHECK_STAGE)
SCAN_REPORT    ?= $(REPORTS)/scan_chains.txt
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

b0-eco: b0-tree
	@mkdir -p $(B0)/reports
	@test -f $(B0_START) || { echo "b0-eco: no routed database $(B0_START)"; exit 1; }
	@rm -f $(B0)/6_b0.odb $(B0)/6_b0.def $(B0)/6_b0.v $(B0)/6_b0_equiv.v $(B0)/reports/eco_b0.txt
	B0_START=$(abspath $(B0_START)) B0_RESULTS=$(abspath $(B0)) B0_REPORTS=$(abspath $(B0)/reports) \
	    SDC_FILE=$(abspath $(B0_SRC))/constraints/func.sdc NUM_THREADS=$(B0_THREADS) \
	    $(PNR_CMD) flow/eco_b0.tcl > $(B0)/eco.log 2>&1 || { tail -40 $(B0)/eco.log; exit 1; }
	@cat $(B0)/reports/eco_b0.txt

b0-equiv: b0-tree
	@test -f $(B0)/6_b0_equiv.v || { echo "b0-equiv: run b0-eco first"; exit 1; }
	RTL_LIST=$(B0_RTL_LIST) $(call EQUIV_RUN,$(B0)/equiv,$(B0)/6_b0_equiv.v,equiv b0)

# FINAL CHECKS AND HAND-OFF
# These read the final layout and build nothing, so a missing input fails them. They run on four threads, because
# other work shares the machine.
FINAL_DB      ?= $(RESULTS)/6_final.odb
FINAL_DEF     ?= $(RESULTS)/6_final.def
FINAL_SPEF    ?= $(RESULTS)/6_final
CHECK_THREADS := 4
CLOCK_TABLE   ?= $(REPORTS)/clock_report.txt
HANDOFF       := $(BUILD)/handoff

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

# The floorplan targets again, on the routed and filled layout.
check-final: $(SRAM_LEF)
	@$(call require,check-final,$(FINAL_DEF) $(RESULTS)/2_floorplan.def)
	@mkdir -p $(REPORTS)
	@python3 flow/check_floorplan.py --def $(FINAL_DEF) --floorplan-def $(RESULTS)/2_floorplan.def \
	    --lef $(CELL_LEF) --lef $(SRAM_LEF) --settings flow/setup.tcl > $(REPORTS)/check_final.txt 2>&1; \
	status=$$?; cat $(REPORTS)/check_final.txt; \
	test $$status -eq 0 || { echo "check-final: FAIL"; exit 1; }

# The timing models come from one session for each corner, and each mode's SDC from a session of its own.
HANDOFF_INPUTS = $(FINAL_DB) $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(FINAL_SPEF)_slow.spef \
                 $(FINAL_SPEF)_fast.spef
HANDOFF_VIEWS  = $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef \
                 _func.sdc _scan_shift.sdc)

# $(1) log, $(2) settings of the session
handoff_session = $(2) HANDOFF_DB=$(abspath $(FINAL_DB)) HANDOFF_DIR=$(abspath $(HANDOFF)) \
    NUM_THREADS=$(CHECK_THREADS) $(PNR_CMD) flow/handoff.tcl > $(1) 2>&1 || \
    { tail -20 $(1); echo "handoff: FAIL, log in $(1)"; exit 1; }

handoff: $(SRAM_LIB)
	@$(call require,handoff,$(HANDOFF_INPUTS))
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF) $(LOGS)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(DESIGN).v
	cp $(FINAL_SPEF)_slow.spef $(HANDOFF)/$(DESIGN)_slow.spef
	cp $(FINAL_SPEF)_fast.spef $(HANDOFF)/$(DESIGN)_fast.spef
	@for corner in slow fast; do \
	    $(call handoff_session,$(LOGS)/handoff_model_$$corner.log,HANDOFF_VIEW=model HANDOFF_CORNER=$$corner \
	        HANDOFF_SPEF=$(abspath $(FINAL_SPEF))_$$corner.spef); \
	done
	@for mode in func scan_shift; do \
	    $(call handoff_session,$(LOGS)/handoff_sdc_$$mode.log,HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode \
	        HANDOFF_CORNER=slow HANDOFF_SPEF=$(abspath $(FINAL_SPEF))_slow.spef); \
	done
	@$(call require,handoff,$(HANDOFF_VIEWS))
	@ls -l $(HANDOFF_VIEWS)

# ROUTE CHECK
# Unrouted nets fail, and so do router violations and negative slack unless the pending list carries them.
check-route: final
	python3 flow/check_route.py --summary $(REPORTS)/6_final.txt --pending signoff/pending --design $(DESIGN)

# SIGN-OFF RUN
# The whole sign-off command and the design's own scripts, on the routed A0 and the B0 ECO. Every script runs
# even when one before it fails, and the target fails if any did.
SIGNOFF_SCRIPTS = check-final check-spares clock-report scan-sim reset-sim equiv b0-bench b0-eco b0-equiv

signoff: final
	@failed=""; \
	for target in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# CONTINUOUS INTEGRATION
# The netlist checks run on the routed database that check-route has just built.
ci: model-test lanes-test function-check check-floorplan check-layout early-check check-route equiv scan-sim reset-sim

# README PICTURES
# The placed and final pictures that the stages draw, scaled to a page's width with ImageMagick.
pictures:
	@$(call require,pictures,$(REPORTS)/3_place.png $(REPORTS)/6_final.png)
	magick $(REPORTS)/3_place.png -resize 450x -colors 16 -strip doc/img/placed.png
	magick $(REPORTS)/6_final.png -resize 450x -colors 16 -strip doc/img/routed.png

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
