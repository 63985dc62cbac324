// Barbacena-SLC top level: five port front ends, the slot arbiter and crossbar, two banks, the preload
// engine, the write-through buffer and AXI master, the partition unit and the register ring bridge.
module slc
  import slc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // core ports
  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic         core0_req_write,
  input  logic [31:0]  core0_req_addr,
  input  logic [31:0]  core0_req_wdata,
  output logic         core0_rsp_valid,
  input  logic         core0_rsp_ready,
  output logic [127:0] core0_rsp_data,
  output logic         core0_rsp_error,

  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic         core1_req_write,
  input  logic [31:0]  core1_req_addr,
  input  logic [31:0]  core1_req_wdata,
  output logic         core1_rsp_valid,
  input  logic         core1_rsp_ready,
  output logic [127:0] core1_rsp_data,
  output logic         core1_rsp_error,

  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic         core2_req_write,
  input  logic [31:0]  core2_req_addr,
  input  logic [31:0]  core2_req_wdata,
  output logic         core2_rsp_valid,
  input  logic         core2_rsp_ready,
  output logic [127:0] core2_rsp_data,
  output logic         core2_rsp_error,

  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic         core3_req_write,
  input  logic [31:0]  core3_req_addr,
  input  logic [31:0]  core3_req_wdata,
  output logic         core3_rsp_valid,
  input  logic         core3_rsp_ready,
  output logic [127:0] core3_rsp_data,
  output logic         core3_rsp_error,

  // DMA port
  input  logic         dma_req_valid,
  output logic         dma_req_ready,
  input  logic         dma_req_write,
  input  logic [31:0]  dma_req_addr,
  input  logic [127:0] dma_req_wdata,
  output logic         dma_rsp_valid,
  input  logic         dma_rsp_ready,
  output logic [127:0] dma_rsp_data,
  output logic         dma_rsp_error,

  // partition timer
  input  logic         tmr_tick,
  input  logic [23:0]  tmr_cycles_left,
  input  logic [1:0]   tmr_next_part,

  // register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,

  // AXI4 master
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  // Scan chains are stitched after placement, so the RTL only drives the outputs low.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] unused_scan;
  assign unused_scan = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------------------------
  // reset

  logic core_rst_n;

  slc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // ---------------------------------------------------------------------------------------------
  // nets between the units

  // partition unit
  logic                              tick;
  logic                              part_known;
  logic [1:0]                        running_part;
  logic [1:0]                        next_part;
  logic [23:0]                       cycles_left;
  logic                              period_boundary;
  logic [NUM_PARTS-1:0][NUM_WAYS-1:0] way_mask;
  logic [5:0]                        region_base;
  logic                              region_base_write;

  // region control
  logic                              port_open;
  logic                              preload_pause;
  logic [5:0]                        active_base;
  logic                              sweep_busy;
  logic                              chain_hold;
  logic                              sweep_valid;
  logic [7:0]                        sweep_index;
  logic [NUM_PORTS-1:0]              port_drained;
  logic [NUM_BANKS-1:0]              bank_idle;
  logic                              preload_idle;
  logic                              preload_busy;
  logic                              preload_urgent;

  // port offers
  logic [NUM_PORTS-1:0]                 issue_valid;
  logic [NUM_PORTS-1:0]                 issue_bank;
  logic [NUM_PORTS-1:0]                 issue_write;
  logic [NUM_PORTS-1:0]                 issue_noncacheable;
  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0] issue_entry;
  logic [NUM_PORTS-1:0][LINE_BITS-1:0]  issue_line;
  logic [NUM_PORTS-1:0][1:0]            issue_word;
  logic [NUM_PORTS-1:0][127:0]          issue_wdata;

  // preload requests
  logic                              preload_request_valid;
  logic                              preload_request_bank;
  logic [LINE_BITS-1:0]              preload_request_line;
  logic [1:0]                        preload_request_part;
  logic                              mark_clear;

  // arbiter
  logic [NUM_CLIENTS-1:0]            client_grant;
  logic                              lookup_grant;
  logic                              lookup_bank;
  logic [1:0]                        lookup_part;
  logic                              lookup_part_known;
  logic [NUM_BANKS-1:0]              book_tag_valid;
  logic [NUM_BANKS-1:0][2:0]         book_tag_client;
  logic [NUM_BANKS-1:0]              tag_grant;
  logic [NUM_BANKS-1:0]              book_response_valid;
  logic [NUM_BANKS-1:0][2:0]         book_response_client;
  logic [NUM_BANKS-1:0]              response_grant;
  logic [NUM_BANKS-1:0]              client_ok;
  logic [NUM_BANKS-1:0]              write_ok;
  logic [NUM_BANKS-1:0]              decision_valid;
  logic [NUM_BANKS-1:0][2:0]         decision_client;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] decision_entry;
  logic [NUM_BANKS-1:0]              decision_replay;
  logic [NUM_BANKS-1:0]              decision_ordered;
  logic [NUM_BANKS-1:0]              decision_self;
  logic [NUM_BANKS-1:0]              late_replay;
  logic [NUM_BANKS-1:0][2:0]         late_replay_client;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] late_replay_entry;
  logic [NUM_PORTS-1:0]              order_hold;
  logic [NUM_BANKS-1:0]              reserve_valid;
  logic [NUM_BANKS-1:0]              reserve_active;
  logic [NUM_BANKS-1:0]              reserve_ready;
  logic [2:0]                        reserve_client;
  logic [ENTRY_BITS-1:0]             reserve_entry;

  // lookup bus
  logic [NUM_BANKS-1:0]              lookup_valid;
  logic [2:0]                        lookup_client;
  logic [ENTRY_BITS-1:0]             lookup_entry;
  logic                              lookup_write;
  logic                              lookup_noncacheable;
  logic [LINE_BITS-1:0]              lookup_line;
  logic [1:0]                        lookup_word;
  logic [127:0]                      lookup_wdata;
  logic                              lookup_part_known_bus;
  logic [NUM_WAYS-1:0]               lookup_mask;

  // bank responses
  logic [NUM_BANKS-1:0]              bank_response_valid;
  logic [NUM_BANKS-1:0][2:0]         bank_response_client;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] bank_response_entry;
  logic [NUM_BANKS-1:0][1:0]         bank_response_kind;
  logic [NUM_BANKS-1:0]              bank_response_error;
  logic [NUM_BANKS-1:0][127:0]       bank_response_data;

  // client responses
  logic [NUM_CLIENTS-1:0]            response_valid;
  logic [ENTRY_BITS-1:0]             response_entry;
  logic [1:0]                        response_kind;
  logic                              response_error;
  logic [127:0]                      response_data;

  // write-through buffer
  logic [NUM_BANKS-1:0]                 wtb_push_valid;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0]  wtb_push_line;
  logic [NUM_BANKS-1:0][127:0]          wtb_push_data;
  logic [NUM_BANKS-1:0][15:0]           wtb_push_strobe;
  logic [NUM_BANKS-1:0]                 wtb_push_noncacheable;
  logic [NUM_BANKS-1:0][2:0]            wtb_push_client;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] wtb_push_entry;
  logic [NUM_BANKS-1:0]                 wtb_push_held;
  logic [NUM_BANKS-1:0][1:0]            wtb_push_held_fill;
  logic                              wtb_book_valid;
  logic [2:0]                        wtb_book_client;
  logic                              wtb_book_bank;
  logic                              wtb_response_grant;
  logic                              wtb_response_valid;
  logic [2:0]                        wtb_response_client;
  logic [ENTRY_BITS-1:0]             wtb_response_entry;
  logic                              wtb_response_error;
  logic                              wtb_release;
  logic                              wtb_busy;
  logic                              send_valid;
  logic [LINE_BITS-1:0]              send_line;
  logic [127:0]                      send_data;
  logic [15:0]                       send_strobe;
  logic                              send_noncacheable;
  logic                              send_take;
  logic                              ack_valid;
  logic                              ack_error;
  logic                              ack_noncacheable;

  // line reads and fills
  logic [NUM_BANKS-1:0]              read_valid;
  logic [NUM_BANKS-1:0][1:0]         read_fill;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0] read_line;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0] read_line_next;
  logic [NUM_BANKS-1:0]              read_noncacheable;
  logic [NUM_BANKS-1:0]              read_busy;
  logic [NUM_BANKS-1:0]              fill_landed;
  logic [NUM_BANKS-1:0][1:0]         fill_landed_fill;
  logic [NUM_BANKS-1:0]              read_ready;
  logic [NUM_BANKS-1:0]              fill_valid;
  logic [1:0]                        fill_index;
  logic [127:0]                      fill_data;
  logic                              fill_error;
  logic                              axi_busy;

  // preload and ECC between the banks
  logic [NUM_BANKS-1:0][1:0]         preload_finished;
  logic [NUM_BANKS-1:0]              preload_fills_busy;
  logic [1:0]                        bank1_ecc_events;
  logic [1:0]                        bank0_inject_offer;
  logic                              bank1_inject_taken;

  // bank 0 counts its own ECC events and bank 1 offers no injection
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                        bank0_ecc_events;
  logic [1:0]                        bank1_inject_offer;
  logic                              bank0_inject_taken;
  /* verilator lint_on UNUSEDSIGNAL */

  // register chain, in ring order
  reg_chain_t chain_ring;
  reg_chain_t chain_part;
  reg_chain_t chain_arb;
  reg_chain_t chain_preload;
  reg_chain_t chain_bank0;
  reg_chain_t chain_bank1;
  reg_chain_t chain_axi;

  // ---------------------------------------------------------------------------------------------
  // port front ends

  logic [NUM_CORES-1:0]        core_req_valid;
  logic [NUM_CORES-1:0]        core_req_ready;
  logic [NUM_CORES-1:0]        core_req_write;
  logic [NUM_CORES-1:0][31:0]  core_req_addr;
  logic [NUM_CORES-1:0][31:0]  core_req_wdata;
  logic [NUM_CORES-1:0]        core_rsp_valid;
  logic [NUM_CORES-1:0]        core_rsp_ready;
  logic [NUM_CORES-1:0][127:0] core_rsp_data;
  logic [NUM_CORES-1:0]        core_rsp_error;

  assign core_req_valid = {core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid};
  assign core_req_write = {core3_req_write, core2_req_write, core1_req_write, core0_req_write};
  assign core_req_addr = {core3_req_addr, core2_req_addr, core1_req_addr, core0_req_addr};
  assign core_req_wdata = {core3_req_wdata, core2_req_wdata, core1_req_wdata, core0_req_wdata};
  assign core_rsp_ready = {core3_rsp_ready, core2_rsp_ready, core1_rsp_ready, core0_rsp_ready};
  assign {core3_req_ready, core2_req_ready, core1_req_ready, core0_req_ready} = core_req_ready;
  assign {core3_rsp_valid, core2_rsp_valid, core1_rsp_valid, core0_rsp_valid} = core_rsp_valid;
  assign {core3_rsp_data, core2_rsp_data, core1_rsp_data, core0_rsp_data} = core_rsp_data;
  assign {core3_rsp_error, core2_rsp_error, core1_rsp_error, core0_rsp_error} = core_rsp_error;

  slc_port #(.WDATA_BITS(32)) u_core0_fe (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .req_valid          (core_req_valid[0]),
    .req_ready          (core_req_ready[0]),
    .req_write          (core_req_write[0]),
    .req_addr           (core_req_addr[0]),
    .req_wdata          (core_req_wdata[0]),
    .rsp_valid          (core_rsp_valid[0]),
    .rsp_ready          (core_rsp_ready[0]),
    .rsp_data           (core_rsp_data[0]),
    .rsp_error          (core_rsp_error[0]),
    .port_open          (port_open),
    .region_base        (active_base),
    .drained            (port_drained[0]),
    .issue_valid        (issue_valid[0]),
    .issue_bank         (issue_bank[0]),
    .issue_write        (issue_write[0]),
    .issue_noncacheable (issue_noncacheable[0]),
    .issue_entry        (issue_entry[0]),
    .issue_line         (issue_line[0]),
    .issue_word         (issue_word[0]),
    .issue_wdata        (issue_wdata[0]),
    .grant              (client_grant[0]),
    .response_valid     (response_valid[0]),
    .response_entry     (response_entry),
    .response_kind      (response_kind),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  slc_port #(.WDATA_BITS(32)) u_core1_fe (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .req_valid          (core_req_valid[1]),
    .req_ready          (core_req_ready[1]),
    .req_write          (core_req_write[1]),
    .req_addr           (core_req_addr[1]),
    .req_wdata          (core_req_wdata[1]),
    .rsp_valid          (core_rsp_valid[1]),
    .rsp_ready          (core_rsp_ready[1]),
    .rsp_data           (core_rsp_data[1]),
    .rsp_error          (core_rsp_error[1]),
    .port_open          (port_open),
    .region_base        (active_base),
    .drained            (port_drained[1]),
    .issue_valid        (issue_valid[1]),
    .issue_bank         (issue_bank[1]),
    .issue_write        (issue_write[1]),
    .issue_noncacheable (issue_noncacheable[1]),
    .issue_entry        (issue_entry[1]),
    .issue_line         (issue_line[1]),
    .issue_word         (issue_word[1]),
    .issue_wdata        (issue_wdata[1]),
    .grant              (client_grant[1]),
    .response_valid     (response_valid[1]),
    .response_entry     (response_entry),
    .response_kind      (response_kind),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  slc_port #(.WDATA_BITS(32)) u_core2_fe (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .req_valid          (core_req_valid[2]),
    .req_ready          (core_req_ready[2]),
    .req_write          (core_req_write[2]),
    .req_addr           (core_req_addr[2]),
    .req_wdata          (core_req_wdata[2]),
    .rsp_valid          (core_rsp_valid[2]),
    .rsp_ready          (core_rsp_ready[2]),
    .rsp_data           (core_rsp_data[2]),
    .rsp_error          (core_rsp_error[2]),
    .port_open          (port_open),
    .region_base        (active_base),
    .drained            (port_drained[2]),
    .issue_valid        (issue_valid[2]),
    .issue_bank         (issue_bank[2]),
    .issue_write        (issue_write[2]),
    .issue_noncacheable (issue_noncacheable[2]),
    .issue_entry        (issue_entry[2]),
    .issue_line         (issue_line[2]),
    .issue_word         (issue_word[2]),
    .issue_wdata        (issue_wdata[2]),
    .grant              (client_grant[2]),
    .response_valid     (response_valid[2]),
    .response_entry     (response_entry),
    .response_kind      (response_kind),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  slc_port #(.WDATA_BITS(32)) u_core3_fe (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .req_valid          (core_req_valid[3]),
    .req_ready          (core_req_ready[3]),
    .req_write          (core_req_write[3]),
    .req_addr           (core_req_addr[3]),
    .req_wdata          (core_req_wdata[3]),
    .rsp_valid          (core_rsp_valid[3]),
    .rsp_ready          (core_rsp_ready[3]),
    .rsp_data           (core_rsp_data[3]),
    .rsp_error          (core_rsp_error[3]),
    .port_open          (port_open),
    .region_base        (active_base),
    .drained            (port_drained[3]),
    .issue_valid        (issue_valid[3]),
    .issue_bank         (issue_bank[3]),
    .issue_write        (issue_write[3]),
    .issue_noncacheable (issue_noncacheable[3]),
    .issue_entry        (issue_entry[3]),
    .issue_line         (issue_line[3]),
    .issue_word         (issue_word[3]),
    .issue_wdata        (issue_wdata[3]),
    .grant              (client_grant[3]),
    .response_valid     (response_valid[3]),
    .response_entry     (response_entry),
    .response_kind      (response_kind),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  slc_port #(.WDATA_BITS(128)) u_dma_fe (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .req_valid          (dma_req_valid),
    .req_ready          (dma_req_ready),
    .req_write          (dma_req_write),
    .req_addr           (dma_req_addr),
    .req_wdata          (dma_req_wdata),
    .rsp_valid          (dma_rsp_valid),
    .rsp_ready          (dma_rsp_ready),
    .rsp_data           (dma_rsp_data),
    .rsp_error          (dma_rsp_error),
    .port_open          (port_open),
    .region_base        (active_base),
    .drained            (port_drained[CLIENT_DMA]),
    .issue_valid        (issue_valid[CLIENT_DMA]),
    .issue_bank         (issue_bank[CLIENT_DMA]),
    .issue_write        (issue_write[CLIENT_DMA]),
    .issue_noncacheable (issue_noncacheable[CLIENT_DMA]),
    .issue_entry        (issue_entry[CLIENT_DMA]),
    .issue_line         (issue_line[CLIENT_DMA]),
    .issue_word         (issue_word[CLIENT_DMA]),
    .issue_wdata        (issue_wdata[CLIENT_DMA]),
    .grant              (client_grant[CLIENT_DMA]),
    .response_valid     (response_valid[CLIENT_DMA]),
    .response_entry     (response_entry),
    .response_kind      (response_kind),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  // ---------------------------------------------------------------------------------------------
  // arbiter and crossbar

  // offers of the six clients, and the banks that they name, for the banks' clock gates
  logic [NUM_CLIENTS-1:0] request_valid;
  logic [NUM_CLIENTS-1:0] request_bank;
  logic [NUM_BANKS-1:0]   bank_offered;

  assign request_valid = {preload_request_valid, issue_valid};
  assign request_bank = {preload_request_bank, issue_bank};
  assign bank_offered = {|(request_valid & request_bank), |(request_valid & ~request_bank)};

  slc_arbiter u_arb (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .request_valid        (request_valid),
    .request_bank         (request_bank),
    .request_write        ({1'b0, issue_write}),
    .request_entry        (issue_entry),
    .preload_part         (preload_request_part),
    .client_grant         (client_grant),
    .lookup_grant         (lookup_grant),
    .lookup_bank          (lookup_bank),
    .lookup_part          (lookup_part),
    .lookup_part_known    (lookup_part_known),
    .book_tag_valid       (book_tag_valid),
    .book_tag_client      (book_tag_client),
    .tag_grant            (tag_grant),
    .book_response_valid  (book_response_valid),
    .book_response_client (book_response_client),
    .response_grant       (response_grant),
    .wtb_book_valid       (wtb_book_valid),
    .wtb_book_client      (wtb_book_client),
    .wtb_book_bank        (wtb_book_bank),
    .wtb_response_grant   (wtb_response_grant),
    .client_ok            (client_ok),
    .write_ok             (write_ok),
    .wtb_release          (wtb_release),
    .decision_valid       (decision_valid),
    .decision_client      (decision_client),
    .decision_entry       (decision_entry),
    .decision_replay      (decision_replay),
    .decision_ordered     (decision_ordered),
    .decision_self        (decision_self),
    .late_replay          (late_replay),
    .late_replay_client   (late_replay_client),
    .late_replay_entry    (late_replay_entry),
    .order_hold           (order_hold),
    .reserve_valid        (reserve_valid),
    .reserve_active       (reserve_active),
    .reserve_client       (reserve_client),
    .reserve_entry        (reserve_entry),
    .tick                 (tick),
    .part_known           (part_known),
    .running_part         (running_part),
    .period_boundary      (period_boundary),
    .region_base_write    (region_base_write),
    .region_base          (region_base),
    .port_drained         (port_drained),
    .bank_idle            (bank_idle),
    .reserve_ready        (reserve_ready),
    .preload_idle         (preload_idle),
    .port_open            (port_open),
    .preload_pause        (preload_pause),
    .active_base          (active_base),
    .sweep_busy           (sweep_busy),
    .chain_hold           (chain_hold),
    .sweep_valid          (sweep_valid),
    .sweep_index          (sweep_index),
    .chain_in             (chain_part),
    .chain_out            (chain_arb)
  );

  slc_xbar u_xbar (
    .port_write            (issue_write),
    .port_noncacheable     (issue_noncacheable),
    .port_entry            (issue_entry),
    .port_line             (issue_line),
    .port_word             (issue_word),
    .port_wdata            (issue_wdata),
    .preload_line          (preload_request_line),
    .client_grant          (client_grant),
    .lookup_grant          (lookup_grant),
    .lookup_bank           (lookup_bank),
    .lookup_part           (lookup_part),
    .lookup_part_known     (lookup_part_known),
    .way_mask              (way_mask),
    .lookup_valid          (lookup_valid),
    .lookup_client         (lookup_client),
    .lookup_entry          (lookup_entry),
    .lookup_write          (lookup_write),
    .lookup_noncacheable   (lookup_noncacheable),
    .lookup_line           (lookup_line),
    .lookup_word           (lookup_word),
    .lookup_wdata          (lookup_wdata),
    .lookup_part_known_out (lookup_part_known_bus),
    .lookup_mask           (lookup_mask),
    .bank_valid            (bank_response_valid),
    .bank_client           (bank_response_client),
    .bank_entry            (bank_response_entry),
    .bank_kind             (bank_response_kind),
    .bank_error            (bank_response_error),
    .bank_data             (bank_response_data),
    .wtb_valid             (wtb_response_valid),
    .wtb_client            (wtb_response_client),
    .wtb_entry             (wtb_response_entry),
    .wtb_error             (wtb_response_error),
    .response_valid        (response_valid),
    .response_entry        (response_entry),
    .response_kind         (response_kind),
    .response_error        (response_error),
    .response_data         (response_data)
  );

  // ---------------------------------------------------------------------------------------------
  // banks

  slc_bank #(.BANK(0)) u_bank0 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_mode            (scan_mode),
    .lookup_valid         (lookup_valid[0]),
    .lookup_client        (lookup_client),
    .lookup_entry         (lookup_entry),
    .lookup_write         (lookup_write),
    .lookup_noncacheable  (lookup_noncacheable),
    .lookup_line          (lookup_line),
    .lookup_word          (lookup_word),
    .lookup_wdata         (lookup_wdata),
    .lookup_part_known    (lookup_part_known_bus),
    .lookup_mask          (lookup_mask),
    .offered              (bank_offered[0]),
    .book_tag_valid       (book_tag_valid[0]),
    .book_tag_client      (book_tag_client[0]),
    .tag_grant            (tag_grant[0]),
    .book_response_valid  (book_response_valid[0]),
    .book_response_client (book_response_client[0]),
    .response_grant       (response_grant[0]),
    .client_ok            (client_ok[0]),
    .write_ok             (write_ok[0]),
    .idle                 (bank_idle[0]),
    .reserve_ready        (reserve_ready[0]),
    .decision_valid       (decision_valid[0]),
    .decision_client      (decision_client[0]),
    .decision_entry       (decision_entry[0]),
    .decision_replay      (decision_replay[0]),
    .decision_ordered     (decision_ordered[0]),
    .decision_self        (decision_self[0]),
    .late_replay          (late_replay[0]),
    .late_replay_client   (late_replay_client[0]),
    .late_replay_entry    (late_replay_entry[0]),
    .peer_late_replay     (late_replay[1]),
    .peer_late_replay_client (late_replay_client[1]),
    .order_hold           (order_hold),
    .reserve_valid        (reserve_valid[0]),
    .reserve_active       (reserve_active[0]),
    .reserve_client       (reserve_client),
    .reserve_entry        (reserve_entry),
    .sweep_valid          (sweep_valid),
    .sweep_index          (sweep_index),
    .response_valid       (bank_response_valid[0]),
    .response_client      (bank_response_client[0]),
    .response_entry       (bank_response_entry[0]),
    .response_kind        (bank_response_kind[0]),
    .response_error       (bank_response_error[0]),
    .response_data        (bank_response_data[0]),
    .wtb_valid            (wtb_push_valid[0]),
    .wtb_line             (wtb_push_line[0]),
    .wtb_data             (wtb_push_data[0]),
    .wtb_strobe           (wtb_push_strobe[0]),
    .wtb_noncacheable     (wtb_push_noncacheable[0]),
    .wtb_client           (wtb_push_client[0]),
    .wtb_entry            (wtb_push_entry[0]),
    .wtb_held             (wtb_push_held[0]),
    .wtb_held_fill        (wtb_push_held_fill[0]),
    .read_valid           (read_valid[0]),
    .read_fill            (read_fill[0]),
    .read_line            (read_line[0]),
    .read_line_next       (read_line_next[0]),
    .read_noncacheable    (read_noncacheable[0]),
    .read_ready           (read_ready[0]),
    .fill_landed          (fill_landed[0]),
    .fill_landed_fill     (fill_landed_fill[0]),
    .fill_valid           (fill_valid[0]),
    .fill_index           (fill_index),
    .fill_data            (fill_data),
    .fill_error           (fill_error),
    .mark_clear           (mark_clear),
    .preload_first        (preload_urgent),
    .preload_finished     (preload_finished[0]),
    .preload_fills_busy   (preload_fills_busy[0]),
    .ecc_events_in        (bank1_ecc_events),
    .ecc_events_out       (bank0_ecc_events),
    .inject_in            (2'd0),
    .inject_out           (bank0_inject_offer),
    .inject_taken         (bank0_inject_taken),
    .inject_taken_in      (bank1_inject_taken),
    .chain_in             (chain_preload),
    .chain_out            (chain_bank0)
  );

  slc_bank #(.BANK(1)) u_bank1 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_mode            (scan_mode),
    .lookup_valid         (lookup_valid[1]),
    .lookup_client        (lookup_client),
    .lookup_entry         (lookup_entry),
    .lookup_write         (lookup_write),
    .lookup_noncacheable  (lookup_noncacheable),
    .lookup_line          (lookup_line),
    .lookup_word          (lookup_word),
    .lookup_wdata         (lookup_wdata),
    .lookup_part_known    (lookup_part_known_bus),
    .lookup_mask          (lookup_mask),
    .offered              (bank_offered[1]),
    .book_tag_valid       (book_tag_valid[1]),
    .book_tag_client      (book_tag_client[1]),
    .tag_grant            (tag_grant[1]),
    .book_response_valid  (book_response_valid[1]),
    .book_response_client (book_response_client[1]),
    .response_grant       (response_grant[1]),
    .client_ok            (client_ok[1]),
    .write_ok             (write_ok[1]),
    .idle                 (bank_idle[1]),
    .reserve_ready        (reserve_ready[1]),
    .decision_valid       (decision_valid[1]),
    .decision_client      (decision_client[1]),
    .decision_entry       (decision_entry[1]),
    .decision_replay      (decision_replay[1]),
    .decision_ordered     (decision_ordered[1]),
    .decision_self        (decision_self[1]),
    .late_replay          (late_replay[1]),
    .late_replay_client   (late_replay_client[1]),
    .late_replay_entry    (late_replay_entry[1]),
    .peer_late_replay     (late_replay[0]),
    .peer_late_replay_client (late_replay_client[0]),
    .order_hold           (order_hold),
    .reserve_valid        (reserve_valid[1]),
    .reserve_active       (reserve_active[1]),
    .reserve_client       (reserve_client),
    .reserve_entry        (reserve_entry),
    .sweep_valid          (sweep_valid),
    .sweep_index          (sweep_index),
    .response_valid       (bank_response_valid[1]),
    .response_client      (bank_response_client[1]),
    .response_entry       (bank_response_entry[1]),
    .response_kind        (bank_response_kind[1]),
    .response_error       (bank_response_error[1]),
    .response_data        (bank_response_data[1]),
    .wtb_valid            (wtb_push_valid[1]),
    .wtb_line             (wtb_push_line[1]),
    .wtb_data             (wtb_push_data[1]),
    .wtb_strobe           (wtb_push_strobe[1]),
    .wtb_noncacheable     (wtb_push_noncacheable[1]),
    .wtb_client           (wtb_push_client[1]),
    .wtb_entry            (wtb_push_entry[1]),
    .wtb_held             (wtb_push_held[1]),
    .wtb_held_fill        (wtb_push_held_fill[1]),
    .read_valid           (read_valid[1]),
    .read_fill            (read_fill[1]),
    .read_line            (read_line[1]),
    .read_line_next       (read_line_next[1]),
    .read_noncacheable    (read_noncacheable[1]),
    .read_ready           (read_ready[1]),
    .fill_landed          (fill_landed[1]),
    .fill_landed_fill     (fill_landed_fill[1]),
    .fill_valid           (fill_valid[1]),
    .fill_index           (fill_index),
    .fill_data            (fill_data),
    .fill_error           (fill_error),
    .mark_clear           (mark_clear),
    .preload_first        (preload_urgent),
    .preload_finished     (preload_finished[1]),
    .preload_fills_busy   (preload_fills_busy[1]),
    .ecc_events_in        (2'd0),
    .ecc_events_out       (bank1_ecc_events),
    .inject_in            (bank0_inject_offer),
    .inject_out           (bank1_inject_offer),
    .inject_taken         (bank1_inject_taken),
    .inject_taken_in      (1'b0),
    .chain_in             (chain_bank0),
    .chain_out            (chain_bank1)
  );

  // ---------------------------------------------------------------------------------------------
  // preload engine

  slc_preload u_preload (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .tick           (tick),
    .next_part      (next_part),
    .cycles_left    (cycles_left),
    .pause          (preload_pause),
    .region_base    (active_base),
    .request_valid  (preload_request_valid),
    .request_bank   (preload_request_bank),
    .request_line   (preload_request_line),
    .request_part   (preload_request_part),
    .grant          (client_grant[CLIENT_PRELOAD]),
    .response_valid (response_valid[CLIENT_PRELOAD]),
    .response_kind  (response_kind),
    .finished       (preload_finished),
    .fills_busy     (preload_fills_busy),
    .mark_clear     (mark_clear),
    .fill_urgent    (preload_urgent),
    .busy           (preload_busy),
    .idle           (preload_idle),
    .chain_in       (chain_arb),
    .chain_out      (chain_preload)
  );

  // ---------------------------------------------------------------------------------------------
  // AXI master and write-through buffer, behind one clock gate

  logic axi_clk;
  logic axi_gate_enable;

  // A booked write response keeps wtb_busy high until its grant, so the grant itself stays out of
  // the enable.
  assign axi_gate_enable = axi_busy | wtb_busy | (|wtb_push_valid) | (|read_valid) | chain_bank1.valid;

  slc_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (axi_clk)
  );

  slc_write_buffer u_wtb (
    .clk               (axi_clk),
    .rst_n             (core_rst_n),
    .push_valid        (wtb_push_valid),
    .push_line         (wtb_push_line),
    .push_data         (wtb_push_data),
    .push_strobe       (wtb_push_strobe),
    .push_noncacheable (wtb_push_noncacheable),
    .push_client       (wtb_push_client),
    .push_entry        (wtb_push_entry),
    .push_held         (wtb_push_held),
    .push_held_fill    (wtb_push_held_fill),
    .fill_landed       (fill_landed),
    .fill_landed_fill  (fill_landed_fill),
    .send_valid        (send_valid),
    .send_line         (send_line),
    .send_data         (send_data),
    .send_strobe       (send_strobe),
    .send_noncacheable (send_noncacheable),
    .send_take         (send_take),
    .ack_valid         (ack_valid),
    .ack_error         (ack_error),
    .ack_noncacheable  (ack_noncacheable),
    .book_valid        (wtb_book_valid),
    .book_client       (wtb_book_client),
    .book_bank         (wtb_book_bank),
    .response_grant    (wtb_response_grant),
    .response_valid    (wtb_response_valid),
    .response_client   (wtb_response_client),
    .response_entry    (wtb_response_entry),
    .response_error    (wtb_response_error),
    .check_line        (read_line_next),
    .check_busy        (read_busy),
    .release_slot      (wtb_release),
    .busy              (wtb_busy)
  );

  slc_axi_master u_axi (
    .clk               (axi_clk),
    .rst_n             (core_rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awcache       (axi_awcache),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .send_valid        (send_valid),
    .send_line         (send_line),
    .send_data         (send_data),
    .send_strobe       (send_strobe),
    .send_noncacheable (send_noncacheable),
    .send_take         (send_take),
    .ack_valid         (ack_valid),
    .ack_error         (ack_error),
    .ack_noncacheable  (ack_noncacheable),
    .read_valid        (read_valid),
    .read_fill         (read_fill),
    .read_line         (read_line),
    .read_noncacheable (read_noncacheable),
    .read_busy         (read_busy),
    .read_ready        (read_ready),
    .fill_valid        (fill_valid),
    .fill_index        (fill_index),
    .fill_data         (fill_data),
    .fill_error        (fill_error),
    .busy              (axi_busy),
    .chain_in          (chain_bank1),
    .chain_out         (chain_axi)
  );

  // ---------------------------------------------------------------------------------------------
  // partition unit and register ring

  slc_partition u_part (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tmr_tick          (tmr_tick),
    .tmr_cycles_left   (tmr_cycles_left),
    .tmr_next_part     (tmr_next_part),
    .sweep_busy        (sweep_busy),
    .preload_busy      (preload_busy),
    .chain_in          (chain_ring),
    .chain_out         (chain_part),
    .tick              (tick),
    .part_known        (part_known),
    .running_part      (running_part),
    .next_part         (next_part),
    .cycles_left       (cycles_left),
    .period_boundary   (period_boundary),
    .way_mask          (way_mask),
    .region_base       (region_base),
    .region_base_write (region_base_write)
  );

  slc_ring_bridge u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .chain_hold     (chain_hold),
    .chain_out      (chain_ring),
    .chain_return   (chain_axi),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

endmodule
