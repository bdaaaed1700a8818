# Honeyeater-TSA build

BLOCK        := tsa
NUM_THREADS  ?= 12
PYTHON       ?= python3
PYTHON_EXE   ?= $(PYTHON)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

KIT          := build/kit
BUILD        := build/$(BLOCK)
LOGS         := $(BUILD)/logs
FUNC_SDC     ?= constraints/func.sdc

# Synthesis settings; LANES empty keeps the RTL's default
LANES        ?=
SYNTH_VT     ?= LVT
SYNTH_PERIOD_PS ?= 952
RTL_FILES    ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export BLOCK NUM_THREADS FLOW_HOME FUNC_SDC SYNTH_VT SYNTH_PERIOD_PS RTL_FILES PYTHON_EXE
export KIT_DIR := $(KIT)
export BUILD_DIR := $(BUILD)
export SYNTH_PARAMETERS := $(if $(LANES),LANES=$(LANES))

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

.PHONY: all kit synth floorplan pdn place cts route eco eco-extracted eco-hold final views ir congestion images bumps clean-flow FORCE
all: place

# A stage that fails leaves no output behind.
.DELETE_ON_ERROR:

# Stages rerun when the content of their inputs changes, not their dates.
# Each stage's .inputs file holds the hashes of its inputs and settings and
# is rewritten only when they differ from the last run.
define input_hashes
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FLOW_COMMON := flow/common.tcl flow/$(BLOCK)/setup.tcl $(KIT)/kit.sha256
SDC_FILES   := $(FUNC_SDC) $(filter-out $(FUNC_SDC),$(wildcard constraints/*.sdc))

# Derived seven-layer kit
kit: $(KIT)/kit.sha256
$(KIT)/kit.sha256: FORCE
	@$(PYTHON) scripts/derive_stack.py --platform $(PLATFORM_DIR) --out $(KIT)

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.inputs: FORCE $(KIT)/kit.sha256
	@test -n "$(strip $(RTL_FILES))" || { echo "design.json lists no RTL files" >&2; exit 1; }
	$(call input_hashes,$(RTL_FILES) flow/synth.tcl $(KIT)/kit.sha256,LANES=$(LANES) SYNTH_VT=$(SYNTH_VT) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS))
$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

# Floorplan, scan swap and taps
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.inputs: FORCE $(BUILD)/1_synth.v
	$(call input_hashes,$(BUILD)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/$(BLOCK)/floorplan.tcl,)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null

# Power grid
pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.inputs: FORCE $(BUILD)/2_floorplan.odb
	$(call input_hashes,$(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl flow/$(BLOCK)/pdn.tcl flow/$(BLOCK)/bumps.tcl,)
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl > /dev/null

# Placement: global placement, then repair and detailed placement
place: $(BUILD)/4_place.odb
$(BUILD)/4_1_global_place.inputs: FORCE $(BUILD)/3_pdn.odb
	$(call input_hashes,$(BUILD)/3_pdn.odb $(FLOW_COMMON) flow/global_place.tcl $(SDC_FILES),)
$(BUILD)/4_1_global_place.odb: $(BUILD)/4_1_global_place.inputs
	$(OPENROAD) -log $(LOGS)/4_1_global_place.log flow/global_place.tcl > /dev/null

$(BUILD)/4_place.inputs: FORCE $(BUILD)/4_1_global_place.odb
	$(call input_hashes,$(BUILD)/4_1_global_place.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl $(SDC_FILES),)
$(BUILD)/4_place.odb: $(BUILD)/4_place.inputs
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl > /dev/null

# Clock tree, with the macro clocks hung back on it, and repair at SS and FF
cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.inputs: FORCE $(BUILD)/4_place.odb
	$(call input_hashes,$(BUILD)/4_place.odb $(FLOW_COMMON) flow/cts.tcl flow/cts_mirror.tcl flow/$(BLOCK)/clock.tcl scripts/report_clock.tcl $(SDC_FILES),)
$(BUILD)/5_cts.odb: $(BUILD)/5_cts.inputs
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl > /dev/null

# Global route, repair, antennas and detailed route
route: $(BUILD)/6_route.odb
$(BUILD)/6_route.inputs: FORCE $(BUILD)/5_cts.odb
	$(call input_hashes,$(BUILD)/5_cts.odb $(FLOW_COMMON) flow/route.tcl flow/$(BLOCK)/clock.tcl $(SDC_FILES),)
$(BUILD)/6_route.odb: $(BUILD)/6_route.inputs
	$(OPENROAD) -log $(LOGS)/6_route.log flow/route.tcl > /dev/null

# Last repairs on the routed database. Each stage routes the nets it changed
# in sessions of its own.
ECO_ROUTE := flow/route_eco.tcl flow/extract.tcl
eco: $(BUILD)/7_eco.odb
$(BUILD)/7_eco.inputs: FORCE $(BUILD)/6_route.odb
	$(call input_hashes,$(BUILD)/6_route.odb $(FLOW_COMMON) flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/clock.tcl $(ECO_ROUTE) $(SDC_FILES),)
$(BUILD)/7_eco.odb: $(BUILD)/7_eco.inputs
	$(OPENROAD) -log $(LOGS)/7_eco.log flow/$(BLOCK)/eco.tcl > /dev/null

# Clock leaf drivers, slew and capacitance on the ECO's own extraction
eco-extracted: $(BUILD)/7_1_eco.odb
$(BUILD)/7_1_eco.inputs: FORCE $(BUILD)/7_eco.odb
	$(call input_hashes,$(BUILD)/7_eco.odb $(FLOW_COMMON) flow/$(BLOCK)/eco_extracted.tcl $(ECO_ROUTE) flow/$(BLOCK)/clock.tcl scripts/report_clock.tcl $(SDC_FILES),)
$(BUILD)/7_1_eco.odb: $(BUILD)/7_1_eco.inputs
	$(OPENROAD) -log $(LOGS)/7_1_eco.log flow/$(BLOCK)/eco_extracted.tcl > /dev/null

# Hold on the extraction of the repaired database, to the floor
eco-hold: $(BUILD)/7_2_eco.odb
$(BUILD)/7_2_eco.inputs: FORCE $(BUILD)/7_1_eco.odb
	$(call input_hashes,$(BUILD)/7_1_eco.odb $(FLOW_COMMON) flow/$(BLOCK)/eco_hold.tcl flow/$(BLOCK)/eco_hold_floor.tcl $(ECO_ROUTE) $(SDC_FILES),)
$(BUILD)/7_2_eco.odb: $(BUILD)/7_2_eco.inputs
	$(OPENROAD) -log $(LOGS)/7_2_eco.log flow/$(BLOCK)/eco_hold.tcl > /dev/null

# Fill, final database and GDS
final: $(BUILD)/final.gds
$(BUILD)/final.inputs: FORCE $(BUILD)/7_2_eco.odb
	$(call input_hashes,$(BUILD)/7_2_eco.odb $(FLOW_COMMON) flow/final.tcl flow/gds.py scripts/check_gds_layers.py scripts/report_clock.tcl $(SDC_FILES),)
$(BUILD)/final.gds: $(BUILD)/final.inputs
	$(OPENROAD) -log $(LOGS)/final.log flow/final.tcl > /dev/null

# Hand-off views: abstract LEF, netlist, a timing model and its SDC for each
# corner, the resolved SDC of each mode, the final SPEF and GDS, and the IR
# report with its drop maps
VIEWS := $(BUILD)/views
views: $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).ir.txt
$(VIEWS)/$(BLOCK).lef: $(BUILD)/final.gds flow/views.tcl scripts/fold_model.py $(SDC_FILES)
	VIEW=abstract $(OPENROAD) -log $(LOGS)/views_abstract.log flow/views.tcl > /dev/null
	for corner in SS TT FF; do \
	  VIEW=model VIEW_CORNER=$$corner $(OPENROAD) -log $(LOGS)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
	VIEW=sdc VIEW_MODE=func FUNC_SDC=constraints/func.sdc $(OPENROAD) -log $(LOGS)/views_func.log flow/views.tcl > /dev/null
	VIEW=sdc VIEW_MODE=shift FUNC_SDC=constraints/shift.sdc $(OPENROAD) -log $(LOGS)/views_shift.log flow/views.tcl > /dev/null
	cp $(BUILD)/final.spef $(BUILD)/final.gds $(VIEWS)/

# IR report and drop maps of the final database for chip integration
$(VIEWS)/$(BLOCK).ir.txt: $(BUILD)/final.gds flow/$(BLOCK)/ir.tcl flow/$(BLOCK)/bumps.tcl flow/heatmap.py $(FUNC_SDC)
	IR_STAGE=final $(OPENROAD) -log $(LOGS)/views_ir.log flow/$(BLOCK)/ir.tcl > /dev/null
	$(PYTHON_EXE) flow/heatmap.py $(BUILD)/reports/final_ir '$(VIEWS)/$(BLOCK).ir_{window}.png'
	@cat $@

# The timing models against the flat routed block at SS and FF, and the
# abstract against the integration notes
.PHONY: model-check lef-check
model-check: $(VIEWS)/$(BLOCK).lef
	@for corner in SS FF; do \
	  CHECK_MODEL_BUILD=$(BUILD) CHECK_MODEL_CORNER=$$corner \
	    $(OPENROAD) scripts/check_timing_model.tcl || exit 1; \
	done

lef-check: $(VIEWS)/$(BLOCK).lef
	$(PYTHON_EXE) scripts/check_lef.py $(VIEWS)/$(BLOCK).lef

# Reports on the placed database: static IR drop, congestion and pictures
ir: $(BUILD)/reports/ir.txt
$(BUILD)/reports/ir.txt: $(BUILD)/4_place.odb flow/$(BLOCK)/ir.tcl flow/$(BLOCK)/bumps.tcl flow/heatmap.py
	$(OPENROAD) -log $(LOGS)/ir.log flow/$(BLOCK)/ir.tcl > /dev/null
	$(PYTHON_EXE) flow/heatmap.py $(BUILD)/reports
	@cat $@

congestion: $(BUILD)/reports/congestion.txt
$(BUILD)/reports/congestion.txt: $(BUILD)/4_place.odb flow/congestion.tcl
	$(OPENROAD) -log $(LOGS)/congestion.log flow/congestion.tcl > /dev/null
	@cat $@

images: $(BUILD)/images/4_place.png
$(BUILD)/images/4_place.png: $(BUILD)/4_place.odb flow/image.tcl flow/image.py
	@mkdir -p $(@D)
	$(OPENROAD) -log $(LOGS)/image.log flow/image.tcl > /dev/null
	$(PYTHON_EXE) flow/image.py $(KIT)/asap7.lyt $(BUILD)/images/4_place.def $@

# Feed points for signoff's [power] sources, from the floorplan's die
bumps: $(BUILD)/2_floorplan.odb
	@$(OPENROAD) flow/bumps_report.tcl 2>/dev/null | grep '^sources\.'

clean-flow:
	rm -rf $(BUILD)

# Verification, sign-off and CI
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF     := signoff run signoff/$(BLOCK).toml -j $(SIGNOFF_JOBS)
SIGNOFF_OUT := build/signoff

.PHONY: model bench reset-x capture-latency check-floorplan check-slvt early ci
model:
	$(PYTHON) model/test_model.py

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

reset-x:
	PYTHON=$(PYTHON) tests/reset_x/run.sh

capture-latency:
	PYTHON=$(PYTHON) tests/capture_latency/run.sh

check-floorplan: $(BUILD)/4_place.odb
	CHECK_FLOORPLAN_DB=$(BUILD)/2_floorplan.odb CHECK_PLACED_DB=$(BUILD)/4_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

SLVT_DB ?= $(BUILD)/4_place.odb
check-slvt: $(SLVT_DB)
	CHECK_SLVT_DB=$(SLVT_DB) $(OPENROAD) scripts/check_slvt.tcl

early: $(BUILD)/4_place.odb
	$(SIGNOFF) --early $(BUILD)/4_place.odb --out $(SIGNOFF_OUT)/early

# Own checks on the final database and GDS
.PHONY: chain-flush final-floorplan final-slvt gds-layers clock-report signoff
chain-flush: $(BUILD)/final.gds
	CHAIN_FLUSH_DB=$(BUILD)/final.odb PYTHON=$(PYTHON) tests/chain_flush/run.sh

final-floorplan: $(BUILD)/final.gds
	CHECK_FLOORPLAN_DB=$(BUILD)/2_floorplan.odb CHECK_PLACED_DB=$(BUILD)/final.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

final-slvt: $(BUILD)/final.gds
	CHECK_SLVT_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_slvt.tcl

gds-layers: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(BUILD)/final.gds

# Skew and insertion delay by domain and region, written by the final stage
clock-report: $(BUILD)/final.gds
	@test -s $(BUILD)/reports/final.clock.txt || { echo "no clock report from the final stage" >&2; exit 1; }
	@grep -v '^macro' $(BUILD)/reports/final.clock.txt

# Sign-off: the whole flow to GDS, the own checks, then every check of
# signoff in both modes, recorded in runs/signoff.csv. The IR report for
# integration is written again alongside, from the GDS that this target has
# just brought up to date, so that its make does not walk the stages at the
# same time as the checks' makes do. An own check that fails must stand in
# signoff/pending under its own name, a key without a colon. RELEASE=1
# applies the release bars in place of recording.
OWN_CHECKS := capture-latency reset-x chain-flush final-floorplan final-slvt gds-layers clock-report model-check lef-check
RELEASE ?=
signoff: $(BUILD)/final.gds
	@failed=""; \
	rm -f $(VIEWS)/$(BLOCK).ir.txt; \
	$(MAKE) --no-print-directory -o $(BUILD)/final.gds $(VIEWS)/$(BLOCK).ir.txt > $(LOGS)/ir_report.out 2>&1 & ir_report=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF) $(if $(RELEASE),--release,--record) --out $(SIGNOFF_OUT)/$(BLOCK) || failed="$$failed signoff"; \
	wait $$ir_report && cat $(LOGS)/ir_report.out || failed="$$failed ir-report"; \
	status=0; \
	for check in $$failed; do \
	  if [ $$check = signoff ] || ! grep -q "^$$check " signoff/pending; then \
	    echo "signoff: $$check fails and is not an open item" >&2; status=1; \
	  else \
	    echo "signoff: $$check fails, open in signoff/pending"; \
	  fi; \
	done; \
	exit $$status

# The README's test command: the bench with coverage and mutants, beside the
# model, the own RTL simulations and the flow through placement and scan
# stitching, judged early and held to the floorplan and scan targets
.PHONY: ci-sources
ci-sources: model reset-x capture-latency early check-floorplan

ci:
	$(MAKE) --no-print-directory -j 2 NUM_THREADS=4 bench ci-sources

FORCE:
