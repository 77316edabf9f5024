package vrf_pkg;

  // sizing
  localparam int WRITE_QUEUE_DEPTH = 24;
  localparam int COMMAND_QUEUE_DEPTH = 4;

  // geometry
  localparam int LANES = 16;
  localparam int BANKS = 16;
  localparam int BANKS_PER_GROUP = 4;
  localparam int GROUPS = 4;
  localparam int ELEMENT_BITS = 32;
  localparam int ROW_BITS = 64;
  localparam int ROW_ADDRESS_BITS = 8;
  localparam int REGISTER_BITS = 5;
  localparam int SCAN_CHAINS_PER_PARTITION = 3;

  // completion counters
  localparam int COMPLETION_COUNT_BITS = 8;

endpackage
