// AXI4 master with single 16-byte beats. Writes come in order from the write-through buffer on ID 0,
// so their responses return in order. Each fill entry reads on an ID of its own ({bank, fill}), so
// line reads may return in any order. Every AXI output comes from a flop, and the R and B channels
// are registered before they reach the banks and the buffer.
module slc_axi_master
  import slc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // write address and data
  output logic                                 axi_awvalid,
  input  logic                                 axi_awready,
  output logic [3:0]                           axi_awid,
  output logic [31:0]                          axi_awaddr,
  output logic [7:0]                           axi_awlen,
  output logic [2:0]                           axi_awsize,
  output logic [1:0]                           axi_awburst,
  output logic [3:0]                           axi_awcache,
  output logic [2:0]                           axi_awprot,
  output logic                                 axi_wvalid,
  input  logic                                 axi_wready,
  output logic [127:0]                         axi_wdata,
  output logic [15:0]                          axi_wstrb,
  output logic                                 axi_wlast,

  // write response
  input  logic                                 axi_bvalid,
  output logic                                 axi_bready,
  input  logic [3:0]                           axi_bid,
  input  logic [1:0]                           axi_bresp,

  // read address
  output logic                                 axi_arvalid,
  input  logic                                 axi_arready,
  output logic [3:0]                           axi_arid,
  output logic [31:0]                          axi_araddr,
  output logic [7:0]                           axi_arlen,
  output logic [2:0]                           axi_arsize,
  output logic [1:0]                           axi_arburst,
  output logic [3:0]                           axi_arcache,
  output logic [2:0]                           axi_arprot,

  // read data
  input  logic                                 axi_rvalid,
  output logic                                 axi_rready,
  input  logic [3:0]                           axi_rid,
  input  logic [127:0]                         axi_rdata,
  input  logic [1:0]                           axi_rresp,
  input  logic                                 axi_rlast,

  // write-through buffer
  input  logic                                 send_valid,
  input  logic [LINE_BITS-1:0]                 send_line,
  input  logic [127:0]                         send_data,
  input  logic [15:0]                          send_strobe,
  input  logic                                 send_noncacheable,
  output logic                                 send_take,
  output logic                                 ack_valid,
  output logic                                 ack_error,
  input  logic                                 ack_noncacheable,

  // line reads of the banks
  input  logic [NUM_BANKS-1:0]                 read_valid,
  input  logic [NUM_BANKS-1:0][1:0]            read_fill,
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0]  read_line,
  input  logic [NUM_BANKS-1:0]                 read_noncacheable,
  input  logic [NUM_BANKS-1:0]                 read_busy,
  output logic [NUM_BANKS-1:0]                 read_ready,
  output logic [NUM_BANKS-1:0]                 fill_valid,
  output logic [1:0]                           fill_index,
  output logic [127:0]                         fill_data,
  output logic                                 fill_error,

  output logic                                 busy,

  // register chain
  input  reg_chain_t                           chain_in,
  output reg_chain_t                           chain_out
);

  // cache is 4'b0011 for the cacheable region and 4'b0000 outside it, so one flop holds it
  logic aw_normal;
  logic ar_normal;
  logic [27:0] aw_line;
  logic [27:0] ar_line;
  logic [2:0]  ar_fill_id;

  // fixed burst shape: one beat of 16 bytes
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'b100;
  assign axi_awburst = 2'b01;
  assign axi_awprot = 3'b000;
  assign axi_wlast = 1'b1;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'b100;
  assign axi_arburst = 2'b01;
  assign axi_arprot = 3'b000;
  assign axi_awaddr = {aw_line, 4'd0};
  assign axi_araddr = {ar_line, 4'd0};
  assign axi_awcache = {2'b00, aw_normal, aw_normal};
  assign axi_arcache = {2'b00, ar_normal, ar_normal};
  assign axi_arid = {1'b0, ar_fill_id};

  // ---------------------------------------------------------------------------------------------
  // write channels

  assign send_take = send_valid & ~axi_awvalid & ~axi_wvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else if (send_take) begin
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
    end else begin
      if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_take) begin
      aw_line <= send_line;
      aw_normal <= ~send_noncacheable;
      axi_wdata <= send_data;
      axi_wstrb <= send_strobe;
    end
  end

  // write response, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      ack_valid <= 1'b0;
      ack_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      ack_valid <= axi_bvalid & axi_bready;
      ack_error <= axi_bresp != 2'b00;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // read address: one bank's request at a time, alternating, while no write of its line is pending

  logic [NUM_BANKS-1:0] read_offer;
  logic                 read_turn;
  logic                 read_take;
  logic                 read_bank;

  assign read_offer = read_valid & ~read_busy;
  assign read_take = ~axi_arvalid & (|read_offer);
  assign read_bank = (read_offer[1] & (read_turn | ~read_offer[0]));
  assign read_ready = {read_take & read_bank, read_take & ~read_bank};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      read_turn <= 1'b0;
    end else if (read_take) begin
      axi_arvalid <= 1'b1;
      read_turn <= ~read_bank;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      ar_fill_id <= {read_bank, read_fill[read_bank]};
      ar_line <= read_line[read_bank];
      ar_normal <= ~read_noncacheable[read_bank];
    end
  end

  // read data, registered and steered to the fill entry named by its ID
  logic       read_data_valid;
  logic [2:0] read_data_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      read_data_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      read_data_id <= axi_rid[2:0];
      fill_data <= axi_rdata;
      fill_error <= axi_rresp != 2'b00;
    end
  end

  assign fill_valid = {read_data_valid & read_data_id[2], read_data_valid & ~read_data_id[2]};
  assign fill_index = read_data_id[1:0];

  // reads in flight, for the clock gate
  logic [3:0] reads_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_out <= 4'd0;
    end else begin
      reads_out <= reads_out + 4'(axi_arvalid & axi_arready) - 4'(axi_rvalid & axi_rready);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // AXI_WRITE_ERRORS

  logic [15:0] write_errors;
  logic        access;
  logic        write_access;
  logic        owned;

  assign access = chain_in.valid;
  assign write_access = chain_in.valid & chain_in.write;
  assign owned = (chain_in.addr == REG_AXI_WRITE_ERRORS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_errors <= 16'd0;
    end else if (write_access && owned) begin
      write_errors <= 16'd0;
    end else if (ack_valid && ack_error && !ack_noncacheable && write_errors != 16'hFFFF) begin
      write_errors <= write_errors + 16'd1;
    end
  end

  // chain stage
  logic        stage_valid;
  logic        stage_ack;
  logic        stage_write;
  logic [15:0] stage_addr;
  logic [31:0] stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_ack <= 1'b0;
    end else begin
      stage_valid <= chain_in.valid;
      stage_ack <= chain_in.ack | (access & owned);
    end
  end

  always_ff @(posedge clk) begin
    if (chain_in.valid) begin
      stage_write <= chain_in.write;
      stage_addr <= chain_in.addr;
      stage_data <= (owned && !chain_in.write) ? {16'd0, write_errors} : chain_in.data;
    end
  end

  assign chain_out = '{valid: stage_valid, write: stage_write, addr: stage_addr, data: stage_data, ack: stage_ack};

  assign busy = axi_awvalid | axi_wvalid | axi_arvalid | (reads_out != 4'd0) | read_data_valid | ack_valid
              | stage_valid;

  // single beats on one write ID: the B ID and RLAST carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] unused_inputs;
  assign unused_inputs = {axi_bid, axi_rid[3], axi_rlast};
  /* verilator lint_on UNUSEDSIGNAL */

  // a valid channel keeps its payload until it is taken
  logic        aw_waiting;
  logic        ar_waiting;
  logic [27:0] aw_address_seen;
  logic [27:0] ar_address_seen;

  // The watch flops take the reset, since the gated clock can stop while rst_n is low and a
  // channel that was waiting before the reset must not count as waiting after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_waiting <= 1'b0;
      ar_waiting <= 1'b0;
    end else begin
      aw_waiting <= axi_awvalid & ~axi_awready;
      ar_waiting <= axi_arvalid & ~axi_arready;
      a_aw_hold: assert (!aw_waiting || (axi_awvalid && aw_line == aw_address_seen));
      a_ar_hold: assert (!ar_waiting || (axi_arvalid && ar_line == ar_address_seen));
    end
  end

  always_ff @(posedge clk) begin
    aw_address_seen <= aw_line;
    ar_address_seen <= ar_line;
  end

endmodule
