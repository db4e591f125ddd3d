include tools/tools.mk

BLOCK := pcc
BUILD := build/$(BLOCK)
# release 1.2's functional ECO layout, release 1.3's metal-only ECO on it, release 1.4's functional ECO on that, and
# release 1.5's functional ECO on release 1.4, and release 1.6's functional ECO on release 1.5, which the checks, the
# views and the picture read
ECO_BUILD := build/pcc_1_2
METAL_ECO_BUILD := build/pcc_1_3
ECO14_BUILD := build/pcc_1_4
ECO15_BUILD := build/pcc_1_5
ECO16_BUILD := build/pcc_1_6
RELEASE_BUILD ?= $(ECO16_BUILD)
RELEASE := 1_6
LOGS := $(BUILD)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
FLOW := flow/common.tcl flow/pcc/setup.tcl
export PCC_BUILD := $(BUILD)

.PHONY: synth floorplan place grt early FORCE
.PHONY: cts route final eco views pictures timing

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/5_place.def
grt: $(BUILD)/6_grt.odb
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_route.odb
final: $(BUILD)/final.gds
eco: $(BUILD)/final.gds $(BUILD)/eco.gds
early: build/signoff/$(BLOCK).early/report.json

# content stamps: BUILD/NAME.md5 is rewritten only when the content of its inputs changed, so a
# fresh checkout rebuilds once and a touched but unchanged file rebuilds nothing
define stamp
$(BUILD)/$(1).md5: FORCE | $(3)
	@mkdir -p $(BUILD) $(LOGS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) tools/synth.tcl tools/tools.mk $(SDC)))
$(eval $(call stamp,floorplan,$(BUILD)/synth.v $(FLOW) flow/pcc/floorplan.tcl $(SDC),$(BUILD)/synth.v))
$(eval $(call stamp,scan,$(BUILD)/1_floorplan.odb $(FLOW) flow/pcc/scan.tcl,$(BUILD)/1_floorplan.odb))
$(eval $(call stamp,global,$(BUILD)/2_scan.odb $(FLOW) flow/pcc/place.tcl $(SDC),$(BUILD)/2_scan.odb))
$(eval $(call stamp,stitch,$(BUILD)/3_global.odb $(FLOW) flow/pcc/stitch.tcl $(SDC),$(BUILD)/3_global.odb))
$(eval $(call stamp,repair,$(BUILD)/3_stitch.odb $(FLOW) flow/pcc/repair.tcl $(SDC),$(BUILD)/3_stitch.odb))
$(eval $(call stamp,detail,$(BUILD)/4_repair.odb $(FLOW) flow/pcc/detail.tcl $(SDC),$(BUILD)/4_repair.odb))
$(eval $(call stamp,grt,$(BUILD)/5_place.odb $(FLOW) flow/pcc/grt.tcl $(SDC),$(BUILD)/5_place.odb))
$(eval $(call stamp,cts,$(BUILD)/5_place.odb $(FLOW) flow/pcc/cts.tcl $(SDC),$(BUILD)/5_place.odb))
$(eval $(call stamp,route,$(BUILD)/7_cts.odb $(FLOW) flow/pcc/route.tcl $(SDC),$(BUILD)/7_cts.odb))
$(eval $(call stamp,final,$(BUILD)/8_route.odb $(FLOW) flow/pcc/final.tcl,$(BUILD)/8_route.odb))
$(eval $(call stamp,eco,$(BUILD)/final.odb $(FLOW) flow/pcc/eco.tcl $(SDC),$(BUILD)/final.odb))
$(eval $(call stamp,early,$(BUILD)/5_place.def $(SDC) signoff/$(BLOCK).toml signoff/$(BLOCK)_1_1.toml,$(BUILD)/5_place.def))

$(BUILD)/synth.v: $(BUILD)/synth.md5
	$(SYNTHESIZE) $(BUILD) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; false; }
	@grep -h "FLOW-040" $(LOGS)/synth.log || true

# one stage: run its script, keep the log, show the tail on failure
define stage
$(BUILD)/$(1).odb: $(BUILD)/$(2).md5 | $(4)
	$(LAYOUT) flow/pcc/$(3).tcl > $(LOGS)/$(3).log 2>&1 || { tail -20 $(LOGS)/$(3).log; false; }
endef

$(eval $(call stage,1_floorplan,floorplan,floorplan,$(BUILD)/synth.v))
$(eval $(call stage,2_scan,scan,scan,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_global,global,place,$(BUILD)/2_scan.odb))
$(eval $(call stage,3_stitch,stitch,stitch,$(BUILD)/3_global.odb))
$(eval $(call stage,4_repair,repair,repair,$(BUILD)/3_stitch.odb))
$(eval $(call stage,5_place,detail,detail,$(BUILD)/4_repair.odb))
$(eval $(call stage,6_grt,grt,grt,$(BUILD)/5_place.odb))
$(eval $(call stage,7_cts,cts,cts,$(BUILD)/5_place.odb))
$(eval $(call stage,8_route,route,route,$(BUILD)/7_cts.odb))
$(eval $(call stage,final,final,final,$(BUILD)/8_route.odb))
$(eval $(call stage,eco,eco,eco,$(BUILD)/final.odb))

# gds by the platform's klayout technology and the flow's own streaming script, cells kept as
# instances; the technology names its lefs relative to the def's folder
PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x64.lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)

