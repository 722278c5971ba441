export SHIFT_SDC_FILE = constraints/shift.sdc

# timing corners
LIB_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,LVT SLVT,$(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)

# floorplan: 1.5:1 die and core, core on whole rows and sites
export DIE_AREA = 0 0 208.98 139.32
export CORE_AREA = 1.62 1.08 207.36 138.24
export MACRO_CHANNEL = 12
export MACRO_HALO = 1.0 1.08
export MACRO_SHIFT_Y = 6.48

# grid: straps and supply pins on M9
export GRID_STRAP_WIDTH = 0.8
export GRID_PAIR_PITCH = 11
export GRID_CHANNEL_GROUPS = 1
export GRID_STACK_CUTS = 2

# placement
export PLACE_DENSITY = 0.62
export TAP_DISTANCE = 25

# scan
export SCAN_CHAINS = 16

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export SUPPLY_LAYERS = M8 M9

# clock tree: clock gates cloned to groups of registers
export CTS_GATE_TILE = 20
export CTS_GATE_SINKS = 24
