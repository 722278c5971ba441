FLOW_HOME ?= /opt/orfs/flow
LEVEL ?= wmu
BUILD ?= build/flow
THREADS ?= 8
export THREADS

include flow/config.mk flow/settings.mk

# names that the own stages read from the environment; a change to any of them redoes those stages
FLOW_SETTINGS = SDC_FILE SYNTH_DONT_USE THREADS $(shell sed -n 's/^export \([A-Z_0-9]*\) .*/\1/p' flow/settings.mk)

SYNTH_DIR = $(BUILD)/orfs/results/asap7/$(DESIGN_NAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(abspath $(BUILD))/orfs DONT_USE_CELLS="$(SYNTH_DONT_USE)"
OPENROAD = openroad -exit -no_init -threads $(THREADS)

# Detailed routing and the repair rounds take 19 to 28 GB each and a sign-off run up to 23 GB, and a sign-off
# run writes the run table. make signoff builds the 1.2 GHz grade beside A0 and B0 on 48 GB, so these stages and
# the sign-off runs wait on one lock and run one at a time, while the lighter stages run beside them. A lock only
# orders the runs; every stage keeps its own thread count, so the results are those of a run alone.
MEMORY_STAGES = detail_route eco
HEAVY_LOCK = flock build/.heavy.lock
memory_lock = $(if $(filter $(1),$(MEMORY_STAGES)),STAGE_LOCK=build/.heavy.lock)

# stage NAME, INPUT[, THREADS, SETTINGS, SCRIPTS]: rerun flow/NAME.tcl when its inputs' contents change; SCRIPTS are
# those that it sources besides flow/load.tcl
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_SETTINGS="$(FLOW_SETTINGS)" $(call memory_lock,$(1)) flow/stage.sh $(BUILD)/$(1).odb $(2) flow/$(1).tcl flow/load.tcl $(SDC_FILE) $(5) -- \
	  env INPUT_DB=$(2) OUTPUT_DB=$(BUILD)/$(1).odb REPORTS=$(BUILD)/reports $(if $(3),THREADS=$(3)) $(4) \
	  $(OPENROAD) -log $(BUILD)/logs/$(1).log flow/$(1).tcl
endef

# the timing report at placement: rerun when the placed database or the scripts change
define report
	STAGE_SETTINGS="$(FLOW_SETTINGS)" flow/stage.sh $(BUILD)/reports/timing.rpt $(1) flow/report.tcl flow/load.tcl $(SDC_FILE) -- \
	  env INPUT_DB=$(1) REPORTS=$(BUILD)/reports $(OPENROAD) -log $(BUILD)/logs/report.log flow/report.tcl
endef

.PHONY: all synth floorplan global-place place cts global-route route trunk eco final gds views check-routed ci-flow ci-function reset-x early check-floorplan picture clean bench model signoff scan-flush stream-sweep

all: place

synth:
	@mkdir -p $(BUILD)
	STAGE_SETTINGS=ABC_CLOCK_PERIOD_IN_PS flow/stage.sh $(SYNTH_DIR)/1_synth.odb $(VERILOG_FILES) flow/config.mk $(SDC_FILE) -- \
	  $(ORFS) clean_synth synth

floorplan: synth
	$(call stage,floorplan,$(SYNTH_DIR)/1_synth.odb)
	$(call stage,macros,$(BUILD)/floorplan.odb)
	$(call stage,pins,$(BUILD)/macros.odb)
	$(call stage,taps,$(BUILD)/pins.odb)
	$(call stage,grid,$(BUILD)/taps.odb)
	$(call stage,scan_replace,$(BUILD)/grid.odb)

global-place: floorplan
	$(call stage,global_place,$(BUILD)/scan_replace.odb)
	$(call stage,scan_stitch,$(BUILD)/global_place.odb)

place: global-place
	$(call stage,repair,$(BUILD)/scan_stitch.odb)
	$(call stage,detail_place,$(BUILD)/repair.odb)
	$(call report,$(BUILD)/detail_place.odb)

# Routing runs on a thread count of its own, which the stamps hold, so that a routed database can be
# repeated exactly while the stages before it keep theirs.
ROUTE_THREADS ?= $(THREADS)
# Detailed routing has a thread count and an iteration limit of its own, held in its stamp only. With
# the limit, the router stops after that many iterations and writes what it has, markers and all; a
# later run of the stage on the written database goes on from its wires.
DRT_THREADS ?= 12
DRT_END_ITER ?= 40

# Repair margins after the tree and at global route: setup and hold in ps, slew in percent of the limit. They
# cover what the estimates read better than sign-off's extraction (run record "Timing correlation with sign-off").
CTS_MARGINS = CTS_SETUP_MARGIN=5 CTS_HOLD_MARGIN=15
GRT_MARGINS = GRT_SETUP_MARGIN=12 GRT_HOLD_MARGIN=10 GRT_SLEW_MARGIN=15

cts: place
	$(call stage,cts,$(BUILD)/detail_place.odb,,$(CTS_MARGINS),flow/vt_plan.tcl)

global-route: cts
	$(call stage,global_route,$(BUILD)/cts.odb,$(ROUTE_THREADS),$(GRT_MARGINS),flow/vt_plan.tcl)

route: global-route
	$(call stage,detail_route,$(BUILD)/global_route.odb,$(DRT_THREADS),DRT_END_ITER=$(DRT_END_ITER))

# Repair rounds on the extracted routed layout: new and changed cells are placed and only their nets are
# routed again. The round reads sign-off's own extraction, so its hold margin covers only the rerouted nets.
# In A0 it also takes out up to 150 um2 of the hold buffers that their endpoints can spare, which the outline's
# utilization needs (specification, "Floorplan"), and splits the clock nets with a load over 60 ps, so that B0's 70 ps
# holds on the clock with room for its own routing (specification, "Clock tree"). A cell at a router marker
# that a round leaves is moved in the next, as in the grade and B0, and a third repair round gives the second
# round's markers that move (run 44's trial on run 43's layout: an M3 short to a VDD via stack kept through
# every iteration of the last round).
ECO_HOLD_MARGIN ?= 3
ECO_END_ITER ?= 30
ECO_THREADS ?= $(DRT_THREADS)
ECO_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MARKER_MOVES=1 ECO_ROUNDS=3 ECO_AREA=150 ECO_CLOCK_SLEW=60 \
  ECO_SDC_ON_WIRES=1 DRT_END_ITER=$(ECO_END_ITER)

# the tree's non-default rules limited to the clock's routing layers, for every routing session after the first
trunk: route
	$(call stage,trunk,$(BUILD)/detail_route.odb)

eco: trunk
	$(call stage,eco,$(BUILD)/trunk.odb,$(ECO_THREADS),$(ECO_SETTINGS),flow/vt_plan.tcl)

final: eco
	$(call stage,final,$(BUILD)/eco.odb,$(ROUTE_THREADS))

# The register files have no layout, so their cells stay empty in the GDS (GDS_ALLOW_EMPTY). The
# technology file's LEF paths count from the DEF's folder.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)
GDS_CELLS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: final
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	flow/stage.sh $(BUILD)/final.gds $(BUILD)/final.def $(BUILD)/klayout.lyt -- \
	  env GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(BUILD)/final.gds -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

# Hand-off views of a routed level, by default A0's after make gds; make views-b0 gives B0's VIEWS_DB,
# VIEWS_DIR and SDCs. Netlist, DEF and GDS come from the database itself. The technology file's LEF paths
# count from the DEF's folder, so both are written to work/. The SDCs are copied with each SDC that they
# source in its place (B0's read A0's), so that they read alone. write_timing_model counts a port's driving
# cell into every arc, the clock's too, so the models are made from the func constraints without it, at each
# corner in a session of its own. The README is written last, once the views have been read back.
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SDC_FUNC ?= $(SDC_FILE)
VIEWS_SDC_SHIFT ?= $(SHIFT_SDC_FILE)
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)