define stream
$(BUILD)/$(1).gds: $(BUILD)/$(1).odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(BUILD)/$(1).def -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LOGS)/$(1)_gds.log 2>&1 || { tail -20 $(LOGS)/$(1)_gds.log; false; }
endef

$(eval $(call stream,final))
$(eval $(call stream,eco))

# handoff views of the routed block, each read back by the tool that takes it: gds, netlists,
# abstract, parasitics, timing models of func and listen at each corner (one mode and one corner
# a session), and the constraints of each mode and corner resolved on the layout; the parasitics
# and constraints are made by OpenROAD as sign-off makes its own, so that the views give its slacks
VIEWS := $(RELEASE_BUILD)/views
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
views: export PCC_BUILD := $(RELEASE_BUILD)
views: $(RELEASE_BUILD)/eco.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(RELEASE_BUILD)/logs
	cp $(RELEASE_BUILD)/eco.gds $(VIEWS)/pcc.gds
	cp $(RELEASE_BUILD)/eco.v $(VIEWS)/pcc.v
	$(LAYOUT) flow/pcc/views.tcl > $(RELEASE_BUILD)/logs/views.log 2>&1 || { tail -20 $(RELEASE_BUILD)/logs/views.log; exit 1; }
	$(VIEWS_OPENROAD) flow/pcc/views_spef.tcl > $(RELEASE_BUILD)/logs/views_spef.log 2>&1 || { tail -20 $(RELEASE_BUILD)/logs/views_spef.log; exit 1; }
	for mode in func listen; do for corner in SS TT FF; do \
	  PCC_MODE=$$mode PCC_CORNER=$$corner $(LAYOUT) flow/pcc/views_model.tcl > $(RELEASE_BUILD)/logs/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(RELEASE_BUILD)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	for mode in func listen shift; do for corner in SS TT FF; do \
	  PCC_MODE=$$mode PCC_CORNER=$$corner $(VIEWS_OPENROAD) flow/pcc/views_sdc.tcl > $(RELEASE_BUILD)/logs/views_sdc_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(RELEASE_BUILD)/logs/views_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(LAYOUT) flow/pcc/views_check.tcl > $(RELEASE_BUILD)/logs/views_check.log 2>&1 || { tail -20 $(RELEASE_BUILD)/logs/views_check.log; exit 1; }
	grep "^views:" $(RELEASE_BUILD)/logs/views.log $(RELEASE_BUILD)/logs/views_check.log
	for mode in func listen shift; do for corner in SS TT FF; do \
	  PCC_MODE=$$mode PCC_CORNER=$$corner $(TIMER) flow/pcc/views_check_timing.tcl > $(RELEASE_BUILD)/logs/views_check_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(RELEASE_BUILD)/logs/views_check_$${mode}_$$corner.log; exit 1; }; \
	  grep "^views:" $(RELEASE_BUILD)/logs/views_check_$${mode}_$$corner.log; \
	done; done

# per-mode and per-corner timing of a stage, one session each (STAGE=8_route)
STAGE ?= eco
timing: $(BUILD)/$(STAGE).odb
	for mode in func listen shift; do for corner in SS FF; do \
	  PCC_STAGE=$(STAGE) PCC_MODE=$$mode PCC_CORNER=$$corner $(LAYOUT) flow/pcc/report_modes.tcl > $(LOGS)/timing_$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(LOGS)/timing_$${mode}_$${corner}.log; exit 1; }; \
	  grep "^$$mode:" $(LOGS)/timing_$${mode}_$${corner}.log; \
	done; done

pictures: doc/pcc_layout.png
doc/pcc_layout.png: $(RELEASE_BUILD)/eco.gds flow/pcc/layout_picture.tcl
	PICTURE=$@ PICTURE_DEF=$(RELEASE_BUILD)/eco.def QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/pcc/layout_picture.tcl

$(BUILD)/5_place.def: $(BUILD)/5_place.odb

build/signoff/$(BLOCK).early/report.json: $(BUILD)/early.md5 | $(BUILD)/5_place.def
	signoff run signoff/$(BLOCK)_1_1.toml --early $(BUILD)/5_place.def --out build/signoff/$(BLOCK).early

# per-mode timing of the placement at the slow corner, the floorplan check and a picture
.PHONY: modes check-floorplan picture
modes: $(BUILD)/5_place.odb
	for mode in func listen shift; do \
	  PCC_MODE=$$mode $(LAYOUT) flow/pcc/report_modes.tcl > $(LOGS)/modes_$$mode.log 2>&1 || { tail -20 $(LOGS)/modes_$$mode.log; exit 1; }; \
	  grep "^$$mode:" $(LOGS)/modes_$$mode.log; \
	done

FLOORPLAN_DEF ?= $(BUILD)/5_place.def
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
check-floorplan: $(FLOORPLAN_DEF)
	START_DEF=$(BUILD)/2_scan.def PLACED_DEF=$(FLOORPLAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS) \
	  openroad -exit -no_splash flow/pcc/check_floorplan.tcl

picture: $(BUILD)/5_place.def
	PICTURE=doc/pcc_placement.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/pcc/picture.tcl

