include tools/tools.mk

BLOCK := pcc
BUILD := build/$(BLOCK)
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
# a session), and each mode's constraints resolved on the layout
VIEWS := $(BUILD)/views
views: $(BUILD)/eco.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(LOGS)
	cp $(BUILD)/eco.gds $(VIEWS)/pcc.gds
	cp $(BUILD)/eco.v $(VIEWS)/pcc.v
	$(LAYOUT) flow/pcc/views.tcl > $(LOGS)/views.log 2>&1 || { tail -20 $(LOGS)/views.log; exit 1; }
	for mode in func listen; do for corner in SS TT FF; do \
	  PCC_MODE=$$mode PCC_CORNER=$$corner $(LAYOUT) flow/pcc/views_model.tcl > $(LOGS)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	for mode in func listen shift; do \
	  PCC_MODE=$$mode $(LAYOUT) flow/pcc/views_sdc.tcl > $(LOGS)/views_$$mode.log 2>&1 || { tail -20 $(LOGS)/views_$$mode.log; exit 1; }; \
	done
	$(LAYOUT) flow/pcc/views_check.tcl > $(LOGS)/views_check.log 2>&1 || { tail -20 $(LOGS)/views_check.log; exit 1; }
	grep "^views:" $(LOGS)/views.log $(LOGS)/views_check.log
	for mode in func listen shift; do for corner in SS TT FF; do \
	  PCC_MODE=$$mode PCC_CORNER=$$corner $(TIMER) flow/pcc/views_check_timing.tcl > $(LOGS)/views_check_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_check_$${mode}_$$corner.log; exit 1; }; \
	  grep "^views:" $(LOGS)/views_check_$${mode}_$$corner.log; \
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
doc/pcc_layout.png: $(BUILD)/eco.gds flow/pcc/layout_picture.tcl
	PICTURE=$@ PICTURE_DEF=$(BUILD)/eco.def QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/pcc/layout_picture.tcl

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

check-floorplan: $(BUILD)/5_place.def
	START_DEF=$(BUILD)/2_scan.def PLACED_DEF=$(BUILD)/5_place.def SCAN_CHAINS=$(BUILD)/scan_chains.txt \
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

# continuous integration, up to detailed placement and without routing
ci:
	$(MAKE) lint
	$(MAKE) model-test
	$(MAKE) function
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
	$(DFT)/flush/Vscan_flush_tb +chains=$(BUILD)/scan_chains.txt +verilator+rand+reset+2 > $(DFT)/flush.log 2>&1; \
	  status=$$?; grep "^flush:" $(DFT)/flush.log; exit $$status

equiv: $(BUILD)/5_place.v
	$(PROVE_NETLIST) $(BUILD)/5_place.v $(BUILD)/hints $(DFT)/equiv $(RTL)

xcheck:
	@mkdir -p $(DFT)
	$(SIMULATE_FOUR_STATE) xcheck_pcc $(RTL) $(KIT_CELLS) tb/xcheck_pcc.sv > $(DFT)/xcheck.log 2>&1; \
	  status=$$?; grep "xcheck:" $(DFT)/xcheck.log | head -20; exit $$status

# the project's own measures on the routed layout: clk_core insertion and skew in func and listen at
# each corner (on sign-off's parasitics), utilization at the start and the end, and the SLVT share
.PHONY: measures
measures: $(BUILD)/eco.def
	for mode in func listen; do for corner in SS TT FF; do \
	  PCC_MODE=$$mode PCC_CORNER=$$corner $(LAYOUT) flow/pcc/check_clock.tcl > $(LOGS)/clock_$${mode}_$$corner.log 2>&1 \
	    || { tail -3 $(LOGS)/clock_$${mode}_$$corner.log; exit 1; }; \
	  grep "sinks" $(LOGS)/clock_$${mode}_$$corner.log; \
	done; done
	for def in $(BUILD)/2_scan.def $(BUILD)/eco.def; do \
	  PCC_DEF=$$def $(LAYOUT) flow/pcc/report_cells.tcl > $(LOGS)/cells_$$(basename $$def .def).log 2>&1 \
	    || { tail -3 $(LOGS)/cells_$$(basename $$def .def).log; exit 1; }; \
	  grep "utilization" $(LOGS)/cells_$$(basename $$def .def).log; \
	done

# narrowest clk_core high and low phase at the selector output and over its sinks, in func and
# listen at each corner on sign-off's parasitics; every pair runs, and a selector phase under
# 470 ps fails the target
.PHONY: phase
phase: $(BUILD)/eco.def
	status=0; \
	for mode in func listen; do for corner in SS TT FF; do \
	  log=$(LOGS)/phase_$${mode}_$$corner.log; \
	  PCC_MODE=$$mode PCC_CORNER=$$corner $(LAYOUT) flow/pcc/check_phase.tcl > $$log 2>&1 || status=1; \
	  grep "^$$mode $$corner: selector\|ERROR" $$log || tail -3 $$log; \
	done; done; \
	exit $$status

# mode switches on the routed netlist under traffic: every clk_core phase at the selector's OR3 and a
# decision after the last switch; four threads
ROUTED := $(firstword $(wildcard $(BUILD)/eco.v) $(BUILD)/final.v)
.PHONY: mode-switch
mode-switch: $(ROUTED) $(DFT)/cells.v
	tclsh tests/mode_switch/run.tcl $(ROUTED) $(DFT)/cells.v tests/models/fakeram_256x64.v build/modesw 4

# power by unit and kind from a sign-off run's power check (full rate and listen), with the clock
# pins of the registers apart
POWER_RUNS ?= build/signoff/$(BLOCK) build/signoff/$(BLOCK)_listen
.PHONY: power-units
power-units:
	@mkdir -p $(BUILD)/reports $(LOGS)
	for run in $(POWER_RUNS); do \
	  name=$$(basename $$run); \
	  PCC_POWER_RUN=$$run PCC_POWER_TABLE=$(BUILD)/reports/power_$$name.tsv openroad -no_init -no_splash -threads $(THREADS) \
	    -exit flow/pcc/power_units.tcl > $(LOGS)/power_$$name.log 2>&1 || { tail -3 $(LOGS)/power_$$name.log; exit 1; }; \
	  grep -A12 "^clock network" $(LOGS)/power_$$name.log; \
	done

# release 1.2: the locked RTL and bench with the patches of eco/ applied, in a copy; ECO_PATCHES=eco/bench_1_2.patch
# runs the new bench on release 1.1's RTL
ECO_SOURCE ?= build/eco_1_2
ECO_PATCHES ?= eco/rtl_1_2.patch eco/bench_1_2.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: design.json $(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json, sys; copy = sys.argv[1]; d = json.load(open("design.json")); \
	  moved = lambda p: copy + "/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [moved(p) for p in d["files"]]; d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
	  json.dump(d, open(copy + "/design.json", "w"), indent=2)' $(ECO_SOURCE)

# every level from the RTL to the routed, filled and streamed layout, ECO included, then the whole
# sign-off, listen-mode power and the project's own scripts; each runs, and the target fails if any
# failed
signoff: eco views
	status=0; \
	signoff run signoff/$(BLOCK).toml -j $(THREADS) --record || status=1; \
	signoff run signoff/$(BLOCK)_listen.toml --only power -j $(THREADS) --out build/signoff/$(BLOCK)_listen || status=1; \
	for target in power-units measures phase check-floorplan xcheck mode-switch; do $(MAKE) $$target || status=1; done; \
	$(MAKE) scan-flush NETLIST=$(BUILD)/eco.v || status=1; \
	exit $$status
