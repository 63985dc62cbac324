// One cache bank: tags, five data macros, fill entries, the pending-update table and the data write port.
// A lookup reads its set's tag words in the two cycles after the grant, compares the low and then the
// high four ways, and in the second compare cycle drives the chosen row into data port 1. The line is
// checked and corrected in the sixth cycle and registered, so it reaches the response bus seven cycles
// after the grant. Rows whose contents are decided but not yet written (fill victims, queued word
// writes, invalidations) form the pending-update table, and a read that hits one of them, or whose
// line is being fetched, is answered with a replay.
module slc_bank
  import slc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // lookup request bus
  input  logic                  lookup_valid,
  input  logic [2:0]            lookup_client,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic                  lookup_write,
  input  logic                  lookup_noncacheable,
  input  logic [LINE_BITS-1:0]  lookup_line,
  input  logic [1:0]            lookup_word,
  input  logic [127:0]          lookup_wdata,
  input  logic                  lookup_part_known,
  input  logic [NUM_WAYS-1:0]   lookup_mask,

  // a registered offer of some client names this bank
  input  logic                  offered,

  // booked slots and grant conditions
  output logic                  book_tag_valid,
  output logic [2:0]            book_tag_client,
  input  logic                  tag_grant,
  output logic                  book_response_valid,
  output logic [2:0]            book_response_client,
  input  logic                  response_grant,
  output logic                  client_ok,
  output logic                  write_ok,
  output logic                  idle,
  output logic                  reserve_ready,

  // each read's decision, a cycle after its compare
  output logic                  decision_valid,
  output logic [2:0]            decision_client,
  output logic [ENTRY_BITS-1:0] decision_entry,
  output logic                  decision_replay,
  output logic                  decision_ordered,
  output logic                  decision_self,

  // a hit that a double-bit error turned into a replay, a cycle after its check
  output logic                  late_replay,
  output logic [2:0]            late_replay_client,
  output logic [ENTRY_BITS-1:0] late_replay_entry,
  input  logic                  peer_late_replay,
  input  logic [2:0]            peer_late_replay_client,

  // port order and fill reservation
  input  logic [NUM_PORTS-1:0]  order_hold,
  input  logic                  reserve_valid,
  input  logic                  reserve_active,
  input  logic [2:0]            reserve_client,
  input  logic [ENTRY_BITS-1:0] reserve_entry,

  // tag sweep
  input  logic                  sweep_valid,
  input  logic [7:0]            sweep_index,

  // response bus
  output logic                  response_valid,
  output logic [2:0]            response_client,
  output logic [ENTRY_BITS-1:0] response_entry,
  output logic [1:0]            response_kind,
  output logic                  response_error,
  output logic [127:0]          response_data,

  // write-through buffer
  output logic                  wtb_valid,
  output logic [LINE_BITS-1:0]  wtb_line,
  output logic [127:0]          wtb_data,
  output logic [15:0]           wtb_strobe,
  output logic                  wtb_noncacheable,
  output logic [2:0]            wtb_client,
  output logic [ENTRY_BITS-1:0] wtb_entry,
  output logic                  wtb_held,
  output logic [1:0]            wtb_held_fill,

  // line reads through the AXI master
  output logic                  read_valid,
  output logic [1:0]            read_fill,
  output logic [LINE_BITS-1:0]  read_line,
  output logic [LINE_BITS-1:0]  read_line_next,
  output logic                  read_noncacheable,
  input  logic                  read_ready,
  output logic                  fill_landed,
  output logic [1:0]            fill_landed_fill,
  input  logic                  fill_valid,
  input  logic [1:0]            fill_index,
  input  logic [127:0]          fill_data,
  input  logic                  fill_error,

  // preload engine
  input  logic                  mark_clear,
  input  logic                  preload_first,
  output logic [1:0]            preload_finished,
  output logic                  preload_fills_busy,

  // ECC events and error injection shared by the two banks
  input  logic [1:0]            ecc_events_in,
  output logic [1:0]            ecc_events_out,
  input  logic [1:0]            inject_in,
  output logic [1:0]            inject_out,
  output logic                  inject_taken,
  input  logic                  inject_taken_in,

  // register chain
  input  reg_chain_t            chain_in,
  output reg_chain_t            chain_out
);

  localparam int FILLS = FILLS_PER_BANK;
  localparam int QUEUE = BANK_WRITE_QUEUE;
  localparam int INVALS = BANK_INVALIDATIONS;
  localparam int SETS = SETS_PER_BANK;

  // lowest set bit of an 8-bit vector
  function automatic logic [2:0] lowest_way(input logic [NUM_WAYS-1:0] ways);
    logic [2:0] result;
    result = 3'd0;
    for (int way = NUM_WAYS - 1; way >= 0; way--) begin
      if (ways[way]) begin
        result = 3'(way);
      end
    end
    return result;
  endfunction

  // first candidate after the round-robin pointer
  function automatic logic [2:0] next_way(input logic [NUM_WAYS-1:0] ways, input logic [2:0] pointer);
    logic [2:0] result;
    logic       found;
    logic [2:0] way;
    result = 3'd0;
    found = 1'b0;
    for (int step = 1; step <= NUM_WAYS; step++) begin
      way = pointer + 3'(step);
      if (ways[way] && !found) begin
        result = way;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clock gate

  logic       gated_clk;
  logic       gate_enable;
  logic       gate_request;
  logic       awake;
  logic       busy;
  logic [1:0] inject_mode;

  slc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // The enable is an or of a few flops, because the gate sits early in the clock tree. A lookup can
  // only come from a registered offer for this bank, so the offer opens the gate in place of the
  // grant, and bank 0 stays open while an injection is armed, in place of bank 1's late taken flag.
  // The bank's own state comes in through awake, a flop on the free clock that holds whether the
  // bank was busy or asked for its clock in the cycle before. The state only moves in cycles when
  // the gate is open, so busy never rises without such a cycle. awake is set in reset, so that the
  // bank's flops see clock edges while the reset is low.
  assign gate_request = offered | sweep_valid | chain_in.valid | mark_clear | (|ecc_events_in)
                      | ((BANK == 0) & (inject_mode != 2'd0));
  assign gate_enable = awake | gate_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b1;
    end else begin
      awake <= busy | gate_request;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // lookup pipeline registers

  // front: cycles 1 and 2 after the grant, while the tag words are read
  logic                  front_valid;
  logic                  front_phase;
  logic [2:0]            front_client;
  logic [ENTRY_BITS-1:0] front_entry;
  logic                  front_write;
  logic                  front_noncacheable;
  logic [LINE_BITS-1:0]  front_line;
  logic [1:0]            front_word;
  logic [127:0]          front_wdata;
  logic                  front_part_known;
  logic [NUM_WAYS-1:0]   front_mask;
  logic                  front_ordered;

  // back: cycles 3 and 4, while the ways are compared
  logic                  back_valid;
  logic                  back_phase;
  logic [2:0]            back_client;
  logic [ENTRY_BITS-1:0] back_entry;
  logic                  back_write;
  logic                  back_noncacheable;
  logic [LINE_BITS-1:0]  back_line;
  logic [1:0]            back_word;
  logic [127:0]          back_wdata;
  logic                  back_part_known;
  logic [NUM_WAYS-1:0]   back_mask;
  logic                  back_ordered;
  logic                  back_reserved;
  logic                  back_holder;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_phase <= 1'b0;
      back_valid <= 1'b0;
      back_phase <= 1'b0;
    end else begin
      if (lookup_valid) begin
        front_valid <= 1'b1;
        front_phase <= 1'b0;
      end else if (front_valid && !front_phase) begin
        front_phase <= 1'b1;
      end else begin
        front_valid <= 1'b0;
      end
      if (front_valid && front_phase) begin
        back_valid <= 1'b1;
        back_phase <= 1'b0;
      end else if (back_valid && !back_phase) begin
        back_phase <= 1'b1;
      end else begin
        back_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_valid) begin
      front_client <= lookup_client;
      front_entry <= lookup_entry;
      front_write <= lookup_write;
      front_noncacheable <= lookup_noncacheable;
      front_line <= lookup_line;
      front_word <= lookup_word;
      front_wdata <= lookup_wdata;
      front_part_known <= lookup_part_known;
      front_mask <= lookup_mask;
    end
    if (front_valid && front_phase) begin
      back_client <= front_client;
      back_entry <= front_entry;
      back_write <= front_write;
      back_noncacheable <= front_noncacheable;
      back_line <= front_line;
      back_word <= front_word;
      back_wdata <= front_wdata;
      back_part_known <= front_part_known;
      back_mask <= front_mask;
    end
  end

  // port order hold, sampled in every cycle of the lookup
  logic hold_front;
  logic hold_back;

  always_comb begin
    hold_front = 1'b0;
    hold_back = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (front_client == 3'(port)) begin
        hold_front = order_hold[port];
      end
      if (back_client == 3'(port)) begin
        hold_back = order_hold[port];
      end
    end
  end

  // The reservation is taken a cycle before the compare, from flops. It holds back the fills of
  // other clients only, and only while it is active, because the holder's own later reads wait
  // behind its held read anyway, and an older read of the holder that a double-bit error sent back
  // must still get its fill.
  always_ff @(posedge gated_clk) begin
    if (lookup_valid) begin
      front_ordered <= 1'b0;
    end else begin
      front_ordered <= front_ordered | hold_front;
    end
    if (front_valid && front_phase) begin
      back_ordered <= front_ordered | hold_front;
    end else begin
      back_ordered <= back_ordered | hold_back;
    end
    if (back_valid && !back_phase) begin
      back_reserved <= reserve_active & (reserve_client != back_client);
      back_holder <= reserve_valid & (reserve_client == back_client) & (reserve_entry == back_entry);
    end
  end

  logic [5:0]  back_set;
  logic [TAG_BITS-1:0] back_tag;
  logic        back_is_core;
  logic        back_is_dma;
  logic        back_is_preload;
  logic        back_in_order;
  logic        decide;

  assign back_set = back_line[6:1];
  assign back_tag = back_line[21:7];
  assign back_is_core = (back_client < 3'(NUM_CORES));
  assign back_is_dma = (back_client == 3'(CLIENT_DMA));
  assign back_is_preload = (back_client == 3'(CLIENT_PRELOAD));
  assign decide = back_valid & back_phase;
  assign back_in_order = back_ordered | hold_back;

  // ---------------------------------------------------------------------------------------------
  // tag macro

  logic        tag0_enable;
  logic        tag0_write;
  logic [7:0]  tag0_addr;
  logic [3:0]  tag0_mask;
  logic [31:0] tag0_din;
  logic        tag1_enable;
  logic [6:0]  tag1_row;
  logic [31:0] tag0_dout;
  logic [31:0] tag1_dout;

  slc_sram_256x32 u_tag (
    .clk0   (gated_clk),
    .csb0   (~tag0_enable),
    .web0   (~tag0_write),
    .wmask0 (tag0_mask),
    .addr0  (tag0_addr),
    .din0   (tag0_din),
    .dout0  (tag0_dout),
    .clk1   (gated_clk),
    .csb1   (~tag1_enable),
    .addr1  ({tag1_row, 1'b1}),
    .dout1  (tag1_dout)
  );

  // booked tag operation, picked a cycle ahead so that the macro pins come from flops
  typedef enum logic [1:0] {
    TAG_FILL,
    TAG_INVAL,
    TAG_DBE,
    TAG_FILL_INVAL
  } tag_source_t;

  tag_source_t book_tag_source;
  logic [1:0]  book_tag_fill;
  logic [7:0]  book_tag_addr;
  logic [3:0]  book_tag_mask;
  logic [14:0] book_tag_tag;
  logic        cancel_fill_tag;

  // the tag word write that is on the pins, and the one before it, stay in the table
  logic        tag_cmd_table;
  logic [5:0]  tag_cmd_set;
  logic [7:0]  tag_cmd_ways;
  logic        tag_recent_valid;
  logic [5:0]  tag_recent_set;
  logic [7:0]  tag_recent_ways;

  function automatic logic [7:0] word_ways(input logic [1:0] word, input logic [1:0] halves);
    logic [7:0] ways;
    ways = 8'd0;
    ways[{word, 1'b0}] = halves[0];
    ways[{word, 1'b1}] = halves[1];
    return ways;
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0_enable <= 1'b0;
      tag0_write <= 1'b0;
      tag1_enable <= 1'b0;
      tag_cmd_table <= 1'b0;
      tag_recent_valid <= 1'b0;
    end else begin
      tag0_enable <= lookup_valid | (front_valid & ~front_phase) | tag_grant | sweep_valid;
      tag0_write <= ~lookup_valid & ~(front_valid & ~front_phase) & (tag_grant | sweep_valid);
      tag1_enable <= lookup_valid | (front_valid & ~front_phase);
      tag_cmd_table <= tag_grant;
      tag_recent_valid <= tag_cmd_table;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_valid) begin
      tag0_addr <= {lookup_line[6:1], 2'd0};
      tag1_row <= {lookup_line[6:1], 1'b0};
    end else if (front_valid && !front_phase) begin
      tag0_addr <= {front_line[6:1], 2'd2};
      tag1_row <= {front_line[6:1], 1'b1};
    end else if (tag_grant) begin
      tag0_addr <= book_tag_addr;
    end else if (sweep_valid) begin
      tag0_addr <= sweep_index;
    end
    if (tag_grant) begin
      tag0_mask <= book_tag_mask;
      if (book_tag_source == TAG_FILL) begin
        tag0_din <= {~cancel_fill_tag, book_tag_tag, ~cancel_fill_tag, book_tag_tag};
      end else begin
        tag0_din <= 32'd0;
      end
    end else if (sweep_valid) begin
      tag0_mask <= 4'hF;
      tag0_din <= 32'd0;
    end
    if (tag_grant) begin
      tag_cmd_set <= book_tag_addr[7:2];
      tag_cmd_ways <= word_ways(book_tag_addr[1:0], {book_tag_mask[2], book_tag_mask[0]});
    end
    if (tag_cmd_table) begin
      tag_recent_set <= tag_cmd_set;
      tag_recent_ways <= tag_cmd_ways;
    end
  end

  // tag capture beside the macro: ways 0 to 3, then ways 4 to 7
  logic [63:0] tags_low;
  logic [63:0] tags_high;

  always_ff @(posedge gated_clk) begin
    if (front_valid && front_phase) begin
      tags_low <= {tag1_dout, tag0_dout};
    end
    if (back_valid && !back_phase) begin
      tags_high <= {tag1_dout, tag0_dout};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // compare

  logic [3:0]          match_low;
  logic [3:0]          match_high;
  logic [3:0]          match_low_q;
  logic [NUM_WAYS-1:0] match_all;
  logic [NUM_WAYS-1:0] read_mask;
  logic [NUM_WAYS-1:0] hits;
  logic [3:0]          low_hits;
  logic                read_low_hit;
  logic [1:0]          read_low_way;
  logic [2:0]          read_way;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match_low[way] = tags_low[16 * way + 15] & (tags_low[16 * way +: 15] == back_tag);
      match_high[way] = tags_high[16 * way + 15] & (tags_high[16 * way +: 15] == back_tag);
    end
  end

  assign read_mask = (back_is_dma | ~back_part_known) ? {NUM_WAYS{1'b1}} : back_mask;
  assign low_hits = match_low & read_mask[3:0];

  always_ff @(posedge gated_clk) begin
    if (back_valid && !back_phase) begin
      match_low_q <= match_low;
      read_low_hit <= |low_hits;
      read_low_way <= low_hits[0] ? 2'd0 : low_hits[1] ? 2'd1 : low_hits[2] ? 2'd2 : 2'd3;
    end
  end

  assign match_all = {match_high, match_low_q};
  assign hits = match_all & read_mask;

  // The row address and select of data port 1 are the paths from the compare into a macro. Only the
  // high half's compare and a 2:1 select sit in the address, because the low half was decided a cycle
  // earlier.
  logic [2:0] high_hits;

  assign high_hits = match_high[2:0] & read_mask[6:4];
  assign read_way = read_low_hit ? {1'b0, read_low_way}
                                 : {1'b1, high_hits[0] ? 2'd0 : high_hits[1] ? 2'd1 : high_hits[2] ? 2'd2 : 2'd3};

  // ---------------------------------------------------------------------------------------------
  // fill entries

  logic [FILLS-1:0]                 fill_active;
  logic [FILLS-1:0][LINE_BITS-1:0]  fill_line;
  logic [FILLS-1:0][2:0]            fill_way;
  logic [FILLS-1:0]                 fill_has_victim;
  logic [FILLS-1:0]                 fill_tag_pending;
  logic [FILLS-1:0]                 fill_tag_written;
  logic [FILLS-1:0]                 fill_no_install;
  logic [FILLS-1:0]                 fill_noncacheable;
  logic [FILLS-1:0]                 fill_preload;
  logic [FILLS-1:0][2:0]            fill_client;
  logic [FILLS-1:0][ENTRY_BITS-1:0] fill_entry;
  logic [FILLS-1:0]                 fill_read_pending;
  logic [FILLS-1:0]                 fill_data_valid;
  logic [FILLS-1:0]                 fill_error_flag;
  logic [FILLS-1:0][127:0]          fill_line_data;
  logic [FILLS-1:0][3:0][6:0]       fill_line_check;
  logic [FILLS-1:0]                 fill_response_booked;
  logic [FILLS-1:0]                 fill_response_done;
  logic [FILLS-1:0]                 fill_installed;
  logic [FILLS-1:0][1:0]            fill_age;

  logic [FILLS-1:0] fill_match;
  logic [FILLS-1:0] fill_free_now;
  logic [FILLS-1:0] fill_install_ready;
  logic [FILLS-1:0] fill_end_inval;
  logic             any_fill_match;
  logic [2:0]       preload_fill_count;

  always_comb begin
    preload_fill_count = 3'd0;
    for (int fill = 0; fill < FILLS; fill++) begin
      fill_match[fill] = fill_active[fill] & ~fill_noncacheable[fill] & ~back_noncacheable
                       & (fill_line[fill][21:1] == back_line[21:1]);
      fill_install_ready[fill] = fill_active[fill] & fill_data_valid[fill] & ~fill_error_flag[fill]
                               & ~fill_no_install[fill] & fill_has_victim[fill] & fill_tag_written[fill]
                               & ~fill_installed[fill];
      fill_end_inval[fill] = fill_active[fill] & fill_data_valid[fill] & fill_error_flag[fill] & fill_tag_written[fill];
      fill_free_now[fill] = fill_active[fill] & ~fill_read_pending[fill] & fill_data_valid[fill]
                          & (fill_response_done[fill] | fill_preload[fill])
                          & (fill_installed[fill] | ~fill_install_ready[fill])
                          & ~fill_tag_pending[fill] & ~fill_end_inval[fill] & (fill_age[fill] == 2'd3);
      if (fill_active[fill] && fill_preload[fill]) begin
        preload_fill_count = preload_fill_count + 3'd1;
      end
    end
  end

  assign any_fill_match = |fill_match;

  // ---------------------------------------------------------------------------------------------
  // word write queue, invalidations and the double-error row

  logic [QUEUE-1:0]                 queue_valid;
  logic [QUEUE-1:0][5:0]            queue_set;
  logic [QUEUE-1:0][2:0]            queue_way;
  logic [QUEUE-1:0][1:0]            queue_word;
  logic [QUEUE-1:0][31:0]           queue_data;
  logic [QUEUE-1:0][6:0]            queue_check;
  logic [$clog2(QUEUE)-1:0]         queue_head;
  logic [$clog2(QUEUE)-1:0]         queue_tail;
  logic [$clog2(QUEUE):0]           queue_count;

  logic [INVALS-1:0]                inval_valid;
  logic [INVALS-1:0][5:0]           inval_set;
  logic [INVALS-1:0][7:0]           inval_ways;
  logic [INVALS-1:0][2:0]           inval_client;
  logic [$clog2(INVALS)-1:0]        inval_head;
  logic [$clog2(INVALS)-1:0]        inval_tail;
  logic [$clog2(INVALS):0]          inval_count;

  logic [$clog2(QUEUE):0]           queue_count_next;
  logic [$clog2(INVALS):0]          inval_count_next;

  logic       dbe_valid;
  logic [5:0] dbe_set;
  logic [2:0] dbe_way;
  logic [2:0] dbe_client;

  // data write port command
  logic        write_cmd_valid;
  logic [5:0]  write_cmd_set;
  logic [2:0]  write_cmd_way;
  logic [3:0]  write_cmd_select;
  logic [3:0]  write_cmd_lanes;
  logic [127:0] write_cmd_data;
  logic [3:0][6:0] write_cmd_check;

  // ---------------------------------------------------------------------------------------------
  // pending-update table, seen from the compare

  logic [NUM_WAYS-1:0] pending_ways;

  always_comb begin
    pending_ways = '0;
    for (int fill = 0; fill < FILLS; fill++) begin
      if (fill_active[fill] && fill_has_victim[fill] && fill_line[fill][6:1] == back_set) begin
        pending_ways[fill_way[fill]] = 1'b1;
      end
    end
    for (int slot = 0; slot < QUEUE; slot++) begin
      if (queue_valid[slot] && queue_set[slot] == back_set) begin
        pending_ways[queue_way[slot]] = 1'b1;
      end
    end
    for (int slot = 0; slot < INVALS; slot++) begin
      if (inval_valid[slot] && inval_set[slot] == back_set) begin
        pending_ways = pending_ways | inval_ways[slot];
      end
    end
    if (write_cmd_valid && write_cmd_set == back_set) begin
      pending_ways[write_cmd_way] = 1'b1;
    end
    if (dbe_valid && dbe_set == back_set) begin
      pending_ways[dbe_way] = 1'b1;
    end
    if (tag_cmd_table && tag_cmd_set == back_set) begin
      pending_ways = pending_ways | tag_cmd_ways;
    end
    if (tag_recent_valid && tag_recent_set == back_set) begin
      pending_ways = pending_ways | tag_recent_ways;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // victim choice state

  logic [SETS-1:0][2:0]          victim_pointer;
  logic [SETS-1:0][NUM_WAYS-1:0] marks;

  // ---------------------------------------------------------------------------------------------
  // decision at the second compare cycle

  logic [1:0]          decide_kind;
  logic                decide_read_data;
  logic                allocate;
  logic                allocate_victim;
  logic [2:0]          allocate_way;
  logic [1:0]          allocate_fill;
  logic                mark_hit;
  logic                push_queue;
  logic [2:0]          update_way;
  logic                push_inval;
  logic [NUM_WAYS-1:0] inval_new;
  logic [FILLS-1:0]    fill_cancel;
  logic [FILLS-1:0]    fill_fold;
  logic [2:0]          hit_way;

  logic [NUM_WAYS-1:0] allocate_group;
  logic [NUM_WAYS-1:0] victim_candidates;
  logic [NUM_WAYS-1:0] update_candidates;
  logic                can_update;
  logic                fill_available;
  logic                holder_line_write;
  logic [1:0]          free_fill;
  logic                any_free_fill;

  always_comb begin
    any_free_fill = 1'b0;
    free_fill = 2'd0;
    for (int fill = FILLS - 1; fill >= 0; fill--) begin
      if (!fill_active[fill]) begin
        any_free_fill = 1'b1;
        free_fill = 2'(fill);
      end
    end
  end

  assign hit_way = lowest_way(hits);

  always_comb begin
    decide_kind = RSP_PENDING;
    decide_read_data = 1'b0;
    allocate = 1'b0;
    allocate_victim = 1'b0;
    allocate_way = 3'd0;
    allocate_fill = free_fill;
    mark_hit = 1'b0;
    push_queue = 1'b0;
    push_inval = 1'b0;
    inval_new = '0;
    fill_cancel = '0;
    fill_fold = '0;
    allocate_group = '0;
    victim_candidates = '0;
    update_candidates = '0;
    update_way = 3'd0;
    can_update = 1'b0;
    fill_available = any_free_fill & (~back_is_preload | (preload_fill_count < 3'(PRELOAD_FILLS)));

    if (back_write) begin
      // writes are never replayed
      if (back_noncacheable) begin
        decide_kind = RSP_PENDING;
      end else begin
        decide_kind = RSP_DATA;
        if (back_is_core) begin
          update_candidates = match_all & (back_part_known ? back_mask : {NUM_WAYS{1'b1}});
        end
        update_way = lowest_way(update_candidates);
        can_update = (|update_candidates) & ~any_fill_match & ~pending_ways[update_way] & ~holder_line_write;
        inval_new = match_all;
        if (can_update) begin
          inval_new[update_way] = 1'b0;
          push_queue = 1'b1;
        end
        for (int fill = 0; fill < FILLS; fill++) begin
          if (fill_match[fill]) begin
            if (fill_tag_written[fill]) begin
              fill_fold[fill] = 1'b1;
              inval_new[fill_way[fill]] = 1'b1;
            end
            if (fill_tag_pending[fill]) begin
              fill_cancel[fill] = 1'b1;
            end
          end
        end
        push_inval = |inval_new;
      end
    end else if (back_in_order) begin
      decide_kind = RSP_REPLAY;
    end else if (back_noncacheable) begin
      if (any_free_fill && !back_reserved) begin
        allocate = 1'b1;
        decide_kind = RSP_PENDING;
      end else begin
        decide_kind = RSP_REPLAY;
      end
    end else if (|hits) begin
      if ((|(hits & pending_ways)) || any_fill_match) begin
        decide_kind = RSP_REPLAY;
      end else if (back_is_preload) begin
        decide_kind = RSP_DATA;
        mark_hit = 1'b1;
      end else begin
        decide_kind = RSP_DATA;
        decide_read_data = 1'b1;
      end
    end else if (any_fill_match) begin
      decide_kind = RSP_REPLAY;
    end else begin
      if (back_is_preload) begin
        allocate_group = back_mask & ~marks[back_set];
      end else if (back_is_core && back_part_known) begin
        allocate_group = back_mask;
      end
      victim_candidates = allocate_group & ~pending_ways;
      if (allocate_group == '0) begin
        if (back_is_preload) begin
          decide_kind = RSP_SKIP;
        end else if (any_free_fill && !back_reserved) begin
          allocate = 1'b1;
          decide_kind = RSP_PENDING;
        end else begin
          decide_kind = RSP_REPLAY;
        end
      end else if (victim_candidates == '0 || !fill_available || back_reserved) begin
        decide_kind = RSP_REPLAY;
      end else begin
        allocate = 1'b1;
        allocate_victim = 1'b1;
        allocate_way = next_way(victim_candidates, victim_pointer[back_set]);
        decide_kind = RSP_PENDING;
      end
    end
  end

  // A replay that the client caused itself (its port's order hold, the preload engine's own limit of
  // fills, or its own fill of the line) does not make it wait for the fill reservation.
  logic own_fill_match;
  logic replay_self;

  always_comb begin
    own_fill_match = 1'b0;
    for (int fill = 0; fill < FILLS; fill++) begin
      if (fill_match[fill] && fill_client[fill] == back_client) begin
        own_fill_match = 1'b1;
      end
    end
  end

  assign replay_self = back_in_order | (back_is_preload & (preload_fill_count >= 3'(PRELOAD_FILLS))) | own_fill_match;

  // The line of the read that holds the reservation, once that read has looked up here. A write of
  // that line invalidates its copy rather than updating it, so that a stream of writes cannot keep
  // the row in the table at every lookup of the read. The read then misses and takes its own fill.
  logic                  holder_line_valid;
  logic [LINE_BITS-1:1]  holder_line;
  logic [2:0]            holder_line_client;
  logic [ENTRY_BITS-1:0] holder_line_entry;

  assign holder_line_write = holder_line_valid & (holder_line == back_line[LINE_BITS-1:1]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      holder_line_valid <= 1'b0;
    end else begin
      holder_line_valid <= (decide & back_holder)
                         | (holder_line_valid & reserve_valid & (reserve_client == holder_line_client)
                            & (reserve_entry == holder_line_entry));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decide && back_holder) begin
      holder_line <= back_line[LINE_BITS-1:1];
      holder_line_client <= back_client;
      holder_line_entry <= back_entry;
    end
  end

  // room for the held read
  // The holder waits for a free fill entry and no fill in the held read's set, so that the read
  // finds a victim and its line free. Until the held read has looked up here, its set is unknown,
  // and a free entry is enough.
  logic holder_room;

  always_comb begin
    holder_room = any_free_fill;
    for (int fill = 0; fill < FILLS; fill++) begin
      if (fill_active[fill] && fill_line[fill][6:1] == holder_line[6:1]) begin
        holder_room = 1'b0;
      end
    end
  end

  assign reserve_ready = holder_line_valid ? holder_room : any_free_fill;

  // A writer that meets a fill whose tag write is granted in this very cycle turns that write into
  // an invalidation of the victim, because the writer has already decided not to fold the victim.
  assign cancel_fill_tag = decide & back_write & ~back_noncacheable & fill_cancel[book_tag_fill];

  // ---------------------------------------------------------------------------------------------
  // write-through buffer entry, in the cycle of the compare

  logic [15:0] word_strobe;

  assign word_strobe = 16'h000F << {back_word, 2'b00};
  assign wtb_valid = decide & back_write;
  assign wtb_line = back_line;
  assign wtb_data = back_wdata;
  assign wtb_strobe = back_is_dma ? 16'hFFFF : word_strobe;
  assign wtb_noncacheable = back_noncacheable;
  assign wtb_client = back_client;
  assign wtb_entry = back_entry;

  // A write of a line whose fill has no data yet is held in the buffer until the data lands, so
  // that the line from memory never holds a write that came after the read's compare.
  logic [FILLS-1:0] fill_read_waits;

  always_comb begin
    wtb_held = 1'b0;
    wtb_held_fill = 2'd0;
    for (int fill = 0; fill < FILLS; fill++) begin
      fill_read_waits[fill] = fill_active[fill] & ~fill_data_valid[fill]
                            & (fill_line[fill][LINE_BITS-1:1] == back_line[LINE_BITS-1:1]);
      if (fill_read_waits[fill]) begin
        wtb_held = 1'b1;
        wtb_held_fill = 2'(fill);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // data macros

  logic [4:0][31:0] data_dout0;
  logic [4:0][31:0] data_dout1;
  logic             read_issue;

  // Port 1 reads only for a hit whose data is used. A replayed hit names a row in the pending-update
  // table, which may be the row that port 0 writes on the same edge, and the macro returns undefined
  // data for such a read.
  assign read_issue = decide & decide_read_data;

  for (genvar macro = 0; macro < 5; macro++) begin : g_data
    logic [31:0] write_word;
    logic [3:0]  write_mask;
    logic        write_select;

    // the check macro is written with every word or line, lane i holding the bits of word i
    if (macro < 4) begin : g_word
      assign write_word = write_cmd_data[32 * macro +: 32];
      assign write_mask = 4'hF;
      assign write_select = write_cmd_select[macro];
    end else begin : g_check
      assign write_word = {1'b0, write_cmd_check[3], 1'b0, write_cmd_check[2], 1'b0, write_cmd_check[1],
                           1'b0, write_cmd_check[0]};
      assign write_mask = write_cmd_lanes;
      assign write_select = 1'b1;
    end

    slc_sram_512x32 u_data (
      .clk0   (gated_clk),
      .csb0   (~(write_cmd_valid & write_select)),
      .web0   (1'b0),
      .wmask0 (write_mask),
      .addr0  ({write_cmd_set, write_cmd_way}),
      .din0   (write_word),
      .dout0  (data_dout0[macro]),
      .clk1   (gated_clk),
      .csb1   (~read_issue),
      .addr1  ({back_set, read_way}),
      .dout1  (data_dout1[macro])
    );
  end

  // Port 0 of a data macro only writes, so its read data is left unconnected.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0][31:0] unused_dout0;
  assign unused_dout0 = data_dout0;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------------------------
  // post-compare and output stages

  logic                  post_valid;
  logic [2:0]            post_client;
  logic [ENTRY_BITS-1:0] post_entry;
  logic [1:0]            post_kind;
  logic                  post_ordered;
  logic                  post_self;
  logic                  post_read;
  logic                  post_lookup_read;
  logic [5:0]            post_set;
  logic [2:0]            post_way;
  logic                  post_allocated;
  logic [1:0]            post_fill;
  logic                  post_behind_error;
  logic                  drop_fill;

  logic                  out_valid;
  logic [2:0]            out_client;
  logic [ENTRY_BITS-1:0] out_entry;
  logic [1:0]            out_kind;
  logic                  out_read;
  logic [5:0]            out_set;
  logic [2:0]            out_way;
  logic [4:0][31:0]      captured;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_read <= 1'b0;
      post_lookup_read <= 1'b0;
      out_valid <= 1'b0;
      out_read <= 1'b0;
    end else begin
      post_valid <= decide;
      post_read <= decide & decide_read_data;
      post_lookup_read <= decide & ~back_write;
      post_allocated <= decide & allocate;
      out_valid <= post_valid;
      out_read <= post_read & ~post_behind_error;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decide) begin
      post_client <= back_client;
      post_entry <= back_entry;
      post_kind <= decide_kind;
      post_ordered <= back_in_order;
      post_self <= replay_self;
      post_set <= back_set;
      post_way <= hit_way;
      post_fill <= allocate_fill;
    end
    if (post_valid) begin
      out_client <= post_client;
      out_entry <= post_entry;
      out_kind <= (post_behind_error && (post_kind == RSP_DATA || post_allocated)) ? RSP_REPLAY : post_kind;
      out_set <= post_set;
      out_way <= post_way;
    end
  end

  // A hit that meets a double-bit error is reported three cycles after its compare, and the order
  // hold moves to it a cycle later. A read of the same port granted two or three cycles after it
  // compares before that, in either bank, so it is turned into a replay of the order here, in the
  // cycle after its compare or the one after that. A hit's data is dropped, and a fill is freed
  // before its line read or its tag write is picked, so nothing of the lookup remains.
  logic [NUM_PORTS-1:0] error_ports;
  logic [NUM_PORTS-1:0] error_ports_last;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      error_ports[port] = (late_replay & (late_replay_client == 3'(port)))
                        | (peer_late_replay & (peer_late_replay_client == 3'(port)));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ports_last <= '0;
    end else begin
      error_ports_last <= error_ports;
    end
  end

  always_comb begin
    post_behind_error = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (post_client == 3'(port)) begin
        post_behind_error = post_lookup_read & (error_ports[port] | error_ports_last[port]);
      end
    end
  end

  assign drop_fill = post_behind_error & post_allocated;

  // The arbiter keeps replayed reads from being replayed again without bound, from these flops.
  assign decision_valid = post_lookup_read;
  assign decision_client = post_client;
  assign decision_entry = post_entry;
  assign decision_replay = (post_kind == RSP_REPLAY) | post_behind_error;
  assign decision_ordered = post_ordered | post_behind_error;
  assign decision_self = post_self | post_behind_error;

  // read capture beside the macros
  logic read_captured;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_captured <= 1'b0;
    end else begin
      read_captured <= read_issue;
    end
  end

  // A booked fill response borrows the capture register in its slot, which no lookup uses, so the
  // line leaves through the same check as a hit and the register keeps a 2:1 select in front.
  logic [1:0]   staged_fill;
  logic         fill_staging;
  logic [127:0] staged_line;
  logic [3:0][6:0] staged_check;

  assign staged_line = fill_line_data[staged_fill];
  assign staged_check = fill_line_check[staged_fill];

  always_ff @(posedge gated_clk) begin
    if (read_captured) begin
      captured <= data_dout1;
    end else if (fill_staging) begin
      captured <= {{1'b0, staged_check[3], 1'b0, staged_check[2], 1'b0, staged_check[1], 1'b0, staged_check[0]},
                   staged_line};
    end
  end

  // SEC-DED check of the four words
  logic [127:0] corrected_line;
  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrected;

  for (genvar word = 0; word < 4; word++) begin : g_check_word
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0] unused_check;
    /* verilator lint_on UNUSEDSIGNAL */

    slc_ecc u_ecc (
      .data_in     (captured[word]),
      .check_in    (captured[4][8 * word +: 7]),
      .check_out   (unused_check),
      .data_out    (corrected_line[32 * word +: 32]),
      .corrected   (word_corrected[word]),
      .uncorrected (word_uncorrected[word])
    );
  end

  logic read_hit_out;
  logic double_error;
  logic single_error;

  assign read_hit_out = out_valid & out_read;
  assign double_error = read_hit_out & (|word_uncorrected);
  assign single_error = read_hit_out & (|word_corrected) & ~(|word_uncorrected);
  // registered, so that the other bank's clock gate sees a flop
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_events_out <= 2'd0;
      late_replay <= 1'b0;
    end else begin
      ecc_events_out <= {double_error, single_error};
      late_replay <= double_error;
    end
  end

  always_ff @(posedge gated_clk) begin
    late_replay_client <= out_client;
    late_replay_entry <= out_entry;
  end

  // Booked memory responses are checked a cycle before they leave, like a hit, so the delay line
  // ends one cycle short of the response delay.
  localparam int CHECK_DELAY = RESPONSE_DELAY - 1;

  logic [CHECK_DELAY-1:0]      delay_valid;
  logic [CHECK_DELAY-1:0][1:0] delay_fill;
  logic [1:0]                  book_response_fill;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[CHECK_DELAY-2:0], response_grant};
    end
  end

  always_ff @(posedge gated_clk) begin
    delay_fill <= {delay_fill[CHECK_DELAY-2:0], book_response_fill};
  end

  logic [1:0] delivered_fill;
  logic       delivering;

  assign delivered_fill = delay_fill[CHECK_DELAY-1];
  assign delivering = delay_valid[CHECK_DELAY-1];
  assign staged_fill = delay_fill[CHECK_DELAY-2];
  assign fill_staging = delay_valid[CHECK_DELAY-2];

  // checked response
  logic                  checked_valid;
  logic [2:0]            checked_client;
  logic [ENTRY_BITS-1:0] checked_entry;
  logic [1:0]            checked_kind;
  logic                  checked_error;
  logic [127:0]          checked_data;

  always_comb begin
    checked_valid = 1'b0;
    checked_client = out_client;
    checked_entry = out_entry;
    checked_kind = out_kind;
    checked_error = 1'b0;
    checked_data = '0;
    if (delivering) begin
      checked_valid = 1'b1;
      checked_client = fill_client[delivered_fill];
      checked_entry = fill_entry[delivered_fill];
      checked_kind = RSP_DATA;
      checked_error = fill_error_flag[delivered_fill];
      checked_data = corrected_line;
    end else if (out_valid) begin
      if (out_client == 3'(CLIENT_PRELOAD)) begin
        checked_valid = 1'b1;
      end else begin
        checked_valid = (out_kind == RSP_DATA) | (out_kind == RSP_REPLAY);
      end
      if (double_error) begin
        checked_kind = RSP_REPLAY;
      end
      if (read_hit_out) begin
        checked_data = corrected_line;
      end
    end
  end

  // The response register takes the hit pipeline's spare cycle, so that the syndrome trees and the
  // double-error decision end here and the response bus starts from flops.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= checked_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (checked_valid) begin
      response_client <= checked_client;
      response_entry <= checked_entry;
      response_kind <= checked_kind;
      response_error <= checked_error;
      response_data <= checked_data;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // booked tag operation pick

  logic              pick_tag_valid;
  tag_source_t       pick_tag_source;
  logic [1:0]        pick_tag_fill;
  logic [7:0]        pick_tag_addr;
  logic [3:0]        pick_tag_mask;
  logic [2:0]        pick_tag_client;
  logic [1:0]        inval_word;
  logic [7:0]        inval_head_ways;

  assign inval_head_ways = inval_ways[inval_head];

  always_comb begin
    inval_word = 2'd3;
    for (int word = 3; word >= 0; word--) begin
      if (inval_head_ways[2 * word] || inval_head_ways[2 * word + 1]) begin
        inval_word = 2'(word);
      end
    end
  end

  always_comb begin
    pick_tag_valid = 1'b0;
    pick_tag_source = TAG_FILL;
    pick_tag_fill = 2'd0;
    pick_tag_addr = 8'd0;
    pick_tag_mask = 4'd0;
    pick_tag_client = 3'd0;
    for (int fill = FILLS - 1; fill >= 0; fill--) begin
      if (fill_active[fill] && fill_tag_pending[fill] && !(decide && fill_cancel[fill])
          && !(drop_fill && post_fill == 2'(fill))) begin
        pick_tag_valid = 1'b1;
        pick_tag_source = TAG_FILL;
        pick_tag_fill = 2'(fill);
        pick_tag_addr = {fill_line[fill][6:1], fill_way[fill][2:1]};
        pick_tag_mask = fill_way[fill][0] ? 4'b1100 : 4'b0011;
        pick_tag_client = fill_client[fill];
      end
    end
    if (!pick_tag_valid && inval_valid[inval_head]) begin
      pick_tag_valid = 1'b1;
      pick_tag_source = TAG_INVAL;
      pick_tag_addr = {inval_set[inval_head], inval_word};
      pick_tag_mask = {{2{inval_head_ways[2 * inval_word + 1]}}, {2{inval_head_ways[2 * inval_word]}}};
      pick_tag_client = inval_client[inval_head];
    end
    if (!pick_tag_valid && dbe_valid) begin
      pick_tag_valid = 1'b1;
      pick_tag_source = TAG_DBE;
      pick_tag_addr = {dbe_set, dbe_way[2:1]};
      pick_tag_mask = dbe_way[0] ? 4'b1100 : 4'b0011;
      pick_tag_client = dbe_client;
    end
    if (!pick_tag_valid) begin
      for (int fill = FILLS - 1; fill >= 0; fill--) begin
        if (fill_end_inval[fill]) begin
          pick_tag_valid = 1'b1;
          pick_tag_source = TAG_FILL_INVAL;
          pick_tag_fill = 2'(fill);
          pick_tag_addr = {fill_line[fill][6:1], fill_way[fill][2:1]};
          pick_tag_mask = fill_way[fill][0] ? 4'b1100 : 4'b0011;
          pick_tag_client = fill_client[fill];
        end
      end
    end
  end

  // The pick is a cycle old, so it is dropped for one cycle after its grant. A fill whose tag write
  // a writer cancels in the same cycle is left out of the pick for the same reason.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      book_tag_valid <= 1'b0;
    end else begin
      book_tag_valid <= pick_tag_valid & ~tag_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    book_tag_source <= pick_tag_source;
    book_tag_fill <= pick_tag_fill;
    book_tag_addr <= pick_tag_addr;
    book_tag_mask <= pick_tag_mask;
    book_tag_client <= pick_tag_client;
    book_tag_tag <= fill_line[pick_tag_fill][21:7];
  end

  // booked response pick
  logic [FILLS-1:0] fill_clean;
  logic             pick_response_valid;
  logic [1:0]       pick_response_fill;

  // A failed fill answers only once the tag write that cleared its victim row has been granted.
  assign fill_clean = ~(fill_error_flag & (fill_tag_pending | fill_tag_written));

  always_comb begin
    pick_response_valid = 1'b0;
    pick_response_fill = 2'd0;
    for (int fill = FILLS - 1; fill >= 0; fill--) begin
      if (fill_active[fill] && fill_data_valid[fill] && !fill_preload[fill] && !fill_response_booked[fill]
          && fill_clean[fill]) begin
        pick_response_valid = 1'b1;
        pick_response_fill = 2'(fill);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      book_response_valid <= 1'b0;
    end else begin
      book_response_valid <= pick_response_valid & ~response_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    book_response_fill <= pick_response_fill;
    book_response_client <= fill_client[pick_response_fill];
  end

  // ---------------------------------------------------------------------------------------------
  // data write port selection: demand fills, then demand writes, then preload fills

  logic       write_from_fill;
  logic       write_from_queue;
  logic [1:0] write_fill;
  logic       demand_fill_ready;
  logic       preload_fill_ready;
  logic [1:0] demand_fill;
  logic [1:0] preload_fill;

  always_comb begin
    demand_fill_ready = 1'b0;
    preload_fill_ready = 1'b0;
    demand_fill = 2'd0;
    preload_fill = 2'd0;
    for (int fill = FILLS - 1; fill >= 0; fill--) begin
      if (fill_install_ready[fill] && !fill_preload[fill]) begin
        demand_fill_ready = 1'b1;
        demand_fill = 2'(fill);
      end
      if (fill_install_ready[fill] && fill_preload[fill]) begin
        preload_fill_ready = 1'b1;
        preload_fill = 2'(fill);
      end
    end
  end

  always_comb begin
    write_from_fill = 1'b0;
    write_from_queue = 1'b0;
    write_fill = demand_fill;
    if (demand_fill_ready) begin
      write_from_fill = 1'b1;
    end else if (preload_fill_ready && (preload_first || queue_count == '0)) begin
      write_from_fill = 1'b1;
      write_fill = preload_fill;
    end else if (queue_count != '0) begin
      write_from_queue = 1'b1;
    end
  end

  // error injection: bank 0 holds the mode and offers it to bank 1 in cycles it writes nothing
  logic [1:0]  inject_active;
  logic        inject_use;
  logic [31:0] inject_pattern;

  assign inject_active = (BANK == 0) ? inject_mode : inject_in;
  assign inject_use = (write_from_fill | write_from_queue) & (inject_active != 2'd0);
  assign inject_pattern = (inject_active == 2'd2) ? 32'd3 : 32'd1;
  assign inject_out = (BANK == 0 && !(write_from_fill | write_from_queue)) ? inject_mode : 2'd0;
  assign inject_taken = (BANK != 0) & inject_use;

  // The check bits of a fill are made as the line arrives, so the write port only selects.
  logic [127:0]     write_fill_line;
  logic [3:0][6:0]  fill_checks;
  logic [3:0][6:0]  arriving_checks;
  logic [31:0]      queue_head_data;
  logic [1:0]       queue_head_word;

  assign write_fill_line = fill_line_data[write_fill];
  assign fill_checks = fill_line_check[write_fill];
  assign queue_head_data = queue_data[queue_head];
  assign queue_head_word = queue_word[queue_head];

  for (genvar word = 0; word < 4; word++) begin : g_fill_encode
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] unused_data;
    logic        unused_corrected;
    logic        unused_uncorrected;
    /* verilator lint_on UNUSEDSIGNAL */

    slc_ecc u_ecc (
      .data_in     (fill_data[32 * word +: 32]),
      .check_in    (7'd0),
      .check_out   (arriving_checks[word]),
      .data_out    (unused_data),
      .corrected   (unused_corrected),
      .uncorrected (unused_uncorrected)
    );
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cmd_valid <= 1'b0;
    end else begin
      write_cmd_valid <= write_from_fill | write_from_queue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_from_fill) begin
      write_cmd_set <= fill_line[write_fill][6:1];
      write_cmd_way <= fill_way[write_fill];
      write_cmd_select <= 4'b1111;
      write_cmd_lanes <= 4'hF;
      write_cmd_data <= write_fill_line ^ (inject_use ? {96'd0, inject_pattern} : 128'd0);
      write_cmd_check <= fill_checks;
    end else if (write_from_queue) begin
      write_cmd_set <= queue_set[queue_head];
      write_cmd_way <= queue_way[queue_head];
      write_cmd_select <= 4'b0001 << queue_head_word;
      write_cmd_lanes <= 4'b0001 << queue_head_word;
      write_cmd_data <= {4{queue_head_data ^ (inject_use ? inject_pattern : 32'd0)}};
      write_cmd_check <= {4{queue_check[queue_head]}};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // state updates

  logic [6:0] back_check;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_write_data;
  logic        unused_write_corrected;
  logic        unused_write_uncorrected;
  /* verilator lint_on UNUSEDSIGNAL */

  slc_ecc u_write_encode (
    .data_in     (back_wdata[31:0]),
    .check_in    (7'd0),
    .check_out   (back_check),
    .data_out    (unused_write_data),
    .corrected   (unused_write_corrected),
    .uncorrected (unused_write_uncorrected)
  );

  logic tag_grant_fill;
  logic tag_grant_inval;
  logic tag_grant_dbe;
  logic tag_grant_fill_inval;
  logic [7:0] inval_head_left;

  assign tag_grant_fill = tag_grant & (book_tag_source == TAG_FILL);
  assign tag_grant_inval = tag_grant & (book_tag_source == TAG_INVAL);
  assign tag_grant_dbe = tag_grant & (book_tag_source == TAG_DBE);
  assign tag_grant_fill_inval = tag_grant & (book_tag_source == TAG_FILL_INVAL);
  assign inval_head_left = inval_head_ways & ~word_ways(book_tag_addr[1:0], {book_tag_mask[2], book_tag_mask[0]});

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= '0;
      fill_has_victim <= '0;
      fill_tag_pending <= '0;
      fill_tag_written <= '0;
      fill_no_install <= '0;
      fill_noncacheable <= '0;
      fill_preload <= '0;
      fill_read_pending <= '0;
      fill_data_valid <= '0;
      fill_error_flag <= '0;
      fill_response_booked <= '0;
      fill_response_done <= '0;
      fill_installed <= '0;
      fill_age <= '0;
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      inval_valid <= '0;
      inval_head <= '0;
      inval_tail <= '0;
      inval_count <= '0;
      dbe_valid <= 1'b0;
      victim_pointer <= '0;
      marks <= '0;
    end else begin
      // fill entries
      for (int fill = 0; fill < FILLS; fill++) begin
        if (fill_age[fill] != 2'd3) begin
          fill_age[fill] <= fill_age[fill] + 2'd1;
        end
        if (fill_free_now[fill]) begin
          fill_active[fill] <= 1'b0;
        end
        if (fill_valid && fill_index == 2'(fill)) begin
          fill_data_valid[fill] <= 1'b1;
          fill_error_flag[fill] <= fill_error;
        end
        if (read_valid && read_ready && read_fill == 2'(fill)) begin
          fill_read_pending[fill] <= 1'b0;
        end
        if (tag_grant_fill && book_tag_fill == 2'(fill)) begin
          fill_tag_pending[fill] <= 1'b0;
          fill_tag_written[fill] <= ~cancel_fill_tag;
          fill_age[fill] <= 2'd0;
        end
        if (tag_grant_fill_inval && book_tag_fill == 2'(fill)) begin
          fill_tag_written[fill] <= 1'b0;
          fill_age[fill] <= 2'd0;
        end
        if (decide && fill_cancel[fill]) begin
          fill_tag_pending[fill] <= 1'b0;
        end
        if (decide && fill_fold[fill]) begin
          fill_tag_written[fill] <= 1'b0;
        end
        if (decide && back_write && fill_match[fill]) begin
          fill_no_install[fill] <= 1'b1;
        end
        if (response_grant && book_response_fill == 2'(fill)) begin
          fill_response_booked[fill] <= 1'b1;
        end
        if (delivering && delivered_fill == 2'(fill)) begin
          fill_response_done[fill] <= 1'b1;
        end
        if (write_from_fill && write_fill == 2'(fill)) begin
          fill_installed[fill] <= 1'b1;
        end
        if (drop_fill && post_fill == 2'(fill)) begin
          fill_active[fill] <= 1'b0;
        end
        if (decide && allocate && allocate_fill == 2'(fill)) begin
          fill_active[fill] <= 1'b1;
          fill_has_victim[fill] <= allocate_victim;
          fill_tag_pending[fill] <= allocate_victim;
          fill_tag_written[fill] <= 1'b0;
          fill_no_install[fill] <= ~allocate_victim;
          fill_noncacheable[fill] <= back_noncacheable;
          fill_preload[fill] <= back_is_preload;
          fill_read_pending[fill] <= 1'b1;
          fill_data_valid[fill] <= 1'b0;
          fill_error_flag[fill] <= 1'b0;
          fill_response_booked[fill] <= 1'b0;
          fill_response_done[fill] <= 1'b0;
          fill_installed[fill] <= 1'b0;
          fill_age[fill] <= 2'd0;
        end
      end

      // round-robin pointer and preload marks
      if (decide && allocate && allocate_victim) begin
        victim_pointer[back_set] <= allocate_way;
      end
      if (mark_clear) begin
        marks <= '0;
      end else begin
        if (decide && mark_hit) begin
          marks[back_set][hit_way] <= 1'b1;
        end
        if (write_from_fill && fill_preload[write_fill]) begin
          marks[fill_line[write_fill][6:1]][fill_way[write_fill]] <= 1'b1;
        end
      end

      // word write queue
      if (decide && push_queue) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 1'b1;
      end
      if (write_from_queue) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count_next;

      // invalidations, one tag word per booked slot
      if (decide && push_inval) begin
        inval_valid[inval_tail] <= 1'b1;
        inval_tail <= inval_tail + 1'b1;
      end
      if (tag_grant_inval) begin
        if (inval_head_left == '0) begin
          inval_valid[inval_head] <= 1'b0;
          inval_head <= inval_head + 1'b1;
        end
      end
      inval_count <= inval_count_next;

      // A second double error while one waits keeps only its replay, which meets the error again.
      if (tag_grant_dbe) begin
        dbe_valid <= 1'b0;
      end else if (double_error && !dbe_valid) begin
        dbe_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int fill = 0; fill < FILLS; fill++) begin
      if (decide && allocate && allocate_fill == 2'(fill)) begin
        fill_line[fill] <= back_line;
        fill_way[fill] <= allocate_way;
        fill_client[fill] <= back_client;
        fill_entry[fill] <= back_entry;
      end
      if (fill_valid && fill_index == 2'(fill)) begin
        fill_line_data[fill] <= fill_data;
        fill_line_check[fill] <= arriving_checks;
      end
    end
    if (decide && push_queue) begin
      queue_set[queue_tail] <= back_set;
      queue_way[queue_tail] <= update_way;
      queue_word[queue_tail] <= back_word;
      queue_data[queue_tail] <= back_wdata[31:0];
      queue_check[queue_tail] <= back_check;
    end
    if (decide && push_inval) begin
      inval_set[inval_tail] <= back_set;
      inval_ways[inval_tail] <= inval_new;
      inval_client[inval_tail] <= back_client;
    end
    if (tag_grant_inval) begin
      inval_ways[inval_head] <= inval_head_left;
    end
    if (double_error && !dbe_valid) begin
      dbe_set <= out_set;
      dbe_way <= out_way;
      dbe_client <= out_client;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // line read request, one fill entry at a time

  logic       pick_read_valid;
  logic [1:0] pick_read_fill;
  logic [1:0] read_rotate;

  always_comb begin
    pick_read_valid = 1'b0;
    pick_read_fill = 2'd0;
    for (int step = FILLS; step >= 1; step--) begin
      if (fill_active[2'(read_rotate + 2'(step))] && fill_read_pending[2'(read_rotate + 2'(step))]
          && !(drop_fill && post_fill == 2'(read_rotate + 2'(step)))) begin
        pick_read_valid = 1'b1;
        pick_read_fill = read_rotate + 2'(step);
      end
    end
  end

  // The request is a cycle old, so it is dropped for one cycle after it is taken.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_rotate <= 2'd0;
    end else begin
      read_valid <= pick_read_valid & ~(read_valid & read_ready);
      if (pick_read_valid) begin
        read_rotate <= pick_read_fill;
      end
    end
  end

  // the write buffer checks the next line a cycle ahead
  assign read_line_next = fill_line[pick_read_fill];

  always_ff @(posedge gated_clk) begin
    read_fill <= pick_read_fill;
    read_line <= read_line_next;
    read_noncacheable <= fill_noncacheable[pick_read_fill];
  end

  // A line read waits only for the buffer's writes of its line that came before its fill entry.
  // A later write of the line is held in the buffer until the fill's data has landed, so that a
  // stream of writes cannot hold the read back for ever. The buffer learns of the data a cycle
  // after it lands, which is after any write that saw the fill still without data has been pushed.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_landed <= 1'b0;
    end else begin
      fill_landed <= fill_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    fill_landed_fill <= fill_index;
  end

  // ---------------------------------------------------------------------------------------------
  // grant conditions and status

  // Both conditions are registered from the next state, so that the arbiter starts from flops. A
  // lookup in flight may still add one invalidation or one word write when it compares.
  logic       front_next;
  logic       back_next;
  logic       front_write_next;
  logic       back_write_next;
  logic [3:0] lookups_next;
  logic [3:0] writes_next;

  assign front_next = lookup_valid | (front_valid & ~front_phase);
  assign back_next = (front_valid & front_phase) | (back_valid & ~back_phase);
  assign front_write_next = lookup_valid ? lookup_write : (front_valid & ~front_phase & front_write);
  assign back_write_next = (front_valid & front_phase) ? front_write : (back_valid & ~back_phase & back_write);
  assign inval_count_next = inval_count + $bits(inval_count)'(decide & push_inval)
                          - $bits(inval_count)'(tag_grant_inval & (inval_head_left == '0));
  assign queue_count_next = queue_count + $bits(queue_count)'(decide & push_queue) - $bits(queue_count)'(write_from_queue);
  assign lookups_next = 4'(front_next) + 4'(back_next) + 4'(decide);
  assign writes_next = 4'(front_write_next) + 4'(back_write_next) + 4'(decide & back_write);

  // The lookup at its compare counts as one that may add an entry, and entries that leave in this
  // cycle are not counted, so the compare's own decision stays out of these paths.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      client_ok <= 1'b1;
      write_ok <= 1'b1;
    end else begin
      client_ok <= (4'(inval_count) + lookups_next) < 4'(INVALS);
      write_ok <= (4'(queue_count) + writes_next) < 4'(QUEUE);
    end
  end

  // A preload fill counts as finished when its entry is freed, whether it installed its line, was
  // cancelled by a write or got an error, so that a lost line never holds up the remaining count.
  logic [FILLS-1:0] preload_freed;
  logic [1:0]       preload_freed_count;
  logic [1:0]       preload_finished_count;

  assign preload_freed = fill_free_now & fill_preload;

  always_comb begin
    preload_freed_count = 2'd0;
    for (int fill = 0; fill < FILLS; fill++) begin
      preload_freed_count = preload_freed_count + 2'(preload_freed[fill]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_finished_count <= 2'd0;
    end else begin
      preload_finished_count <= preload_freed_count;
    end
  end

  assign preload_finished = preload_finished_count;
  assign preload_fills_busy = |(fill_active & fill_preload);

  logic chain_busy;

  assign busy = front_valid | back_valid | post_valid | out_valid | (|fill_active) | (queue_count != '0)
              | (inval_count != '0) | dbe_valid | tag_cmd_table | tag_recent_valid | tag0_enable | tag1_enable
              | write_cmd_valid | read_captured | (|delay_valid) | book_tag_valid | book_response_valid
              | read_valid | (preload_finished_count != 2'd0) | chain_busy | (|ecc_events_out) | response_valid;
  assign idle = ~(front_valid | back_valid | post_valid | out_valid | (|fill_active) | (queue_count != '0)
              | (inval_count != '0) | dbe_valid | tag_cmd_table | write_cmd_valid | (|delay_valid) | response_valid);

  // ---------------------------------------------------------------------------------------------
  // ECC registers (bank 0 counts for both banks)

  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_uncorrected_count;
  logic        access;
  logic        write_access;
  logic        owned;
  logic [31:0] read_data;
  logic        count_corrected;
  logic        count_uncorrected;

  assign access = chain_in.valid;
  assign write_access = chain_in.valid & chain_in.write;
  assign count_corrected = ecc_events_out[0] | ecc_events_in[0];
  assign count_uncorrected = ecc_events_out[1] | ecc_events_in[1];

  always_comb begin
    owned = 1'b0;
    read_data = 32'd0;
    if (BANK == 0) begin
      owned = 1'b1;
      case (chain_in.addr)
        REG_ECC_CORRECTED: read_data[15:0] = ecc_corrected_count;
        REG_ECC_UNCORRECTED: read_data[15:0] = ecc_uncorrected_count;
        REG_ECC_INJECT: read_data[1:0] = inject_mode;
        default: owned = 1'b0;
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected_count <= 16'd0;
      ecc_uncorrected_count <= 16'd0;
      inject_mode <= 2'd0;
    end else if (BANK == 0) begin
      if (write_access && chain_in.addr == REG_ECC_CORRECTED) begin
        ecc_corrected_count <= 16'd0;
      end else if (count_corrected && ecc_corrected_count != 16'hFFFF) begin
        ecc_corrected_count <= ecc_corrected_count + 16'd1;
      end
      if (write_access && chain_in.addr == REG_ECC_UNCORRECTED) begin
        ecc_uncorrected_count <= 16'd0;
      end else if (count_uncorrected && ecc_uncorrected_count != 16'hFFFF) begin
        ecc_uncorrected_count <= ecc_uncorrected_count + 16'd1;
      end
      if (write_access && chain_in.addr == REG_ECC_INJECT) begin
        inject_mode <= chain_in.data[1:0];
      end else if (inject_use || inject_taken_in) begin
        inject_mode <= 2'd0;
      end
    end
  end

  // chain stage
  logic        stage_valid;
  logic        stage_ack;
  logic        stage_write;
  logic [15:0] stage_addr;
  logic [31:0] stage_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_ack <= 1'b0;
    end else begin
      stage_valid <= chain_in.valid;
      stage_ack <= chain_in.ack | (access & owned);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chain_in.valid) begin
      stage_write <= chain_in.write;
      stage_addr <= chain_in.addr;
      stage_data <= (owned && !chain_in.write) ? read_data : chain_in.data;
    end
  end

  assign chain_busy = stage_valid;
  assign chain_out = '{valid: stage_valid, write: stage_write, addr: stage_addr, data: stage_data, ack: stage_ack};

  // No macro row is read on port 1 on the edge at which port 0 writes it. Data macro 4 takes every
  // write, so a data row collides whenever the rows match, whatever words are written. A write is
  // never replayed, and its port sends it only when no older read can still be replayed, so it never
  // meets the port's order hold. A fill freed behind a double-bit error was taken by the compare
  // just before, so no other compare has seen it and it has neither read nor data.
  always_ff @(posedge gated_clk) begin
    a_row_collision: assert (!(read_issue && write_cmd_valid
                              && write_cmd_set == back_set && write_cmd_way == read_way));
    a_tag_collision: assert (!(tag1_enable && tag0_enable && tag0_write && tag0_addr == {tag1_row, 1'b1}));
    a_write_not_replayed: assert (!(decide && back_write && decide_kind == RSP_REPLAY));
    a_write_in_order: assert (!(decide && back_write && back_in_order));
    a_drop_untouched: assert (!(drop_fill && (decide || !fill_read_pending[post_fill] || fill_data_valid[post_fill])));
  end

endmodule
