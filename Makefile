# a2a_seq implementation

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
# threads of the swap stage's incremental routing, which is the only part of that stage that gains from more
ROUTE_THREADS ?= $(THREADS)
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
B := build/$(DESIGN)
LOGS := $(B)/logs
REPORTS := $(B)/reports

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export BUILD_DIR := $(B)
export PLATFORM_DIR
export DESIGN CLOCK_GATE CLOCK_GATE_MIN RTL_FILES SYNTH_LIBS SYNTH_SEQ_LIB MACRO_LIBS DONT_USE ADDER_MAP ABC_SCRIPT ABC_PERIOD \
  ABC_DRIVER ABC_LOAD TIE_HIGH TIE_LOW MIN_BUFFER TECH_LEF CELL_LEFS MACRO_LEFS MACRO_MASTER SS_LIBS FF_LIBS SITE \
  DIE_AREA CORE_AREA MACRO_CHANNEL MACRO_ROW_SPAN MACRO_HALO PIN_LAYERS_EAST_WEST \
  PIN_LAYERS_SOUTH CORNER_PINS TAP_CELL TAP_DISTANCE SCAN_EXCLUDE SCAN_TIE_GROUP PLACE_DENSITY SETUP_MARGIN \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER THREADS REPORTS SCAN_CHAINS SCAN_BAND SCAN_NO_END \
  CLOCK_RC_LAYER MACRO_CLOCK_PIN CTS_BUFFERS CTS_ROOT_BUFFER CTS_OPTIONS HOLD_MARGIN HOLD_CELLS ROUTING_ADJUSTMENT ROUTE_ITERATIONS \
  BALANCE_WINDOW BALANCE_BUFFER BALANCE_STEP BALANCE_ROUNDS \
  FILL_CELLS GDS_ALLOW_EMPTY GATE_GROUP GATE_SPAN GATE_MASTER CORNER_WIDTH CONTROLLER_SIZES CORNER_CELLS CLOCK_ROOTS FREE_GATE SLEW_MARGIN \
  ECO_CLOCK_SPREAD ECO_CLOCK_ROUNDS ECO_CLOCK_HOLD ECO_SETUP_MARGIN ECO_ROUNDS ECO_RECOVERY_MARGIN ECO_RECOVERY_BATCH ECO_RECOVERY_MIN_BATCH SCAN_IN_HOLD_MARGIN MAX_FANOUT MAX_SLEW \
  ECO_HOLD_MARGIN ECO_HOLD_TARGET ECO_MODES \
  SCAN_ENABLE_TREE SCAN_ENABLE_TRUNK
export TMPDIR := /tmp

STAGES := floorplan macros pins scan power place gates stitch legal repair detail cts grt route eco

.PHONY: all synth $(STAGES) final gds spef views check-views routed-picture stitch-netlist signoff clock-controller-routed report checks early floorplan-check scan-data-check scan-en-check picture ci clean FORCE
all: report

synth: $(B)/synth/$(DESIGN).v
$(STAGES): %: $(B)/%.odb

# A stage reruns only when the checksum of its inputs changes, never for a newer date alone.
$(B)/%.sum: FORCE
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ md5sum $(sort $(INPUTS_$*)); echo '$(strip $(SETTINGS_$*))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
INPUTS_synth = flow/synth.tcl $(RTL_FILES)
SETTINGS_synth = $(CLOCK_GATE) $(CLOCK_GATE_MIN) $(DONT_USE) $(ADDER_MAP) $(ABC_SCRIPT) $(ABC_PERIOD) $(ABC_DRIVER) $(ABC_LOAD) $(VT_FLAVORS)
$(B)/synth/$(DESIGN).v: $(B)/synth.sum
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) $(YOSYS) -q -l $(LOGS)/synth.log -c flow/synth.tcl
	@grep -A3 'Chip area' $(@D)/stat.rpt | head -4

# floorplan
INPUTS_floorplan = flow/floorplan.tcl flow/load.tcl $(B)/synth/$(DESIGN).v
SETTINGS_floorplan = $(SITE) $(DIE_AREA) $(CORE_AREA) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)
$(B)/floorplan.sum: $(B)/synth/$(DESIGN).v
$(B)/floorplan.odb: $(B)/floorplan.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/floorplan.log flow/floorplan.tcl

