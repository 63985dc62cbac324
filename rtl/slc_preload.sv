// Preload engine: after each tick it walks the next partition's table list twice, first summing the run
// lengths into the remaining line count, then issuing one lookup per line into that partition's group.
// The banks fetch and install the misses and mark what they found or installed, so a later line of the
// list never evicts an earlier one. The table macro sits here, on the ring through port 0.
module slc_preload
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // partition timer
  input  logic                  tick,
  input  logic [1:0]            next_part,
  input  logic [23:0]           cycles_left,

  // region control
  input  logic                  pause,
  input  logic [5:0]            region_base,

  // lookups
  output logic                  request_valid,
  output logic                  request_bank,
  output logic [LINE_BITS-1:0]  request_line,
  output logic [1:0]            request_part,
  input  logic                  grant,
  input  logic                  response_valid,
  input  logic [1:0]            response_kind,

  // banks
  input  logic [NUM_BANKS-1:0][1:0] finished,
  input  logic [NUM_BANKS-1:0]  fills_busy,
  output logic                  mark_clear,
  output logic                  fill_urgent,

  output logic                  busy,
  output logic                  idle,

  // register chain
  input  reg_chain_t            chain_in,
  output reg_chain_t            chain_out
);

  // ---------------------------------------------------------------------------------------------
  // clock gate

  logic gated_clk;
  logic gate_enable;

  slc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------------------------
  // table macro

  logic        ring_enable;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_din;
  logic [31:0] ring_dout;
  logic        walk_read;
  logic [$clog2(TABLE_WORDS)-1:0] walk_addr;
  logic [31:0] walk_dout;

  slc_sram_256x32 u_table (
    .clk0   (gated_clk),
    .csb0   (~ring_enable),
    .web0   (~ring_write),
    .wmask0 (4'hF),
    .addr0  (ring_addr),
    .din0   (ring_din),
    .dout0  (ring_dout),
    .clk1   (gated_clk),
    .csb1   (~walk_read),
    .addr1  (walk_addr),
    .dout1  (walk_dout)
  );

  // ---------------------------------------------------------------------------------------------
  // list walk

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    SUM,
    RUN,
    LOOKUP,
    OUTCOME,
    FINISH
  } walk_state_t;

  walk_state_t state;
  logic [1:0]  target;
  logic [$clog2(TABLE_WORDS_PER_PART)-1:0] index;
  logic        read_wait;
  logic        word_valid;
  logic [29:0] table_word;
  logic [21:0] run_line;
  logic [7:0]  run_left;
  logic        outstanding;
  logic [15:0] remaining;
  logic [23:0] margin;
  logic        margin_done;
  logic        restart;

  logic [7:0]  word_length;
  logic [21:0] word_start;
  logic        last_index;
  logic        settled;
  logic        take_outcome;
  logic        replay;

  assign word_length = table_word[29:22];
  assign word_start = table_word[21:0];
  assign last_index = (index == '1);
  assign settled = ~outstanding & (fills_busy == '0);
  // the lookup outcome is registered before use, since it leaves the bank late in its cycle
  logic       outcome_valid;
  logic [1:0] outcome_kind;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
      outcome_kind <= RSP_DATA;
    end else begin
      outcome_valid <= response_valid;
      outcome_kind <= response_kind;
    end
  end

  assign take_outcome = outcome_valid & outstanding;

  // pause in the cycle before, on the free clock, since the gate may be shut when a change starts
  logic pause_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_seen <= 1'b1;
    end else begin
      pause_seen <= pause;
    end
  end
  assign replay = take_outcome & (outcome_kind == RSP_REPLAY);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      target <= 2'd0;
      index <= '0;
      walk_read <= 1'b0;
      read_wait <= 1'b0;
      word_valid <= 1'b0;
      run_line <= 22'd0;
      run_left <= 8'd0;
      outstanding <= 1'b0;
      restart <= 1'b0;
      mark_clear <= 1'b0;
      margin <= 24'd0;
      margin_done <= 1'b0;
    end else begin
      walk_read <= 1'b0;
      read_wait <= walk_read;
      word_valid <= read_wait;
      mark_clear <= 1'b0;
      if (grant) begin
        outstanding <= 1'b1;
      end else if (take_outcome) begin
        outstanding <= 1'b0;
      end
      // A region change abandons the list when it starts, but a tick during the change still
      // has its list walked once the ports reopen.
      if (pause && !pause_seen) begin
        restart <= 1'b0;
      end
      if (tick) begin
        restart <= 1'b1;
      end

      // A tick or a region change stops the walk and drops any table read in flight, since its
      // word belongs to the old list. A tick then starts the new list once the old lookups and
      // fills have finished, and the partition number has settled by then.
      if (pause || tick) begin
        read_wait <= 1'b0;
        word_valid <= 1'b0;
      end
      if (pause) begin
        state <= IDLE;
      end else if (tick) begin
        state <= SETTLE;
      end else begin
        case (state)
          IDLE: begin
            if (restart) begin
              state <= SETTLE;
            end
          end
          SETTLE: begin
            if (settled) begin
              restart <= 1'b0;
              target <= next_part;
              index <= '0;
              margin_done <= 1'b0;
              mark_clear <= 1'b1;
              walk_read <= 1'b1;
              state <= SUM;
            end
          end
          SUM: begin
            if (word_valid) begin
              if (word_length == 8'd0 || last_index) begin
                index <= '0;
                walk_read <= 1'b1;
                state <= RUN;
              end else begin
                index <= index + 1'b1;
                walk_read <= 1'b1;
              end
            end
          end
          RUN: begin
            if (word_valid) begin
              if (word_length == 8'd0) begin
                state <= FINISH;
              end else begin
                run_line <= word_start;
                run_left <= word_length;
                state <= LOOKUP;
              end
            end
          end
          LOOKUP: begin
            if (grant) begin
              state <= OUTCOME;
            end
          end
          OUTCOME: begin
            if (take_outcome) begin
              if (replay) begin
                state <= LOOKUP;
              end else if (run_left != 8'd1) begin
                run_line <= run_line + 22'd1;
                run_left <= run_left - 8'd1;
                state <= LOOKUP;
              end else if (last_index) begin
                state <= FINISH;
              end else begin
                index <= index + 1'b1;
                walk_read <= 1'b1;
                state <= RUN;
              end
            end
          end
          FINISH: begin
            if (settled) begin
              margin <= cycles_left;
              margin_done <= 1'b1;
              state <= IDLE;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_wait) begin
      table_word <= walk_dout[29:0];
    end
  end

  assign walk_addr = {target, index};

  // entry bits 31:30 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_table_bits;
  assign unused_table_bits = walk_dout[31:30];
  /* verilator lint_on UNUSEDSIGNAL */

  // remaining line count: summed in the first pass, then one less for each line found, skipped for a
  // full group, or whose fill has finished
  logic        looked_up;
  logic [15:0] found;
  logic [15:0] added;

  assign looked_up = take_outcome & ((outcome_kind == RSP_DATA) | (outcome_kind == RSP_SKIP));
  assign found = 16'(looked_up) + 16'(finished[0]) + 16'(finished[1]);
  assign added = (state == SUM && word_valid && word_length != 8'd0) ? 16'(word_length) : 16'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 16'd0;
    end else if (state == SETTLE && settled && !tick && !pause) begin
      remaining <= 16'd0;
    end else if (remaining + added > found) begin
      remaining <= remaining + added - found;
    end else begin
      remaining <= 16'd0;
    end
  end

  // Preload fills rank above demand writes at the banks' write ports while this flag is set.
  // Revision A holds it at 0. The register stays in the netlist, so that revision B only
  // drives its input from the remaining count and the cycles left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_urgent <= 1'b0;
    end else begin
      fill_urgent <= 1'b0;
    end
  end

  assign request_valid = (state == LOOKUP);
  assign request_line = {region_base, run_line};
  assign request_bank = run_line[0];
  assign request_part = target;
  assign busy = (state != IDLE);
  assign idle = ~outstanding & (fills_busy == '0);

  // ---------------------------------------------------------------------------------------------
  // PRELOAD_MARGIN, PRELOAD_LEFT and the table on port 0

  logic        access;
  logic        table_access;
  logic        owned;
  logic [31:0] read_data;
  logic [1:0]  table_phase;
  logic        table_read;

  assign access = chain_in.valid;
  assign table_access = chain_in.valid && (chain_in.addr[15:8] == REG_PRELOAD_TABLE[15:8]);

  always_comb begin
    owned = 1'b1;
    read_data = 32'd0;
    if (table_access) begin
      read_data = 32'd0;
    end else begin
      case (chain_in.addr)
        REG_PRELOAD_MARGIN: read_data = {margin_done, 7'd0, margin};
        REG_PRELOAD_LEFT: read_data[15:0] = remaining;
        default: owned = 1'b0;
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_enable <= 1'b0;
      ring_write <= 1'b0;
      table_phase <= 2'd0;
    end else begin
      ring_enable <= table_access;
      ring_write <= table_access & chain_in.write;
      table_phase <= {table_phase[0], table_access};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (table_access) begin
      ring_addr <= chain_in.addr[7:0];
      ring_din <= chain_in.data;
      table_read <= ~chain_in.write;
    end
  end

  // chain stage; a table access leaves two cycles later with the macro's read data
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
      stage_valid <= (access & ~table_access) | table_phase[1];
      if (access) begin
        stage_ack <= chain_in.ack | owned;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access) begin
      stage_write <= chain_in.write;
      stage_addr <= chain_in.addr;
      stage_data <= (owned && !chain_in.write) ? read_data : chain_in.data;
    end else if (table_phase[1] && table_read) begin
      stage_data <= ring_dout;
    end
  end

  assign chain_out = '{valid: stage_valid, write: stage_write, addr: stage_addr, data: stage_data, ack: stage_ack};

  assign gate_enable = busy | tick | restart | access | stage_valid | (table_phase != 2'd0) | ring_enable | outstanding
                     | (finished != '0) | walk_read | read_wait | word_valid | mark_clear | outcome_valid;

endmodule
