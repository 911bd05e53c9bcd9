# Correlation partition flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = pdaf_part
export DESIGN_NICKNAME = pdaf_part
export PLATFORM        = asap7

export FLOW_BUILD_DIR = $(PROJECT_ROOT)/build/flow/pdaf_part
export WORK_HOME      = $(FLOW_BUILD_DIR)/orfs

# Pin the thread count so that runs repeat exactly
export NUM_CORES = 4

# Sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(PROJECT_ROOT)/flow/scripts/design_files.py $(PROJECT_ROOT)/designs/pdaf_part.json))
export SDC_FILE       = $(PROJECT_ROOT)/flow/constraints/pdaf_part_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/flow/constraints/pdaf_part_shift.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/scripts/synth_arrays.tcl
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS    = 8

# Floorplan. The outline is fixed, and sized so that the core holds 54%
# once the clock tree and hold repair are in (doc/plan.rst, RTL freeze).
export PART_OUTLINE        = 172.632
export CORE_UTILIZATION    = 54
export CORE_MARGIN         = 1.08
export MACRO_HALO          = 2.16
export BANK_CHANNEL        = 14.04
export STRIP_BANK_CELL     = fakeram_256x128
export STRIP_BANK_ORIENTS  = MY R0 MY R0
export HISTORY_BANK_CELL   = fakeram7_128x64
export HISTORY_BANK_ORIENTS = MY R0
export PIN_EDGE            = east
export PIN_HALF            = south
export PIN_LAYERS          = M4 M6

# Power grid
export POWER_PIN_LAYER = M6

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Spread the cells over the larger core. At 0.62 the logic stood in
# clusters beside empty rows, and the router's violations were where the
# clusters were densest (run part-route-2).
export PLACE_DENSITY = 0.56
export PIN_ZONE_DEPTH   = 12
export PIN_ZONE_DENSITY = 60
export SCAN_CHAINS   = 4
export SCAN_PORT_EDGE = east
export SCAN_EXCLUDE  =
