FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_CONFIG_DIR)/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
READ_DESIGN_JSON = $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON)

# DESIGN
export DESIGN_NAME = cimbalom_mud
export DESIGN_NICKNAME = cimbalom_mud
export PLATFORM = asap7
export PLATFORM_DIR ?= $(WORK_HOME)/platform/asap7
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell $(READ_DESIGN_JSON) files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(shell $(READ_DESIGN_JSON) inc))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_CONFIG_DIR)/cimbalom_mud.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export CIMBALOM_SDC = $(SDC_FILE)

SRAMS = fakeram_256x128 fakeram7_256x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# SYNTHESIS
# Synthesis and placement repair see the slow corner only, until the tree.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(FLOW_CONFIG_DIR)/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA CLK GCLK SE
export CLOCK_GATE_MIN_BITS = 8
export CLOCK_GATE_MODULES = ingress_fifo packet_parser
export TEST_ENABLE_PORT = scan_en

# FLOORPLAN
export CORE_TARGET_UTILIZATION = 52
# Outline frozen with the netlist: the die of a 52% start on it
export FLOORPLAN_DIE_UM = 318.816 265.68
export DIE_ASPECT = 1.2
export CORE_MARGIN_UM = 2.16
export MACRO_PIN_LAYER = M4
export MACRO_HALO_UM = 2.16
export MACRO_ROWS_HALO_X = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO_UM)
export PRE_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_CONFIG_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/macros.tcl
export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_CONFIG_DIR)/pdn_straps.tcl
# place_pins wants a vertical layer for the north and south edges, but
# pins.tcl places every pin there on M4 itself, so M5 stays unused.
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
# Units start spread over their regions (flow/regions.tcl), and the placer
# keeps that start instead of a quadratic placement from the core centre.
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place
export PRE_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_CONFIG_DIR)/connect_supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/place_repair.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/pins.tcl
export TNS_END_PERCENT = 100

# CORNERS
# Placement, tree and routing repair see SS and FF. The SRAMs have one view,
# read at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
# The builder makes only the clk_fft tree (flow/cts_pre.tcl). The core clock
# is built to its budget: a buffer at the pin, a feed to a hub, a line of
# repeaters every CLOCK_TRUNK_SPACING um to each root gate at its registers'
# centroid, and CLOCK_LEVELS levels below each gate with leaves of at most
# CLOCK_LEAF_SIZE registers (flow/core_clock.tcl). Delay cells of about
# CLOCK_PAD_STEP ps bring each branch to its latest sibling, and of about
# CLOCK_DELAY_STEP ps each SRAM clock SRAM_CLOCK_LEAD ps ahead of its
# registers, at the tree stage and again after a global route of the tree
# (flow/clock_balance.tcl).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
	-obstruction_aware -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_SPACING = 70
export CLOCK_LEAF_SIZE = 32
export CLOCK_LEVELS = 4
export CLOCK_DELAY_STEP = 15
export CLOCK_PAD_STEP = 15
export CLOCK_BALANCE_ROUNDS = 6
export SRAM_CLOCK_LEAD = 20
export SRAM_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_SL
export SRAM_HOLD_CELL = BUFx2_ASAP7_75t_R
export SRAM_HOLD_MARGIN = 25
export SCAN_IN_BUFFER = BUFx2_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
# The flow's extraction read 6.1 ps more setup slack than sign-off's on the
# routed database (route-6: +0.8 against -5.3 ps), so repair aims above that.
export SETUP_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ECO ON THE ROUTED DATABASE
export ECO_SETUP_MARGIN = 8
export ECO_HOLD_MARGIN = 5
# The routed ECO's hold margin: on the trial ecor10c, sign-off read an FF hold
# endpoint 6.7 ps worse than the routed ECO's own analysis (-1.7 against +5.0)
export ECO_ROUTE_HOLD_MARGIN = 10
# The last routed ECO's hold margin (make eco-last): endpoints under it by
# the extracted wires get hold buffers. On route-15, sign-off read the
# worst FF hold endpoint within 0.1 ps of the second swap ECO's analysis.
export ECO_LAST_HOLD_MARGIN = 5
# The last routed ECO moves a clock leaf to a buffer on its driver's level
# that is this much nearer to the leaf's registers, and a leaf buffer this
# far from its registers' centroid onto it (um)
export ECO_LAST_REHANG_UM = 30
export ECO_LAST_LEAF_UM = 15
# Buffer that the routed ECOs put at an output port that meets logic
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R
# Cells this close to a cell that the routed ECO adds or moves lose their wires too
export ECO_NEIGHBOUR_UM = 1.0
export ECO_SPLIT_LOADS = 24
export ECO_SPLIT_BUFFER = BUFx6f_ASAP7_75t_SL
# The last routed ECO's repeaters on long wires of failing setup paths
# (flow/eco_route.tcl): a wire longer than ECO_REPEAT_UM between a driver
# and its next cell on such a path gets one at the driver.
export ECO_REPEAT_UM = 30
export ECO_REPEAT_BUFFER = BUFx4f_ASAP7_75t_SL
# Clock edge at the registers above which a leaf is split, in ps at SS, 10 ps
# under sign-off's 60 ps at TT: on route-10 the clock edges at TT were within
# 3% of those at SS, since the leaves' wires set them
export ECO_CLOCK_SLEW = 50
# Largest half perimeter of a split clock leaf's register box
export ECO_CLOCK_SPAN_UM = 40

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CORE CLOCK DISTRIBUTION
# CLOCK_DISTRIBUTION=1 builds the core clock as the equal-length
# distribution of flow/distribution instead of the tree above. It has been
# judged after global route only, and no layout is built with it.
export CLOCK_DISTRIBUTION ?= 0
ifeq ($(CLOCK_DISTRIBUTION),1)
include $(FLOW_CONFIG_DIR)/distribution/config.mk
endif