views:
	@mkdir -p $(VIEWS_DIR)/work
	rm -f $(VIEWS_DIR)/README.md
	env $(VIEWS_ENV) $(OPENROAD) -log $(VIEWS_DIR)/work/layout.log flow/views_layout.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(VIEWS_DIR)/work/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(VIEWS_DIR)/work
	env GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(VIEWS_DIR)/work/$(DESIGN_NAME).def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(VIEWS_DIR)/$(DESIGN_NAME).gds -rd tech_file=$(VIEWS_DIR)/work/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(VIEWS_DIR)/work/gds.log 2>&1
	scripts/sdc_inline.py $(VIEWS_SDC_FUNC) > $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc
	scripts/sdc_inline.py $(VIEWS_SDC_SHIFT) > $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc
	sed '/^ *set_driving_cell /d' $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc > $(VIEWS_DIR)/work/func_models.sdc
	! grep -n set_driving_cell $(VIEWS_DIR)/work/func_models.sdc
	for corner in SS TT FF; do \
	  libs=$$(echo "$(SLOW_LIB_FILES)" | sed "s/_SS_/_$${corner}_/g"); \
	  env $(VIEWS_ENV) VIEWS_SDC=$(VIEWS_DIR)/work/func_models.sdc CORNER=$$corner CORNER_LIB_FILES="$$libs" \
	    $(OPENROAD) -log $(VIEWS_DIR)/work/views_$$corner.log flow/views.tcl || exit 1; \
	done
	klayout -zz -rd gds=$(VIEWS_DIR)/$(DESIGN_NAME).gds -rd log=$(VIEWS_DIR)/work/gds.log -rd top=$(DESIGN_NAME) \
	  -rd die="$(DIE_AREA)" -r scripts/check_gds.py
	env $(VIEWS_ENV) $(OPENROAD) -log $(VIEWS_DIR)/work/check.log scripts/check_views.tcl