INPUTS_macros = flow/macros.py $(B)/floorplan.odb
SETTINGS_macros = $(MACRO_MASTER) $(MACRO_CHANNEL) $(MACRO_ROW_SPAN) $(MACRO_HALO)
$(B)/macros.sum: $(B)/floorplan.odb
$(B)/macros.odb: $(B)/macros.sum
	$(OPENROAD) -python -exit -no_init -log $(LOGS)/macros.log flow/macros.py

INPUTS_pins = flow/pins.py $(B)/macros.odb
SETTINGS_pins = $(PIN_LAYERS_EAST_WEST) $(PIN_LAYERS_SOUTH) $(CORNER_PINS)
$(B)/pins.sum: $(B)/macros.odb
$(B)/pins.odb: $(B)/pins.sum
	$(OPENROAD) -python -exit -no_init -log $(LOGS)/pins.log flow/pins.py

# scan flops
INPUTS_scan = flow/scan.py $(B)/pins.odb
SETTINGS_scan = $(SCAN_EXCLUDE) $(SCAN_TIE_GROUP)
$(B)/scan.sum: $(B)/pins.odb
$(B)/scan.odb: $(B)/scan.sum
	$(OPENROAD) -python -exit -no_init -log $(LOGS)/scan.log flow/scan.py

# taps and power grid
INPUTS_power = flow/power.tcl flow/load.tcl $(B)/scan.odb
SETTINGS_power = $(TAP_CELL) $(TAP_DISTANCE) $(MACRO_HALO)
$(B)/power.sum: $(B)/scan.odb
$(B)/power.odb: $(B)/power.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/power.log flow/power.tcl

# placement
INPUTS_place = flow/place.tcl flow/load.tcl constraints/func.sdc $(B)/power.odb
SETTINGS_place = $(PLACE_DENSITY)
$(B)/place.sum: $(B)/power.odb
$(B)/place.odb: $(B)/place.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/place.log flow/place.tcl

# clock gates split by placement
INPUTS_gates = flow/clock_gates.py $(B)/place.odb
SETTINGS_gates = $(GATE_GROUP) $(GATE_SPAN) $(GATE_MASTER) $(CORNER_WIDTH) $(CONTROLLER_SIZES) $(CORNER_CELLS) $(CLOCK_ROOTS) $(FREE_GATE) $(TIE_HIGH)
$(B)/gates.sum: $(B)/place.odb
$(B)/gates.odb: $(B)/gates.sum
	$(OPENROAD) -python -exit -no_init -log $(LOGS)/gates.log flow/clock_gates.py

# scan chains by placement
INPUTS_stitch = flow/stitch.py flow/scan_enable.py $(B)/gates.odb
SETTINGS_stitch = $(SCAN_CHAINS) $(SCAN_BAND) $(SCAN_NO_END) $(MIN_BUFFER) $(SCAN_ENABLE_TREE) $(SCAN_ENABLE_TRUNK)
$(B)/stitch.sum: $(B)/gates.odb
$(B)/stitch.odb: $(B)/stitch.sum
	$(OPENROAD) -python -exit -no_init -log $(LOGS)/stitch.log flow/stitch.py
	$(OPENROAD) -python -exit -no_init -log $(LOGS)/scan_enable.log flow/scan_enable.py

stitch-netlist: $(B)/stitch/$(DESIGN).v
$(B)/stitch/$(DESIGN).v: $(B)/stitch.odb flow/netlist.tcl
	@mkdir -p $(@D)
	STAGE=stitch NETLIST=$@ $(OPENROAD) -exit -no_init -log $(LOGS)/stitch_netlist.log flow/netlist.tcl

# Side stage, not in the chain: the stitched placement legalized as it stands, which CI checks in place of
# detail.odb, since repair and detailed placement add nothing that the CI checks need.
INPUTS_legal = flow/legal.tcl flow/load.tcl $(B)/stitch.odb
$(B)/legal.sum: $(B)/stitch.odb
$(B)/legal.odb: $(B)/legal.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/legal.log flow/legal.tcl

