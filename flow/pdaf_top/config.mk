# Top level flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = pdaf_top
export DESIGN_NICKNAME = pdaf_top
export PLATFORM        = asap7

export FLOW_BUILD_DIR = $(PROJECT_ROOT)/build/flow/pdaf_top
export WORK_HOME      = $(FLOW_BUILD_DIR)/orfs
export PARTITION_DIR  = $(PROJECT_ROOT)/build/flow/pdaf_part

# Pin the thread count so that runs repeat exactly
export NUM_CORES = 4

# Sources: the spine alone, with the partition a black box from its abstract
DESIGN_FILES = $(PROJECT_ROOT)/flow/scripts/design_files.py
TOP_FILES = $(shell python3 $(DESIGN_FILES) $(PROJECT_ROOT)/designs/pdaf_top.json)
PART_FILES = $(shell python3 $(DESIGN_FILES) $(PROJECT_ROOT)/designs/pdaf_part.json)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out $(PART_FILES),$(TOP_FILES)))
export SYNTH_BLACKBOXES = pdaf_part
export SDC_FILE       = $(PROJECT_ROOT)/flow/constraints/pdaf_top_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/flow/constraints/pdaf_top_shift.sdc

# Partition views
export ADDITIONAL_LEFS = $(PARTITION_DIR)/pdaf_part.lef
export ADDITIONAL_LIBS = $(PARTITION_DIR)/pdaf_part_slow.lib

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
# Map the spine's register arrays word by word, as in the partition, so that
# their flip-flops keep the RTL's [index][bit] names. Without it the
# crossbar's data_in_q[8][128] came out as data_in_q[2][512], and sign-off's
# rtl check found 802 RTL registers without a partner and 2,643 differing
# (run signoff-top-11).
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/scripts/synth_arrays.tcl
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS    = 8

# Floorplan
export PARTITION_CELL    = pdaf_part
export PARTITION_ORIENTS = u_part_nw R0 u_part_ne MY u_part_sw MX u_part_se R180
export PARTITION_HALO    = 1.08
export SPINE_WIDTH       = 60
export CHANNEL_HEIGHT    = 6
export NOTCH_WIDTH       = 30
export NOTCH_DEPTH       = 60
export PIN_LAYERS        = M5 M7

# Power grid, fed from bumps of each rail every 50 um
export POWER_PIN_LAYER = M9
export BUMP_PITCH      = 50
export BUMP_PAD        = 16
# Spacing of the feed points along each M9 strap under a bump pad, in um
export FEED_STEP       = 2.0

# Routing; partitions are crossed on M7 alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY  = 0.55
export SCAN_CHAINS    = 4
export SCAN_PORT_EDGE = north
export SCAN_EXCLUDE   = *sync_q*