# the flow through global placement, held to its constraints, macros, grid and targets
ci-flow: global-place
	for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE); do \
	  env INPUT_DB=$(BUILD)/scan_stitch.odb CHECK_SDC=$$sdc \
	    $(OPENROAD) -log $(BUILD)/logs/ci_checks_$$(basename $$sdc .sdc).log flow/ci_checks.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(BUILD)/scan_stitch.odb

PLACED_DB ?= $(BUILD)/detail_place.odb

early:
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DB) --out $(BUILD)/signoff-early

check-floorplan:
	env PLACED_DB=$(PLACED_DB) LEVEL=$(LEVEL) $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

ROUTED_DB ?= $(BUILD)/final.odb

# own targets on the routed layout: clock tree at each corner, cell mix, outline
check-routed:
	@status=0; \
	for corner in SS TT FF; do \
	  libs=$$(echo "$(SLOW_LIB_FILES)" | sed "s/_SS_/_$${corner}_/g"); \
	  env ROUTED_DB=$(ROUTED_DB) CORNER=$$corner CORNER_LIB_FILES="$$libs" \
	    $(OPENROAD) -log $(BUILD)/logs/check_clock_$$corner.log scripts/check_clock.tcl || status=1; \
	done; \
	env ROUTED_DB=$(ROUTED_DB) $(OPENROAD) -log $(BUILD)/logs/check_cells.log scripts/check_cells.tcl || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(ROUTED_DB) || status=1; \
	exit $$status

# Hold floor for flat timing at the top: every hold slack at SS, TT and FF, in both modes, on sign-off's own
# extraction in SIGNOFF_DIR, at least HOLD_FLOOR ps (specification, "Hold margin for flat timing"). B0 and the
# 1.2 GHz grade set it; A0 has taped out with less.
HOLD_FLOOR ?=
SIGNOFF_DIR ?= $(BUILD)/signoff
SHIFT_SDC ?= $(SHIFT_SDC_FILE)

