package slc_pkg;

  // sizing
  // a testbench build may set another depth (2 to 12)
`ifdef SLC_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `SLC_QUEUE_DEPTH;
`else
  localparam int QUEUE_DEPTH = 12;
`endif
  localparam int NUM_CORES = 4;
  localparam int NUM_PORTS = 5;
  localparam int NUM_CLIENTS = 6;
  localparam int NUM_PARTS = 4;
  localparam int NUM_WAYS = 8;
  localparam int NUM_BANKS = 2;
  localparam int SETS_PER_BANK = 64;
  localparam int TAG_BITS = 15;
  localparam int WTB_DEPTH = 8;
  localparam int FILLS_PER_BANK = 4;
  localparam int TABLE_WORDS = 256;
  localparam int TABLE_WORDS_PER_PART = 64;

  // client numbers
  localparam int CLIENT_DMA = 4;
  localparam int CLIENT_PRELOAD = 5;

  // register word addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_REGION_BASE = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_BUDGET_PERIOD = 16'h0003;
  localparam logic [15:0] REG_WAY_MASK = 16'h0004;
  localparam logic [15:0] REG_PRELOAD_MARGIN = 16'h0008;
  localparam logic [15:0] REG_PRELOAD_LEFT = 16'h0009;
  localparam logic [15:0] REG_ECC_CORRECTED = 16'h000A;
  localparam logic [15:0] REG_ECC_UNCORRECTED = 16'h000B;
  localparam logic [15:0] REG_ECC_INJECT = 16'h000C;
  localparam logic [15:0] REG_AXI_WRITE_ERRORS = 16'h000D;
  localparam logic [15:0] REG_BUDGET = 16'h0040;
  localparam logic [15:0] REG_PRELOAD_TABLE = 16'h0100;

  localparam logic [31:0] SLC_ID = 32'h534C_4301;

  // register chain between units
  typedef struct packed {
    logic valid;
    logic write;
    logic [15:0] addr;
    logic [31:0] data;
    logic ack;
  } reg_chain_t;

  // datapath constants of the RTL
  localparam int ENTRY_BITS = 4;
  localparam int LINE_BITS = 28;
  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_REPLAY = 2'd1;
  localparam logic [1:0] RSP_PENDING = 2'd2;
  localparam logic [1:0] RSP_SKIP = 2'd3;
  localparam int RESPONSE_DELAY = 7;
  localparam int BANK_WRITE_QUEUE = 4;
  localparam int BANK_INVALIDATIONS = 4;
  localparam int PRELOAD_FILLS = 2;

endpackage