# function: lint at each array size, model tests, and the sign-off command's function checks
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
KIT_CELLS := $(addprefix $(KIT_VERILOG)/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v) $(KIT_VERILOG)/fakeram_256x64.v
LINT = verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps tests/lint.vlt --top-module pcc

.PHONY: lint model-test function ci signoff
lint:
	for lanes in 3 4 5; do $(LINT) +define+PCC_LANES=$$lanes $(RTL) $(KIT_CELLS) || exit 1; done

model-test:
	python3 -m pytest -q -p no:cacheprovider model

function:
	signoff run signoff/$(BLOCK)_1_1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$(BLOCK).function

# release 1.2's patched copy: lint and the function checks, the new bench cases included
.PHONY: eco-function
eco-function: eco-source
	for lanes in 3 4 5; do $(LINT) +define+PCC_LANES=$$lanes $(ECO_RTL) $(KIT_CELLS) || exit 1; done
	signoff run signoff/$(BLOCK)_1_2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$(BLOCK)_1_2.function

# release 1.4's patched copy with its cases: lint and the function checks
.PHONY: eco-function-1-4
eco-function-1-4: eco-source-1-4
	for lanes in 3 4 5; do $(LINT) +define+PCC_LANES=$$lanes $(ECO14_RTL) $(KIT_CELLS) || exit 1; done
	signoff run signoff/$(BLOCK)_1_4.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$(BLOCK)_1_4.function

# release 1.5's patched copy: lint and the function checks
.PHONY: eco-function-1-5
eco-function-1-5: eco-source-1-5
	for lanes in 3 4 5; do $(LINT) +define+PCC_LANES=$$lanes $(ECO15_RTL) $(KIT_CELLS) || exit 1; done
	signoff run signoff/$(BLOCK)_1_5.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$(BLOCK)_1_5.function

# release 1.6's patched copy: lint and the function checks
.PHONY: eco-function-1-6
eco-function-1-6: eco-source-1-6
	for lanes in 3 4 5; do $(LINT) +define+PCC_LANES=$$lanes $(ECO16_RTL) $(KIT_CELLS) || exit 1; done
	signoff run signoff/$(BLOCK)_1_6.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$(BLOCK)_1_6.function

# continuous integration, up to detailed placement and without routing
ci:
	$(MAKE) lint
	$(MAKE) model-test
	$(MAKE) function
	$(MAKE) eco-function-1-6
	$(MAKE) eco-xcheck-1-6
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) xcheck

# scan flush of a layout netlist (NETLIST=build/pcc/eco.v for the routed one), equivalence of the
# placed netlist with the RTL, and the four-state check of the control outputs after reset
DFT := build/dft
NETLIST ?= $(BUILD)/5_place.v
.PHONY: scan-flush equiv xcheck

$(BUILD)/5_place.v: $(BUILD)/5_place.odb
	PCC_STAGE=5_place $(LAYOUT) flow/pcc/netlist.tcl > $(LOGS)/netlist.log 2>&1 || { tail -20 $(LOGS)/netlist.log; false; }

$(DFT)/cells.v: tests/scan/cell_models.tcl
	@mkdir -p $(DFT)
	CELL_MODELS=$@ yosys -q -c tests/scan/cell_models.tcl

scan-flush: $(NETLIST) $(DFT)/cells.v
	verilator --binary --timing -O1 -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --x-initial unique --top-module scan_flush_tb --Mdir $(DFT)/flush tests/scan/flush_tb.sv $(NETLIST) $(DFT)/cells.v \
	  $(KIT_VERILOG)/fakeram_256x64.v > $(DFT)/flush_build.log 2>&1 || { tail -20 $(DFT)/flush_build.log; false; }
	$(DFT)/flush/Vscan_flush_tb +chains=$(SCAN_CHAINS) +verilator+rand+reset+2 > $(DFT)/flush.log 2>&1; \
	  status=$$?; grep "^flush:" $(DFT)/flush.log; exit $$status

equiv: $(BUILD)/5_place.v
	$(PROVE_NETLIST) $(BUILD)/5_place.v $(BUILD)/hints $(DFT)/equiv $(RTL)

# the four-state check on the patched RTL
.PHONY: eco-xcheck
eco-xcheck: eco-source
	$(MAKE) xcheck XCHECK_SOURCES="$(ECO_RTL) $(KIT_CELLS) $(ECO_SOURCE)/tb/xcheck_pcc.sv"

# the four-state check on release 1.4's patched RTL
.PHONY: eco-xcheck-1-4
eco-xcheck-1-4: eco-source-1-4
	$(MAKE) xcheck XCHECK_SOURCES="$(ECO14_RTL) $(KIT_CELLS) $(ECO14_SOURCE)/tb/xcheck_pcc.sv"

# release 1.3's layout netlist against release 1.2's patched RTL, with the hints of release 1.2's synthesis
.PHONY: eco-equiv
eco-equiv: $(METAL_ECO_BUILD)/eco.odb
	$(PROVE_NETLIST) $(METAL_ECO_BUILD)/eco.v $(ECO_BUILD)/hints $(DFT)/eco_equiv $(ECO_RTL)

XCHECK_SOURCES ?= $(RTL) $(KIT_CELLS) tb/xcheck_pcc.sv
xcheck:
	@mkdir -p $(DFT)
	$(SIMULATE_FOUR_STATE) xcheck_pcc $(XCHECK_SOURCES) > $(DFT)/xcheck.log 2>&1; \
	  status=$$?; grep "xcheck:" $(DFT)/xcheck.log | head -20; exit $$status

