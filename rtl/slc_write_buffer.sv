// Write-through buffer: WTB_DEPTH line writes, sent to AXI strictly in the order the banks compared
// them and freed in order once their write response is back. A non-cacheable write keeps its entry
// until its response cycle has been booked, since its requester waits for BRESP. Line reads from
// memory ask here whether an older write of their line still waits for its response, and a write
// that came after a line read's fill is held until that fill's data has landed.
module slc_write_buffer
  import slc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // writes from the banks, at most one a cycle
  input  logic [NUM_BANKS-1:0]                 push_valid,
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0]  push_line,
  input  logic [NUM_BANKS-1:0][127:0]          push_data,
  input  logic [NUM_BANKS-1:0][15:0]           push_strobe,
  input  logic [NUM_BANKS-1:0]                 push_noncacheable,
  input  logic [NUM_BANKS-1:0][2:0]            push_client,
  input  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] push_entry,
  input  logic [NUM_BANKS-1:0]                 push_held,
  input  logic [NUM_BANKS-1:0][1:0]            push_held_fill,

  // fills whose data has landed, releasing the writes held behind them
  input  logic [NUM_BANKS-1:0]                 fill_landed,
  input  logic [NUM_BANKS-1:0][1:0]            fill_landed_fill,

  // oldest unsent write, to the AXI master
  output logic                                 send_valid,
  output logic [LINE_BITS-1:0]                 send_line,
  output logic [127:0]                         send_data,
  output logic [15:0]                          send_strobe,
  output logic                                 send_noncacheable,
  input  logic                                 send_take,

  // write responses, in order
  input  logic                                 ack_valid,
  input  logic                                 ack_error,
  output logic                                 ack_noncacheable,

  // booked response of a non-cacheable write
  output logic                                 book_valid,
  output logic [2:0]                           book_client,
  output logic                                 book_bank,
  input  logic                                 response_grant,
  output logic                                 response_valid,
  output logic [2:0]                           response_client,
  output logic [ENTRY_BITS-1:0]                response_entry,
  output logic                                 response_error,

  // line read hazard, for the line that each bank's read request takes next
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0]  check_line,
  output logic [NUM_BANKS-1:0]                 check_busy,

  output logic                                 release_slot,
  output logic                                 busy
);

  localparam int DEPTH = WTB_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]                  entry_acked;
  logic [DEPTH-1:0]                  entry_waiting;
  logic [DEPTH-1:0]                  entry_held;
  logic [DEPTH-1:0][1:0]             entry_held_fill;
  logic [DEPTH-1:0][LINE_BITS-1:0]   entry_line;
  logic [DEPTH-1:0][127:0]           entry_data;
  logic [DEPTH-1:0][15:0]            entry_strobe;
  logic [DEPTH-1:0]                  entry_noncacheable;
  logic [DEPTH-1:0][2:0]             entry_client;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]  entry_entry;
  logic [DEPTH-1:0]                  entry_bank;
  logic [DEPTH-1:0]                  entry_error;

  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] send_pointer;
  logic [INDEX_BITS-1:0] ack_pointer;
  logic [INDEX_BITS-1:0] free_pointer;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   unsent;

  // push
  logic                  push;
  logic                  push_bank;

  assign push = |push_valid;
  assign push_bank = push_valid[1];

  // free in order
  logic free_now;
  logic free_plain;

  assign free_plain = (count != '0) & entry_acked[free_pointer] & ~entry_noncacheable[free_pointer];
  assign free_now = free_plain | response_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_acked <= '0;
      entry_waiting <= '0;
      entry_held <= '0;
      tail <= '0;
      send_pointer <= '0;
      ack_pointer <= '0;
      free_pointer <= '0;
      count <= '0;
      unsent <= '0;
      release_slot <= 1'b0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (fill_landed[entry_bank[entry]] && fill_landed_fill[entry_bank[entry]] == entry_held_fill[entry]) begin
          entry_held[entry] <= 1'b0;
        end
      end
      if (push) begin
        entry_acked[tail] <= 1'b0;
        entry_waiting[tail] <= 1'b1;
        entry_held[tail] <= push_held[push_bank];
        tail <= tail + 1'b1;
      end
      if (send_take) begin
        send_pointer <= send_pointer + 1'b1;
      end
      if (ack_valid) begin
        entry_acked[ack_pointer] <= 1'b1;
        entry_waiting[ack_pointer] <= 1'b0;
        ack_pointer <= ack_pointer + 1'b1;
      end
      if (free_now) begin
        free_pointer <= free_pointer + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(free_now);
      unsent <= unsent + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(send_take);
      release_slot <= free_now;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_line[tail] <= push_line[push_bank];
      entry_data[tail] <= push_data[push_bank];
      entry_strobe[tail] <= push_strobe[push_bank];
      entry_noncacheable[tail] <= push_noncacheable[push_bank];
      entry_client[tail] <= push_client[push_bank];
      entry_entry[tail] <= push_entry[push_bank];
      entry_bank[tail] <= push_bank;
      entry_held_fill[tail] <= push_held_fill[push_bank];
    end
    if (ack_valid) begin
      entry_error[ack_pointer] <= ack_error;
    end
  end

  // oldest unsent entry, unless it is held behind a fill
  assign send_valid = (unsent != '0) & ~entry_held[send_pointer];
  assign send_line = entry_line[send_pointer];
  assign send_data = entry_data[send_pointer];
  assign send_strobe = entry_strobe[send_pointer];
  assign send_noncacheable = entry_noncacheable[send_pointer];
  assign ack_noncacheable = entry_noncacheable[ack_pointer];

  // The booking is a cycle old, so it is dropped for one cycle after its grant.
  logic book_ready;

  assign book_ready = (count != '0) & entry_acked[free_pointer] & entry_noncacheable[free_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      book_valid <= 1'b0;
    end else begin
      book_valid <= book_ready & ~response_grant;
    end
  end

  assign book_client = entry_client[free_pointer];
  assign book_bank = entry_bank[free_pointer];

  // response cycle, seven cycles after the booked slot
  logic [RESPONSE_DELAY-1:0]                 delay_valid;
  logic [RESPONSE_DELAY-1:0][2:0]            delay_client;
  logic [RESPONSE_DELAY-1:0][ENTRY_BITS-1:0] delay_entry;
  logic [RESPONSE_DELAY-1:0]                 delay_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[RESPONSE_DELAY-2:0], response_grant};
    end
  end

  always_ff @(posedge clk) begin
    delay_client <= {delay_client[RESPONSE_DELAY-2:0], entry_client[free_pointer]};
    delay_entry <= {delay_entry[RESPONSE_DELAY-2:0], entry_entry[free_pointer]};
    delay_error <= {delay_error[RESPONSE_DELAY-2:0], entry_error[free_pointer]};
  end

  assign response_valid = delay_valid[RESPONSE_DELAY-1];
  assign response_client = delay_client[RESPONSE_DELAY-1];
  assign response_entry = delay_entry[RESPONSE_DELAY-1];
  assign response_error = delay_error[RESPONSE_DELAY-1];

  // Line read hazard: any entry still waiting for its write response and not held. A held entry
  // of the line is held behind this very read, since a line has one fill at a time. check_line is
  // the line that each bank's read request takes at the next edge, and the answer is registered
  // with it, so that the check does not cross the die twice in one cycle. The write pushed in this
  // cycle is checked too, because it is waiting by the time the read goes out. An entry that is
  // acked meanwhile only delays the read by a cycle.
  logic [NUM_BANKS-1:0] check_next;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      check_next[bank] = push & ~push_held[push_bank] & (push_line[push_bank] == check_line[bank]);
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_waiting[entry] && !entry_held[entry] && entry_line[entry] == check_line[bank]) begin
          check_next[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_busy <= '0;
    end else begin
      check_busy <= check_next;
    end
  end

  assign busy = (count != '0) | (|delay_valid) | book_valid | release_slot;

endmodule
