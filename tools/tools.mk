# project tools and their options; the Makefile names steps, this file names the programs

THREADS ?= 8
LANES ?= 3

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: gatesyn runs tools/synth.tcl with the output folder and the RTL files as words
SYNTHESIZE = THREADS=$(THREADS) PCC_LANES=$(LANES) $(GATESYN) tools/synth.tcl

# layout: laypnr runs one stage script of flow/ and exits
LAYOUT = $(LAYPNR) -threads $(THREADS) -exit

# timing: sta runs one script of flow/ and exits
STA ?= sta
TIMER = $(STA) -no_init -threads $(THREADS) -exit

# simulation and equivalence, for the targets that others add
SIMULATE = $(POPPY) sim
PROVE = $(EQCHECK) --config

# equivalence of a layout netlist with the RTL by eqcheck: NETLIST STAGES_DIR WORK_DIR RTL_FILES
PROVE_NETLIST = THREADS=$(THREADS) LANES=$(LANES) tools/equiv.sh

# four-state simulation with the kit's cell models and their timing left out; the top follows
SIMULATE_FOUR_STATE = $(SIMULATE) --timescale 1ns/1ps -nospecify -D PCC_LANES=$(LANES) --threads $(THREADS) --build-threads $(THREADS) --top