# the project's own measures on the routed layout: clk_core insertion and skew in func and listen at
# each corner (on sign-off's parasitics), utilization at the start and the end, and the SLVT share
.PHONY: measures
measures: export PCC_BUILD := $(RELEASE_BUILD)
measures: $(RELEASE_BUILD)/eco.def
	for mode in func listen; do for corner in SS TT FF; do \
	  PCC_MODE=$$mode PCC_CORNER=$$corner $(LAYOUT) flow/pcc/check_clock.tcl > $(RELEASE_BUILD)/logs/clock_$${mode}_$$corner.log 2>&1 \
	    || { tail -3 $(RELEASE_BUILD)/logs/clock_$${mode}_$$corner.log; exit 1; }; \
	  grep "sinks" $(RELEASE_BUILD)/logs/clock_$${mode}_$$corner.log; \
	done; done
	for def in $(BUILD)/2_scan.def $(RELEASE_BUILD)/eco.def; do \
	  PCC_DEF=$$def $(LAYOUT) flow/pcc/report_cells.tcl > $(RELEASE_BUILD)/logs/cells_$$(basename $$def .def).log 2>&1 \
	    || { tail -3 $(RELEASE_BUILD)/logs/cells_$$(basename $$def .def).log; exit 1; }; \
	  grep "utilization" $(RELEASE_BUILD)/logs/cells_$$(basename $$def .def).log; \
	done

# narrowest clk_core high and low phase at the selector output and over its sinks, in func and
# listen at each corner on sign-off's parasitics; every pair runs, and a selector phase under
# 470 ps fails the target
.PHONY: phase
phase: export PCC_BUILD := $(RELEASE_BUILD)
phase: $(RELEASE_BUILD)/eco.def
	status=0; \
	for mode in func listen; do for corner in SS TT FF; do \
	  log=$(RELEASE_BUILD)/logs/phase_$${mode}_$$corner.log; \
	  PCC_MODE=$$mode PCC_CORNER=$$corner $(LAYOUT) flow/pcc/check_phase.tcl > $$log 2>&1 || status=1; \
	  grep "^$$mode $$corner: selector\|ERROR" $$log || tail -3 $$log; \
	done; done; \
	exit $$status

# mode switches on the routed netlist under traffic: every clk_core phase at the selector's OR3 and a
# decision after the last switch; four threads
ROUTED := $(RELEASE_BUILD)/eco.v
.PHONY: mode-switch
mode-switch: $(ROUTED) $(DFT)/cells.v
	tclsh tests/mode_switch/run.tcl $(ROUTED) $(DFT)/cells.v tests/models/fakeram_256x64.v build/modesw 4

# resets that fall in the setup windows of the clocks that they reach, on the routed netlist with window-aware models
# of the flops and clock gates (RESET_NETLIST=build/pcc_1_5/eco.v runs release 1.5's, which fails); four threads
RESET_NETLIST ?= $(ECO16_BUILD)/eco.v
.PHONY: reset-windows
reset-windows: $(RESET_NETLIST)
	tclsh tests/resets/run.tcl $(RESET_NETLIST) build/resets/$(notdir $(patsubst %/,%,$(dir $(RESET_NETLIST)))) 4

# power by unit and kind from a sign-off run's power check (full rate and listen), with the clock
# pins of the registers apart
POWER_RUNS ?= build/signoff/$(BLOCK) build/signoff/$(BLOCK)_listen
.PHONY: power-units
power-units:
	@mkdir -p $(RELEASE_BUILD)/reports $(RELEASE_BUILD)/logs
	for run in $(POWER_RUNS); do \
	  name=$$(basename $$run); \
	  PCC_POWER_RUN=$$run PCC_POWER_TABLE=$(RELEASE_BUILD)/reports/power_$$name.tsv openroad -no_init -no_splash -threads $(THREADS) \
	    -exit flow/pcc/power_units.tcl > $(RELEASE_BUILD)/logs/power_$$name.log 2>&1 || { tail -3 $(RELEASE_BUILD)/logs/power_$$name.log; exit 1; }; \
	  grep -A12 "^clock network" $(RELEASE_BUILD)/logs/power_$$name.log; \
	done

# the locked RTL and bench with the patches of eco/ applied, in a copy of each release; the copies of releases 1.4 and
# 1.5 also get the bench cases that the reference model gives under release 1.4's decision rule, and each copy's
# patched bench reads them from its own copy.
# ECO_PATCHES=eco/bench_1_2.patch runs release 1.2's new bench on release 1.1's RTL.
ECO_SOURCE ?= build/eco_1_2
ECO_PATCHES ?= eco/rtl_1_2.patch eco/bench_1_2.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO14_SOURCE ?= build/eco_1_4
ECO14_PATCHES ?= eco/rtl_1_2.patch eco/bench_1_2.patch eco/rtl_1_4.patch eco/bench_1_4.patch
ECO14_RTL = $(patsubst rtl/%,$(ECO14_SOURCE)/rtl/%,$(RTL))
ECO15_SOURCE ?= build/eco_1_5
ECO15_PATCHES ?= $(ECO14_PATCHES) eco/rtl_1_5.patch eco/bench_1_5.patch
ECO15_RTL = $(patsubst rtl/%,$(ECO15_SOURCE)/rtl/%,$(RTL))
ECO16_SOURCE ?= build/eco_1_6
ECO16_PATCHES ?= $(ECO15_PATCHES) eco/rtl_1_6.patch eco/bench_1_6.patch
ECO16_RTL = $(patsubst rtl/%,$(ECO16_SOURCE)/rtl/%,$(RTL))

