package fmt_pkg;

  // Core cycles past its start in which an edge may land
  localparam int MERGE_WINDOW = 3;

  localparam int SLICES = 16;
  localparam int WINDOW_SLICES = SLICES * (MERGE_WINDOW + 1);
  localparam int MASK_SLICES = WINDOW_SLICES + 1;
  localparam int MAX_COARSE = SLICES * MERGE_WINDOW;

  localparam int CHANNELS = 8;
  localparam int PARTITIONS = 4;
  localparam int VECTOR_BITS = 12 * CHANNELS;

  // Timing-set fields
  localparam int EDGE_DRIVE_ON = 0;
  localparam int EDGE_DRIVE_OFF = 1;
  localparam int EDGE_DATA = 2;
  localparam int EDGE_RETURN = 3;
  localparam int EDGE_STROBE_OPEN = 4;
  localparam int EDGE_STROBE_CLOSE = 5;

  localparam logic [1:0] FORMAT_NRZ = 2'd0;
  localparam logic [1:0] FORMAT_RZ = 2'd1;
  localparam logic [1:0] FORMAT_RO = 2'd2;
  localparam logic [1:0] FORMAT_SBC = 2'd3;

  localparam int DRIVE_HOLD_BIT = 62;

  localparam logic [31:0] IDCODE = 32'h1F0A_8001;

endpackage
