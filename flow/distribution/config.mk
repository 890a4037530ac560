# CLOCK TREE
# The core clock is built as an equal-length distribution: a buffer at the
# pin, an unrepeated feed to 2^CLOCK_TAP_DEPTH taps kept CLOCK_TAP_KEEPOUT um
# (one strap pitch) from every macro, a copy of each root gate at every tap
# that holds CLOCK_COPY_MIN_REGISTERS of its registers, placed
# CLOCK_COPY_PULL of the way from the tap towards its loads, and two levels
# below each copy with leaves of at most CLOCK_LEAF_SIZE registers and
# CLOCK_LEAF_SPAN_UM um of half perimeter. Delay cells bring each branch to
# its latest sibling (about CLOCK_PAD_STEP ps each at first, then as
# measured) and each SRAM clock SRAM_CLOCK_LEAD ps ahead of its registers
# (about CLOCK_DELAY_STEP ps each), with at most SRAM_CLOCK_DELAY_MAX of them.
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/distribution/cts_post.tcl
export CLOCK_TAP_DEPTH = 4
export CLOCK_TAP_KEEPOUT = 5.4
export CLOCK_COPY_MIN_REGISTERS = 64
export CLOCK_COPY_PULL = 0.4
export CLOCK_LEAF_SPAN_UM = 40
export CLOCK_LEAVES_PER_LEVEL = 8
export CLOCK_LEVELS_PER_COPY = 4
export CLOCK_LEAVES_PER_GATE = 4
export CLOCK_PAD_STEP = 30
export SRAM_CLOCK_DELAY_MAX = 2

# ROUTING
export PRE_DETAIL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/distribution/route_trunk.tcl