.PHONY: eco-source eco-source-1-4 eco-source-1-5 eco-source-1-6
eco-source: $(ECO_SOURCE)/design.json
eco-source-1-4: $(ECO14_SOURCE)/design.json
eco-source-1-5: $(ECO15_SOURCE)/design.json
eco-source-1-6: $(ECO16_SOURCE)/design.json

# copied again at every call, so that a change of the patches takes effect; what follows checks content
define eco_copy
$(1)/design.json: FORCE
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$$$patch || exit 1; done
	$(if $(3),python3 model/gen_cases.py --rule $(3) --out $(1)/tests/cases > $(1)/cases.log)
	python3 -c 'import json, os, sys; copy = sys.argv[1]; d = json.load(open(copy + "/design.json")); \
	  moved = lambda p: copy + "/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [moved(p) for p in d["files"]]; d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
	  cases = copy + "/tests/cases"; \
	  d["bench"]["data"] = [cases] if os.path.isdir(cases) else d["bench"]["data"]; \
	  json.dump(d, open(copy + "/design.json", "w"), indent=2)' $(1)
endef

$(eval $(call eco_copy,$(ECO_SOURCE),$(ECO_PATCHES),))
$(eval $(call eco_copy,$(ECO14_SOURCE),$(ECO14_PATCHES),1.4))
$(eval $(call eco_copy,$(ECO15_SOURCE),$(ECO15_PATCHES),1.4))
$(eval $(call eco_copy,$(ECO16_SOURCE),$(ECO16_PATCHES),1.4))

# the patched RTL synthesized by the same script, then the functional ECO on release 1.1's ECO database
$(ECO_BUILD)/synth.md5: FORCE | $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_BUILD)/logs
	@md5sum $(ECO_RTL) tools/synth.tcl tools/tools.mk $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.md5
	$(SYNTHESIZE) $(ECO_BUILD) $(ECO_RTL) > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth.log; false; }

# The base is release 1.1's ECO database as this checkout rebuilds it. Its DEF must have the MD5 that release 1.1's
# release run gave (runs, R12), so the ECO never starts from another layout.
BASE_ECO_MD5 := 5ce7d019ff09852a4c3c253d0d85eb34

$(ECO_BUILD)/eco.md5: FORCE | $(ECO_BUILD)/synth.v $(BUILD)/eco.odb
	@md5sum $(ECO_BUILD)/synth.v $(BUILD)/eco.def $(FLOW) flow/pcc/eco_1_2_cone.tcl flow/pcc/eco_1_2.tcl $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.md5
	@echo "$(BASE_ECO_MD5)  $(BUILD)/eco.def" | md5sum --check --quiet \
	  || { echo "eco: $(BUILD)/eco.def is not the ECO DEF of release 1.1 (MD5 $(BASE_ECO_MD5))"; false; }
	PCC_ECO_BUILD=$(ECO_BUILD) $(LAYOUT) flow/pcc/eco_1_2_cone.tcl > $(ECO_BUILD)/logs/eco_cone.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco_cone.log; false; }
	PCC_ECO_BUILD=$(ECO_BUILD) $(LAYOUT) flow/pcc/eco_1_2.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco.log; false; }
	@grep "^eco:" $(ECO_BUILD)/logs/eco.log

$(ECO_BUILD)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(ECO_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/eco.gds: $(ECO_BUILD)/eco.odb $(ECO_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(ECO_BUILD)/eco.def -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_BUILD)/logs/eco_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco_gds.log; false; }

.PHONY: eco-1-2
eco-1-2: $(ECO_BUILD)/eco.gds

# release 1.3: more M7 supply straps on release 1.2's ECO layout, metal only, whose DEF must have the MD5 that release
# 1.2's release run gave (runs, R14); the netlist is release 1.2's, so its synthesis goes along for the sign-off
BASE_METAL_ECO_MD5 := c4cea3a6b9ef1d207565e448f5226e27

$(METAL_ECO_BUILD)/eco.md5: FORCE | $(ECO_BUILD)/eco.odb
	@mkdir -p $(METAL_ECO_BUILD)/logs
	@md5sum $(ECO_BUILD)/eco.def $(ECO_BUILD)/synth.v $(FLOW) flow/pcc/eco_1_3.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_ECO_BUILD)/eco.odb: $(METAL_ECO_BUILD)/eco.md5
	@echo "$(BASE_METAL_ECO_MD5)  $(ECO_BUILD)/eco.def" | md5sum --check --quiet \
	  || { echo "eco: $(ECO_BUILD)/eco.def is not the ECO DEF of release 1.2 (MD5 $(BASE_METAL_ECO_MD5))"; false; }
	PCC_ECO_BUILD=$(METAL_ECO_BUILD) PCC_ECO_BASE=$(ECO_BUILD) $(LAYOUT) flow/pcc/eco_1_3.tcl > $(METAL_ECO_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(METAL_ECO_BUILD)/logs/eco.log; false; }
	cp $(ECO_BUILD)/synth.v $(METAL_ECO_BUILD)/synth.v
	@grep "^eco:" $(METAL_ECO_BUILD)/logs/eco.log

