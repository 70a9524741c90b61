package gpf_pkg;

  // graph data
  localparam int VERTEX_WIDTH = 32;
  localparam int ADDR_WIDTH = 40;
  localparam int LINE_BYTES = 64;
  localparam int LINE_WIDTH = 512;
  localparam int WORDS_PER_LINE = 16;
  localparam int LINE_INDEX_WIDTH = VERTEX_WIDTH - 4;

  // frontier tags
  localparam int TAG_WIDTH = 6;
  localparam int NUM_TAGS = 64;

  // chunk commands
  localparam int CHUNK_EDGES_MAX = 256;
  localparam int CHUNK_COUNT_WIDTH = 9;
  localparam int EDGE_INDEX_WIDTH = 32;
  localparam int CMD_QUEUE_DEPTH = 4;

  // completion deltas
  localparam int DELTA_WIDTH = 16;
  localparam int COUNT_WIDTH = 32;

  // axi4 read ports
  localparam int AXI_LEN_WIDTH = 8;
  localparam int OFFSET_ID_WIDTH = 6;
  localparam int SLICE_ID_WIDTH = 11;

  // output port
  localparam int PAIRS_PER_BEAT = 8;
  localparam int PAIR_WIDTH = 64;

  // scan
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int NUM_SLICES = 4;
  localparam int TOP_SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + 2;

  // lanes; chosen from the first full synthesis so that the block comes nearest its planned size
  localparam int SLICE_LANES = 4;
  localparam int LANE_SETS = 64;
  localparam int LANE_SLOTS = 128;
  localparam int LANE_INPUT_DEPTH = 16;
  localparam int PAIR_FIFO_DEPTH = 12;
  localparam int MISS_QUEUE_DEPTH = 4;

  // property line index to lane: xor fold, then modulo the lane count
  function automatic logic [7:0] line_fold(input logic [LINE_INDEX_WIDTH-1:0] line);
    logic [7:0] folded;
    folded = line[7:0] ^ line[15:8] ^ line[23:16] ^ {4'b0, line[27:24]};
    return folded;
  endfunction

  // miss table set of a property line index
  function automatic logic [5:0] line_set(input logic [LINE_INDEX_WIDTH-1:0] line);
    return line[8:3];
  endfunction

endpackage