.PHONY: check-hold
check-hold:
	@status=0; \
	for corner in SS TT FF; do \
	  libs=$$(echo "$(SLOW_LIB_FILES)" | sed "s/_SS_/_$${corner}_/g"); \
	  for mode in func shift; do \
	    sdc=$(SDC_FILE); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	    env ROUTED_DB=$(ROUTED_DB) CORNER=$$corner MODE=$$mode CORNER_LIB_FILES="$$libs" SDC_FILE=$$sdc \
	      SIGNOFF_DIR=$(SIGNOFF_DIR) HOLD_FLOOR=$(HOLD_FLOOR) \
	      $(OPENROAD) -log $(dir $(ROUTED_DB))logs/check_hold_$${mode}_$$corner.log scripts/check_hold.tcl || status=1; \
	  done; \
	done; \
	exit $$status

B0_BUILD ?= build/b0
A0_DB ?= $(BUILD)/final.odb
B0_DB ?= $(B0_BUILD)/final.odb

# own targets of the B0 ECO against A0's routed database: moved share, macros, hold buffers, cell lists
.PHONY: check-eco
check-eco:
	@mkdir -p $(B0_BUILD)/logs
	env A0_DB=$(A0_DB) B0_DB=$(B0_DB) ECO_REPORT=$(B0_BUILD)/reports/eco_cells.rpt \
	  $(OPENROAD) -log $(B0_BUILD)/logs/check_eco.log scripts/check_eco.tcl

PICTURE ?= runs/placement.png
# the routed layout: PICTURE_LAYERS="M6 M7" with PLACED_DB=$(BUILD)/final.odb
PICTURE_LAYERS ?=

picture:
	env PLACED_DB=$(PLACED_DB) PICTURE=$(PICTURE) PICTURE_LAYERS="$(PICTURE_LAYERS)" QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/picture.tcl

bench:
	signoff run signoff/wmu.toml --only design,bench --out build/signoff-bench

# throughput of steady write streams at every watermark and direct share, outside CI
stream-sweep:
	sh scripts/stream_sweep/run.sh

# what every landing must keep: the lock, the bench, its mutants and, from RTL freeze on, coverage
ci-function:
	signoff run signoff/wmu.toml --only lock,design,bench,mutants,coverage --out build/signoff-function -j $(THREADS)

# four-state simulation of the RTL from reset
reset-x:
	scripts/reset_x.sh

NETLIST ?= $(BUILD)/final.v

# scan shift simulation of a gate-level netlist
scan-flush:
	scripts/scan_flush.sh $(NETLIST) $(BUILD)/scan_flush

model:
	formal/run.sh

# Everything from the checkout to GDS, then the sign-off command and the own scripts, for A0, then the same for
# B0 (make signoff-b0), and beside them for the 1.2 GHz grade (make grade-signoff-level), whose output follows
# at the end. A failing item does not stop the rest; the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, each level's under its own name.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=

signoff:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory grade-signoff-level > build/grade-signoff.log 2>&1 & grade=$$!; \
	if $(MAKE) --no-print-directory gds; then \
	  $(MAKE) --no-print-directory signoff-level || status=1; \
	  $(MAKE) --no-print-directory reset-x || status=1; \
	  $(MAKE) --no-print-directory signoff-b0 || status=1; \
	else \
	  echo "signoff: A0 did not build; A0's and B0's sign-off were not run"; \
	  status=1; \
	fi; \
	wait $$grade || status=1; \
	echo "=== make grade-signoff-level (build/grade-signoff.log)"; \
	cat build/grade-signoff.log; \
	exit $$status

# the sign-off command and the own scripts on the level routed in $(BUILD)
.PHONY: signoff-level
signoff-level: gds
	@status=0; \
	$(HEAVY_LOCK) signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(if $(HOLD_FLOOR),$(MAKE) --no-print-directory check-hold || status=1;) \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# stepping B0 from A0's routed database
include eco/b0.mk

# the 1.2 GHz speed grade
include grade/grade.mk