$(METAL_ECO_BUILD)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(METAL_ECO_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(METAL_ECO_BUILD)

$(METAL_ECO_BUILD)/eco.gds: $(METAL_ECO_BUILD)/eco.odb $(METAL_ECO_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(METAL_ECO_BUILD)/eco.def -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(METAL_ECO_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(METAL_ECO_BUILD)/logs/eco_gds.log 2>&1 || { tail -20 $(METAL_ECO_BUILD)/logs/eco_gds.log; false; }

.PHONY: eco-1-3 feeds ir-positions
eco-1-3: $(METAL_ECO_BUILD)/eco.gds

# feed points of the chip grids: M8 rows of each net every 40 um at six positions p above the M7 straps' south end,
# on the layouts of releases 1.2 to 1.6, and rows every 20 um at y = 10, 30, ..., 150 um on those of releases 1.3 to 1.6
# (release 1.2's own 20 um feed is typed in); the files are committed, and this rewrites them
FEED_POSITIONS := 00 10 20 30 35 39
feeds: $(ECO_BUILD)/eco.def $(METAL_ECO_BUILD)/eco.def $(ECO14_BUILD)/eco.def $(ECO15_BUILD)/eco.def $(ECO16_BUILD)/eco.def
	for layout in 1_2:$(ECO_BUILD) 1_3:$(METAL_ECO_BUILD) 1_4:$(ECO14_BUILD) 1_5:$(ECO15_BUILD) 1_6:$(ECO16_BUILD); do release=$${layout%%:*}; folder=$${layout#*:}; \
	  for position in $(FEED_POSITIONS); do \
	    PCC_FEED_DEF=$$folder/eco.def PCC_FEED_PITCH=40 PCC_FEED_POSITION=$$position \
	      PCC_FEED_FILE=signoff/feed/pcc_$${release}_p$$position.toml openroad -no_init -no_splash -exit flow/pcc/feed_points.tcl || exit 1; \
	  done; \
	done
	for layout in 1_3:$(METAL_ECO_BUILD) 1_4:$(ECO14_BUILD) 1_5:$(ECO15_BUILD) 1_6:$(ECO16_BUILD); do release=$${layout%%:*}; folder=$${layout#*:}; \
	  PCC_FEED_DEF=$$folder/eco.def PCC_FEED_PITCH=20 PCC_FEED_POSITION=6.769 \
	    PCC_FEED_FILE=signoff/feed/pcc_$${release}_20um.toml openroad -no_init -no_splash -exit flow/pcc/feed_points.tcl || exit 1; \
	  cp signoff/feed/pcc_$${release}_p$(IR_RELEASE_POSITION).toml signoff/feed/pcc_$${release}_release.toml; \
	done

# static IR of the released layout at each chip grid position and on release 1.2's 20 um grid, side by side, each
# computing its own power first; only the positions that the integration notes allow decide the status
IR_ALLOWED := 00 10 20 30 35 39
IR_RELEASE_POSITION := 35
IR_RUNS := $(addprefix p,$(FEED_POSITIONS)) 20um
ir-positions: $(RELEASE_BUILD)/eco.gds
	@mkdir -p build/signoff
	for run in $(IR_RUNS); do \
	  { signoff run signoff/pcc_ir.toml -D layout=$(RELEASE_BUILD) -D feed=signoff/feed/pcc_$(RELEASE)_$$run.toml --only ir -j 2 \
	      --out build/signoff/ir_$(RELEASE)_$$run > build/signoff/ir_$(RELEASE)_$$run.log 2>&1; \
	    echo $$? > build/signoff/ir_$(RELEASE)_$$run.status; } & \
	done; wait
	status=0; \
	for run in $(IR_RUNS); do \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(sys.argv[2] + ":", " | ".join(i["name"] + " " + i["text"] for i in d["checks"]["ir"]["items"]))' \
	    build/signoff/ir_$(RELEASE)_$$run/report.json $$run || status=1; \
	  case " $(addprefix p,$(IR_ALLOWED)) " in *" $$run "*) [ "$$(cat build/signoff/ir_$(RELEASE)_$$run.status)" = 0 ] || status=1;; esac; \
	done; \
	exit $$status

# release 1.4: the balance rule, the patched RTL of build/eco_1_4 synthesized by the same script, then a functional
# ECO on release 1.3's layout, whose DEF must have the MD5 that release 1.3's release run gave (runs, R16)
BASE_ECO14_MD5 := 23759b777f1934ce55f3ba6da2567f2c

$(ECO14_BUILD)/synth.md5: FORCE | $(ECO14_SOURCE)/design.json
	@mkdir -p $(ECO14_BUILD)/logs
	@md5sum $(ECO14_RTL) tools/synth.tcl tools/tools.mk $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO14_BUILD)/synth.v: $(ECO14_BUILD)/synth.md5
	$(SYNTHESIZE) $(ECO14_BUILD) $(ECO14_RTL) > $(ECO14_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO14_BUILD)/logs/synth.log; false; }

$(ECO14_BUILD)/eco.md5: FORCE | $(ECO14_BUILD)/synth.v $(METAL_ECO_BUILD)/eco.odb
	@md5sum $(ECO14_BUILD)/synth.v $(METAL_ECO_BUILD)/eco.def $(METAL_ECO_BUILD)/scan_chains.txt $(FLOW) \
	  flow/pcc/eco_1_4_cone.tcl flow/pcc/eco_1_4.tcl $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO14_BUILD)/eco.odb: $(ECO14_BUILD)/eco.md5
	@echo "$(BASE_ECO14_MD5)  $(METAL_ECO_BUILD)/eco.def" | md5sum --check --quiet \
	  || { echo "eco: $(METAL_ECO_BUILD)/eco.def is not the ECO DEF of release 1.3 (MD5 $(BASE_ECO14_MD5))"; false; }
	PCC_ECO_BUILD=$(ECO14_BUILD) $(LAYOUT) flow/pcc/eco_1_4_cone.tcl > $(ECO14_BUILD)/logs/eco_cone.log 2>&1 \
	  || { tail -20 $(ECO14_BUILD)/logs/eco_cone.log; false; }
	PCC_ECO_BUILD=$(ECO14_BUILD) PCC_ECO_BASE=$(METAL_ECO_BUILD) $(LAYOUT) flow/pcc/eco_1_4.tcl > $(ECO14_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO14_BUILD)/logs/eco.log; false; }
	@grep "^eco:" $(ECO14_BUILD)/logs/eco.log

$(ECO14_BUILD)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(ECO14_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(ECO14_BUILD)

$(ECO14_BUILD)/eco.gds: $(ECO14_BUILD)/eco.odb $(ECO14_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(ECO14_BUILD)/eco.def -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(ECO14_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO14_BUILD)/logs/eco_gds.log 2>&1 || { tail -20 $(ECO14_BUILD)/logs/eco_gds.log; false; }

.PHONY: eco-1-4 eco-equiv-1-4
eco-1-4: $(ECO14_BUILD)/eco.gds

# the routed netlist of release 1.4 against its patched RTL, with the hints of its own synthesis
eco-equiv-1-4: $(ECO14_BUILD)/eco.odb
	$(PROVE_NETLIST) $(ECO14_BUILD)/eco.v $(ECO14_BUILD)/hints $(ECO14_BUILD)/equiv $(ECO14_RTL)

# release 1.5: other domains' resets in step with each clock, the patched RTL of build/eco_1_5 synthesized by the
# same script, then a functional ECO on release 1.4's layout, whose DEF must have the MD5 that release 1.4's release
# run gave (runs, R18)
BASE_ECO15_MD5 := 73d3798233c24bda6421e8e3e740fa07

$(ECO15_BUILD)/synth.md5: FORCE | $(ECO15_SOURCE)/design.json
	@mkdir -p $(ECO15_BUILD)/logs
	@md5sum $(ECO15_RTL) tools/synth.tcl tools/tools.mk $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO15_BUILD)/synth.v: $(ECO15_BUILD)/synth.md5
	$(SYNTHESIZE) $(ECO15_BUILD) $(ECO15_RTL) > $(ECO15_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO15_BUILD)/logs/synth.log; false; }

$(ECO15_BUILD)/eco.md5: FORCE | $(ECO15_BUILD)/synth.v $(ECO14_BUILD)/eco.odb
	@md5sum $(ECO15_BUILD)/synth.v $(ECO14_BUILD)/eco.def $(ECO14_BUILD)/scan_chains.txt $(FLOW) \
	  flow/pcc/eco_1_5_cone.tcl flow/pcc/eco_1_5.tcl $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO15_BUILD)/eco.odb: $(ECO15_BUILD)/eco.md5
	@echo "$(BASE_ECO15_MD5)  $(ECO14_BUILD)/eco.def" | md5sum --check --quiet \
	  || { echo "eco: $(ECO14_BUILD)/eco.def is not the ECO DEF of release 1.4 (MD5 $(BASE_ECO15_MD5))"; false; }
	PCC_ECO_BUILD=$(ECO15_BUILD) PCC_ECO_BASE=$(ECO14_BUILD) $(LAYOUT) flow/pcc/eco_1_5_cone.tcl > $(ECO15_BUILD)/logs/eco_cone.log 2>&1 \
	  || { tail -20 $(ECO15_BUILD)/logs/eco_cone.log; false; }
	PCC_ECO_BUILD=$(ECO15_BUILD) PCC_ECO_BASE=$(ECO14_BUILD) $(LAYOUT) flow/pcc/eco_1_5.tcl > $(ECO15_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO15_BUILD)/logs/eco.log; false; }
	@grep "^eco:" $(ECO15_BUILD)/logs/eco.log