INPUTS_repair = flow/repair.tcl flow/load.tcl constraints/func.sdc $(B)/stitch.odb
SETTINGS_repair = $(SETUP_MARGIN) $(TIE_LOW) $(TIE_HIGH) $(MAX_FANOUT) $(MAX_SLEW)
$(B)/repair.sum: $(B)/stitch.odb
$(B)/repair.odb: $(B)/repair.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/repair.log flow/repair.tcl

INPUTS_detail = flow/detail.tcl flow/load.tcl $(B)/repair.odb
SETTINGS_detail = $(CORNER_CELLS)
$(B)/detail.sum: $(B)/repair.odb
$(B)/detail.odb: $(B)/detail.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/detail.log flow/detail.tcl

# clock trees and their balance, then hold in func at both corners and in shift
INPUTS_cts = flow/cts.tcl flow/balance.tcl flow/balance_gates.tcl flow/cts_repair.tcl flow/shift_hold.tcl flow/load.tcl constraints/func.sdc constraints/shift.sdc $(B)/detail.odb
SETTINGS_cts = $(CLOCK_RC_LAYER) $(MACRO_CLOCK_PIN) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_OPTIONS) \
  $(BALANCE_WINDOW) $(BALANCE_BUFFER) $(BALANCE_STEP) $(BALANCE_ROUNDS) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(HOLD_MARGIN) $(HOLD_CELLS) $(SCAN_IN_HOLD_MARGIN) $(SETUP_MARGIN) $(MAX_SLEW)
$(B)/cts.sum: $(B)/detail.odb
$(B)/cts.odb: $(B)/cts.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/cts.log flow/cts.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/balance.log flow/balance.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/cts_repair.log flow/cts_repair.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/shift_hold.log flow/shift_hold.tcl

# global route, with repair on the routed estimates
INPUTS_grt = flow/grt.tcl flow/load.tcl flow/balance_gates.tcl flow/balance_late.tcl constraints/func.sdc $(B)/cts.odb
SETTINGS_grt = $(SLEW_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(HOLD_MARGIN) $(HOLD_CELLS) $(MAX_SLEW) $(CLOCK_ROOTS) $(FREE_GATE)
$(B)/grt.sum: $(B)/cts.odb
$(B)/grt.odb: $(B)/grt.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/grt.log flow/grt.tcl

INPUTS_route = flow/route.tcl flow/load.tcl $(B)/grt.odb
SETTINGS_route = $(ROUTE_ITERATIONS)
$(B)/route.sum: $(B)/grt.odb
$(B)/route.odb: $(B)/route.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/route.log flow/route.tcl

# post-route repair on extracted parasitics, by threshold swaps that keep every wire, then delay cells ahead
# of the hold endpoints under ECO_HOLD_MARGIN in any mode, routed incrementally
ECO_MODES := func shift capture
INPUTS_eco = flow/eco_clock.tcl flow/clock_paths.tcl flow/eco.tcl flow/eco_apply.tcl flow/extracted.tcl flow/load.tcl \
  flow/extract.tcl flow/eco_hold_timing.tcl flow/hold_cell.tcl flow/eco_hold.tcl $(ECO_MODES:%=constraints/%.sdc) $(B)/route.odb
SETTINGS_eco = $(ECO_CLOCK_SPREAD) $(ECO_CLOCK_ROUNDS) $(ECO_CLOCK_HOLD) $(FREE_GATE) $(ECO_SETUP_MARGIN) $(ECO_ROUNDS) $(ECO_RECOVERY_MARGIN) $(ECO_RECOVERY_BATCH) $(ECO_RECOVERY_MIN_BATCH) $(MAX_SLEW) \
  $(ECO_HOLD_MARGIN) $(ECO_HOLD_TARGET) $(HOLD_CELLS) $(MACRO_HALO) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(ROUTE_ITERATIONS)
# extraction of the swap stage's database, and hold in each mode on it, before or after the delay cells
eco_hold_timing = CORNERS=nominal EXTRACT_DATABASE=$(B)/eco.odb EXTRACT_STEM=$(B)/eco_hold_$(1) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/eco_hold_extract_$(1).log flow/extract.tcl && \
  $(foreach mode,$(ECO_MODES),ECO_HOLD_STATE=$(1) MODE=$(mode) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/eco_hold_$(1)_$(mode).log flow/eco_hold_timing.tcl &&) \
  rm $(B)/eco_hold_$(1)_nominal.spef
$(B)/eco.sum: $(B)/route.odb
$(B)/eco.odb: $(B)/eco.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/eco_clock.log flow/eco_clock.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/eco.log flow/eco.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/eco_apply.log flow/eco_apply.tcl
	$(call eco_hold_timing,before)
	$(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(LOGS)/eco_hold.log flow/eco_hold.tcl
	if [ -s $(B)/eco_hold_cells.txt ]; then $(call eco_hold_timing,after); fi

# fill, final database, DEF and netlists
FINAL := $(B)/final/$(DESIGN)
INPUTS_final = flow/final.tcl flow/load.tcl $(B)/eco.odb
SETTINGS_final = $(FILL_CELLS)
$(B)/final.sum: $(B)/eco.odb
final: $(FINAL).odb
$(FINAL).odb: $(B)/final.sum
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/final.log flow/final.tcl

# GDS from the final DEF and the kit's cell layouts, through the platform's layer map
gds: $(FINAL).gds
$(FINAL).gds: $(FINAL).odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B)/final/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(B)/final \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL).def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(FINAL).tmp.gds -rd tech_file=$(B)/final/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	mv $(FINAL).tmp.gds $@

