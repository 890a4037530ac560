// Shared types of the Cimbalom-MUD block.
package cimbalom_pkg;

  localparam int MAX_PORTS = 8;

  // Packet types
  localparam logic [7:0] TYPE_CONFIG = 8'hC1;
  localparam logic [7:0] TYPE_COEF   = 8'hC2;
  localparam logic [7:0] TYPE_BLOCK  = 8'hC3;

  // Sticky error flags
  localparam int FLAG_LENGTH = 0;
  localparam int FLAG_TYPE   = 1;
  localparam int FLAG_FIELD  = 2;

  // Context that travels with a block from the parser to the egress
  typedef struct packed {
    logic [7:0]  occasion;
    logic [4:0]  block_index;
    logic [8:0]  first_rb;
    logic [4:0]  nrb;             // 1 to 16
    logic        lower_guard;
    logic        upper_guard;
    logic [8:0]  alloc_first_rb;
    logic [8:0]  alloc_rb_count;
    logic [11:0] serving_mask;
    logic [1:0]  cdm_groups;
    logic [7:0]  threshold;       // Q4.4
    logic [15:0] leak;            // Q0.16
    logic [31:0] noise_min;
    logic [7:0]  ds_threshold0;   // Q0.8
    logic [7:0]  ds_threshold1;
    logic [7:0]  ds_threshold2;
    logic        half;            // pilot bank half
    logic [2:0]  error_flags;     // valid from the block's last word on
  } block_context_t;

  // Detection and set selection of one block
  typedef struct packed {
    logic [11:0]                detected_mask;
    logic                       overflow;
    logic [3:0]                 count;        // estimated ports, 0 to 8
    logic [MAX_PORTS-1:0][3:0]  ports;        // slot 0 in [3:0]
    logic [MAX_PORTS-1:0][1:0]  sets;
    logic                       invalid_set;
  } detection_t;

  // Lane job tag: where an estimate quarter word goes
  typedef struct packed {
    logic       buffer;
    logic [2:0] slot;
    logic [3:0] rb;
    logic [2:0] word;
    logic [1:0] quarter;   // 0: subcarrier 2w antennas 0-1, 1: 2w antennas 2-3, 2 and 3 likewise for 2w+1
    logic       last;      // last quarter of the block
  } lane_tag_t;

endpackage
