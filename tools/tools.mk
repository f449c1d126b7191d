# Synthesis, layout, simulation and equivalence commands.
# Thread counts are pinned so that runs repeat exactly.

THREADS := 8

SYNTH  = gatesyn
PNR    = laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM    = poppy sim
EQUIV  = eqcheck

# Hooks that the layout scripts source where the layout tool has a command of its own.
REPORT_HOOK := tools/hooks/failing_paths.tcl
export REPORT_HOOK

# Settings of the layout tool's own that steer its repairs, sourced after each stage's database is
# read.
OPT_HOOK := tools/hooks/keep_logic.tcl
export OPT_HOOK
# Estimates that follow the extraction rules, sourced by the clock tree stage once the tree is
# built.
TREE_HOOK := tools/hooks/tree_estimates.tcl
export TREE_HOOK
PNR_HOOKS := $(REPORT_HOOK) $(OPT_HOOK) $(TREE_HOOK)

# Pictures are drawn by OpenROAD from the DEF, since it cannot read the layout tool's database.
VIEW   = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit

SYNTH_SCRIPT = tools/synth.tcl

# Versions go into the stage hashes, so a new tool reruns the stages.
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
PNR_VERSION := $(shell laypnr --version 2>&1 | head -1)


# The project's own netlist simulations run without the cells' zero-delay specify blocks.
SIM_CHECK_OPTIONS = -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Equivalence of a layout netlist with the RTL, functional mode.
EQUIV_RUN = tools/eqcheck/run

# The workload run of the testbench on the RTL, and the option that writes a VCD of the whole
# design, for the capture duty of the register groups.
SIM_WORKLOAD = $(SIM) --top akialoa_ctr_tb --timescale 1ns/1ps --threads $(CHECK_THREADS)
SIM_VCD = -vcd