# parasitics and hand-off views from the final database
spef: $(FINAL)_ss.spef $(FINAL)_ff.spef
$(FINAL)_ss.spef $(FINAL)_ff.spef &: $(FINAL).odb flow/extract.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/extract.log flow/extract.tcl

# Hand-off views. Each corner's timing model comes from a session of its own, since with both corners loaded
# the fast model takes the slow clock-to-output.
VIEWS := $(B)/views
VIEW_CORNERS := ss ff
VIEW_MODES := func shift capture
# Liberty views are named $(DESIGN)_CORNER.lib in func and $(DESIGN)_MODE_CORNER.lib in the test modes.
liberty_stem = $(VIEWS)/$(DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2)
LIBERTY_VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call liberty_stem,$(mode),$(corner))))
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _pg.v _scan_chains.rpt $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc)) \
  $(LIBERTY_VIEWS:%=%.lib) $(LIBERTY_VIEWS:%=%_early.lib)
views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(FINAL).odb flow/views.tcl
	VIEW=physical $(OPENROAD) -exit -no_init -log $(LOGS)/views_physical.log flow/views.tcl

$(REPORTS)/scan_chains.rpt: $(B)/stitch.odb
$(VIEWS)/$(DESIGN)_scan_chains.rpt: $(FINAL).odb $(REPORTS)/scan_chains.rpt flow/views_scan.py
	$(OPENROAD) -python -exit -no_init -log $(LOGS)/views_scan.log flow/views_scan.py

# the late model of each mode and corner, with an early copy for hold beside it
define liberty_view
$(call liberty_stem,$(1),$(2)).lib: $(FINAL).odb $(FINAL)_$(2).spef constraints/$(1).sdc flow/views.tcl
	VIEW=slews MODE=$(1) CORNER=$(2) $$(OPENROAD) -exit -no_init -threads $$(THREADS) -log $$(LOGS)/views_slews_$(1)_$(2).log flow/views.tcl
	VIEW=liberty MODE=$(1) CORNER=$(2) $$(OPENROAD) -exit -no_init -threads $$(THREADS) -log $$(LOGS)/views_liberty_$(1)_$(2).log flow/views.tcl
$(call liberty_stem,$(1),$(2))_early.lib: $(call liberty_stem,$(1),$(2)).lib ;
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

