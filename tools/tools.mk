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

# simulation and equivalence, for the targets that others add
SIMULATE = $(POPPY) sim
PROVE = $(EQCHECK) --config