$(ECO15_BUILD)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(ECO15_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(ECO15_BUILD)

$(ECO15_BUILD)/eco.gds: $(ECO15_BUILD)/eco.odb $(ECO15_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(ECO15_BUILD)/eco.def -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(ECO15_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO15_BUILD)/logs/eco_gds.log 2>&1 || { tail -20 $(ECO15_BUILD)/logs/eco_gds.log; false; }

.PHONY: eco-1-5 eco-equiv-1-5 eco-xcheck-1-5
eco-1-5: $(ECO15_BUILD)/eco.gds

# the routed netlist of release 1.5 against its patched RTL, with the hints of its own synthesis
eco-equiv-1-5: $(ECO15_BUILD)/eco.odb
	$(PROVE_NETLIST) $(ECO15_BUILD)/eco.v $(ECO15_BUILD)/hints $(ECO15_BUILD)/equiv $(ECO15_RTL)

# the four-state check on release 1.5's patched RTL
eco-xcheck-1-5: eco-source-1-5
	$(MAKE) xcheck XCHECK_SOURCES="$(ECO15_RTL) $(KIT_CELLS) $(ECO15_SOURCE)/tb/xcheck_pcc.sv"

# release 1.6: the register side's own reset taken at a clk_reg edge and the FIFO's read side held after a core reset,
# the patched RTL of build/eco_1_6 synthesized by the same script, then a functional ECO on release 1.5's layout, whose
# DEF must have the MD5 that release 1.5's release run gave (runs, R20)
BASE_ECO16_MD5 := 393c302a39b7151ba2e412461ca42633

$(ECO16_BUILD)/synth.md5: FORCE | $(ECO16_SOURCE)/design.json
	@mkdir -p $(ECO16_BUILD)/logs
	@md5sum $(ECO16_RTL) tools/synth.tcl tools/tools.mk $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO16_BUILD)/synth.v: $(ECO16_BUILD)/synth.md5
	$(SYNTHESIZE) $(ECO16_BUILD) $(ECO16_RTL) > $(ECO16_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO16_BUILD)/logs/synth.log; false; }

