# SYNTHESIS
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# LAYOUT
# The layout tool takes OpenROAD's Tcl; -exit ends the session after the script.
PNR_EXE      ?= laypnr
PNR_CMD       = $(PNR_EXE) -exit -no_init

# The layout tool times the inputs of a gate that switch together slower than its tables, which sign-off's timer
# does not. Every layout session sources this file.
export PNR_TIMING_HOOK := $(abspath tools/timing_hook.tcl)

# The layout tool's own options and commands that the flow scripts use stand behind procedures in this file, which
# every layout session sources.
export PNR_OPTIONS := $(abspath tools/pnr_options.tcl)

# The hook files that every layout session sources, whose content is an input of each layout stage.
PNR_HOOKS := tools/timing_hook.tcl tools/pnr_options.tcl

# Setup repair on routed wires is a command of the layout tool's own: the routing and ECO scripts source this file
# and call its procedure.
export PNR_ROUTED_REPAIR := $(abspath tools/routed_repair.tcl)

# The register file ECO repairs the paths that miss on its routed wires with the layout tool's own options: slack of
# the other paths is not spent for area, and slew and load keep a margin.
export PNR_ECO_REPAIR := $(abspath tools/eco_repair.tcl)

# EXTRACTION
# The layout tool's extraction reads about a quarter more capacitance than sign-off's on the same layout and rules,
# so the final parasitics come from OpenROAD's.
RCX_EXE      ?= openroad
RCX_CMD       = $(RCX_EXE) -exit -no_init

# POWER BREAKDOWN
# The sign-off run's activity file sets each pin's toggle rate and duty with a timer command that the layout tool
# lacks, and OpenROAD cannot read the layout tool's database, so the breakdown runs in OpenROAD on the DEF.
POWER_EXE    ?= openroad
POWER_CMD     = $(POWER_EXE) -exit -no_init

# PICTURES
# The layout tool draws nothing, so pictures come from OpenROAD reading the DEF.
IMAGE_EXE    ?= openroad
IMAGE_CMD     = QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit -no_init

# SIMULATION AND EQUIVALENCE
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(SIM_EXE) --version; $(EQUIV_EXE) --version

# PROJECT SIMULATIONS
# The kit's cell models give the clock-gate cell; FUNCTIONAL drops their timing checks.
SIM_RUN          = $(SIM_EXE) sim --seed 1 -DFUNCTIONAL -DUNIT_DELAY=\#0 --timescale 1ns/1ps
CLOCK_GATE_MODEL = $(SC_DIR)/verilog/primitives.v $(SC_DIR)/verilog/sky130_fd_sc_hd.v

# NETLIST CHECKS
# A netlist runs on the kit's functional cell models without delay, from an unknown start. $(1) is the testbench
# module and $(2) an optional include folder.
SIM_THREADS  := 4
CELL_MODELS   = $(SC_DIR)/verilog/primitives.v $(SC_DIR)/verilog/sky130_fd_sc_hd.v
GATE_SIM_RUN  = $(SIM_EXE) sim --seed 1 --threads $(SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY=\#0 \
                --timescale 1ns/1ps --top $(1) $(if $(2),-I$(2))

# $(1) work folder, $(2) netlist without the scan_out ports, $(3) label of the result line, $(4) optional choices
# file of an earlier synthesis, which the stage synthesis follows
EQUIV_THREADS := 8
EQUIV_RUN      = NUM_THREADS=$(EQUIV_THREADS) EQUIV_GUIDE=$(4) sh tools/equiv.sh $(1) $(2) '$(3)'

# ROUTING GATE
# Reads the router's summary of its last global route from the stage log. $(1) is the log.
ROUTE_GATE = sh tools/route_gate.sh $(1)