$(VIEWS)/$(DESIGN)_%.sdc: $(FINAL).odb $(FINAL)_ss.spef $(FINAL)_ff.spef constraints/%.sdc flow/views.tcl
	VIEW=sdc MODE=$* $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/views_sdc_$*.log flow/views.tcl

$(VIEWS)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(DESIGN)_%.spef: $(FINAL)_%.spef
	@mkdir -p $(@D)
	cp $< $@

# each Liberty view against flat timing of the routed block in its mode and at its corner
check-views: $(VIEW_FILES)
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --work $(B)/check_views --threads $(THREADS)

# the routed layout picture for the README
routed-picture: $(FINAL).png
$(FINAL).png: $(FINAL).gds $(B)/synth/$(DESIGN).v flow/picture_routed.py scripts/cell_counts.py
	$(PYTHON_EXE) flow/picture_routed.py

# controller pulses on the routed netlist with its delays at SS and FF, of this build or of ROUTED_BUILD
ROUTED_BUILD ?= $(B)
clock-controller-routed:
	bash tests/clock_controller/routed.sh $(ROUTED_BUILD)

# scan_en at the controllers and the SE endpoints of the shift constraints, on the final database with its SPEF at SS and FF
scan-en-check:
	$(PYTHON) scripts/check_scan_en.py --build $(ROUTED_BUILD) --threads $(THREADS)

# the whole sign-off and the project's own scripts, outside CI
signoff: $(FINAL).gds $(FINAL)_ss.spef $(FINAL)_ff.spef $(B)/synth/$(DESIGN).v views routed-picture
	bash flow/signoff.sh

# timing at both corners, func and capture
REPORT_MODES := func capture
INPUTS_report = flow/report.tcl flow/load.tcl $(REPORT_MODES:%=constraints/%.sdc) $(B)/detail.odb
$(B)/report.sum: $(B)/detail.odb
$(REPORTS)/timing_%.rpt: $(B)/report.sum
	MODE=$* REPORT_STAGE=detail $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/report_$*.log flow/report.tcl
report: $(REPORT_MODES:%=$(REPORTS)/timing_%.rpt)
	@cat $^

# constraints against the placed design in every mode, and placement and grid in func
# The placed database is detail.odb, or in CI legal.odb (PLACED_STAGE=legal).
PLACED_STAGE ?= detail
export PLACED_STAGE
CHECK_MODES := func shift capture
INPUTS_checks = flow/checks.tcl flow/load.tcl $(CHECK_MODES:%=constraints/%.sdc) $(B)/$(PLACED_STAGE).odb
$(B)/checks.sum: $(B)/$(PLACED_STAGE).odb
$(LOGS)/checks_%.log: $(B)/checks.sum
	MODE=$* CHECK_STAGE=$(PLACED_STAGE) $(OPENROAD) -exit -no_init -threads 2 -log $@.tmp flow/checks.tcl > /dev/null
	mv $@.tmp $@
checks: $(CHECK_MODES:%=$(LOGS)/checks_%.log)
	@status=0; for mode in $(CHECK_MODES); do \
	  $(PYTHON) flow/check_log.py $(LOGS)/checks_$$mode.log $$mode || status=1; done; exit $$status

early: $(B)/$(PLACED_STAGE).odb
	signoff run signoff/$(DESIGN).toml --early $(B)/$(PLACED_STAGE).odb

floorplan-check: $(B)/$(PLACED_STAGE).odb
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py $(B)

# Shift sets hold to the scan flops' D false, which rests on SE being scan_en and on SI alone setting the state.
scan-data-check: $(B)/$(PLACED_STAGE).odb
	$(OPENROAD) -python -exit -no_init scripts/check_scan_data.py $< $(SS_LIBS) $(FF_LIBS)

picture: $(B)/detail.png
$(B)/detail.png: $(B)/detail.odb flow/picture_shapes.py flow/picture.py
	$(OPENROAD) -python -exit -no_init flow/picture_shapes.py
	$(PYTHON_EXE) flow/picture.py

ci:
	bash flow/ci.sh

clean:
	rm -rf $(B)

FORCE:

# round protocol model, outside CI
include model/Makefile.model