$(ECO16_BUILD)/eco.md5: FORCE | $(ECO16_BUILD)/synth.v $(ECO15_BUILD)/eco.odb
	@md5sum $(ECO16_BUILD)/synth.v $(ECO15_BUILD)/eco.def $(ECO15_BUILD)/scan_chains.txt $(FLOW) \
	  flow/pcc/eco_1_6_cone.tcl flow/pcc/eco_1_6.tcl $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO16_BUILD)/eco.odb: $(ECO16_BUILD)/eco.md5
	@echo "$(BASE_ECO16_MD5)  $(ECO15_BUILD)/eco.def" | md5sum --check --quiet \
	  || { echo "eco: $(ECO15_BUILD)/eco.def is not the ECO DEF of release 1.5 (MD5 $(BASE_ECO16_MD5))"; false; }
	PCC_ECO_BUILD=$(ECO16_BUILD) PCC_ECO_BASE=$(ECO15_BUILD) $(LAYOUT) flow/pcc/eco_1_6_cone.tcl > $(ECO16_BUILD)/logs/eco_cone.log 2>&1 \
	  || { tail -20 $(ECO16_BUILD)/logs/eco_cone.log; false; }
	PCC_ECO_BUILD=$(ECO16_BUILD) PCC_ECO_BASE=$(ECO15_BUILD) $(LAYOUT) flow/pcc/eco_1_6.tcl > $(ECO16_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO16_BUILD)/logs/eco.log; false; }
	@grep "^eco:" $(ECO16_BUILD)/logs/eco.log

$(ECO16_BUILD)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(ECO16_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(ECO16_BUILD)

$(ECO16_BUILD)/eco.gds: $(ECO16_BUILD)/eco.odb $(ECO16_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(ECO16_BUILD)/eco.def -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(ECO16_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO16_BUILD)/logs/eco_gds.log 2>&1 || { tail -20 $(ECO16_BUILD)/logs/eco_gds.log; false; }

.PHONY: eco-1-6 eco-equiv-1-6 eco-xcheck-1-6
eco-1-6: $(ECO16_BUILD)/eco.gds

# the routed netlist of release 1.6 against its patched RTL, with the hints of its own synthesis
eco-equiv-1-6: $(ECO16_BUILD)/eco.odb
	$(PROVE_NETLIST) $(ECO16_BUILD)/eco.v $(ECO16_BUILD)/hints $(ECO16_BUILD)/equiv $(ECO16_RTL)

# the four-state check on release 1.6's patched RTL
eco-xcheck-1-6: eco-source-1-6
	$(MAKE) xcheck XCHECK_SOURCES="$(ECO16_RTL) $(KIT_CELLS) $(ECO16_SOURCE)/tb/xcheck_pcc.sv"

# every level from the RTL to release 1.1's routed, filled and streamed layout, release 1.2's functional ECO on it,
# release 1.3's metal-only ECO, the functional ECOs of releases 1.4, 1.5 and 1.6 and the views, then release 1.6's
# whole sign-off with its figures recorded, listen-mode power, the IR of every chip grid position and the project's own
# scripts on the released layout; each runs, and the target fails if any failed
signoff: eco-1-6 views
	status=0; \
	signoff run signoff/$(BLOCK)_1_6.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/$(BLOCK)_listen_1_6.toml --only power -j $(THREADS) --out build/signoff/$(BLOCK)_listen || status=1; \
	for target in ir-positions power-units measures phase mode-switch reset-windows eco-equiv-1-6 eco-xcheck-1-6; do $(MAKE) $$target || status=1; done; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(RELEASE_BUILD)/eco.def SCAN_CHAINS=$(RELEASE_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) scan-flush NETLIST=$(RELEASE_BUILD)/eco.v SCAN_CHAINS=$(RELEASE_BUILD)/scan_chains.txt || status=1; \
	exit $$status
