DESIGN      := paarl_se
NUM_THREADS ?= 8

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
export TECH_LEF    := $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF    := $(SC_DIR)/lef/sky130_fd_sc_hd.lef
export SRAM_LEF    := $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export SRAM_LIB    := $(abspath $(KIT))/$(SRAM_NAME)_TT_1p8V_25C.lib
export RCX_SLOW    := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_FAST    := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export RTL_LIST    := $(abspath $(BUILD))/rtl.f

# Probe and low-power cells have no place here. clkbuf_1 is too weak for any clock or long net. The enable flops'
# scan twins (sedfxtp) are about 0.2 ns slower than a mux ahead of sdfxtp, so enables are built as muxes.
export DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*

# STAGE RUNNER
# A stage runs again only when the hash of its inputs, rules and settings differs from its stamp, because file
# dates mean nothing in a fresh checkout. $(1) stage, $(2) inputs, $(3) outputs, $(4) commands.
define run_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS)
	@hash=$$(cat $(2) Makefile tools/tools.mk | sha256sum | cut -c1-64); \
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

.PHONY: synth floorplan place check-floorplan check-layout lanes-test model-test function-check early-check ci versions clean

# KIT COPIES
# The SRAM view limits address and mask slew to 0.04 ns, which no cell meets, so the flow reads a copy without it.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(KIT)
	sed -e '/max_transition *: *0.04;/d' $< > $@

$(RTL_LIST): FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

FORCE:

# SYNTHESIS
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SRAM_LIB) $(SDC_FILE) $(SYNTH_SCRIPT)

synth: $(RTL_LIST) $(SRAM_LIB)
	$(call run_stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.v,$(SYNTH_CMD))

# FLOORPLAN, SCAN SWAP AND POWER GRID
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.v $(SRAM_LIB) $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl \
                   flow/scan_swap.tcl flow/pdn.tcl

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def,\
	    $(PNR_CMD) flow/floorplan.tcl && $(PNR_CMD) flow/scan_swap.tcl && $(PNR_CMD) flow/pdn.tcl)

# PLACEMENT
PLACE_INPUTS = $(RESULTS)/2_floorplan.def $(SDC_FILE) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
               flow/picture.tcl

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb $(RESULTS)/3_place.def,\
	    $(PNR_CMD) flow/place.tcl && \
	    PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(REPORTS)/3_place.png $(IMAGE_CMD) flow/picture.tcl)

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

# CONTINUOUS INTEGRATION
ci: model-test lanes-test function-check check-floorplan check-layout early-check

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
