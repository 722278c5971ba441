# B0 stepping: repair rounds on A0's final database with B0's constraints, then B0's own final stage and GDS in
# $(B0_BUILD). A0's RTL, constraints and flow are not touched.

B0_SDC = eco/func_b0.sdc
B0_SHIFT_SDC = eco/shift_b0.sdc

# A0_STAGE= takes A0_DB as it is, without building A0 here.
A0_STAGE ?= final

# fixed, so that B0 repeats exactly
B0_THREADS = 8

# Repair reads sign-off's extraction with the constraints over the wires, as sign-off reads them, so the hold
# margin (ps, over the 10 ps uncertainty) covers the 6 ps that flat timing at the top needs, the rerouted nets
# (0.7 ps in the trial on run 19's layout, 1.3 ps in the grade's run 33) and the 0.2 ps by which one register
# serving both corners moves the port budgets at FF (run 34). A round under 6 ps is followed by another, as B0's
# first two rounds were in run 36 (+4.6 ps), and a cell at a router marker that a round leaves is moved in the next.
B0_HOLD_MARGIN ?= 8

# Later rounds catch what only the routed wires show: slew after the first round, and setup after the second,
# whose slew buffers on a long net read 7.7 ps faster on estimates than routed. B0 neither splits clock nets
# nor removes hold buffers, since its clock tree is frozen. A pin that slew repair leaves over the limit on its
# extracted wire has its driver swapped to SLVT (run 46 left one such pin through all three rounds).
B0_ECO_ENV = ECO_HOLD_MARGIN=$(B0_HOLD_MARGIN) ECO_HOLD_TARGET=6 ECO_SDC_ON_WIRES=1 ECO_MARKER_MOVES=1 ECO_ROUNDS=3 \
  ECO_SLEW_SWAP=1 DRT_END_ITER=$(ECO_END_ITER)

# the flow's settings that B0's stages read, less the two that B0 sets itself
B0_SETTINGS = $(filter-out SDC_FILE THREADS,$(FLOW_SETTINGS))

# b0_stage OUTPUT, INPUT, SCRIPT, REPORTS, SETTINGS
define b0_stage
	@mkdir -p $(B0_BUILD)/logs $(4)
	STAGE_SETTINGS="$(B0_SETTINGS)" $(call memory_lock,$(1)) flow/stage.sh $(B0_BUILD)/$(1).odb $(2) $(3) $(B0_SDC) $(SDC_FILE) -- \
	  env INPUT_DB=$(2) OUTPUT_DB=$(B0_BUILD)/$(1).odb REPORTS=$(4) THREADS=$(B0_THREADS) SDC_FILE=$(B0_SDC) $(5) \
	  openroad -exit -no_init -threads $(B0_THREADS) -log $(B0_BUILD)/logs/$(1).log $(3)
endef

.PHONY: b0 b0-eco b0-final b0-gds views-b0

b0: b0-gds

b0-eco: $(A0_STAGE)
	$(call b0_stage,eco,$(A0_DB),flow/eco.tcl,$(B0_BUILD)/reports,$(B0_ECO_ENV))

b0-final: b0-eco
	$(call b0_stage,final,$(B0_BUILD)/eco.odb,flow/final.tcl,$(B0_BUILD)/reports)

b0-gds: b0-final
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B0_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(B0_BUILD)
	flow/stage.sh $(B0_BUILD)/final.gds $(B0_BUILD)/final.def $(B0_BUILD)/klayout.lyt -- \
	  env GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(B0_BUILD)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(B0_BUILD)/final.gds -rd tech_file=$(B0_BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

# hand-off views
views-b0:
	$(MAKE) --no-print-directory views VIEWS_DB=$(B0_DB) VIEWS_DIR=$(B0_BUILD)/views \
	  VIEWS_SDC_FUNC=$(B0_SDC) VIEWS_SDC_SHIFT=$(B0_SHIFT_SDC)

# A B0 that does not build would leave older files in $(B0_BUILD), so nothing is judged then.
# SIGNOFF_B0_FLAGS=--record writes the rows of wmu_b0 alone. Until they exist, the record check of a B0 run
# fails.
SIGNOFF_B0_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: signoff-b0
signoff-b0:
	@if ! $(MAKE) --no-print-directory b0; then \
	  echo "signoff-b0: B0 did not build; its sign-off run, make check-eco, check-routed, check-hold and scan flush were not run"; \
	  exit 1; \
	fi; \
	status=0; \
	$(HEAVY_LOCK) signoff run signoff/wmu_b0.toml -j $(SIGNOFF_CORES) --out $(B0_BUILD)/signoff $(SIGNOFF_B0_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	$(MAKE) --no-print-directory check-routed ROUTED_DB=$(B0_DB) BUILD=$(B0_BUILD) LEVEL=wmu_b0 SDC_FILE=$(B0_SDC) || status=1; \
	$(MAKE) --no-print-directory check-hold HOLD_FLOOR=6 ROUTED_DB=$(B0_DB) SDC_FILE=$(B0_SDC) \
	  SHIFT_SDC=$(B0_SHIFT_SDC) SIGNOFF_DIR=$(B0_BUILD)/signoff || status=1; \
	scripts/scan_flush.sh $(B0_BUILD)/final.v $(B0_BUILD)/scan_flush || status=1; \
	exit $$status
