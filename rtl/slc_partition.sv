// Partition state, timer inputs, budget period and the partition registers
module slc_partition
  import slc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              tmr_tick,
  input  logic [23:0]                       tmr_cycles_left,
  input  logic [1:0]                        tmr_next_part,

  input  logic                              sweep_busy,
  input  logic                              preload_busy,

  input  reg_chain_t                        chain_in,
  output reg_chain_t                        chain_out,

  output logic                              tick,
  output logic                              part_known,
  output logic [1:0]                        running_part,
  output logic [1:0]                        next_part,
  output logic [23:0]                       cycles_left,
  output logic                              period_boundary,
  output logic [NUM_PARTS-1:0][NUM_WAYS-1:0] way_mask,
  output logic [5:0]                        region_base,
  output logic                              region_base_write
);

  // timer inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 1'b0;
      part_known <= 1'b0;
      running_part <= 2'd0;
      next_part <= 2'd0;
      cycles_left <= 24'd0;
    end else begin
      tick <= tmr_tick;
      next_part <= tmr_next_part;
      cycles_left <= tmr_cycles_left;
      if (tmr_tick) begin
        part_known <= 1'b1;
        running_part <= tmr_next_part;
      end
    end
  end

  // register decode
  logic [15:0] budget_period;
  logic        access;
  logic        write_access;
  logic        owned;
  logic [31:0] read_data;

  assign access = chain_in.valid;
  assign write_access = chain_in.valid & chain_in.write;

  always_comb begin
    owned = 1'b1;
    read_data = 32'd0;
    case (chain_in.addr)
      REG_ID: read_data = SLC_ID;
      REG_REGION_BASE: read_data[5:0] = region_base;
      REG_STATUS: read_data[7:0] = {next_part, running_part, 1'b0, part_known, preload_busy, sweep_busy};
      REG_BUDGET_PERIOD: read_data[15:0] = budget_period;
      REG_WAY_MASK + 16'd0: read_data[7:0] = way_mask[0];
      REG_WAY_MASK + 16'd1: read_data[7:0] = way_mask[1];
      REG_WAY_MASK + 16'd2: read_data[7:0] = way_mask[2];
      REG_WAY_MASK + 16'd3: read_data[7:0] = way_mask[3];
      default: owned = 1'b0;
    endcase
  end

  // writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_base <= 6'd0;
      region_base_write <= 1'b0;
      budget_period <= 16'd1024;
      for (int part = 0; part < NUM_PARTS; part++) begin
        way_mask[part] <= NUM_WAYS'(2'b11 << (2 * part));
      end
    end else begin
      region_base_write <= write_access & (chain_in.addr == REG_REGION_BASE);
      if (write_access && chain_in.addr == REG_REGION_BASE) begin
        region_base <= chain_in.data[5:0];
      end
      if (write_access && chain_in.addr == REG_BUDGET_PERIOD) begin
        budget_period <= chain_in.data[15:0];
      end
      for (int part = 0; part < NUM_PARTS; part++) begin
        if (write_access && chain_in.addr == REG_WAY_MASK + 16'(part)) begin
          way_mask[part] <= chain_in.data[NUM_WAYS-1:0];
        end
      end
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
    stage_write <= chain_in.write;
    stage_addr <= chain_in.addr;
    if (access && owned && !chain_in.write) begin
      stage_data <= read_data;
    end else begin
      stage_data <= chain_in.data;
    end
  end

  assign chain_out = '{valid: stage_valid, write: stage_write, addr: stage_addr, data: stage_data, ack: stage_ack};

  // budget period
  // A tick restarts the period, because the tick reloads the budgets itself.
  // A period of 0 wraps the 16-bit count and lasts 65536 cycles. The compare is >= so that a
  // period written below the running count ends at once instead of after a wrap.
  logic [15:0] period_count;
  logic        period_end;

  assign period_end = (period_count >= budget_period - 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 16'd0;
      period_boundary <= 1'b0;
    end else if (tmr_tick) begin
      period_count <= 16'd0;
      period_boundary <= 1'b0;
    end else if (period_end) begin
      period_count <= 16'd0;
      period_boundary <= 1'b1;
    end else begin
      period_count <= period_count + 16'd1;
      period_boundary <= 1'b0;
    end
  end

endmodule
