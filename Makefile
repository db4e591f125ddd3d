include tools/tools.mk

BLOCK := pcc
BUILD := build/$(BLOCK)
LOGS := $(BUILD)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
FLOW := flow/common.tcl flow/pcc/setup.tcl
export PCC_BUILD := $(BUILD)

.PHONY: synth floorplan place grt early FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/5_place.def
grt: $(BUILD)/6_grt.odb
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
$(eval $(call stamp,early,$(BUILD)/5_place.def $(SDC) signoff/$(BLOCK).toml,$(BUILD)/5_place.def))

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

$(BUILD)/5_place.def: $(BUILD)/5_place.odb

build/signoff/$(BLOCK).early/report.json: $(BUILD)/early.md5 | $(BUILD)/5_place.def
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/5_place.def --out build/signoff/$(BLOCK).early

# per-mode timing of the placement at the slow corner, the floorplan check and a picture
.PHONY: modes check-floorplan picture
modes: $(BUILD)/5_place.odb
	for mode in func listen shift; do \
	  PCC_MODE=$$mode $(LAYOUT) flow/pcc/report_modes.tcl > $(LOGS)/modes_$$mode.log 2>&1 || { tail -20 $(LOGS)/modes_$$mode.log; exit 1; }; \
	  grep "^$$mode:" $(LOGS)/modes_$$mode.log; \
	done

check-floorplan: $(BUILD)/5_place.def
	START_DEF=$(BUILD)/2_scan.def PLACED_DEF=$(BUILD)/5_place.def openroad -exit -no_splash flow/pcc/check_floorplan.tcl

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
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,mutants --out build/signoff/$(BLOCK).function
