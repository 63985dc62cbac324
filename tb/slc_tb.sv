// Self-checking top-level testbench of slc
module slc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import slc_pkg::*;
  import slc_tb_pkg::*;
  import slc_ref_model::*;

  // clocks and resets
  real period_ns = 10.0;
  real ring_period_ns = 40.2;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;

  // request ports, DMA last
  logic req_valid [NUM_PORTS];
  logic req_ready [NUM_PORTS];
  logic req_write [NUM_PORTS];
  logic [31:0] req_addr [NUM_PORTS];
  logic [31:0] core_wdata [NUM_CORES];
  logic [127:0] dma_wdata;
  logic rsp_valid [NUM_PORTS];
  logic rsp_ready [NUM_PORTS];
  logic [127:0] rsp_data [NUM_PORTS];
  logic rsp_error [NUM_PORTS];

  // timer
  logic tmr_tick;
  logic [23:0] tmr_cycles_left;
  logic [1:0] tmr_next_part;

  // ring
  logic ring_in_valid, ring_in_ready, ring_out_valid, ring_out_ready;
  logic [7:0] ring_in_data, ring_out_data;

  // AXI
  logic axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast, axi_bvalid, axi_bready;
  logic axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rlast;
  logic [3:0] axi_awid, axi_bid, axi_arid, axi_rid, axi_awcache, axi_arcache;
  logic [31:0] axi_awaddr, axi_araddr;
  logic [7:0] axi_awlen, axi_arlen;
  logic [2:0] axi_awsize, axi_arsize, axi_awprot, axi_arprot;
  logic [1:0] axi_awburst, axi_arburst, axi_bresp, axi_rresp;
  logic [127:0] axi_wdata, axi_rdata;
  logic [15:0] axi_wstrb;

  logic [16:0] scan_out;

  slc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out),
    .core0_req_valid(req_valid[0]),
    .core0_req_ready(req_ready[0]),
    .core0_req_write(req_write[0]),
    .core0_req_addr(req_addr[0]),
    .core0_req_wdata(core_wdata[0]),
    .core0_rsp_valid(rsp_valid[0]),
    .core0_rsp_ready(rsp_ready[0]),
    .core0_rsp_data(rsp_data[0]),
    .core0_rsp_error(rsp_error[0]),
    .core1_req_valid(req_valid[1]),
    .core1_req_ready(req_ready[1]),
    .core1_req_write(req_write[1]),
    .core1_req_addr(req_addr[1]),
    .core1_req_wdata(core_wdata[1]),
    .core1_rsp_valid(rsp_valid[1]),
    .core1_rsp_ready(rsp_ready[1]),
    .core1_rsp_data(rsp_data[1]),
    .core1_rsp_error(rsp_error[1]),
    .core2_req_valid(req_valid[2]),
    .core2_req_ready(req_ready[2]),
    .core2_req_write(req_write[2]),
    .core2_req_addr(req_addr[2]),
    .core2_req_wdata(core_wdata[2]),
    .core2_rsp_valid(rsp_valid[2]),
    .core2_rsp_ready(rsp_ready[2]),
    .core2_rsp_data(rsp_data[2]),
    .core2_rsp_error(rsp_error[2]),
    .core3_req_valid(req_valid[3]),
    .core3_req_ready(req_ready[3]),
    .core3_req_write(req_write[3]),
    .core3_req_addr(req_addr[3]),
    .core3_req_wdata(core_wdata[3]),
    .core3_rsp_valid(rsp_valid[3]),
    .core3_rsp_ready(rsp_ready[3]),
    .core3_rsp_data(rsp_data[3]),
    .core3_rsp_error(rsp_error[3]),
    .dma_req_valid(req_valid[4]),
    .dma_req_ready(req_ready[4]),
    .dma_req_write(req_write[4]),
    .dma_req_addr(req_addr[4]),
    .dma_req_wdata(dma_wdata),
    .dma_rsp_valid(rsp_valid[4]),
    .dma_rsp_ready(rsp_ready[4]),
    .dma_rsp_data(rsp_data[4]),
    .dma_rsp_error(rsp_error[4]),
    .tmr_tick(tmr_tick),
    .tmr_cycles_left(tmr_cycles_left),
    .tmr_next_part(tmr_next_part),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // drivers and models
  for (genvar i = 0; i < NUM_CORES; i++) begin : g_core
    slc_port_driver #(.PORT(i), .DATA_BITS(32)) u_driver (
      .clk(clk),
      .rst_n(rst_n),
      .req_valid(req_valid[i]),
      .req_ready(req_ready[i]),
      .req_write(req_write[i]),
      .req_addr(req_addr[i]),
      .req_wdata(core_wdata[i]),
      .rsp_valid(rsp_valid[i]),
      .rsp_ready(rsp_ready[i]),
      .rsp_data(rsp_data[i]),
      .rsp_error(rsp_error[i])
    );
  end

  slc_port_driver #(.PORT(CLIENT_DMA), .DATA_BITS(128)) u_dma_driver (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid[4]),
    .req_ready(req_ready[4]),
    .req_write(req_write[4]),
    .req_addr(req_addr[4]),
    .req_wdata(dma_wdata),
    .rsp_valid(rsp_valid[4]),
    .rsp_ready(rsp_ready[4]),
    .rsp_data(rsp_data[4]),
    .rsp_error(rsp_error[4])
  );

  slc_timer_driver u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .tmr_tick(tmr_tick),
    .tmr_cycles_left(tmr_cycles_left),
    .tmr_next_part(tmr_next_part)
  );

  slc_ring_driver u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  slc_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // edge count and traffic log
  bit recording;
  cycle_list response_log [NUM_PORTS];
  int delivered_log [$];
  bit opened [NUM_PORTS];
  longint open_at [NUM_PORTS];
  bit open_with_request [NUM_PORTS];
  longint last_accept_any;
  int accepted_since_reset [NUM_PORTS];
  longint closed_since;
  longint longest_closed;
  longint longest_closed_end;
  bit traffic_stop;

  always @(negedge clk) cycle++;

  always @(posedge clk) begin
    int delivered;
    delivered = 0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (!rst_n) begin
        opened[i] = 0;
        accepted_since_reset[i] = 0;
      end else begin
        if (req_valid[i] && req_ready[i] === 1'b1) begin
          last_accept_any = cycle;
          accepted_since_reset[i]++;
        end
        if (rsp_valid[i] === 1'b1 && rsp_ready[i]) begin
          delivered++;
          if (recording) response_log[i].push(cycle);
        end
        if (!opened[i] && req_ready[i] === 1'b1) begin
          opened[i] = 1;
          open_at[i] = cycle;
          open_with_request[i] = req_valid[i];
        end
      end
    end
    if (recording) delivered_log.push_back(delivered);

    // longest stretch with every port closed
    if (recording && rst_n) begin
      bit any_ready;
      any_ready = 0;
      for (int i = 0; i < NUM_PORTS; i++) if (req_ready[i] === 1'b1) any_ready = 1;
      if (!any_ready && closed_since < 0) closed_since = cycle;
      if (any_ready && closed_since >= 0) begin
        if (cycle - closed_since > longest_closed) begin
          longest_closed = cycle - closed_since;
          longest_closed_end = cycle;
        end
        closed_since = -1;
      end
    end else begin
      closed_since = -1;
    end
  end

  // AXI ready outputs before and after the master's first use
  bit axi_quiet;
  bit axi_ready_cleared;
  bit axi_used;

  always @(negedge rst_n) begin
    axi_quiet = 1;
    axi_ready_cleared = 0;
    axi_used = 0;
  end

  always @(posedge clk) begin
    // The zero check waits until the reset has been seen to clear both outputs, because a simulator
    // from a random start may leave a gated flop's asynchronous reset unapplied.
    if (!rst_n) begin
      if (axi_rready === 1'b0 && axi_bready === 1'b0) axi_ready_cleared = 1;
      axi_used = 0;
    end

    // A frame in flight when rst_n falls is served after the sweep, so it ends the quiet time too.
    if (!u_ring.idle() || tmr_tick) axi_quiet = 0;

    // checks
    if (checking && axi_ready_cleared && axi_quiet && (axi_rready !== 1'b0 || axi_bready !== 1'b0)) begin
      fail($sformatf("axi_rready %b axi_bready %b %s, with no request, tick or ring frame since the reset", axi_rready,
                     axi_bready, rst_n ? $sformatf("%0d cycles after rst_n release", cycle - release_cycle) : "in reset"));
      axi_quiet = 0;
    end
    if (checking && rst_n && axi_used && (axi_rready !== 1'b1 || axi_bready !== 1'b1)) begin
      fail($sformatf("axi_rready %b axi_bready %b after an AXI request since rst_n", axi_rready, axi_bready));
      axi_used = 0;
    end

    // first use
    if (rst_n) begin
      for (int i = 0; i < NUM_PORTS; i++) if (req_valid[i] && req_ready[i] === 1'b1) axi_quiet = 0;
      if (axi_arvalid === 1'b1 || axi_awvalid === 1'b1) axi_used = 1;
    end
  end

  // common helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic slc_request issue(int port, bit write, bit [31:0] addr, bit [127:0] data = '0, int gap = 0,
                                       longint not_before = 0);
    slc_request request = new();
    request.port = port;
    request.write = write;
    request.addr = addr;
    request.wdata = data;
    request.gap = gap;
    request.not_before = not_before;
    port_queue[port].push(request);
    return request;
  endfunction

  function automatic bit [127:0] fresh_data(int port);
    bit [127:0] data;
    data = {fresh_value(port), fresh_value(port), fresh_value(port), fresh_value(port)};
    if (port != CLIENT_DMA) data[127:32] = '0;
    return data;
  endfunction

  function automatic slc_request issue_write(int port, bit [31:0] addr, int gap = 0, longint not_before = 0);
    return issue(port, 1, addr, fresh_data(port), gap, not_before);
  endfunction

  task automatic wait_request(slc_request request, int limit = 20000);
    int waited = 0;
    while (!request.done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s got no response in %0d cycles", request.describe(), limit));
        return;
      end
    end
  endtask

  task automatic wait_all(slc_request list[$], int limit = 40000);
    foreach (list[i]) wait_request(list[i], limit);
  endtask

  function automatic int fetches(bit [31:0] addr);
    if (sb.read_count.exists(addr[31:4])) return sb.read_count[addr[31:4]];
    return 0;
  endfunction

  task automatic do_read(int port, bit [31:0] addr, output slc_request request);
    request = issue(port, 0, addr);
    wait_request(request);
  endtask

  task automatic do_write(int port, bit [31:0] addr, output slc_request request);
    request = issue_write(port, addr);
    wait_request(request);
  endtask

  // a read whose number of line fetches is known: 1 for a miss, 0 for a hit
  task automatic expect_read(int port, bit [31:0] addr, int expected_fetches, string why);
    slc_request request;
    int earlier = fetches(addr);
    do_read(port, addr, request);
    if (fetches(addr) - earlier != expected_fetches)
      fail($sformatf("%s: %s fetched the line %0d times, expected %0d", why, request.describe(), fetches(addr) - earlier,
                     expected_fetches));
  endtask

  task automatic drain(int limit = 60000);
    int waited = 0;
    while (!(sb.requests_outstanding() == 0 && sb.pending_writes() == 0 && u_memory.idle() && u_ring.idle() &&
             port_queue[0].size() == 0 && port_queue[1].size() == 0 && port_queue[2].size() == 0 &&
             port_queue[3].size() == 0 && port_queue[4].size() == 0 && req_valid[0] == 0 && req_valid[1] == 0 &&
             req_valid[2] == 0 && req_valid[3] == 0 && req_valid[4] == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d requests outstanding, %0d writes not in memory",
                       limit, sb.requests_outstanding(), sb.pending_writes()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // register ring

  task automatic ring_access(bit write, bit [15:0] addr, bit [31:0] data, output bit [31:0] rdata,
                             input bit may_abort = 0);
    ring_frame frame = new();
    int waited = 0;
    frame.write = write;
    frame.addr = addr;
    frame.data = data;
    ring_queue.push_back(frame);
    while (!frame.done) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("ring %s of %03h got no response", write ? "write" : "read", addr));
        rdata = 0;
        return;
      end
    end
    if (frame.aborted && !may_abort) fail($sformatf("ring %s of %03h was lost", write ? "write" : "read", addr));
    rdata = frame.rdata;
  endtask

  task automatic ring_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    ring_access(1, addr, data, unused);
  endtask

  task automatic ring_read(bit [15:0] addr, output bit [31:0] data);
    ring_access(0, addr, 0, data);
  endtask

  task automatic ring_expect(bit [15:0] addr, bit [31:0] expected, string why, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    ring_read(addr, value);
    check_count++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", why, addr, value, expected, mask));
  endtask

  function automatic bit [15:0] budget_register(int client, int bank, int part);
    return REG_BUDGET + 16'(8 * client + 4 * bank + part);
  endfunction

  function automatic bit [31:0] list_entry(int length, bit [31:0] addr);
    return {2'b00, 8'(length), addr[25:4]};
  endfunction

  task automatic clear_lists();
    for (int p = 0; p < NUM_PARTS; p++) ring_write(REG_PRELOAD_TABLE + 16'(64 * p), 0);
  endtask

  task automatic wait_preload_done(string why, int limit = 20000);
    bit [31:0] margin;
    int waited_from = int'(cycle);
    margin = 0;
    while (!margin[31]) begin
      ring_read(REG_PRELOAD_MARGIN, margin);
      if (int'(cycle) - waited_from > limit) begin
        fail($sformatf("%s: preload not done after %0d cycles (PRELOAD_MARGIN %08h)", why, limit, margin));
        return;
      end
    end
  endtask

  // A done list leaves nothing in the count, and its margin lies between the cycles left when its last
  // fetched line returned and when the bench saw bit 31.
  task automatic check_list_done(string why, longint tick_cycle, int window, bit [31:0] lines[$], longint seen_done);
    bit [31:0] margin;
    longint last_data, upper, lower;
    last_data = tick_cycle;
    foreach (lines[i])
      if (sb.last_data_cycle.exists(lines[i] >> 4) && sb.last_data_cycle[lines[i] >> 4] > last_data)
        last_data = sb.last_data_cycle[lines[i] >> 4];
    ring_read(REG_PRELOAD_MARGIN, margin);
    upper = window - 1 - (last_data - tick_cycle) + 2;
    lower = window - 1 - (seen_done - tick_cycle) - 2;
    note($sformatf("%s: PRELOAD_MARGIN %0d, bounds %0d..%0d", why, margin[23:0], lower, upper));
    check_count++;
    if (!margin[31] || margin[30:24] != 0)
      fail($sformatf("%s: PRELOAD_MARGIN reads %08h, expected bit 31 and no bits 30:24", why, margin));
    if (longint'(margin[23:0]) > upper || longint'(margin[23:0]) < lower)
      fail($sformatf("%s: PRELOAD_MARGIN %0d outside %0d..%0d (window %0d, last line data %0d and seen done %0d cycles after the tick)",
                     why, margin[23:0], lower, upper, window, last_data - tick_cycle, seen_done - tick_cycle));
    ring_expect(REG_PRELOAD_LEFT, 0, $sformatf("%s: PRELOAD_LEFT when the list is done", why));
  endtask

  // timer

  task automatic announce(bit [1:0] part);
    announced_part = part;
    wait_cycles(3);
  endtask

  // The announced partition starts at the tick, and the given one is announced after it.
  task automatic tick(bit [1:0] next_part, int window = 4000, int delay = 2);
    following_part = next_part;
    window_cycles = window;
    tick_at = cycle + delay;
    while (cycle <= tick_at + 1) @(posedge clk);
    wait_cycles(2);
  endtask

  // resets

  task automatic core_reset(real low_ns);
    #(period_ns * 0.37);
    rst_n = 0;
    sb.reset();
    #(low_ns);
    rst_n = 1;
    release_cycle = cycle;
  endtask

  task automatic ring_reset(real low_ns);
    ring_rst_n = 0;
    #(low_ns);
    ring_rst_n = 1;
  endtask

  task automatic wait_open(string why, int limit = 4000);
    int waited = 0;
    while (!(opened[0] && opened[1] && opened[2] && opened[3] && opened[4])) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ports still closed %0d cycles after reset", why, limit));
        return;
      end
    end
  endtask

  task automatic start_up();
    #1;
    rst_n = 0;
    ring_rst_n = 0;
    sb.reset();
    wait_cycles(3);
    checking = 1;
    #(ring_period_ns * 2.3);
    ring_rst_n = 1;
    wait_cycles(6);
    #(period_ns * 0.4);
    rst_n = 1;
    release_cycle = cycle;
    wait_open("start-up");
    ring_expect(REG_STATUS, 32'h0, "STATUS after the sweep, before the first tick", 32'h0000_0007);
  endtask

  // random traffic on one port over a pool of lines, with some cold misses and non-cacheable lines
  task automatic traffic(int port, int count, bit [31:0] pool[$], int write_percent, int cold_percent,
                         int uncached_percent, int gap_max);
    slc_request last;
    last = null;
    for (int n = 0; n < count && !traffic_stop; n++) begin
      int kind = random_below(100);
      bit [31:0] addr;
      if (kind < uncached_percent)
        addr = line_address(6'h10, random_below(4), random_below(4), random_below(2));
      else if (kind < uncached_percent + cold_percent)
        addr = line_address(6'h00, 16'h1000 + random_below(16'h6000), random_below(64), random_below(2));
      else
        addr = pool[random_below(pool.size())];
      addr[3:2] = random_below(4);
      last = issue(port, chance(write_percent), addr, fresh_data(port), random_below(gap_max + 1));
      while (port_queue[port].size() > 8 && !traffic_stop) @(posedge clk);
    end
    if (last != null) wait_request(last, 60000);
  endtask

  function automatic void build_pool(ref bit [31:0] pool[$], input int first_tag, input int lines);
    pool.delete();
    for (int n = 0; n < lines; n++)
      pool.push_back(line_address(6'h00, first_tag + n / 128, (n / 2) % 64, n % 2));
  endfunction

  // runs

  // workload: figures, then all five ports and the preload engine under the scoreboard

  task automatic measure_hit_latency();
    slc_request request;
    int worst = 0;
    bit [31:0] lines[4];
    for (int k = 0; k < 4; k++) begin
      lines[k] = line_address(6'h00, 16'h010, 2 * k, k % 2);
      expect_read(0, lines[k], 1, "hit latency line, first read");
    end
    wait_cycles(30);
    for (int k = 0; k < 4; k++) begin
      int earlier = fetches(lines[k]);
      do_read(k % 2 == 0 ? 0 : CLIENT_DMA, lines[k], request);
      if (fetches(lines[k]) != earlier) fail($sformatf("hit latency: %s missed", request.describe()));
      if (request.first_valid - request.accepted > worst) worst = int'(request.first_valid - request.accepted);
      if (request.first_valid - request.accepted != 9)
        fail($sformatf("uncontended hit %s took %0d cycles, expected 9", request.describe(), request.first_valid - request.accepted));
      wait_cycles(20);
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  // reads that bring lines in: both banks of each set, or one bank (0 or 1) when bank >= 0
  task automatic install_lines(int port, int tag, int first_set, int sets, int bank);
    slc_request list[$];
    for (int s = 0; s < sets; s++)
      for (int b = 0; b < NUM_BANKS; b++)
        if (bank < 0 || b == bank) list.push_back(issue(port, 0, line_address(6'h00, tag, first_set + s, b)));
    wait_all(list);
  endtask

  task automatic measure_port_rate();
    slc_request list[$];
    int earlier;
    real rate;
    install_lines(0, 16'h011, 0, 8, -1);
    wait_cycles(20);
    earlier = sb.axi_reads_total;
    for (int n = 0; n < 160; n++) list.push_back(issue(0, 0, line_address(6'h00, 16'h011, (n / 2) % 8, n % 2)));
    wait_all(list);
    if (sb.axi_reads_total != earlier) fail("port rate: the hit stream fetched lines");
    rate = real'(160 - 1 - 32) / real'(list[159].responded - list[32].responded);
    $display("FIGURE port_lines_per_cycle %0.3f", rate);
  endtask

  task automatic measure_peak();
    slc_request list[$];
    int earlier;
    int best;
    for (int c = 0; c < NUM_CORES; c++) install_lines(c, 16'h012 + c, 16 * c, 8, -1);
    wait_cycles(20);
    earlier = sb.axi_reads_total;
    delivered_log.delete();
    recording = 1;
    for (int n = 0; n < 160; n++)
      for (int c = 0; c < NUM_CORES; c++)
        list.push_back(issue(c, 0, line_address(6'h00, 16'h012 + c, 16 * c + (n / 2) % 8, n % 2)));
    wait_all(list);
    recording = 0;
    if (sb.axi_reads_total != earlier) fail("peak: the hit streams fetched lines");
    best = 0;
    for (int i = 0; i + 32 <= delivered_log.size(); i++) begin
      int sum = 0;
      for (int j = 0; j < 32; j++) sum += delivered_log[i + j];
      if (sum > best) best = sum;
    end
    $display("FIGURE peak_lines_per_cycle %0.3f", real'(best) / 32.0);
  endtask

  // Every port takes QUEUE_DEPTH hits while its responses are held. Once rsp_ready rises, the held
  // responses must leave one a cycle, because the two slots at the pins keep the next two of them.
  task automatic measure_queue_depth();
    int fewest = QUEUE_DEPTH + 1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      slc_request list[$];
      int accepted;
      longint quiet_since;
      int tag = port < NUM_CORES ? 16'h012 + port : 16'h012;
      int first_set = port < NUM_CORES ? 16 * port : 0;
      ready_percent[port] = 0;
      wait_cycles(2);
      for (int n = 0; n < 2 * QUEUE_DEPTH + 4; n++)
        list.push_back(issue(port, 0, line_address(6'h00, tag, first_set + n % 8, n % 2)));
      quiet_since = cycle;
      accepted = 0;
      while (cycle - quiet_since < 64) begin
        int now = 0;
        @(posedge clk);
        foreach (list[i]) if (list[i].accepted >= 0) now++;
        if (now != accepted) begin
          accepted = now;
          quiet_since = cycle;
        end
      end
      if (accepted < fewest) fewest = accepted;
      if (accepted != QUEUE_DEPTH)
        fail($sformatf("port %0d accepted %0d requests while its responses were held, expected QUEUE_DEPTH = %0d", port,
                       accepted, QUEUE_DEPTH));
      // req_ready stays high until the queue is full, so the held requests go in on consecutive cycles
      check_count++;
      for (int k = 1; k < QUEUE_DEPTH && k < accepted; k++)
        if (list[k].accepted != list[k - 1].accepted + 1) begin
          fail($sformatf("port %0d: held request %0d accepted at cycle %0d, %0d cycles after the one before it", port, k,
                         list[k].accepted, list[k].accepted - list[k - 1].accepted));
          break;
        end
      ready_percent[port] = 100;
      wait_all(list);

      // held responses back to back
      check_count++;
      for (int k = 1; k < QUEUE_DEPTH; k++)
        if (list[k].responded != list[k - 1].responded + 1) begin
          fail($sformatf("port %0d: held response %0d transferred at cycle %0d, %0d cycles after the one before it", port,
                         k, list[k].responded, list[k].responded - list[k - 1].responded));
          break;
        end
    end
    $display("FIGURE queue_depth %0d", fewest);
  endtask

  task automatic run_workload();
    bit [31:0] pool[$];
    start_up();
    build_pool(pool, 16'h100, 96);
    for (int p = 0; p < NUM_PARTS; p++) begin
      ring_write(REG_PRELOAD_TABLE + 16'(64 * p), list_entry(6, line_address(6'h00, 16'h400 + p, 40, 0)));
      ring_write(REG_PRELOAD_TABLE + 16'(64 * p + 1), list_entry(4, pool[8 * p]));
      ring_write(REG_PRELOAD_TABLE + 16'(64 * p + 2), 0);
    end
    announce(0);
    tick(1);
    wait_preload_done("partition 1 preload before the figures");

    measure_hit_latency();
    measure_port_rate();
    measure_peak();
    measure_queue_depth();

    // sustained traffic with window ticks and preloads
    for (int i = 0; i < NUM_PORTS; i++) ready_percent[i] = 85;
    memory_latency_max = 40;
    for (int p = 0; p < NUM_PARTS; p++) for (int k = 0; k < 10; k++) pool.push_back(line_address(6'h00, 16'h400 + p, 40 + k / 2, k % 2));
    window_cycles = 2500;
    following_part = 2;
    timer_auto = 1;
    traffic_stop = 0;
    fork
      traffic(0, 700, pool, 25, 10, 2, 3);
      traffic(1, 700, pool, 25, 10, 2, 3);
      traffic(2, 700, pool, 20, 15, 2, 2);
      traffic(3, 700, pool, 30, 5, 2, 4);
      traffic(CLIENT_DMA, 400, pool, 30, 10, 3, 6);
      begin
        bit [31:0] value;
        for (int n = 0; n < 12; n++) begin
          ring_expect(REG_ID, SLC_ID, "ID during traffic");
          ring_expect(REG_STATUS, 32'h4, "STATUS partition known during traffic", 32'h4);
          ring_read(REG_PRELOAD_LEFT, value);
          wait_cycles(200);
        end
      end
    join
    timer_auto = 0;
    for (int i = 0; i < NUM_PORTS; i++) ready_percent[i] = 100;
    drain();
    expect_no_errors("after the sustained traffic");
    ring_expect(REG_AXI_WRITE_ERRORS, 0, "no write error without error lines", 32'hFFFF);
  endtask

  // idle: a whole window with no requests and no preload work

  task automatic run_idle();
    int fetches_before, writes_before, frames_before;
    longint accepts_before;
    start_up();
    clear_lists();
    announce(0);
    tick(0, 600);
    wait_cycles(100);
    tick(0, 3000);
    wait_cycles(40);
    fetches_before = sb.axi_reads_total;
    writes_before = sb.axi_writes_total;
    frames_before = u_ring.frames_answered;
    accepts_before = last_accept_any;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    tick_at = last_tick_cycle + 3000;
    following_part = 0;
    while (cycle < tick_at) @(posedge clk);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (sb.axi_reads_total != fetches_before || sb.axi_writes_total != writes_before)
      fail("AXI traffic during the idle window");
    if (last_accept_any != accepts_before || u_ring.frames_answered != frames_before)
      fail("requests or frames during the idle window");
    wait_cycles(4);
    expect_read(0, line_address(6'h00, 16'h020, 1, 0), 1, "read after the idle window");
    expect_read(1, line_address(6'h00, 16'h020, 1, 0), 0, "second read after the idle window");
    drain();
  endtask

  // rst_n alone in mid-traffic

  task automatic check_first_access(string why);
    for (int i = 0; i < NUM_PORTS; i++)
      if (!open_with_request[i])
        fail($sformatf("%s: port %0d had no request waiting when it opened at cycle %0d", why, i, open_at[i]));
      else
        note($sformatf("%s: port %0d opened and took its first request at cycle %0d, %0d cycles after release", why, i,
                       open_at[i], open_at[i] - release_cycle));
  endtask

  task automatic keep_requests_waiting(bit [31:0] pool[$]);
    for (int i = 0; i < NUM_PORTS; i++)
      for (int n = 0; n < 3; n++) void'(issue(i, n == 1, pool[random_below(pool.size())], fresh_data(i)));
  endtask

  task automatic run_reset_core();
    bit [31:0] pool[$];
    bit [31:0] x, y, value;
    ring_frame frame;
    start_up();
    clear_lists();
    ring_write(REG_PRELOAD_TABLE + 16'd202, 32'h1234_5678);
    ring_write(REG_WAY_MASK + 16'd1, 32'h0000_0030);
    build_pool(pool, 16'h100, 64);
    announce(0);
    tick(1);

    // reset with traffic and a ring write in flight
    traffic_stop = 0;
    fork
      traffic(0, 300, pool, 30, 10, 3, 2);
      traffic(1, 300, pool, 30, 10, 3, 2);
      traffic(2, 300, pool, 30, 10, 3, 2);
      traffic(3, 300, pool, 30, 10, 3, 2);
      traffic(CLIENT_DMA, 200, pool, 30, 10, 3, 3);
      begin
        wait_cycles(400);
        frame = new();
        frame.write = 1;
        frame.addr = REG_BUDGET_PERIOD;
        frame.data = 32'h0777;
        ring_queue.push_back(frame);
        while (frame.first_byte < 0) @(posedge ring_clk);
        repeat (3) @(posedge ring_clk);
        keep_requests_waiting(pool);
        core_reset(period_ns * 12.6);
        wait_open("rst_n with traffic");
        check_first_access("rst_n with traffic");
        while (!frame.done) @(posedge clk);
        if (frame.aborted) fail("the ring write in flight at rst_n was lost");
        else if (frame.answered <= open_at[0])
          fail($sformatf("the ring write in flight at rst_n was answered at cycle %0d, before the ports opened at %0d",
                         frame.answered, open_at[0]));
        wait_cycles(300);
        traffic_stop = 1;
      end
    join
    drain();
    ring_expect(REG_BUDGET_PERIOD, 32'h0777, "ring write held across rst_n and served after the sweep");
    ring_expect(REG_WAY_MASK + 16'd1, 32'h0000_000C, "WAY_MASK[1] takes its reset value at rst_n");
    ring_expect(REG_PRELOAD_TABLE + 16'd202, 32'h1234_5678, "the preload table keeps its contents across rst_n");
    ring_expect(REG_STATUS, 32'h0, "STATUS after rst_n, before the first tick", 32'h0000_0007);

    // no allocation before the first tick
    x = line_address(6'h00, 16'h030, 7, 0);
    y = line_address(6'h00, 16'h031, 9, 1);
    expect_read(0, x, 1, "first read after rst_n");
    expect_read(0, x, 1, "partition unknown: the first read did not install the line");
    expect_read(CLIENT_DMA, y, 1, "DMA read after rst_n");
    expect_read(2, y, 1, "partition unknown: core read after a DMA read");
    tick(2);
    ring_expect(REG_STATUS, 32'h0000_0014 | (32'(2) << 6), "STATUS after the first tick", 32'h0000_00F7);
    expect_read(0, x, 1, "partition known: read misses and installs");
    expect_read(3, x, 0, "partition known: the installed line hits");

    // reset while the preload engine fetches
    for (int k = 0; k < 40; k++) fixed_latency[line_address(6'h00, 16'h410, k / 2, k % 2) >> 4] = 60;
    ring_write(REG_PRELOAD_TABLE + 16'd192, list_entry(40, line_address(6'h00, 16'h410, 0, 0)));
    ring_write(REG_PRELOAD_TABLE + 16'd193, 0);
    tick(3);
    wait_cycles(150);
    if (fetches(line_address(6'h00, 16'h410, 0, 0)) == 0) fail("the preload engine had not started before the reset");
    keep_requests_waiting(pool);
    core_reset(period_ns * 5.3);
    wait_open("rst_n during preload");
    check_first_access("rst_n during preload");
    begin
      int zone_before = 0;
      int zone_after = 0;
      for (int k = 0; k < 40; k++) zone_before += fetches(line_address(6'h00, 16'h410, k / 2, k % 2));
      wait_cycles(600);
      for (int k = 0; k < 40; k++) zone_after += fetches(line_address(6'h00, 16'h410, k / 2, k % 2));
      if (zone_after != zone_before)
        fail($sformatf("the preload engine fetched %0d lines after rst_n, before any tick", zone_after - zone_before));
    end
    drain();
    ring_expect(REG_PRELOAD_MARGIN, 32'h0, "PRELOAD_MARGIN after rst_n");
    tick(3);
    wait_preload_done("preload after the tick that follows rst_n", 20000);
    ring_expect(REG_PRELOAD_LEFT, 32'h0, "PRELOAD_LEFT when the list is done");
    tick(0);
    for (int k = 0; k < 40; k += 7)
      expect_read(1, line_address(6'h00, 16'h410, k / 2, k % 2), 0, "partition 3 hits on its preloaded line");
    fixed_latency.delete();
    drain();
  endtask

  // ring_rst_n alone, at each phase of a frame and its handshake

  task automatic run_reset_ring();
    bit [31:0] pool[$];
    bit [31:0] old_value, value;
    ring_frame frame, readback;
    int performed = 0;
    int skipped = 0;
    start_up();
    clear_lists();
    ring_write(REG_WAY_MASK + 16'd2, 32'h0000_0030);
    build_pool(pool, 16'h100, 64);
    announce(0);
    tick(0);
    old_value = 1024;
    traffic_stop = 0;
    fork
      traffic(0, 100000, pool, 30, 10, 2, 3);
      traffic(1, 100000, pool, 30, 10, 2, 3);
      traffic(3, 100000, pool, 30, 10, 2, 3);
      traffic(CLIENT_DMA, 100000, pool, 30, 10, 2, 5);
      begin
        for (int k = 0; k < 16; k++) begin
          bit [31:0] written = 32'h0200 + 32'h0011 * k;
          frame = new();
          frame.write = 1;
          frame.addr = REG_BUDGET_PERIOD;
          frame.data = written;
          ring_queue.push_back(frame);
          while (frame.first_byte < 0) @(posedge ring_clk);

          // the read-back waits behind the write, so it is offered through the reset and right after it
          readback = new();
          readback.write = 0;
          readback.addr = REG_BUDGET_PERIOD;
          ring_queue.push_back(readback);
          #(1.0 + 53.0 * k);
          ring_reset(ring_period_ns * 2.6);
          while (!readback.done) @(posedge clk);
          if (readback.aborted) ring_read(REG_BUDGET_PERIOD, value);
          else value = readback.rdata;
          check_count++;
          if (frame.done && !frame.aborted) begin
            if (value != written) fail($sformatf("ring reset %0d: answered write of %04h but the register reads %08h", k, written, value));
          end else if (value == written) begin
            performed++;
          end else if (value == old_value) begin
            skipped++;
          end else begin
            fail($sformatf("ring reset %0d, %0.0f ns into the frame: BUDGET_PERIOD reads %08h, expected the old %08h or the written %08h",
                           k, 53.0 * k, value, old_value, written));
          end
          old_value = value;
          ring_expect(REG_ID, SLC_ID, "ID after a ring reset");
        end
        note($sformatf("interrupted writes performed %0d, not performed %0d", performed, skipped));

        // a region change that a ring reset cuts is done once or not at all
        for (int k = 0; k < 2; k++) begin
          int sweeps = 0;
          longint stop_at;
          frame = new();
          frame.write = 1;
          frame.addr = REG_REGION_BASE;
          frame.data = 0;
          ring_queue.push_back(frame);
          while (frame.first_byte < 0) @(posedge ring_clk);
          #(300.0 + 40.0 * k);
          ring_reset(ring_period_ns * 3.1);
          stop_at = cycle + 2500;
          longest_closed = 0;
          recording = 1;
          while (cycle < stop_at) begin
            longint seen = longest_closed_end;
            @(posedge clk);
            if (longest_closed_end != seen && longest_closed >= 256) begin
              sweeps++;
              longest_closed = 0;
            end
          end
          recording = 0;
          note($sformatf("region write cut by a ring reset: %0d sweeps", sweeps));
          if (sweeps > 1) fail($sformatf("a region write cut by a ring reset closed the ports %0d times", sweeps));
          ring_expect(REG_REGION_BASE, 32'h0, "REGION_BASE after a cut region write");
        end
        traffic_stop = 1;
      end
    join
    drain();
    ring_expect(REG_WAY_MASK + 16'd2, 32'h0000_0030, "ring resets leave the core-domain registers unchanged");
    ring_expect(REG_STATUS, 32'h4, "ring resets leave the partition known", 32'h4);
  endtask

  // partitions, way groups and requests near a tick

  task automatic read_all(bit [31:0] lines[$]);
    slc_request list[$];
    foreach (lines[i]) list.push_back(issue(i % NUM_CORES, 0, lines[i]));
    wait_all(list);
  endtask

  // Round-robin victims in every set of both banks, in the running partition's two-way group. Line a
  // takes one way and b the other, both then hit, c evicts the older a, and a coming back evicts b.
  // Each step waits for the one before, so that every set sees one allocation at a time.
  task automatic victim_round(int tag, string why);
    bit [31:0] line_a[$], line_b[$], line_c[$];
    int before_a[NUM_BANKS * SETS_PER_BANK];
    int before_b[NUM_BANKS * SETS_PER_BANK];
    int before_c[NUM_BANKS * SETS_PER_BANK];
    for (int s = 0; s < NUM_BANKS * SETS_PER_BANK; s++) begin
      line_a.push_back(line_address(6'h00, tag, s / 2, s % 2));
      line_b.push_back(line_address(6'h00, tag + 1, s / 2, s % 2));
      line_c.push_back(line_address(6'h00, tag + 2, s / 2, s % 2));
      before_a[s] = fetches(line_a[s]);
      before_b[s] = fetches(line_b[s]);
      before_c[s] = fetches(line_c[s]);
    end
    read_all(line_a);
    read_all(line_b);
    read_all(line_a);
    read_all(line_b);
    read_all(line_c);
    read_all(line_b);
    read_all(line_a);
    for (int s = 0; s < NUM_BANKS * SETS_PER_BANK; s++) begin
      check_count++;
      if (fetches(line_a[s]) - before_a[s] != 2 || fetches(line_b[s]) - before_b[s] != 1 ||
          fetches(line_c[s]) - before_c[s] != 1)
        fail($sformatf("%s, bank %0d set %0d: lines a, b, c fetched %0d, %0d, %0d times, expected 2, 1, 1", why, s % 2, s / 2,
                       fetches(line_a[s]) - before_a[s], fetches(line_b[s]) - before_b[s], fetches(line_c[s]) - before_c[s]));
    end
  endtask

  task automatic expect_no_errors(string why);
    ring_expect(REG_ECC_CORRECTED, 0, $sformatf("%s: no corrected error without injection", why), 32'hFFFF);
    ring_expect(REG_ECC_UNCORRECTED, 0, $sformatf("%s: no double-bit error without injection", why), 32'hFFFF);
  endtask

  task automatic run_partition();
    bit [31:0] a, z, b1, b2, e1, q;
    slc_request request, second;
    start_up();
    clear_lists();
    announce(0);
    tick(1);

    // a core read hits only in its own group, a DMA read in any group
    a = line_address(6'h00, 16'h020, 3, 0);
    expect_read(0, a, 1, "partition 0, first read");
    expect_read(1, a, 0, "partition 0, second core");
    tick(2);
    expect_read(2, a, 1, "partition 1 misses on a line held only by partition 0");
    expect_read(3, a, 0, "partition 1, second read");
    expect_read(CLIENT_DMA, a, 0, "DMA read hits in any group");
    z = line_address(6'h00, 16'h021, 5, 1);
    expect_read(CLIENT_DMA, z, 1, "DMA read of an uncached line");
    expect_read(CLIENT_DMA, z, 1, "DMA reads never allocate");

    // a write updates its own group and invalidates the others
    do_write(3, a | 32'h4, request);
    expect_read(2, a, 0, "the writer's group keeps its updated copy");
    tick(0);
    tick(3);
    expect_read(0, a, 1, "a partition 1 write invalidated partition 0's copy");
    do_write(CLIENT_DMA, a, request);
    expect_read(1, a, 1, "a DMA write invalidated every copy");
    expect_read(CLIENT_DMA, a, 0, "DMA read after a core refetch");

    // two misses of one line from two ports fetch it once
    q = line_address(6'h00, 16'h022, 11, 1);
    begin
      int earlier = fetches(q);
      request = issue(0, 0, q, 0, 0, cycle + 4);
      second = issue(1, 0, q, 0, 0, cycle + 4);
      wait_request(request);
      wait_request(second);
      if (fetches(q) - earlier != 1) fail($sformatf("two reads of one missing line fetched it %0d times", fetches(q) - earlier));
    end

    // set up partition 3's group with both ways of one set
    b1 = line_address(6'h00, 16'h023, 9, 1);
    b2 = line_address(6'h00, 16'h024, 9, 1);
    tick(0);
    expect_read(0, b1, 1, "partition 3 installs b1");
    expect_read(1, b2, 1, "partition 3 installs b2");
    expect_read(2, b1, 0, "partition 3 holds b1");
    expect_read(3, b2, 0, "partition 3 holds b2");
    tick(3);
    e1 = line_address(6'h00, 16'h025, 12, 0);
    expect_read(0, e1, 1, "partition 0 installs e1");

    // requests granted before the tick belong to the old partition
    for (int trial = 0; trial < 3; trial++) begin
      int lead = 4 + 2 * trial;
      bit [31:0] y = line_address(6'h00, 16'h030 + trial, 9, 1);
      longint at = cycle + 40;
      int y_before = fetches(y);
      int e_before = fetches(e1);
      request = issue(1, 0, y, 0, 0, at - lead);
      second = issue(2, 0, e1, 0, 0, at - lead);
      following_part = 0;
      window_cycles = 4000;
      tick_at = at;
      wait_request(request);
      wait_request(second);
      while (cycle <= at + 2) @(posedge clk);
      if (request.accepted != at - lead || second.accepted != at - lead)
        note($sformatf("tick trial %0d: requests accepted at %0d and %0d, tick at %0d", trial, request.accepted, second.accepted, at));
      if (fetches(e1) != e_before)
        fail($sformatf("a read accepted %0d cycles before a tick missed on a line of the old partition's group", lead));
      if (fetches(y) - y_before != 1)
        fail($sformatf("a read accepted %0d cycles before a tick fetched its line %0d times", lead, fetches(y) - y_before));
      expect_read(3, b1, 0, $sformatf("after a tick with a miss %0d cycles before it, the new partition keeps b1", lead));
      expect_read(0, b2, 0, $sformatf("after a tick with a miss %0d cycles before it, the new partition keeps b2", lead));
      tick(3);
    end

    // requests right at the tick: any outcome, but every response correct
    for (int lead = 0; lead < 3; lead++) begin
      longint at = cycle + 30;
      slc_request list[$];
      for (int c = 0; c < NUM_CORES; c++) list.push_back(issue(c, c == 3, line_address(6'h00, 16'h040 + lead, 9, 1), fresh_data(c), 0, at - lead - c));
      list.push_back(issue(CLIENT_DMA, 0, b1, 0, 0, at - lead));
      following_part = 3;
      tick_at = at;
      wait_all(list);
      while (cycle <= at + 2) @(posedge clk);
    end
    drain();

    // victim choice in each partition's group, every round starting from the pointers that the last one left
    tick(1);
    victim_round(16'h500, "round-robin victims of partition 3");
    tick(0);
    victim_round(16'h510, "round-robin victims of partition 1");
    tick(2);
    victim_round(16'h520, "round-robin victims of partition 0");
    tick(2);
    victim_round(16'h530, "round-robin victims of partition 2");
    expect_no_errors("after the victim rounds");
  endtask

  // budgets per client, bank and partition, with a count of slots served per period

  task automatic stream_until(int port, int tag, int first_set, int bank, longint end_cycle);
    int n = 0;
    while (cycle < end_cycle) begin
      if (port_queue[port].size() < 4) begin
        void'(issue(port, 0, line_address(6'h00, tag, first_set + n % 16, bank)));
        n++;
      end
      @(posedge clk);
    end
  endtask

  task automatic miss_stream_until(int port, int first_set, int sets, int bank, longint end_cycle);
    int n = 0;
    while (cycle < end_cycle) begin
      if (port_queue[port].size() < 4) begin
        void'(issue(port, 0, line_address(6'h00, 16'h2000 + n, first_set + n % sets, bank)));
        n++;
      end
      @(posedge clk);
    end
  endtask

  function automatic int count_between(cycle_list log, longint from, longint to);
    int n = 0;
    for (int i = 0; i < log.size(); i++) if (log.at(i) >= from && log.at(i) < to) n++;
    return n;
  endfunction

  task automatic run_budget();
    longint start;
    int period = 1000;
    start_up();
    clear_lists();

    // four cores at 110 slots of bank 0 in a 1000-cycle period, with core 0 always missing
    ring_write(REG_BUDGET_PERIOD, period);
    for (int c = 0; c < NUM_CLIENTS; c++)
      for (int b = 0; b < NUM_BANKS; b++)
        ring_write(budget_register(c, b, 0), c < NUM_CORES ? 110 : 30);
    announce(0);
    tick(0, 100000);
    for (int c = 1; c < NUM_CORES; c++) install_lines(c, 16'h050, 16 * (c - 1), 16, 0);
    tick(0, 100000);
    start = last_tick_cycle;
    response_log[0].clear();
    response_log[1].clear();
    response_log[2].clear();
    response_log[3].clear();
    recording = 1;
    fork
      miss_stream_until(0, 48, 16, 0, start + 3 * period);
      stream_until(1, 16'h050, 0, 0, start + 3 * period);
      stream_until(2, 16'h050, 16, 0, start + 3 * period);
      stream_until(3, 16'h050, 32, 0, start + 3 * period);
    join
    recording = 0;
    for (int k = 0; k < 3; k++) begin
      longint from = start + k * period + 12;
      longint to = from + period;
      longint exhausted = -1;
      int served[NUM_CORES];
      int early_misses;
      for (int c = 0; c < NUM_CORES; c++) served[c] = count_between(response_log[c], from, to);
      note($sformatf("budget period %0d: cores served %0d %0d %0d %0d", k, served[0], served[1], served[2], served[3]));
      for (int c = 1; c < NUM_CORES; c++)
        assert (served[c] >= 110 - 2)
        else fail($sformatf("budget period %0d: core %0d was served %0d hits, its budget is 110 slots", k, c, served[c]));
      assert (served[0] >= 36 - 2)
      else fail($sformatf("budget period %0d: core 0 was served %0d misses, its budget of 110 slots covers 36", k, served[0]));

      // while cores 1 to 3 are in budget, core 0 misses only within its own budget
      for (int c = 1; c < NUM_CORES; c++) begin
        int n = 0;
        for (int i = 0; i < response_log[c].size(); i++) if (response_log[c].at(i) >= from && response_log[c].at(i) < to) begin
          n++;
          if (n == 110) begin
            if (response_log[c].at(i) > exhausted) exhausted = response_log[c].at(i);
            break;
          end
        end
      end
      early_misses = count_between(response_log[0], from, exhausted);
      assert (early_misses <= 37 + 2)
      else fail($sformatf("budget period %0d: core 0 was served %0d misses while the other cores were in budget, expected at most 37",
                          k, early_misses));
    end
    drain();

    // each pair of cores streams onto one bank, and budgets are kept per bank
    ring_write(budget_register(0, 0, 1), 300);
    ring_write(budget_register(0, 1, 1), 10);
    ring_write(budget_register(1, 0, 1), 50);
    ring_write(budget_register(1, 1, 1), 100);
    ring_write(budget_register(2, 0, 1), 10);
    ring_write(budget_register(2, 1, 1), 300);
    ring_write(budget_register(3, 0, 1), 100);
    ring_write(budget_register(3, 1, 1), 50);
    for (int b = 0; b < NUM_BANKS; b++) begin
      ring_write(budget_register(CLIENT_DMA, b, 1), 0);
      ring_write(budget_register(CLIENT_PRELOAD, b, 1), 0);
    end
    announce(1);
    tick(1, 100000);
    for (int c = 0; c < NUM_CORES; c++) install_lines(c, 16'h060, 16 * (c % 2), 16, c / 2);
    tick(1, 100000);
    start = last_tick_cycle;
    for (int c = 0; c < NUM_CORES; c++) response_log[c].clear();
    recording = 1;
    fork
      stream_until(0, 16'h060, 0, 0, start + 3 * period);
      stream_until(1, 16'h060, 16, 0, start + 3 * period);
      stream_until(2, 16'h060, 0, 1, start + 3 * period);
      stream_until(3, 16'h060, 16, 1, start + 3 * period);
    join
    recording = 0;
    for (int k = 0; k < 3; k++) begin
      longint from = start + k * period + 12;
      longint to = from + period;
      int served[NUM_CORES];
      int budget[NUM_CORES] = '{300, 50, 300, 50};
      for (int c = 0; c < NUM_CORES; c++) served[c] = count_between(response_log[c], from, to);
      note($sformatf("one bank per pair, period %0d: cores served %0d %0d %0d %0d", k, served[0], served[1], served[2],
                     served[3]));
      for (int c = 0; c < NUM_CORES; c++)
        assert (served[c] >= budget[c] - 2)
        else fail($sformatf("one bank per pair, period %0d: core %0d was served %0d hits on bank %0d, its budget there is %0d",
                            k, c, served[c], c / 2, budget[c]));

      // while the larger budget lasts, the core that ran out gets nothing more
      for (int c = 0; c < NUM_CORES; c += 2) begin
        longint in_budget_until = -1;
        int n = 0;
        int extra;
        for (int i = 0; i < response_log[c].size(); i++)
          if (response_log[c].at(i) >= from && response_log[c].at(i) < to) begin
            n++;
            if (n == budget[c]) begin
              in_budget_until = response_log[c].at(i);
              break;
            end
          end
        extra = count_between(response_log[c + 1], from, in_budget_until) - budget[c + 1];
        assert (extra <= 2)
        else fail($sformatf("one bank per pair, period %0d: core %0d was served %0d hits beyond its budget of %0d while core %0d was in budget",
                            k, c + 1, extra, budget[c + 1], c));
      end
    end
    drain();

    // A non-cacheable write's response cycle is charged in the bank of its line. Core 0 keeps its one
    // slot of bank 1 through 64 such writes to bank 0, eight in each buffer entry, and then gets that
    // slot at once against core 1's stream of hits on bank 1.
    tick(2, 100000);
    tick(2, 100000);
    install_lines(1, 16'h070, 0, 16, 1);
    expect_read(0, line_address(6'h00, 16'h071, 20, 1), 1, "core 0 line in bank 1");
    ring_write(REG_BUDGET_PERIOD, 0);
    ring_write(budget_register(0, 0, 2), 200);
    ring_write(budget_register(0, 1, 2), 1);
    tick(2, 100000);
    for (int k = 0; k < 8 * WTB_DEPTH; k++) begin
      slc_request request;
      do_write(0, line_address(6'h10, 16'h072, 20 + k % 32, 0) | 32'(4 * (k % 4)), request);
    end
    begin
      slc_request list[$];
      slc_request request;
      for (int n = 0; n < 200; n++) list.push_back(issue(1, 0, line_address(6'h00, 16'h070, n % 16, 1)));
      wait_cycles(30);
      do_read(0, line_address(6'h00, 16'h071, 20, 1), request);
      note($sformatf("core 0 read with one slot of bank 1 left: %0d cycles", request.responded - request.accepted));

      check_count++;
      if (request.responded - request.accepted > 40)
        fail($sformatf("core 0 with one slot of bank 1 left waited %0d cycles behind core 1's hits, after non-cacheable writes to bank 0",
                       request.responded - request.accepted));
      wait_all(list);
    end
    drain();
  endtask

  // preload: the table over the ring, the margin, victim choice, a cancelled preload fill and an early tick

  task automatic run_preload();
    bit [31:0] a1, a2, x1, x2, c1, c2, c3, b, late_line, other_line;
    bit [31:0] d1[NUM_BANKS], d2[NUM_BANKS], d3[NUM_BANKS];
    bit [31:0] value, margin;
    bit [31:0] patterns[8];
    bit [31:0] listed[$];
    int expected_fetch[bit [31:0]];
    int earlier[bit [31:0]];
    slc_request request;
    longint tick_cycle, done_cycle, fetch_cycle;
    start_up();
    clear_lists();

    // table words read back as written
    for (int i = 0; i < 8; i++) begin
      patterns[i] = {2'b00, 30'(32'h1555_5555 ^ (i * 32'h0123_4567))};
      ring_write(REG_PRELOAD_TABLE + 16'(40 + 29 * i), patterns[i]);
    end
    for (int i = 0; i < 8; i++) ring_expect(REG_PRELOAD_TABLE + 16'(40 + 29 * i), patterns[i], "preload table word");
    clear_lists();

    a1 = line_address(6'h00, 16'h420, 20, 0);
    a2 = line_address(6'h00, 16'h421, 20, 0);
    x1 = line_address(6'h00, 16'h422, 22, 1);
    x2 = line_address(6'h00, 16'h423, 22, 1);
    c1 = line_address(6'h00, 16'h424, 22, 1);
    c2 = line_address(6'h00, 16'h425, 22, 1);
    c3 = line_address(6'h00, 16'h427, 22, 1);
    b = line_address(6'h00, 16'h426, 30, 0);
    for (int k = 0; k < NUM_BANKS; k++) begin
      d1[k] = line_address(6'h00, 16'h428, 24, k);
      d2[k] = line_address(6'h00, 16'h429, 24, k);
      d3[k] = line_address(6'h00, 16'h42A, 24, k);
    end

    announce(2);
    tick(0);
    wait_preload_done("empty list");
    expect_read(0, a1, 1, "partition 2 installs a1");
    expect_read(0, x1, 1, "partition 2 installs x1");
    expect_read(0, x2, 1, "partition 2 installs x2");

    // d2 is installed last, so the victim pointer of its set stays on the one way that the list leaves free
    for (int k = 0; k < NUM_BANKS; k++) begin
      expect_read(1, d1[k], 1, "partition 2 installs d1");
      expect_read(1, d2[k], 1, "partition 2 installs d2");
    end

    ring_write(REG_PRELOAD_TABLE + 16'd128, list_entry(1, a1));
    ring_write(REG_PRELOAD_TABLE + 16'd129, list_entry(1, a2));
    ring_write(REG_PRELOAD_TABLE + 16'd130, list_entry(4, b));
    ring_write(REG_PRELOAD_TABLE + 16'd131, list_entry(1, c1));
    ring_write(REG_PRELOAD_TABLE + 16'd132, list_entry(1, c2));
    ring_write(REG_PRELOAD_TABLE + 16'd133, list_entry(1, c3));
    for (int k = 0; k < NUM_BANKS; k++) begin
      ring_write(REG_PRELOAD_TABLE + 16'(134 + 2 * k), list_entry(1, d1[k]));
      ring_write(REG_PRELOAD_TABLE + 16'(135 + 2 * k), list_entry(1, d3[k]));
    end
    ring_write(REG_PRELOAD_TABLE + 16'd138, 0);
    ring_expect(REG_PRELOAD_TABLE + 16'd130, list_entry(4, b), "list entry read back");

    foreach (expected_fetch[k]) expected_fetch.delete(k);
    expected_fetch[a1] = 0;
    expected_fetch[a2] = 1;
    for (int k = 0; k < 4; k++) expected_fetch[b + 32'(16 * k)] = 1;
    expected_fetch[c1] = 1;
    expected_fetch[c2] = 1;
    expected_fetch[c3] = 0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      expected_fetch[d1[k]] = 0;
      expected_fetch[d2[k]] = 0;
      expected_fetch[d3[k]] = 1;
    end
    expected_fetch[x1] = 0;
    expected_fetch[x2] = 0;
    foreach (expected_fetch[k]) earlier[k] = fetches(k);

    // partition 2 is preloaded while partition 0 runs with its own traffic
    tick(2);
    tick_cycle = last_tick_cycle;
    traffic_stop = 0;
    fork
      begin
        bit [31:0] pool[$];
        build_pool(pool, 16'h100, 32);
        traffic(1, 60, pool, 30, 10, 0, 4);
      end
      begin
        ring_read(REG_PRELOAD_LEFT, value);
        if (value > 13) fail($sformatf("PRELOAD_LEFT reads %0d during the walk of a 13-line list", value));
        wait_preload_done("partition 2 list");
        done_cycle = cycle;
      end
    join
    listed.delete();
    foreach (expected_fetch[k]) begin
      if (fetches(k) - earlier[k] != expected_fetch[k])
        fail($sformatf("preload of partition 2 fetched %08h %0d times, expected %0d", k, fetches(k) - earlier[k], expected_fetch[k]));
      if (expected_fetch[k] > 0) listed.push_back(k);
    end
    check_list_done("partition 2 list with a skipped line", tick_cycle, 4000, listed, done_cycle);
    ring_expect(REG_STATUS, 32'h0, "STATUS preload not busy when done", 32'h2);

    // the new window finds every preloaded line, and the lines it displaced are gone
    tick(1);
    expect_read(0, a1, 0, "found line a1 kept by the preload");
    expect_read(1, a2, 0, "preloaded a2 beside a1 in a two-way group");
    for (int k = 0; k < 4; k++) expect_read(2, b + 32'(16 * k), 0, "preloaded run");
    expect_read(3, c1, 0, "preloaded c1");
    expect_read(0, c2, 0, "preloaded c2 beside c1");
    expect_read(2, c3, 1, "c3 skipped by the preload, since c1 and c2 were marked");
    for (int k = 0; k < NUM_BANKS; k++) begin
      expect_read(3, d1[k], 0, "found line d1 kept by the preload");
      expect_read(0, d3[k], 0, "preloaded d3 in the way that d1 left");
      expect_read(1, d2[k], 1, "d2 displaced by d3");
    end
    expect_read(1, x1, 1, "x1 displaced by the preload");

    // a demand write against a preload fill of its line
    late_line = line_address(6'h00, 16'h430, 40, 0);
    other_line = line_address(6'h00, 16'h431, 41, 1);
    fixed_latency[late_line >> 4] = 200;
    ring_write(REG_PRELOAD_TABLE + 16'd192, list_entry(1, late_line));
    ring_write(REG_PRELOAD_TABLE + 16'd193, list_entry(1, other_line));
    ring_write(REG_PRELOAD_TABLE + 16'd194, 0);
    tick(3);
    tick_cycle = last_tick_cycle;
    begin
      int waited = 0;
      while (fetches(late_line) == 0 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (fetches(late_line) == 0) fail("the preload engine did not fetch the line that a demand write then met");
    end
    fetch_cycle = sb.last_read_cycle[late_line >> 4];
    do_write(2, late_line | 32'h8, request);
    note($sformatf("preload fetch of %08h at cycle %0d, answered after 200 cycles; %s", late_line, fetch_cycle,
                   request.describe()));

    // the cancelled line stays in the count until its data returns and the bank frees the entry
    ring_read(REG_PRELOAD_LEFT, value);
    check_count++;
    if (cycle >= fetch_cycle + 200)
      fail($sformatf("cancelled preload fill: PRELOAD_LEFT was read at cycle %0d, after the data returned", cycle));
    else if (value < 1 || value > 2)
      fail($sformatf("PRELOAD_LEFT reads %0d while a cancelled preload fill waits for its data, expected 1 or 2", value));
    ring_expect(REG_PRELOAD_MARGIN, 32'h0, "PRELOAD_MARGIN bit 31 while a cancelled preload fill waits", 32'h8000_0000);
    wait_preload_done("list with a cancelled preload fill");
    done_cycle = cycle;
    listed.delete();
    listed.push_back(late_line);
    listed.push_back(other_line);
    check_list_done("list with a cancelled preload fill", tick_cycle, 4000, listed, done_cycle);
    tick(0);
    expect_read(3, late_line, 1, "a cancelled preload fill is not installed");
    expect_read(0, other_line, 0, "the other preloaded line of the list");
    fixed_latency.delete();

    // a tick before the list is done
    for (int k = 0; k < 48; k++) fixed_latency[line_address(6'h00, 16'h440, k / 2, k % 2) >> 4] = 80;
    ring_write(REG_PRELOAD_TABLE + 16'd64, list_entry(48, line_address(6'h00, 16'h440, 0, 0)));
    ring_write(REG_PRELOAD_TABLE + 16'd65, 0);
    ring_write(REG_PRELOAD_TABLE + 16'd0, list_entry(3, line_address(6'h00, 16'h441, 50, 0)));
    ring_write(REG_PRELOAD_TABLE + 16'd1, 0);
    tick(1);
    wait_cycles(150);
    tick(0);
    begin
      int long_list_before = 0;
      int long_list_after = 0;
      wait_cycles(20);
      for (int k = 0; k < 48; k++) long_list_before += fetches(line_address(6'h00, 16'h440, k / 2, k % 2));
      ring_read(REG_PRELOAD_MARGIN, margin);
      if (margin[31]) begin
        for (int k = 0; k < 3; k++)
          if (fetches(line_address(6'h00, 16'h441, 50 + (k / 2), k % 2)) == 0)
            fail("PRELOAD_MARGIN bit 31 set before the new list was fetched");
      end
      wait_preload_done("list started at a tick before the previous one was done");
      for (int k = 0; k < 48; k++) long_list_after += fetches(line_address(6'h00, 16'h440, k / 2, k % 2));
      if (long_list_after != long_list_before)
        fail($sformatf("the abandoned list fetched %0d more lines after the tick", long_list_after - long_list_before));
      if (long_list_before >= 48) fail("the long list was finished before the tick, so the case tested nothing");
    end
    fixed_latency.delete();

    // A tick in the middle of a walk of lines that all hit, at each phase of a lookup. The count then
    // starts from the new list alone, whose four lines wait 200 cycles for their data.
    ring_write(REG_PRELOAD_TABLE + 16'd64, list_entry(24, line_address(6'h00, 16'h450, 0, 0)));
    ring_write(REG_PRELOAD_TABLE + 16'd65, 0);
    tick(1);
    wait_preload_done("list of lines that the next walks find");
    for (int trial = 0; trial < 12; trial++) begin
      bit [31:0] slow = line_address(6'h00, 16'h460 + trial, 20, 0);
      longint new_tick;
      for (int k = 0; k < 4; k++) fixed_latency[(slow + 32'(16 * k)) >> 4] = 200;
      ring_write(REG_PRELOAD_TABLE + 16'd0, list_entry(4, slow));
      ring_write(REG_PRELOAD_TABLE + 16'd1, 0);
      tick(1);
      wait_cycles(30 + trial);
      tick(0);
      new_tick = last_tick_cycle;
      ring_read(REG_PRELOAD_LEFT, value);
      check_count++;
      if (cycle >= new_tick + 200)
        fail($sformatf("tick trial %0d: PRELOAD_LEFT was read at cycle %0d, after the new list's data could return", trial, cycle));
      else if (value != 4)
        fail($sformatf("tick trial %0d, %0d cycles into a walk of hits: PRELOAD_LEFT reads %0d for a new list of 4 waiting lines",
                       trial, 30 + trial, value));
      ring_expect(REG_PRELOAD_MARGIN, 0, "PRELOAD_MARGIN bit 31 while the new list waits", 32'h8000_0000);
      wait_preload_done($sformatf("new list of tick trial %0d", trial));
      ring_expect(REG_PRELOAD_LEFT, 0, $sformatf("PRELOAD_LEFT when the list of tick trial %0d is done", trial));
      fixed_latency.delete();
    end
    drain();
  endtask

  // ECC single and double errors through ECC_INJECT

  task automatic run_ecc();
    bit [31:0] l1, l2, l3, l4, value;
    int corrected;
    slc_request request;
    start_up();
    clear_lists();
    announce(0);
    tick(0);
    ring_expect(REG_ECC_INJECT, 0, "ECC_INJECT at reset");
    ring_expect(REG_ECC_CORRECTED, 0, "ECC_CORRECTED at reset");

    // single-bit error stored by a fill in bank 0
    l1 = line_address(6'h00, 16'h070, 3, 0);
    ring_write(REG_ECC_INJECT, 1);
    ring_expect(REG_ECC_INJECT, 1, "ECC_INJECT armed for a single error", 32'h3);
    expect_read(0, l1, 1, "fill that stores a single-bit error");
    ring_expect(REG_ECC_INJECT, 0, "ECC_INJECT clears itself when a fill uses it", 32'h3);
    ring_read(REG_ECC_CORRECTED, value);
    corrected = value[15:0];
    if (corrected > 1) fail($sformatf("ECC_CORRECTED reads %0d after one fill", corrected));
    expect_read(1, l1, 0, "core hit on a row with a single-bit error");
    expect_read(CLIENT_DMA, l1, 0, "DMA hit on a row with a single-bit error");
    expect_read(2, l1, 0, "third read of the row");
    ring_expect(REG_ECC_CORRECTED, corrected + 3, "ECC_CORRECTED counts every corrected read", 32'hFFFF);
    ring_expect(REG_ECC_UNCORRECTED, 0, "no double-bit error yet", 32'hFFFF);

    // single-bit error stored by a demand write in bank 1
    l2 = line_address(6'h00, 16'h071, 5, 1);
    expect_read(0, l2, 1, "install l2");
    ring_write(REG_ECC_CORRECTED, 32'h0000_1234);
    ring_expect(REG_ECC_CORRECTED, 0, "a write clears ECC_CORRECTED", 32'hFFFF);
    ring_write(REG_ECC_INJECT, 1);
    do_write(2, l2 | 32'h8, request);
    wait_cycles(20);
    ring_expect(REG_ECC_INJECT, 0, "ECC_INJECT clears itself when a demand write uses it", 32'h3);
    expect_read(3, l2, 0, "hit on a row whose demand write stored a single-bit error");
    expect_read(CLIENT_DMA, l2, 0, "DMA hit on the same row");
    ring_expect(REG_ECC_CORRECTED, 2, "ECC_CORRECTED in bank 1", 32'hFFFF);

    // double-bit error stored by a fill in bank 0
    l3 = line_address(6'h00, 16'h072, 7, 0);
    ring_write(REG_ECC_INJECT, 2);
    ring_expect(REG_ECC_INJECT, 2, "ECC_INJECT armed for a double error", 32'h3);
    expect_read(0, l3, 1, "fill that stores a double-bit error");
    expect_read(1, l3, 1, "a double-bit error is handled as a miss");
    ring_expect(REG_ECC_UNCORRECTED, 1, "ECC_UNCORRECTED after one double-bit error", 32'hFFFF);
    expect_read(2, l3, 0, "a core read with its partition known installed the line again");
    ring_expect(REG_ECC_UNCORRECTED, 1, "no further double-bit error", 32'hFFFF);

    // double-bit error stored by a demand write in bank 1, met by the DMA port
    l4 = line_address(6'h00, 16'h073, 9, 1);
    expect_read(0, l4, 1, "install l4");
    ring_write(REG_ECC_INJECT, 2);
    do_write(3, l4, request);
    wait_cycles(20);
    expect_read(CLIENT_DMA, l4, 1, "DMA read of a row with a double-bit error fetches the line");
    expect_read(CLIENT_DMA, l4, 1, "a DMA read does not install the line again");
    expect_read(0, l4, 1, "core read installs it");
    expect_read(1, l4, 0, "then hits");
    ring_expect(REG_ECC_UNCORRECTED, 2, "ECC_UNCORRECTED after a bank 1 double-bit error", 32'hFFFF);
    ring_write(REG_ECC_UNCORRECTED, 32'h0);
    ring_expect(REG_ECC_UNCORRECTED, 0, "a write clears ECC_UNCORRECTED", 32'hFFFF);
    drain();
  endtask

  // AXI error responses

  task automatic run_axi_error();
    bit [31:0] e1, e2, e3, w1, w2, nc, g;
    bit [31:0] value;
    bit [31:0] listed[$];
    slc_request request;
    longint tick_cycle;
    int waited;
    start_up();
    clear_lists();
    announce(0);
    tick(0);
    e1 = line_address(6'h00, 16'h080, 4, 0);
    e2 = line_address(6'h10, 16'h081, 5, 1);
    w1 = line_address(6'h00, 16'h082, 6, 0);
    w2 = line_address(6'h10, 16'h083, 7, 1);
    nc = line_address(6'h10, 16'h084, 8, 0);
    sb.read_error[e1 >> 4] = 1;
    sb.read_error[e2 >> 4] = 1;
    sb.write_error[w1 >> 4] = 1;
    sb.write_error[w2 >> 4] = 1;

    // read errors
    expect_read(0, e1, 1, "cacheable read with RRESP not OKAY");
    expect_read(1, e1, 1, "a failed fill is not installed");
    expect_read(CLIENT_DMA, e1, 1, "DMA read with RRESP not OKAY");
    expect_read(2, e2, 1, "non-cacheable read with RRESP not OKAY");
    expect_read(2, nc, 1, "non-cacheable read after a failed one");
    expect_read(2, nc, 1, "non-cacheable reads are fetched every time");

    // write errors
    do_write(3, w2, request);
    do_write(CLIENT_DMA, w2, request);
    do_write(3, nc | 32'h4, request);
    ring_expect(REG_AXI_WRITE_ERRORS, 0, "non-cacheable write errors go to the requester and are not counted", 32'hFFFF);
    do_write(0, w1 | 32'hC, request);
    waited = 0;
    while (sb.bresp_errors_posted < 1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(10);
    ring_expect(REG_AXI_WRITE_ERRORS, 1, "a posted write with BRESP not OKAY is counted", 32'hFFFF);
    do_write(CLIENT_DMA, w1, request);
    waited = 0;
    while (sb.bresp_errors_posted < 2 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(10);
    ring_expect(REG_AXI_WRITE_ERRORS, 2, "a posted DMA write with BRESP not OKAY is counted", 32'hFFFF);
    ring_write(REG_AXI_WRITE_ERRORS, 32'h1);
    ring_expect(REG_AXI_WRITE_ERRORS, 0, "a write clears AXI_WRITE_ERRORS", 32'hFFFF);
    expect_read(1, w1, 1, "read of a line after failed posted writes");

    // a preload fetch that fails is dropped, but its line counts as finished
    e3 = line_address(6'h00, 16'h085, 10, 0);
    g = line_address(6'h00, 16'h086, 11, 1);
    sb.read_error[e3 >> 4] = 1;
    ring_write(REG_PRELOAD_TABLE + 16'd64, list_entry(1, e3));
    ring_write(REG_PRELOAD_TABLE + 16'd65, list_entry(1, g));
    ring_write(REG_PRELOAD_TABLE + 16'd66, 0);
    tick(1);
    tick_cycle = last_tick_cycle;
    wait_preload_done("list with a failed preload fetch");
    note($sformatf("preload fetch of %08h (RRESP SLVERR) at cycle %0d, of %08h at cycle %0d", e3, sb.last_read_cycle[e3 >> 4],
                   g, sb.last_read_cycle[g >> 4]));
    if (fetches(e3) != 1 || fetches(g) != 1)
      fail($sformatf("preload of a failing and a good line fetched them %0d and %0d times", fetches(e3), fetches(g)));
    listed.push_back(e3);
    listed.push_back(g);
    check_list_done("list with a failed preload fetch", tick_cycle, 4000, listed, cycle);
    tick(2);
    expect_read(0, g, 0, "the good preloaded line");
    expect_read(1, e3, 1, "the failed preload line was not installed");
    drain();
  endtask

  // register ring traffic, reset values, read-only and unlisted registers, frames across a sweep

  task automatic run_registers();
    bit [31:0] pool[$];
    bit [31:0] value;
    bit [15:0] unlisted[8] = '{16'h000E, 16'h000F, 16'h003F, 16'h0070, 16'h00FF, 16'h0200, 16'h8000, 16'hFFFF};
    ring_frame during[$];
    start_up();
    build_pool(pool, 16'h100, 64);
    for (int i = 0; i < NUM_PORTS; i++) ready_percent[i] = 80;
    traffic_stop = 0;
    fork
      traffic(0, 100000, pool, 30, 10, 2, 4);
      traffic(2, 100000, pool, 30, 10, 2, 4);
      traffic(CLIENT_DMA, 100000, pool, 30, 10, 2, 6);
      begin
        // reset values
        ring_expect(REG_ID, SLC_ID, "ID");
        ring_expect(REG_REGION_BASE, 0, "REGION_BASE reset value");
        ring_expect(REG_STATUS, 0, "STATUS before the first tick");
        ring_expect(REG_BUDGET_PERIOD, 1024, "BUDGET_PERIOD reset value");
        for (int p = 0; p < NUM_PARTS; p++) ring_expect(REG_WAY_MASK + 16'(p), 32'h3 << (2 * p), "WAY_MASK reset value");
        ring_expect(REG_PRELOAD_MARGIN, 0, "PRELOAD_MARGIN reset value");
        ring_expect(REG_PRELOAD_LEFT, 0, "PRELOAD_LEFT reset value");
        ring_expect(REG_ECC_CORRECTED, 0, "ECC_CORRECTED reset value");
        ring_expect(REG_ECC_UNCORRECTED, 0, "ECC_UNCORRECTED reset value");
        ring_expect(REG_ECC_INJECT, 0, "ECC_INJECT reset value");
        ring_expect(REG_AXI_WRITE_ERRORS, 0, "AXI_WRITE_ERRORS reset value");
        for (int c = 0; c < NUM_CLIENTS; c++)
          for (int b = 0; b < NUM_BANKS; b++)
            for (int p = 0; p < NUM_PARTS; p++)
              ring_expect(budget_register(c, b, p), 32'hFFFF, $sformatf("BUDGET[%0d][%0d][%0d] reset value", c, b, p));

        // fields and unlisted bits
        ring_write(REG_BUDGET_PERIOD, 32'hFFFF_1234);
        ring_expect(REG_BUDGET_PERIOD, 32'h1234, "BUDGET_PERIOD keeps bits 15:0");
        ring_write(REG_BUDGET_PERIOD, 1024);
        ring_write(REG_WAY_MASK + 16'd1, 32'hFFFF_FF0C);
        ring_expect(REG_WAY_MASK + 16'd1, 32'h0C, "WAY_MASK keeps bits 7:0");
        ring_write(budget_register(5, 1, 3), 32'hABCD_5678);
        ring_expect(budget_register(5, 1, 3), 32'h5678, "BUDGET keeps bits 15:0");
        ring_expect(budget_register(5, 1, 2), 32'hFFFF, "the neighbouring BUDGET register");
        ring_write(REG_ECC_INJECT, 32'hFFFF_FFFC);
        ring_expect(REG_ECC_INJECT, 0, "ECC_INJECT keeps bits 1:0");

        // read-only registers
        ring_write(REG_ID, 0);
        ring_expect(REG_ID, SLC_ID, "a write of ID changes nothing");
        ring_write(REG_STATUS, 32'hFFFF_FFFF);
        ring_expect(REG_STATUS, 0, "a write of STATUS changes nothing");
        ring_write(REG_PRELOAD_MARGIN, 32'hFFFF_FFFF);
        ring_expect(REG_PRELOAD_MARGIN, 0, "a write of PRELOAD_MARGIN changes nothing");
        ring_write(REG_PRELOAD_LEFT, 32'hFFFF_FFFF);
        ring_expect(REG_PRELOAD_LEFT, 0, "a write of PRELOAD_LEFT changes nothing");

        // write-one-to-clear counters
        ring_write(REG_ECC_CORRECTED, 32'hFFFF);
        ring_expect(REG_ECC_CORRECTED, 0, "ECC_CORRECTED after a write");
        ring_write(REG_AXI_WRITE_ERRORS, 0);
        ring_expect(REG_AXI_WRITE_ERRORS, 0, "AXI_WRITE_ERRORS after a write");

        // unlisted addresses answer nothing and read 0
        foreach (unlisted[i]) begin
          ring_read(unlisted[i], value);
          ring_write(unlisted[i], 32'hFFFF_FFFF);
        end
        ring_expect(REG_ID, SLC_ID, "ID after writes of unlisted addresses");

        // table words
        for (int i = 0; i < 16; i++) ring_write(REG_PRELOAD_TABLE + 16'(17 * i), {2'b00, 30'(32'h2AAA_5555 + 32'h0101_0101 * i)});
        for (int i = 0; i < 16; i++)
          ring_expect(REG_PRELOAD_TABLE + 16'(17 * i), {2'b00, 30'(32'h2AAA_5555 + 32'h0101_0101 * i)}, "preload table word");

        // frames sent during a region change are served after it
        region_next = 0;
        region_changing = 1;
        ring_write(REG_REGION_BASE, 32'hFFFF_FFC0);
        for (int i = 0; i < 3; i++) begin
          ring_frame frame = new();
          frame.write = 0;
          frame.addr = i == 0 ? REG_ID : i == 1 ? REG_WAY_MASK + 16'd1 : REG_BUDGET_PERIOD;
          ring_queue.push_back(frame);
          during.push_back(frame);
        end
        foreach (during[i]) while (!during[i].done) @(posedge clk);
        if (during[0].rdata != SLC_ID || during[1].rdata != 32'h0C || during[2].rdata != 1024)
          fail($sformatf("frames sent during a region change read %08h %08h %08h", during[0].rdata, during[1].rdata,
                         during[2].rdata));
        value = 1;
        while (value[0]) ring_read(REG_STATUS, value);
        region_changing = 0;
        ring_expect(REG_REGION_BASE, 0, "REGION_BASE keeps bits 5:0");

        // STATUS after the first tick
        clear_lists();
        announce(1);
        tick(2);
        ring_expect(REG_STATUS, 32'h0000_0094, "STATUS after a tick (partition 1 running, 2 next)");
        wait_cycles(200);
        traffic_stop = 1;
      end
    join
    for (int i = 0; i < NUM_PORTS; i++) ready_percent[i] = 100;
    drain();
  endtask

  // region base change in mid-traffic, with a fill in flight

  // REGION_BASE written twice in one change, the second time in its drain or in its sweep. The block
  // ends with the last value either way. A write in the drain is taken by the change in progress, so
  // the ports reopen one sweep after a fill in flight is answered. A write in the sweep adds a second
  // drain and sweep.
  task automatic region_write_in_change(bit in_sweep, bit [5:0] first_base, bit [5:0] last_base);
    slc_request fill;
    bit [31:0] value, slow, kept, passed;
    longint closed;
    slow = line_address(region_base, 16'h110, 30, 1);
    kept = line_address(last_base, 16'h111, 31, 0);
    passed = line_address(first_base, 16'h112, 32, 1);
    fill = null;
    if (!in_sweep) begin
      fixed_latency[slow >> 4] = 300;
      fill = issue(0, 0, slow);
      while (fetches(slow) == 0) @(posedge clk);
    end

    // both writes, the second once the first is answered
    recording = 1;
    longest_closed = 0;
    region_next = last_base;
    region_changing = 1;
    ring_write(REG_REGION_BASE, 32'(first_base));
    ring_write(REG_REGION_BASE, 32'(last_base));
    value = 1;
    while (value[0]) ring_read(REG_STATUS, value);
    region_base = last_base;
    region_changing = 0;
    recording = 0;

    // one sweep or two
    check_count++;
    if (in_sweep) begin
      closed = longest_closed;
      note($sformatf("REGION_BASE written in the sweep: ports closed for %0d cycles", closed));
      if (closed < 768 || closed > 1280)
        fail($sformatf("REGION_BASE written in the sweep: ports closed for %0d cycles, expected two sweeps", closed));
    end else begin
      wait_request(fill);
      closed = longest_closed_end - fill.responded;
      note($sformatf("REGION_BASE written in the drain: ports reopened %0d cycles after the fill was answered", closed));
      if (closed > 768)
        fail($sformatf("REGION_BASE written in the drain: ports reopened %0d cycles after the fill was answered, expected one sweep",
                       closed));
    end
    ring_expect(REG_REGION_BASE, 32'(last_base), "REGION_BASE after two writes in one change");
    expect_read(0, kept, 1, "line of the last base written");
    expect_read(1, kept, 0, "the last base written is cacheable");
    expect_read(2, passed, 1, "line of the base written first");
    expect_read(3, passed, 1, "the base written first is not cacheable");
  endtask

  // The ring runs on its own clock. A trial that must land a frame on a given clk cycle starts at a clk
  // edge just after a ring_clk edge, so that the frames then land on the same cycles every time.
  realtime ring_rise_ns;

  always @(posedge ring_clk) ring_rise_ns = $realtime;

  task automatic ring_phase_align();
    longint from = cycle;
    do @(posedge clk); while ($realtime - ring_rise_ns >= 0.3 && cycle < from + 2000);
    if (cycle >= from + 2000) fail("no clk edge within 0.3 ns after a ring_clk edge in 2000 cycles");
  endtask

  // One change with two REGION_BASE writes, the first frame sent WRITE_FROM cycles after the aligned edge
  // and the second as soon as the first is answered, while core 0's miss takes the given memory latency.
  // The drain ends in the cycle in which that miss's response reaches the pins. The second write lands
  // write_at cycles after the aligned edge, measured with the ports open, where req_ready reads low from
  // the next cycle.
  localparam int WRITE_FROM = 40;

  task automatic region_write_at_drain_end(int latency, int write_at, output int fill_at);
    slc_request fill;
    bit [31:0] slow, kept, passed, value;
    bit [5:0] first_base, last_base;
    longint start, closed;
    int sweeps, expected;
    first_base = region_base ^ 6'h04;
    last_base = region_base ^ 6'h09;
    slow = line_address(region_base, 16'h118 + latency, 34, 0);
    kept = line_address(last_base, 16'h119, 35 + latency % 8, 1);
    passed = line_address(first_base, 16'h11A, 44 + latency % 8, 0);
    fixed_latency[slow >> 4] = latency;
    ring_phase_align();
    start = cycle;
    fill = issue(0, 0, slow);
    while (cycle < start + WRITE_FROM) @(posedge clk);
    check_count++;
    if (fetches(slow) == 0) fail($sformatf("REGION_BASE written at the drain's end: %s not sent to memory in %0d cycles",
                                           fill.describe(), WRITE_FROM));
    recording = 1;
    longest_closed = 0;
    region_next = last_base;
    region_changing = 1;
    ring_write(REG_REGION_BASE, 32'(first_base));
    ring_write(REG_REGION_BASE, 32'(last_base));
    value = 1;
    while (value[0]) ring_read(REG_STATUS, value);
    region_base = last_base;
    region_changing = 0;
    recording = 0;
    wait_request(fill);

    // a write in the drain's last cycle, or later, starts a second drain and sweep
    fill_at = int'(fill.first_valid - start);
    closed = longest_closed_end - fill.responded;
    sweeps = closed > 768 ? 2 : 1;
    expected = write_at >= fill_at ? 2 : 1;
    note($sformatf("REGION_BASE written %0d cycles after the drain's last cycle: ports reopened %0d cycles after the fill was answered",
                   write_at - fill_at, closed));
    if (sweeps != expected)
      fail($sformatf("REGION_BASE written again %0d cycles after the drain's last cycle (the fill's response on the pins): %0d sweeps, expected %0d (ports reopened %0d cycles after the fill was answered)",
                     write_at - fill_at, sweeps, expected, closed));
    ring_expect(REG_REGION_BASE, 32'(last_base), "REGION_BASE after two writes at the drain's end");
    expect_read(0, kept, 1, "line of the last base written at the drain's end");
    expect_read(1, kept, 0, "the last base written at the drain's end is cacheable");
    expect_read(2, passed, 1, "line of the base written first at the drain's end");
    expect_read(3, passed, 1, "the base written first at the drain's end is not cacheable");
    fixed_latency.delete();
  endtask

  // The second write in the drain's last cycle, where the base is taken. The landing cycle of a second
  // frame is measured first, behind a write of ID, with the ports open.
  task automatic region_write_drain_end();
    bit [31:0] value;
    longint start, fall;
    int write_at, fill_at, offset;
    memory_ready_percent = 100;
    ring_out_ready_percent = 100;
    ring_gap_percent = 0;
    ring_phase_align();
    start = cycle;
    while (cycle < start + WRITE_FROM) @(posedge clk);
    region_next = region_base;
    region_changing = 1;
    fall = -1;
    fork
      begin
        ring_write(REG_ID, 0);
        ring_write(REG_REGION_BASE, 32'(region_base));
      end
      begin
        while (req_ready[1] === 1'b1) @(posedge clk);
        fall = cycle;
      end
    join
    value = 1;
    while (value[0]) ring_read(REG_STATUS, value);
    region_changing = 0;
    write_at = int'(fall - 1 - start);
    note($sformatf("second ring frame lands %0d cycles after the ring_clk edge", write_at));

    // a guess, then the latency that ends the drain in the write's cycle
    region_write_at_drain_end(write_at - 20, write_at, fill_at);
    offset = fill_at - (write_at - 20);
    region_write_at_drain_end(write_at - offset, write_at, fill_at);
    check_count++;
    if (fill_at != write_at)
      fail($sformatf("REGION_BASE written at the drain's end: the fill reached the pins %0d cycles after the second write, so the case was not exercised",
                     fill_at - write_at));
    memory_ready_percent = 80;
    ring_out_ready_percent = 70;
    ring_gap_percent = 10;
  endtask

  task automatic run_region();
    bit [31:0] pool[$];
    bit [31:0] a0, a20, f0, f20, value;
    slc_request request, fill;
    longint change_start, reopen;
    int longest;
    start_up();
    clear_lists();
    announce(0);
    tick(0);
    a0 = 32'h0000_1000;
    a20 = 32'h8000_1000;
    f0 = 32'h0000_2000;
    f20 = 32'h8000_2000;
    expect_read(0, a0, 1, "line of region 0");
    expect_read(1, a0, 0, "line of region 0 cached");
    for (int n = 0; n < 32; n++) begin
      pool.push_back(line_address(6'h00, 16'h100 + n % 2, n / 2, n % 2));
      pool.push_back(line_address(6'h20, 16'h100 + n % 2, n / 2, n % 2));
    end
    fixed_latency[f0 >> 4] = 300;
    for (int i = 1; i < NUM_PORTS; i++) ready_percent[i] = 85;
    traffic_stop = 0;
    fork
      traffic(1, 100000, pool, 30, 0, 5, 2);
      traffic(2, 100000, pool, 30, 0, 5, 2);
      traffic(3, 100000, pool, 30, 0, 5, 2);
      traffic(CLIENT_DMA, 100000, pool, 30, 0, 5, 3);
      begin
        wait_cycles(200);
        fill = issue(0, 0, f0);
        while (fetches(f0) == 0) @(posedge clk);
        ready_percent[3] = 0;
        recording = 1;
        longest_closed = 0;
        change_start = cycle;
        region_next = 6'h20;
        region_changing = 1;
        ring_write(REG_REGION_BASE, 32'h20);
        wait_cycles(100);
        ready_percent[3] = 85;
        value = 1;
        while (value[0]) ring_read(REG_STATUS, value);
        region_base = 6'h20;
        region_changing = 0;
        wait_cycles(100);
        recording = 0;
        traffic_stop = 1;
      end
    join
    for (int i = 0; i < NUM_PORTS; i++) ready_percent[i] = 100;
    drain();

    // the ports closed for the sweep, and the fill in flight was answered before they reopened
    note($sformatf("region change: ports closed for %0d cycles, reopened at cycle %0d", longest_closed, longest_closed_end));
    if (longest_closed < 256)
      fail($sformatf("region change: the ports closed for at most %0d cycles, shorter than a sweep", longest_closed));
    if (!fill.done || fill.responded > longest_closed_end)
      fail($sformatf("the fill in flight at the region change was answered at cycle %0d, after the ports reopened at %0d",
                     fill.responded, longest_closed_end));
    ring_expect(REG_REGION_BASE, 32'h20, "REGION_BASE after the change");

    // the new region misses once and never returns the old region's data
    expect_read(0, a20, 1, "line of the new region with the old line's tag bits");
    expect_read(1, f20, 1, "line of the new region where a fill was in flight");
    expect_read(2, a0, 1, "region 0 is non-cacheable after the change");
    expect_read(2, a0, 1, "non-cacheable reads are fetched every time");
    do_write(3, a0 | 32'h4, request);
    expect_read(0, a20, 0, "new region line installed");
    expect_read(CLIENT_DMA, f20, 0, "new region line installed by a core");

    // and back to region 0
    region_next = 0;
    region_changing = 1;
    ring_write(REG_REGION_BASE, 32'h0);
    value = 1;
    while (value[0]) ring_read(REG_STATUS, value);
    region_base = 0;
    region_changing = 0;
    expect_read(0, a0, 1, "every line misses once after a region change");
    expect_read(1, a0, 0, "then hits");
    expect_read(1, a20, 1, "region 0x20 is non-cacheable again");

    // REGION_BASE written again in the drain and in the sweep
    region_write_in_change(0, 6'h20, 6'h30);
    region_write_in_change(1, 6'h08, 6'h00);
    fixed_latency.delete();
    region_write_drain_end();
    drain();
  endtask

  // ordering cases of the design review

  // A read that misses, then a write and a read of its line from the same port. The write must reach
  // memory only after the first read's data has come back. For a write_entry of 0 or more, hits on a
  // pad line first bring the port's entry count to the one before it, since a queue fills its entries
  // in turn from rst_n.
  task automatic read_then_write(int port, bit [31:0] addr, int write_entry, string why);
    slc_request first, write, list[$];
    longint data_cycle;
    int pads;
    int waited = 0;
    pads = 0;
    if (write_entry >= 0) begin
      pads = (write_entry - 1 - accepted_since_reset[port]) % QUEUE_DEPTH;
      if (pads < 0) pads += QUEUE_DEPTH;
    end
    for (int n = 0; n < pads; n++) list.push_back(issue(port, 0, line_address(6'h00, 16'h138, 0, 0)));
    fixed_latency[addr >> 4] = 30;
    first = issue(port, 0, addr);
    write = issue_write(port, addr);
    list.push_back(first);
    list.push_back(write);
    list.push_back(issue(port, 0, addr));
    wait_request(first);
    data_cycle = sb.last_data_cycle[addr >> 4];
    wait_all(list);
    while (write.entry.memory_cycle < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check_count++;
    if (write.entry.memory_cycle < 0)
      fail($sformatf("%s: %s did not reach memory", why, write.describe()));
    else if (write.entry.memory_cycle <= data_cycle)
      fail($sformatf("%s: %s reached memory at cycle %0d, before the data of the port's older read came back at cycle %0d",
                     why, write.describe(), write.entry.memory_cycle, data_cycle));
  endtask

  task automatic run_ordering();
    bit [31:0] l, value;
    slc_request request, list[$];
    start_up();
    clear_lists();
    announce(0);
    tick(0);

    // DR-01: write then read of a cached line on one port while fills hold its bank's write port
    l = line_address(6'h00, 16'h090, 2, 0);
    expect_read(0, l, 1, "DR-01 line");
    for (int t = 0; t < 10; t++) begin
      bit [31:0] m1 = line_address(6'h00, 16'h091 + t, 10, 0);
      bit [31:0] m2 = line_address(6'h00, 16'h0A1 + t, 11, 0);
      longint at = cycle + 10;
      fixed_latency[m1 >> 4] = 12;
      fixed_latency[m2 >> 4] = 12;
      list.delete();
      list.push_back(issue(1, 0, m1, 0, 0, at));
      list.push_back(issue(2, 0, m2, 0, 0, at));
      list.push_back(issue(0, 1, l | 32'(4 * (t % 4)), fresh_data(0), 0, at + 16 + 2 * t));
      list.push_back(issue(0, 0, l, 0, t % 3));
      wait_all(list);
    end

    // DR-02: reads and writes from every port over four lines of one set in a two-way group
    memory_latency_min = 3;
    memory_latency_max = 25;
    for (int round = 0; round < 2; round++) begin
      bit [31:0] lines[$];
      for (int k = 0; k < 4; k++) lines.push_back(line_address(6'h00, 16'h0B0 + 4 * round + k, 30 + round, round));
      traffic_stop = 0;
      fork
        traffic(0, 60, lines, 30, 0, 0, 2);
        traffic(1, 60, lines, 30, 0, 0, 2);
        traffic(2, 60, lines, 30, 0, 0, 2);
        traffic(3, 60, lines, 30, 0, 0, 2);
        traffic(CLIENT_DMA, 40, lines, 30, 0, 0, 3);
      join
    end
    memory_latency_min = 4;
    memory_latency_max = 30;

    // DR-03: DMA write then read of a cached line, with invalidation slots contended by hits
    install_lines(1, 16'h0C8, 0, 4, -1);
    for (int k = 0; k < 6; k++) begin
      slc_request w;
      l = line_address(6'h00, 16'h0C0 + k, 40 + k, k % 2);
      expect_read(0, l, 1, "DR-03 line");
      list.delete();
      for (int n = 0; n < 12; n++) list.push_back(issue(1, 0, line_address(6'h00, 16'h0C8, n % 4, k % 2)));
      w = issue_write(CLIENT_DMA, l, 2);
      list.push_back(w);
      list.push_back(issue(CLIENT_DMA, 0, l, 0, k % 2));
      wait_all(list);
      expect_read(2, l, 1, "DR-03: a core read after the DMA write's response fetches the new line");
    end

    // DR-07: data and flag written by one core while a fill of the data line is outstanding
    for (int k = 0; k < 4; k++) begin
      bit [31:0] data_line = line_address(6'h00, 16'h0D0 + k, 50, 0);
      bit [31:0] flag_line = line_address(6'h00, 16'h0D8 + k, 51, 1);
      slc_request miss, data_write, flag_write, poll;
      int polls = 0;
      int earlier;
      expect_read(3, flag_line, 1, "DR-07 flag line");
      fixed_latency[data_line >> 4] = 40 + 10 * k;
      earlier = fetches(data_line);
      miss = issue(1, 0, data_line);
      while (fetches(data_line) == earlier) @(posedge clk);
      wait_cycles(k);
      data_write = issue_write(0, data_line);
      flag_write = issue_write(0, flag_line);
      do begin
        do_read(2, flag_line, poll);
        polls++;
      end while (poll.rdata[31:0] !== flag_write.wdata[31:0] && polls < 60);
      if (polls >= 60) fail("DR-07: the flag write never became visible");
      do_read(2, data_line, request);
      wait_request(miss);
      if (fetches(data_line) - earlier != 2)
        fail($sformatf("DR-07: line %08h was fetched %0d times by the cancelled fill and the next read, expected 2", data_line,
                       fetches(data_line) - earlier));
      expect_read(3, data_line, 0, "DR-07: the read after the refetch hits");
    end

    // R2-1: a write cancels a fill whose victim held another line
    for (int t = 0; t < 3; t++) begin
      bit [31:0] b = line_address(6'h00, 16'h0E0 + 3 * t, 60 + t, 0);
      bit [31:0] c = line_address(6'h00, 16'h0E1 + 3 * t, 60 + t, 0);
      bit [31:0] a = line_address(6'h00, 16'h0E2 + 3 * t, 60 + t, 0);
      slc_request ra, wa;
      int earlier;
      expect_read(0, b, 1, "R2-1 line b");
      expect_read(0, c, 1, "R2-1 line c");
      fixed_latency[a >> 4] = 60;
      earlier = fetches(a);
      ra = issue(0, 0, a);
      while (fetches(a) == earlier) @(posedge clk);
      wait_cycles(t * 12);
      wa = issue_write(1, a | 32'h8);
      wait_request(wa);
      wait_request(ra);
      expect_read(2, a, 1, "R2-1: after a write cancelled the fill, the next read fetches the line");
      do_read(3, b, request);
      do_read(3, c, request);
    end

    // R2-2: read then write of one uncached line on one port returns the old value
    begin
      bit [31:0] x[3];
      int ports[3] = '{0, 2, CLIENT_DMA};
      x[0] = line_address(6'h00, 16'h0F0, 61, 1);
      x[1] = line_address(6'h10, 16'h0F1, 62, 0);
      x[2] = line_address(6'h00, 16'h0F2, 63, 1);
      for (int k = 0; k < 3; k++) read_then_write(ports[k], x[k], -1, "R2-2");
    end

    // R2-2 with the write in each queue entry of each port. Address bit 15 of these lines is 0, so a
    // compare bit stuck at 1 shows too.
    install_lines(0, 16'h138, 0, 1, 0);
    for (int port = 0; port < NUM_PORTS; port++)
      for (int entry = 0; entry < QUEUE_DEPTH; entry++)
        read_then_write(port, line_address(6'h00, 16'h140 + entry, 20 + port, entry % 2), entry,
                        $sformatf("R2-2 in entry %0d", entry));

    // R2-4: a DMA miss is answered in bounded time while four cores stream hits
    for (int c = 0; c < NUM_CORES; c++) install_lines(c, 16'h0F8 + c, 8 * c, 8, -1);
    list.delete();
    for (int n = 0; n < 250; n++)
      for (int c = 0; c < NUM_CORES; c++)
        list.push_back(issue(c, 0, line_address(6'h00, 16'h0F8 + c, 8 * c + (n / 2) % 8, n % 2)));
    wait_cycles(20);
    for (int k = 0; k < 8; k++) begin
      bit [31:0] m = line_address(6'h00, 16'h1F0 + k, 32 + k, k % 2);
      fixed_latency[m >> 4] = 20;
      do_read(CLIENT_DMA, m, request);
      check_count++;
      if (request.responded - request.accepted > 150)
        fail($sformatf("R2-4: a DMA miss behind four streams of hits took %0d cycles", request.responded - request.accepted));
    end
    wait_all(list);
    fixed_latency.delete();

    // a miss in bank 1 is answered in bounded time while three cores stream misses into bank 0 and memory
    // takes a read address only every 40 cycles
    read_address_period = 40;
    begin
      longint stop_at = cycle + 1500;
      fork
        miss_stream_until(1, 0, 32, 0, stop_at);
        miss_stream_until(2, 32, 32, 0, stop_at);
        miss_stream_until(3, 16, 32, 0, stop_at);
        begin
          wait_cycles(200);
          for (int k = 0; k < 3; k++) begin
            fixed_latency[line_address(6'h00, 16'h1F8 + k, 40 + k, 1) >> 4] = 20;
            do_read(0, line_address(6'h00, 16'h1F8 + k, 40 + k, 1), request);
            note($sformatf("bank 1 miss behind bank 0 misses: %0d cycles", request.responded - request.accepted));
            check_count++;
            if (request.responded - request.accepted > 200)
              fail($sformatf("a bank 1 miss behind three streams of bank 0 misses took %0d cycles", request.responded - request.accepted));
          end
        end
      join
    end
    read_address_period = 0;
    fixed_latency.delete();
    drain();
  endtask

  // defect cases at the ports: read order, round robin, replay bound, preload ticks, port rate

  // Keeps a port busy until end_cycle. With most = 0 a request is offered in every cycle, otherwise
  // at most that many are issued and not yet answered.
  task automatic stream(int port, bit write, bit [31:0] lines[$], int gap, int most, longint end_cycle);
    slc_request open[$];
    int n = 0;
    while (cycle < end_cycle && !traffic_stop) begin
      while (open.size() > 0 && open[0].done) void'(open.pop_front());
      if (port_queue[port].size() < 2 && (most == 0 || open.size() < most)) begin
        open.push_back(issue(port, write, lines[n % lines.size()], fresh_data(port), gap));
        n++;
      end
      @(posedge clk);
    end
  endtask

  // Fails and stops the streams when a watched port has had a request outstanding and no response
  // for more than bound cycles.
  task automatic watch_progress(bit [NUM_PORTS-1:0] watched, int bound, longint end_cycle, string why);
    int seen[NUM_PORTS];
    longint progress[NUM_PORTS];
    for (int p = 0; p < NUM_PORTS; p++) begin
      seen[p] = sb.responses[p];
      progress[p] = cycle;
    end
    while (cycle < end_cycle && !traffic_stop) begin
      @(posedge clk);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (sb.responses[p] != seen[p] || sb.outstanding[p].size() == 0) begin
          seen[p] = sb.responses[p];
          progress[p] = cycle;
        end else if (watched[p] && cycle - progress[p] > bound) begin
          fail($sformatf("%s: port %0d has had %s outstanding and no response for %0d cycles", why, p,
                         sb.outstanding[p].at(0).describe(), bound));
          traffic_stop = 1;
        end
      end
    end
    check_count++;
  endtask

  task automatic stop_streams(int limit = 3000);
    traffic_stop = 1;
    wait_cycles(2);
    drain(limit);
    traffic_stop = 0;
  endtask

  task automatic region_sweep();
    bit [31:0] value;
    region_next = region_base;
    region_changing = 1;
    ring_write(REG_REGION_BASE, 32'(region_base));
    value = 1;
    while (value[0]) ring_read(REG_STATUS, value);
    region_changing = 0;
  endtask

  // A port's reads of one word return values in its request order: R1 and R2 of word w by one port
  // while core 3's fill of the line is in flight, and core 1's write of w at a range of times.

  task automatic port_order_trial(int reader, int lead, int write_at, int trial);
    bit [31:0] x, w, value;
    bit [31:0] first_word, second_word;
    slc_request miss, first, second, write;
    longint at;
    x = line_address(6'h00, 16'h700 + trial / 128, (trial / 2) % 64, trial % 2);
    w = x | 32'h8;
    at = cycle + 24;
    fixed_latency[x >> 4] = 10;
    miss = issue(3, 0, x, 0, 0, at - lead);
    first = issue(reader, 0, w, 0, 0, at);
    second = issue(reader, 0, w, 0, 0, at + 1);
    write = issue_write(1, w, 0, at + write_at);
    wait_request(miss);
    wait_request(first);
    wait_request(second);
    wait_request(write);
    value = write.wdata[31:0];
    first_word = first.rdata[95:64];
    second_word = second.rdata[95:64];
    check_count++;
    if (first_word == value && second_word != value)
      fail($sformatf("port order: port %0d read %08h twice (accepted at %0d and %0d) and got the written %08h, then the older %08h (core 1 write accepted at %0d, core 3 miss at %0d)",
                     reader, w, first.accepted, second.accepted, value, second_word, write.accepted, miss.accepted));
    fixed_latency.delete();
  endtask

  task automatic run_port_order();
    int ports[3] = '{0, 2, CLIENT_DMA};
    int trial = 0;
    start_up();
    clear_lists();
    ring_write(REG_WAY_MASK, 32'hFF);
    announce(0);
    tick(0);
    memory_ready_percent = 100;
    for (int k = 0; k < 3; k++)
      for (int lead = 11; lead <= 15; lead++)
        for (int write_at = 10; write_at <= 21; write_at++) begin
          port_order_trial(ports[k], lead, write_at, trial);
          trial++;
        end
    memory_ready_percent = 80;
    drain();
  endtask

  // Round robin: every waiting in-budget client is granted within a round of the others, while two
  // other clients alternate between the banks.

  function automatic void bank_lines(ref bit [31:0] lines[$], input int tag, input int first_set, input int bank);
    lines.delete();
    for (int s = 0; s < 16; s++) lines.push_back(line_address(6'h00, tag, first_set + s, bank));
  endfunction

  task automatic round_robin_case(string why, int streams[$], bit stream_write, int tags[$], int banks[$],
                                  int reader, bit [31:0] target, int bound, int length);
    longint start = cycle;
    bit [NUM_PORTS-1:0] watched = '0;
    slc_request read;
    read = null;
    foreach (streams[i]) watched[streams[i]] = 1;
    if (reader >= 0) watched[reader] = 1;
    traffic_stop = 0;
    fork
      begin
        bit [31:0] lines[$];
        bank_lines(lines, tags[0], 0, banks[0]);
        stream(streams[0], stream_write, lines, 0, 0, start + length);
      end
      begin
        bit [31:0] lines[$];
        bank_lines(lines, tags[1], 16, banks[1]);
        stream(streams[1], stream_write, lines, 0, 0, start + length);
      end
      if (streams.size() > 2) begin
        bit [31:0] lines[$];
        bank_lines(lines, tags[2], 32, banks[2]);
        stream(streams[2], stream_write, lines, 0, 0, start + length);
      end
      if (streams.size() > 3) begin
        bit [31:0] lines[$];
        bank_lines(lines, tags[3], 48, banks[3]);
        stream(streams[3], stream_write, lines, 0, 0, start + length);
      end
      if (reader >= 0) read = issue(reader, 0, target, 0, 0, start + 200);
      watch_progress(watched, bound, start + length, why);
    join
    stop_streams();
  endtask

  task automatic run_round_robin();
    int streams[$], tags[$], banks[$];
    start_up();
    clear_lists();
    memory_ready_percent = 100;
    memory_latency_min = 2;
    memory_latency_max = 4;

    // (a) no tick yet, so no budget is enforced: core 2 writes bank 0, the DMA port bank 1
    streams = '{2, CLIENT_DMA};
    tags = '{16'h740, 16'h741};
    banks = '{0, 1};
    round_robin_case("round robin, writes before the first tick", streams, 1, tags, banks, 1,
                     line_address(6'h00, 16'h742, 40, 1), 100, 1200);

    // (b) budgets at their reset values: core 2 hits in bank 0, the DMA port in bank 1
    announce(0);
    tick(0);
    install_lines(2, 16'h750, 0, 16, 0);
    install_lines(0, 16'h751, 16, 16, 1);
    install_lines(0, 16'h752, 40, 1, -1);
    install_lines(0, 16'h753, 32, 16, 1);
    install_lines(0, 16'h754, 48, 16, 1);
    tags = '{16'h750, 16'h751};
    streams = '{2, CLIENT_DMA};
    round_robin_case("round robin, core 2 and DMA hits, core 1 reads bank 1", streams, 0, tags, banks, 1,
                     line_address(6'h00, 16'h752, 40, 1), 40, 1200);
    round_robin_case("round robin, core 2 and DMA hits, core 3 reads bank 0", streams, 0, tags, banks, 3,
                     line_address(6'h00, 16'h752, 40, 0), 40, 1200);

    // (c) cores 0 and 1 hit in bank 0, cores 2 and 3 in bank 1
    install_lines(1, 16'h750, 16, 16, 0);
    streams = '{0, 1, 2, 3};
    tags = '{16'h750, 16'h750, 16'h753, 16'h754};
    banks = '{0, 0, 1, 1};
    round_robin_case("round robin, two cores on each bank", streams, 0, tags, banks, -1, 0, 40, 5000);
    memory_ready_percent = 80;
    memory_latency_min = 4;
    memory_latency_max = 30;
  endtask

  // Replay bound: a read that meets a row in the pending-update table, a fill entry of its line or no
  // free fill entry is answered within a bound while the traffic that renews the conflict goes on.

  task automatic replay_case(string why, int writer, bit writer_write, bit [31:0] writer_lines[$], int gap, int most,
                             int reader, bit [31:0] target, int bound, int length, int reader_at = 200);
    longint start = cycle;
    bit [NUM_PORTS-1:0] watched = '0;
    watched[reader] = 1;
    traffic_stop = 0;
    fork
      stream(writer, writer_write, writer_lines, gap, most, start + length);
      void'(issue(reader, 0, target, 0, 0, start + reader_at));
      watch_progress(watched, bound, start + length, why);
    join
    stop_streams();
  endtask

  int replay_followups = 0;

  task automatic replay_misses_case(string why, int bound, int length, int reader = 0, int bank = 0);
    longint start = cycle;
    bit [NUM_PORTS-1:0] watched = '0;
    bit [31:0] lines[NUM_PORTS][$];
    slc_request target;
    watched[reader] = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int n = 0; n < 64; n++) lines[p].push_back(line_address(6'h00, 16'h1000 + 64 * p + n, n % 64, bank));
    traffic_stop = 0;
    fork
      if (reader != 0) stream(0, 0, lines[0], 0, 0, start + length);
      if (reader != 1) stream(1, 0, lines[1], 0, 0, start + length);
      if (reader != 2) stream(2, 0, lines[2], 0, 0, start + length);
      if (reader != 3) stream(3, 0, lines[3], 0, 0, start + length);
      if (reader != CLIENT_DMA) stream(CLIENT_DMA, 0, lines[CLIENT_DMA], 0, 0, start + length);
      target = issue(reader, 0, line_address(6'h00, 16'h1400 + reader, 20, bank), 0, 0, start + 300);
      watch_progress(watched, bound, start + length, why);
    join
    if (target.done) note($sformatf("%s: answered %0d cycles after its request", why, target.responded - target.accepted));
    stop_streams();

    // Every wait has ended with its read, so no reservation may be left in the other bank, where a
    // miss of each port must then be answered at the pace of memory.
    begin
      slc_request misses[$];
      longint at = cycle;
      bit answered = 0;
      int other = 1 - bank;
      for (int p = 0; p < NUM_PORTS; p++)
        misses.push_back(issue(p, 0, line_address(6'h00, 16'h1410 + 16'(8 * replay_followups + p), 30 + p, other)));
      replay_followups++;
      while (!answered && cycle < at + 300) begin
        @(posedge clk);
        answered = 1;
        foreach (misses[i]) if (!misses[i].done) answered = 0;
      end
      check_count++;
      if (!answered) begin
        foreach (misses[i])
          if (!misses[i].done) begin
            fail($sformatf("%s: %s, a bank %0d miss after the streams ended, not answered in 300 cycles", why,
                           misses[i].describe(), other));
            break;
          end
      end
      wait_all(misses, 3000);
      if (answered) note($sformatf("%s: bank %0d misses afterwards answered within %0d cycles", why, other, cycle - at));
    end
  endtask

  task automatic replay_same_line(string when, int tag);
    for (int latency = 45; latency <= 52; latency++) begin
      bit [31:0] x = line_address(6'h00, tag + latency - 45, 21, 1);
      bit [31:0] lines[$];
      lines = '{x};
      fixed_latency[x >> 4] = latency;
      replay_case($sformatf("replay bound, DMA reads of X %s, memory latency %0d, core 0 reads X", when, latency), CLIENT_DMA, 0,
                  lines, 2, 3, 0, x, 300, 700);
    end
    fixed_latency.delete();
  endtask

  task automatic run_replay_bound();
    bit [31:0] y, x, lines[$], dma_lines[$];
    bit [31:0] value;
    slc_request request;
    longint tick_cycle;
    start_up();
    clear_lists();

    // (c) before the first tick: the DMA port reads uncached line X every 3 cycles with up to three
    // reads in flight, and the memory latency is swept, since it sets the phase of the DMA's misses
    memory_ready_percent = 100;
    replay_same_line("before the first tick", 16'h760);

    // (a) writes of cached line Y every 2 or 3 cycles
    announce(0);
    tick(0);
    y = line_address(6'h00, 16'h761, 22, 0);
    expect_read(0, y, 1, "replay bound line Y");
    lines = '{y | 32'h4};
    replay_case("replay bound, core 1 writes Y back to back, core 0 reads", 1, 1, lines, 0, 0, 0, y, 300, 900);
    replay_case("replay bound, core 1 writes Y with a gap, core 0 reads", 1, 1, lines, 1, 0, 0, y, 300, 900);
    dma_lines = '{y};
    replay_case("replay bound, DMA writes Y back to back, core 0 reads", CLIENT_DMA, 1, dma_lines, 0, 0, 0, y, 300, 900);
    do_read(0, y, request);
    replay_case("replay bound, DMA writes Y every 4 cycles, core 0 reads", CLIENT_DMA, 1, dma_lines, 2, 0, 0, y, 300, 900);
    do_read(0, y, request);
    replay_case("replay bound, DMA writes Y every 5 cycles, core 0 reads", CLIENT_DMA, 1, dma_lines, 3, 0, 0, y, 300, 900);
    do_read(0, y, request);
    replay_case("replay bound, core 1 writes Y, the DMA port reads", 1, 1, lines, 0, 0, CLIENT_DMA, y, 300, 900);

    // (a) with every budget at 80 of a 1000-cycle period
    ring_write(REG_BUDGET_PERIOD, 1000);
    for (int c = 0; c < NUM_CLIENTS; c++)
      for (int b = 0; b < NUM_BANKS; b++) ring_write(budget_register(c, b, 0), 80);
    tick(0);
    replay_case("replay bound, budgets of 80 in 1000, core 1 writes Y, core 0 reads", 1, 1, lines, 0, 0, 0, y, 300, 1500);
    ring_write(REG_BUDGET_PERIOD, 1024);
    for (int c = 0; c < NUM_CLIENTS; c++)
      for (int b = 0; b < NUM_BANKS; b++) ring_write(budget_register(c, b, 0), 32'hFFFF);
    tick(0);

    // (a) a preload lookup of Y, which partition 1's group shares with partition 0's, while core 1
    // writes Y every 2 cycles
    ring_write(REG_WAY_MASK + 16'd1, 32'h0F);
    ring_write(REG_PRELOAD_TABLE + 16'd64, list_entry(1, y));
    ring_write(REG_PRELOAD_TABLE + 16'd65, 0);
    traffic_stop = 0;
    fork
      stream(1, 1, lines, 0, 0, cycle + 1200);
      begin
        wait_cycles(100);
        tick(1);
        tick_cycle = last_tick_cycle;
        value = 0;
        while (!value[31] && cycle - tick_cycle < 400) ring_read(REG_PRELOAD_MARGIN, value);
        check_count++;
        if (!value[31])
          fail($sformatf("replay bound: preload of line %08h, written by core 1 every 2 cycles, not done %0d cycles after the tick (PRELOAD_MARGIN %08h)",
                         y, cycle - tick_cycle, value));
        traffic_stop = 1;
      end
    join
    stop_streams();
    wait_preload_done("preload of Y once the writes stop", 3000);
    ring_write(REG_WAY_MASK + 16'd1, 32'h0C);
    tick(0);
    tick(0);

    // (b) all ways to partition 0, memory at 61 cycles, four ports streaming misses into bank 0
    ring_write(REG_WAY_MASK, 32'hFF);
    tick(0);
    memory_latency_min = 61;
    memory_latency_max = 61;
    replay_misses_case("replay bound, core 0 miss behind four streams of bank 0 misses", 400, 1200);
    replay_misses_case("replay bound, DMA miss behind four streams of bank 0 misses", 400, 1200, CLIENT_DMA);

    // the same in bank 1, where only a reservation taken for the replayed read's own bank keeps the
    // streams' misses off the fill entries that free up
    replay_misses_case("replay bound, core 0 miss behind four streams of bank 1 misses", 400, 1200, 0, 1);
    memory_latency_min = 4;
    memory_latency_max = 30;
    ring_write(REG_WAY_MASK, 32'h03);
    tick(0);

    // (c) after a tick
    replay_same_line("after a tick", 16'h768);
    fixed_latency.delete();
    memory_ready_percent = 80;
    drain();
  endtask

  // A tick while the preload engine reads partition 1's list: partition 2's list of 3 lines is then
  // walked alone. The table words after its ending entry hold runs that no walk may use.

  task automatic preload_tick_read_trial(int second_at, bit [31:0] first_lines[$], bit [31:0] second_lines[$], string list);
    int before_total, before_listed, after_total, after_listed;
    bit [31:0] value;
    longint first_tick, second_tick;
    string why;
    why = $sformatf("preload tick read, %s, second tick %0d cycles after the first", list, second_at);
    region_sweep();

    // tick, running 0 and next 1, then tick, running 1 and next 2
    following_part = 1;
    tick_at = cycle + 3;
    while (cycle <= tick_at + 1) @(posedge clk);
    first_tick = last_tick_cycle;
    following_part = 2;
    tick_at = first_tick + second_at;
    while (cycle < tick_at) @(posedge clk);
    before_total = sb.axi_reads_total;
    before_listed = 0;
    foreach (first_lines[k]) before_listed += fetches(first_lines[k]);
    foreach (second_lines[k]) before_listed += fetches(second_lines[k]);
    while (cycle <= tick_at + 1) @(posedge clk);
    second_tick = last_tick_cycle;

    value = 0;
    while (!value[31] && cycle - second_tick < 1000) ring_read(REG_PRELOAD_MARGIN, value);
    wait_cycles(100);
    after_total = sb.axi_reads_total;
    after_listed = 0;
    foreach (first_lines[k]) after_listed += fetches(first_lines[k]);
    foreach (second_lines[k]) after_listed += fetches(second_lines[k]);
    check_count++;
    if (after_total - before_total != after_listed - before_listed)
      fail($sformatf("%s: %0d lines fetched that no list holds", why, (after_total - before_total) - (after_listed - before_listed)));
    foreach (second_lines[k]) begin
      int count = fetches(second_lines[k]) - fetched_before[second_lines[k]];
      if (count != 1) fail($sformatf("%s: listed line %08h fetched %0d times, expected once", why, second_lines[k], count));
      fetched_before[second_lines[k]] = fetches(second_lines[k]);
    end
    ring_read(REG_PRELOAD_MARGIN, value);
    if (!value[31])
      fail($sformatf("%s: PRELOAD_MARGIN %08h without bit 31 %0d cycles after the tick", why, value, cycle - second_tick));
    ring_expect(REG_PRELOAD_LEFT, 0, $sformatf("%s: PRELOAD_LEFT", why));

    // back to running 2 with 0 next, whose list is empty
    tick(0);
    wait_cycles(50);
  endtask

  int fetched_before[bit [31:0]];

  // The region sweep before each trial makes every line miss again, so the lists are written once.
  task automatic run_preload_tick_read();
    bit [31:0] first_lines[$], second_lines[$];
    start_up();
    clear_lists();
    memory_ready_percent = 100;
    memory_latency_min = 12;
    memory_latency_max = 12;
    for (int k = 0; k < 64; k++) begin
      first_lines.push_back(line_address(6'h00, 16'h780 + k / 32, k % 32, k % 2));
      ring_write(REG_PRELOAD_TABLE + 16'(64 + k), list_entry(1, first_lines[k]));
    end
    for (int k = 0; k < 3; k++) second_lines.push_back(line_address(6'h00, 16'h790, 40 + k / 2, k % 2));
    ring_write(REG_PRELOAD_TABLE + 16'd128, list_entry(3, second_lines[0]));
    ring_write(REG_PRELOAD_TABLE + 16'd129, 0);
    for (int k = 2; k < 64; k++)
      ring_write(REG_PRELOAD_TABLE + 16'(128 + k), list_entry(1 + k % 8, line_address(6'h00, 16'h7A0 + k, k, k % 2)));
    foreach (second_lines[k]) fetched_before[second_lines[k]] = 0;
    announce(0);
    for (int second_at = 150; second_at <= 160; second_at++)
      preload_tick_read_trial(second_at, first_lines, second_lines, "partition 1 with 64 runs of one line");

    first_lines.delete();
    for (int k = 0; k < 60; k++) first_lines.push_back(line_address(6'h00, 16'h7B0, k / 2, k % 2));
    ring_write(REG_PRELOAD_TABLE + 16'd64, list_entry(60, first_lines[0]));
    ring_write(REG_PRELOAD_TABLE + 16'd65, 0);
    for (int second_at = 5; second_at <= 9; second_at++)
      preload_tick_read_trial(second_at, first_lines, second_lines, "partition 1 with one run of 60 lines");
    memory_ready_percent = 80;
    memory_latency_min = 4;
    memory_latency_max = 30;
    drain();
  endtask

  // A tick that comes while the preload engine is paused, in the tag sweep after rst_n or in a
  // region change, has its list walked once the ports reopen.

  function automatic bit [31:0] pause_line(int part, int k, int trial);
    return line_address(6'h00, 16'h7C0 + trial, 20 + part, k % 2);
  endfunction

  task automatic expect_walk(string why, int part, int trial, longint tick_cycle, int window);
    bit [31:0] lines[$];
    int earlier[2];
    int waited = 0;
    bit fetched;
    for (int k = 0; k < 2; k++) lines.push_back(pause_line(part, k, trial));
    fetched = 0;
    while (!fetched && waited < 800) begin
      @(posedge clk);
      waited++;
      fetched = fetches(lines[0]) > 0 && fetches(lines[1]) > 0;
    end
    check_count++;
    if (!fetched) begin
      bit [31:0] margin, left;
      ring_read(REG_PRELOAD_MARGIN, margin);
      ring_read(REG_PRELOAD_LEFT, left);
      fail($sformatf("%s: partition %0d's list (%08h, %08h) not walked 800 cycles after the ports reopened, PRELOAD_MARGIN %08h, PRELOAD_LEFT %0d",
                     why, part, lines[0], lines[1], margin, left));
      return;
    end
    wait_preload_done(why, 3000);
    check_list_done(why, tick_cycle, window, lines, cycle);
    foreach (lines[k])
      if (fetches(lines[k]) != 1) fail($sformatf("%s: listed line %08h fetched %0d times, expected once", why, lines[k], fetches(lines[k])));
  endtask

  task automatic write_pause_lists(int trial);
    for (int p = 0; p < NUM_PARTS; p++) begin
      ring_write(REG_PRELOAD_TABLE + 16'(64 * p), list_entry(1, pause_line(p, 0, trial)));
      ring_write(REG_PRELOAD_TABLE + 16'(64 * p + 1), list_entry(1, pause_line(p, 1, trial)));
      ring_write(REG_PRELOAD_TABLE + 16'(64 * p + 2), 0);
    end
  endtask

  task automatic run_preload_tick_pause();
    int offsets[5] = '{5, 120, 240, 360, 480};
    int delays[3] = '{2, 150, 400};
    int paused = 0;
    int trial = 0;
    start_up();
    window_cycles = 4000;

    // (a) a tick in the tag sweep after rst_n
    foreach (offsets[i]) begin
      bit [1:0] p = 2'(i);
      bit [1:0] q = 2'(i + 1);
      longint tick_cycle;
      string why;
      write_pause_lists(trial);
      core_reset(period_ns * 5.3);
      announced_part = p;
      following_part = q;
      window_cycles = 4000;
      tick_at = release_cycle + offsets[i];
      while (cycle <= tick_at + 1) @(posedge clk);
      tick_cycle = last_tick_cycle;
      why = $sformatf("preload tick pause, tick %0d cycles after rst_n release, running %0d next %0d", offsets[i], p, q);
      if (!opened[0]) paused++;
      else note($sformatf("%s: the ports had opened at cycle %0d, before the tick", why, open_at[0]));
      wait_open(why);
      expect_walk(why, q, trial, tick_cycle, 4000);
      trial++;
    end

    // (b) a tick in a region change, after the REGION_BASE write's ring response
    announced_part = 0;
    tick(1);
    wait_preload_done("walk before the region changes");
    foreach (delays[i]) begin
      bit [1:0] q = 2'(i + 2);
      bit [31:0] value;
      longint tick_cycle;
      bit closed;
      string why;
      write_pause_lists(trial);
      region_next = region_base;
      region_changing = 1;
      ring_write(REG_REGION_BASE, 32'(region_base));
      following_part = q;
      tick_at = cycle + delays[i];
      while (cycle < tick_at) @(posedge clk);
      closed = req_ready[0] !== 1'b1 && req_ready[4] !== 1'b1;
      while (cycle <= tick_at + 1) @(posedge clk);
      tick_cycle = last_tick_cycle;
      why = $sformatf("preload tick pause, tick %0d cycles after the REGION_BASE write's response, next %0d", delays[i], q);
      if (closed) paused++;
      else note($sformatf("%s: the ports were open at the tick", why));
      value = 1;
      while (value[0]) ring_read(REG_STATUS, value);
      region_changing = 0;
      expect_walk(why, q, trial, tick_cycle, 4000);
      trial++;
    end
    check_count++;
    if (paused < 4) fail($sformatf("preload tick pause: only %0d ticks came while the ports were closed", paused));
    drain();
  endtask

  // Port rate at any queue depth: one core streams hits with rsp_ready high and a request offered in
  // every cycle, and reaches min(0.5, QUEUE_DEPTH / 9) lines per cycle.

  task automatic run_port_rate();
    slc_request list[$], request;
    int earlier;
    int span;
    real rate, target;
    start_up();
    clear_lists();
    announce(0);
    tick(0);
    install_lines(0, 16'h7E0, 0, 8, -1);
    wait_cycles(20);

    do_read(0, line_address(6'h00, 16'h7E0, 3, 1), request);
    check_count++;
    if (request.first_valid - request.accepted != 9)
      fail($sformatf("port rate: uncontended hit %s took %0d cycles, expected 9", request.describe(),
                     request.first_valid - request.accepted));
    wait_cycles(20);

    earlier = sb.axi_reads_total;
    for (int n = 0; n < 160; n++) list.push_back(issue(0, 0, line_address(6'h00, 16'h7E0, (n / 2) % 8, n % 2)));
    wait_all(list);
    if (sb.axi_reads_total != earlier) fail("port rate: the hit stream fetched lines");
    // over a whole number of turns of the entries, which answer in groups at small depths
    span = (127 / (2 * QUEUE_DEPTH)) * 2 * QUEUE_DEPTH;
    rate = real'(span) / real'(list[32 + span].responded - list[32].responded);
    target = QUEUE_DEPTH >= 5 ? 0.5 : real'(QUEUE_DEPTH) / 9.0;
    note($sformatf("port rate at queue depth %0d: %0.3f lines per cycle, target %0.3f", QUEUE_DEPTH, rate, target));
    check_count++;
    if (rate < target - 0.001)
      fail($sformatf("port rate: one core streaming hits gets %0.3f lines per cycle at queue depth %0d, expected at least %0.3f",
                     rate, QUEUE_DEPTH, target));
    drain();
  endtask

  // Replayed reads against the budgets: the budget example of the specification with memory at 73
  // cycles. Core 0 misses on every read of bank 0 and finds the fill entries busy, so its reads are
  // replayed, while cores 1 to 3 and the DMA port hit on 24 cached lines there. Every client in
  // budget must still get its slots in each period.

  function automatic bit [31:0] budget_list_line(int k);
    return line_address(6'h00, 16'h810 + k / 32, 32 + k % 32, 0);
  endfunction

  task automatic replay_budget_case(int latency, bit walk, int periods, int tag, string why);
    bit [31:0] lines[NUM_PORTS][$];
    longint start, finish;
    int budget[NUM_PORTS];

    // DMA writes drop the copies that an earlier walk left, so that the walk fetches every line again
    if (walk) begin
      slc_request writes[$];
      memory_latency_min = 4;
      memory_latency_max = 4;
      for (int k = 0; k < 64; k++) writes.push_back(issue_write(CLIENT_DMA, budget_list_line(k)));
      wait_all(writes);
      drain();
    end

    for (int n = 0; n < 128 + 128 * periods; n++) lines[0].push_back(line_address(6'h00, tag + n, 32 + n % 32, 0));
    for (int p = 1; p < NUM_PORTS; p++)
      for (int k = 0; k < 24; k++) lines[p].push_back(line_address(6'h00, 16'h800, (k + 6 * p) % 24, 0));
    budget = '{110, 110, 110, 110, walk ? 30 : 60};
    ring_write(budget_register(CLIENT_DMA, 0, 0), budget[CLIENT_DMA]);
    ring_write(budget_register(CLIENT_PRELOAD, 0, 0), walk ? 30 : 0);
    memory_latency_min = latency;
    memory_latency_max = latency;
    announce(0);

    // tick at cycle 0 of the case, then partition 1's list walked or partition 2's empty one
    start = cycle + 4;
    finish = start + 1000 * periods + 1020;
    following_part = walk ? 2'd1 : 2'd2;
    window_cycles = 100000;
    tick_at = start;
    for (int p = 0; p < NUM_PORTS; p++) response_log[p].clear();
    recording = 1;
    while (cycle < start - 1) @(posedge clk);
    traffic_stop = 0;
    fork
      stream(0, 0, lines[0], 0, 0, finish);
      stream(1, 0, lines[1], 0, 0, finish);
      stream(2, 0, lines[2], 0, 0, finish);
      stream(3, 0, lines[3], 0, 0, finish);
      stream(CLIENT_DMA, 0, lines[CLIENT_DMA], 0, 0, finish);
    join
    recording = 0;
    while (sb.requests_outstanding() != 0 && cycle < finish + 4000) @(posedge clk);
    if (sb.requests_outstanding() != 0)
      fail($sformatf("replay budget, %s: %0d requests still outstanding 4000 cycles after the streams stopped", why,
                     sb.requests_outstanding()));

    // The tick is registered at the pins, the budget counters reload behind it and the in-budget flags a
    // cycle later, so a grant first sees the new period's budget 3 cycles after the tick. A hit is
    // answered 8 cycles after its grant, so full period k shows as the responses from 1000k + 11 to
    // 1000k + 1010 cycles after the tick.
    for (int k = 1; k <= periods; k++) begin
      longint from = last_tick_cycle + 1000 * k + 11;
      longint to = from + 1000;
      int served[NUM_PORTS];
      for (int p = 0; p < NUM_PORTS; p++) served[p] = count_between(response_log[p], from, to);
      $display("replay_budget core 0 misses %0d in period %0d, %s, queue depth %0d", served[0], k, why, QUEUE_DEPTH);
      for (int p = 1; p < NUM_PORTS; p++)
        $display("replay_budget %s hits %0d in period %0d (responses %0d to %0d after the tick), budget %0d, %s, queue depth %0d",
                 p == CLIENT_DMA ? "DMA" : $sformatf("core %0d", p), served[p], k, from - last_tick_cycle,
                 to - 1 - last_tick_cycle, budget[p], why, QUEUE_DEPTH);
      for (int c = 1; c < NUM_CORES; c++) begin
        check_count++;
        if (served[c] < budget[c])
          fail($sformatf("replay budget, %s: core %0d got %0d hits in full budget period %0d after the tick, its budget is %0d slots",
                         why, c, served[c], k, budget[c]));
      end
    end
  endtask

  task automatic run_replay_budget();
    bit [31:0] hits[$];
    start_up();
    ring_out_ready_percent = 100;
    ring_gap_percent = 0;
    clear_lists();
    ring_write(REG_WAY_MASK, 32'hFF);
    ring_write(REG_BUDGET_PERIOD, 1000);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      ring_write(budget_register(c, 0, 0), c < NUM_CORES ? 110 : 0);
      ring_write(budget_register(c, 1, 0), 83);
    end
    announce(0);
    tick(0, 100000);
    memory_ready_percent = 100;

    // partition 1's list of 64 one-line runs of bank 0 goes in while the first case runs
    fork
      begin
        for (int s = 0; s < 24; s++) hits.push_back(line_address(6'h00, 16'h800, s, 0));
        read_all(hits);
        replay_budget_case(73, 0, 1, 16'h3000, "memory 73 cycles, no preload walk");
      end
      for (int k = 0; k < 64; k++)
        ring_write(REG_PRELOAD_TABLE + 16'(64 + k), list_entry(1, budget_list_line(k)));
    join
    replay_budget_case(50, 1, 1, 16'h3100, "memory 50 cycles, partition 1's list walked");

    // At small depths core 0 keeps too few misses in flight to take every fill entry, and the preload
    // engine's misses are replayed instead. Both cases run again with memory at 39 cycles, over three
    // periods.
    if (QUEUE_DEPTH <= 4) begin
      replay_budget_case(39, 0, 3, 16'h3200, "memory 39 cycles, no preload walk");
      replay_budget_case(39, 1, 3, 16'h3400, "memory 39 cycles, partition 1's list walked");
    end
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    ring_out_ready_percent = 70;
    ring_gap_percent = 10;
    drain();
  endtask

  // Misses of a running core while another client of its bank runs out of budget. In the budget
  // example, with partition 0 on ways 0 to 3 and partition 1 on ways 4 to 7, core 0 keeps four misses of
  // new lines of bank 0 in flight while the other ports read 24 cached lines there and the preload
  // engine walks partition 1's list of 64 uncached lines of bank 0. Core 0 must still be served 36
  // misses in each of the three periods after the tick.

  // 36 misses of 3 slots fit in core 0's 110 slots of bank 0
  localparam int WALK_LEAST_MISSES = 36;

  // The DMA port's 30 slots of bank 0 can cost core 0 at most 10 misses of 3 slots, so a DMA port
  // that misses leaves core 0 the example's 37 misses less those 10.
  localparam int DMA_LEAST_MISSES = 37 - 10;

  task automatic walk_budget_case(int latency, bit walk, bit dma_misses, int tag, string why);
    bit [31:0] lines[NUM_PORTS][$];
    longint start, finish;
    int least;

    // stop the last walk, then partition 1's list of new lines or an empty one
    announce(0);
    tick(2, 100000);
    if (walk)
      for (int k = 0; k < 64; k++)
        ring_write(REG_PRELOAD_TABLE + 16'(64 + k),
                   list_entry(1, line_address(6'h00, tag + 16'h1C0 + k / 32, 32 + k % 32, 0)));
    else
      ring_write(REG_PRELOAD_TABLE + 16'd64, 0);
    drain();

    // core 0 misses in sets 32 to 63, clear of the cached lines
    for (int n = 0; n < 448; n++) lines[0].push_back(line_address(6'h00, tag + n, 32 + n % 32, 0));
    for (int p = 1; p < NUM_PORTS; p++)
      if (p == CLIENT_DMA && dma_misses)
        for (int n = 0; n < 448; n++) lines[p].push_back(line_address(6'h00, tag + 16'h200 + n, 32 + n % 32, 0));
      else
        for (int k = 0; k < 24; k++) lines[p].push_back(line_address(6'h00, 16'h800, (k + 6 * p) % 24, 0));
    memory_latency_min = latency;
    memory_latency_max = latency;
    announce(0);

    // The streams run for a period before the tick, running 0 with 1 next, so that the first period
    // after it is counted in steady traffic.
    start = cycle + 1004;
    finish = start + 3020;
    following_part = 1;
    window_cycles = 100000;
    tick_at = start;
    for (int p = 0; p < NUM_PORTS; p++) response_log[p].clear();
    recording = 1;
    traffic_stop = 0;
    fork
      stream(0, 0, lines[0], 0, 4, finish);
      stream(1, 0, lines[1], 0, 3, finish);
      stream(2, 0, lines[2], 0, 3, finish);
      stream(3, 0, lines[3], 0, 3, finish);
      stream(CLIENT_DMA, 0, lines[CLIENT_DMA], 0, 3, finish);
    join
    recording = 0;
    drain();

    // A grant first sees the new period's budget 3 cycles after the tick, so period k is counted from
    // 1000k + 11 cycles after it.
    least = dma_misses ? DMA_LEAST_MISSES : WALK_LEAST_MISSES;
    for (int k = 0; k < 3; k++) begin
      longint from = last_tick_cycle + 1000 * k + 11;
      longint to = from + 1000;
      int core_served, dma_served;
      core_served = count_between(response_log[0], from, to);
      dma_served = count_between(response_log[CLIENT_DMA], from, to);
      $display("walk_keeps_budget core 0 misses %0d, DMA %s %0d in period %0d, %s, queue depth %0d", core_served,
               dma_misses ? "misses" : "hits", dma_served, k, why, QUEUE_DEPTH);
      check_count++;
      if (core_served < least)
        fail($sformatf("walk keeps budget, %s: core 0 was served %0d misses in period %0d after the tick, expected at least %0d",
                       why, core_served, k, least));
    end
  endtask

  task automatic run_walk_keeps_budget();
    start_up();
    ring_out_ready_percent = 100;
    ring_gap_percent = 0;
    clear_lists();
    ring_write(REG_WAY_MASK, 32'h0F);
    ring_write(REG_WAY_MASK + 16'd1, 32'hF0);
    announce(0);
    tick(0, 100000);
    memory_ready_percent = 100;
    install_lines(0, 16'h800, 0, 24, 0);
    ring_write(REG_BUDGET_PERIOD, 1000);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      ring_write(budget_register(c, 0, 0), c < NUM_CORES ? 110 : 30);
      ring_write(budget_register(c, 1, 0), 83);
    end

    walk_budget_case(20, 0, 0, 16'h3000, "memory 20 cycles, partition 1's list empty");
    walk_budget_case(20, 1, 0, 16'h3400, "memory 20 cycles, partition 1's list walked");
    walk_budget_case(25, 1, 0, 16'h3800, "memory 25 cycles, partition 1's list walked");
    walk_budget_case(30, 1, 0, 16'h3C00, "memory 30 cycles, partition 1's list walked");

    // The DMA port misses on new lines of bank 0 instead, and runs out of its slots while it waits for
    // fill entries.
    walk_budget_case(40, 0, 1, 16'h4000, "memory 40 cycles, the DMA port missing, partition 1's list empty");
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    ring_out_ready_percent = 70;
    ring_gap_percent = 10;
    drain();
  endtask

  // Slow memory: every R beat is held back for 2000 cycles while each port has four misses out,
  // alternating between the banks. The fill entries are all taken and the other misses are replayed.
  // AXI sets no bound on read latency, so no assertion of the block may fire, and every request must be
  // answered with its data once memory answers again.

  task automatic run_slow_memory();
    slc_request list[$];
    longint release_at;
    start_up();
    clear_lists();
    announce(0);
    tick(0);
    memory_ready_percent = 100;
    memory_latency_min = 4;
    memory_latency_max = 30;
    release_at = cycle + 2000;
    read_hold_until = release_at;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 4; k++) list.push_back(issue(p, 0, line_address(6'h00, 16'h820 + p, 8 * p + k, k % 2)));
    wait_all(list, 6000);
    check_count++;
    foreach (list[i])
      if (list[i].done && list[i].responded < release_at)
        fail($sformatf("slow memory: %s answered at cycle %0d, while memory held every read", list[i].describe(),
                       list[i].responded));
    note($sformatf("slow memory: %0d reads answered, the last %0d cycles after memory answered again", list.size(),
                   list[list.size() - 1].responded - release_at));
    read_hold_until = -1;
    memory_ready_percent = 80;
    drain();
  endtask

  // Order against another set: core 0 reads a word of line A, whose fill for core 3 is in flight, then a
  // word of line B, cached in another set, while core 1 writes B and then A. R_A is replayed. When it
  // returns core 1's new A it took effect after core 1's write of B, so the younger R_B must return the
  // new B too. The reads and the writes are shifted by up to 6 cycles against each other.

  task automatic order_other_set_trial(int reader, int latency, bit [31:0] a, bit [31:0] b, int read_shift,
                                       int write_shift, inout int new_a);
    slc_request miss, read_a, read_b, write_b, write_a;
    longint at;
    bit [31:0] seen_a, seen_b;
    memory_latency_min = latency;
    memory_latency_max = latency;
    at = cycle + 4;
    miss = issue(3, 0, a, 0, 0, at);
    read_a = issue(reader, 0, a, 0, 0, at + 7 + read_shift);
    read_b = issue(reader, 0, b, 0, 0, at + 8 + read_shift);
    write_b = issue_write(1, b, 0, at + 11 + write_shift);
    write_a = issue_write(1, a, 0, at + 12 + write_shift);
    wait_request(miss);
    wait_request(read_a);
    wait_request(read_b);
    wait_request(write_b);
    wait_request(write_a);
    seen_a = read_a.rdata[32 * a[3:2] +: 32];
    seen_b = read_b.rdata[32 * b[3:2] +: 32];
    check_count++;
    if (seen_a == write_a.wdata[31:0]) begin
      new_a++;
      if (seen_b != write_b.wdata[31:0])
        fail($sformatf("order against another set, memory %0d cycles: port %0d read %08h (accepted at %0d) and got core 1's new %08h, then read %08h (accepted at %0d) and got %08h, not core 1's %08h written before (writes accepted at %0d and %0d, core 3 miss at %0d)",
                       latency, reader, a, read_a.accepted, seen_a, b, read_b.accepted, seen_b, write_b.wdata[31:0],
                       write_b.accepted, write_a.accepted, miss.accepted));
    end
  endtask

  task automatic run_order_other_set();
    int readers[2] = '{0, CLIENT_DMA};
    int latencies[2] = '{12, 30};
    int new_a = 0;
    bit [31:0] a_lines[$], b_lines[$];
    int reader_of[$], latency_of[$], shift_of[$];
    start_up();
    clear_lists();
    ring_write(REG_WAY_MASK, 32'hFF);
    announce(0);
    tick(0);
    memory_ready_percent = 100;

    // each trial has its own uncached A in bank 0 and cached B in either bank, in another set
    for (int r = 0; r < 2; r++)
      for (int l = 0; l < 2; l++)
        for (int bank = 0; bank < NUM_BANKS; bank++)
          for (int shift = -6; shift <= 6; shift++) begin
            int trial = a_lines.size();
            int set = trial % 64;
            b_lines.push_back(line_address(6'h00, 16'h830 + trial / 64, set, bank) | 32'(4 * ((trial + 1) % 4)));
            a_lines.push_back(line_address(6'h00, 16'h900 + trial, (set + 1 + trial % 7) % 64, 0) | 32'(4 * (trial % 4)));
            reader_of.push_back(readers[r]);
            latency_of.push_back(latencies[l]);
            shift_of.push_back(shift);
          end
    read_all(b_lines);

    foreach (a_lines[trial])
      order_other_set_trial(reader_of[trial], latency_of[trial], a_lines[trial], b_lines[trial],
                            shift_of[trial] > 0 ? shift_of[trial] : 0, shift_of[trial] < 0 ? -shift_of[trial] : 0, new_a);
    $display("order_other_set: R_A returned the new A in %0d of %0d trials", new_a, a_lines.size());
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    drain();
  endtask

  // One fetch for each read: the five ports read the 1024 lines at 0x00FFC000 once each, the ports in
  // turn from the DMA port, sets in order and the eight tags of each set together. Memory answers in 2 to
  // 40 cycles. A read that only looks up again behind a replayed read of its set must not be fetched
  // twice.

  task automatic run_double_fetch();
    slc_request list[$];
    bit [31:0] lines[$];
    int earlier[$];
    int failed_lines = 0;
    start_up();
    clear_lists();
    ring_write(REG_WAY_MASK, 32'hFF);
    announce(0);
    tick(0);
    memory_ready_percent = 100;
    memory_latency_min = 2;
    memory_latency_max = 40;
    for (int n = 0; n < 1024; n++) begin
      lines.push_back(32'h00FF_C000 | 32'((n % 8) << 11) | 32'((n / 8) << 4));
      earlier.push_back(fetches(lines[n]));
    end
    foreach (lines[n]) list.push_back(issue(n % 5 == 0 ? CLIENT_DMA : n % 5 - 1, 0, lines[n]));
    wait_all(list);
    foreach (lines[n]) begin
      int count = fetches(lines[n]) - earlier[n];
      check_count++;
      if (count != 1) begin
        failed_lines++;
        fail($sformatf("double fetch: %s, its line read from memory %0d times", list[n].describe(), count));
      end
    end
    $display("double_fetch: %0d of %0d lines read from memory other than once", failed_lines, lines.size());
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    drain();
  endtask

  // The fill reservation against an abandoned walk. Core 1's read of a line in core 2's slow fill is
  // replayed and takes the reservation of bank 0. The preload engine's lookup in bank 1 is replayed
  // meanwhile, behind core 3's fills of its line and of every other fill entry there, or at its own
  // limit of two fills. The walk then ends at a region change or at a tick whose new list holds no line
  // of bank 1, while the DMA port and core 0 wait for fill entries in bank 1. The change must finish
  // and every request must be answered. A later core miss in bank 1, with memory at 40 cycles and
  // nothing else in flight, must be answered within 200 cycles, where a reservation left with the
  // engine would hold it until the next tick, 100000 cycles away.

  task automatic reserve_trial(bit by_region, bit at_limit, int trial);
    bit [31:0] held, blockers[$], listed[$], waiting[$], value;
    slc_request list[$], request;
    longint at, written;
    bit answered;
    string why, taken;
    why = $sformatf("reserve release trial %0d, walk ended by %s, preload %s", trial,
                    by_region ? "a region change" : "a tick", at_limit ? "at its two-fill limit" : "behind core 3's fills");

    // lines and their latencies
    held = line_address(6'h00, 16'h840 + trial, 10, 0);
    fixed_latency[held >> 4] = 200;
    for (int k = 0; k < 3; k++) begin
      listed.push_back(line_address(6'h00, 16'h848 + trial, 12 + k, 1));
      fixed_latency[listed[k] >> 4] = 260;
    end
    if (!at_limit)
      for (int k = 0; k < FILLS_PER_BANK; k++) begin
        blockers.push_back(k == 0 ? listed[0] : line_address(6'h00, 16'h850 + trial, 16 + k, 1));
        fixed_latency[blockers[k] >> 4] = 260;
      end
    for (int k = 0; k < 6; k++) begin
      waiting.push_back(line_address(6'h00, 16'h858 + trial, 24 + k, 1));
      fixed_latency[waiting[k] >> 4] = 150;
    end
    for (int k = 0; k < 3; k++) ring_write(REG_PRELOAD_TABLE + 16'(64 + k), list_entry(1, listed[k]));
    ring_write(REG_PRELOAD_TABLE + 16'd67, 0);

    // core 1 replayed behind core 2's fill, then the tick that starts partition 1's walk
    announce(0);
    at = cycle + 10;
    list.push_back(issue(2, 0, held, 0, 0, at));
    list.push_back(issue(1, 0, held, 0, 0, at + 4));
    foreach (blockers[k]) list.push_back(issue(3, 0, blockers[k], 0, 0, at));
    for (int k = 0; k < 3; k++) begin
      list.push_back(issue(CLIENT_DMA, 0, waiting[k], 0, 0, at + 30));
      list.push_back(issue(0, 0, waiting[3 + k], 0, 0, at + 30));
    end
    following_part = 1;
    window_cycles = 100000;
    tick_at = at + 16;
    while (cycle < at + 40) @(posedge clk);

    // the walk ends while core 1 still holds the reservation
    if (by_region) begin
      written = cycle;
      region_next = region_base;
      region_changing = 1;
      ring_write(REG_REGION_BASE, 32'(region_base));
      value = 1;
      while (value[0] && cycle < written + 3000) ring_read(REG_STATUS, value);
      check_count++;
      if (value[0]) fail($sformatf("%s: the region change has not finished %0d cycles after the REGION_BASE write", why,
                                   cycle - written));
      else note($sformatf("%s: region change done %0d cycles after the REGION_BASE write", why, cycle - written));
    end else begin
      following_part = 2;
      tick_at = at + 60;
    end

    // every request answered
    answered = 0;
    while (!answered && cycle < at + 3000) begin
      @(posedge clk);
      answered = 1;
      foreach (list[i]) if (!list[i].done) answered = 0;
    end
    check_count++;
    if (!answered) begin
      foreach (list[i])
        if (!list[i].done) begin
          fail($sformatf("%s: %s not answered %0d cycles after the trial started", why, list[i].describe(), cycle - at));
          break;
        end
    end

    // a core miss in bank 1 afterwards, with nothing else in flight
    taken = "";
    for (int k = 0; answered && k < 3; k++) begin
      bit [31:0] line = line_address(6'h00, 16'h860 + trial, 40 + k, 1);
      fixed_latency[line >> 4] = 40;
      request = issue(k == 1 ? 3 : 0, 0, line);
      while (!request.done && cycle < at + 3400 + 300 * k) @(posedge clk);
      check_count++;
      if (!request.done || request.responded - request.accepted > 200) begin
        fail($sformatf("%s: %s, a miss in bank 1 with memory at 40 cycles, %s", why, request.describe(),
                       request.done ? $sformatf("took %0d cycles", request.responded - request.accepted) :
                       "not answered after 200 cycles"));
        answered = 0;
      end else begin
        taken = {taken, $sformatf(" %0d", request.responded - request.accepted)};
      end
    end
    if (answered) note($sformatf("%s: later misses in bank 1 answered in%s cycles", why, taken));

    // A block that stays stuck is reset, so that the run can go on to its end.
    if (!answered) begin
      core_reset(period_ns * 5.3);
      wait_open(why);
      region_changing = 0;
      announce(0);
      tick(0, 100000);
    end
    region_changing = 0;
    drain();
    fixed_latency.delete();
  endtask

  task automatic run_reserve_release();
    start_up();
    clear_lists();
    ring_out_ready_percent = 100;
    ring_gap_percent = 0;
    memory_ready_percent = 100;
    ring_write(REG_PRELOAD_TABLE + 16'd128, list_entry(1, line_address(6'h00, 16'h868, 40, 0)));
    ring_write(REG_PRELOAD_TABLE + 16'd129, list_entry(1, line_address(6'h00, 16'h869, 42, 0)));
    ring_write(REG_PRELOAD_TABLE + 16'd130, 0);
    announce(0);
    tick(0, 100000);
    reserve_trial(1, 0, 0);
    reserve_trial(1, 1, 1);
    reserve_trial(0, 0, 2);
    reserve_trial(0, 1, 3);
    memory_ready_percent = 80;
    ring_out_ready_percent = 70;
    ring_gap_percent = 10;
    drain();
  endtask

  // A holder with a read for its other bank. Core 0 has 110 slots of bank 0 and none of bank 1, and
  // reads R (bank 0, a miss) and then B (bank 1, cached), three times in turn, while cores 1 to 3 and
  // the DMA port keep two misses each in flight in bank 0 and memory answers every read in 400 cycles.
  // The fills in flight when R is first replayed end within 400 + 50 cycles. No other client's fill
  // starts while a client holds the reservation, so the holds of the four other clients end by then
  // too, plus 50 cycles each for their ports to offer the held reads again, and each leaves one fill.
  // R's own hold waits for one of those fills (400 + 50), and its own fill takes 400 + 50 more, so R
  // must be answered within 3 x 400 + 7 x 50 = 1550 cycles. Core 0 stays in budget for bank 0: at
  // each replay of R its read of B is still in flight, so R is looked up at most once in 10 cycles,
  // 100 slots a period.

  task automatic run_holder_elsewhere();
    bit [31:0] lines[NUM_PORTS][$], r_line, b_line;
    slc_request read_r, read_b;
    longint start, finish;
    int latency = 400;
    int bound;
    start_up();
    clear_lists();
    ring_write(REG_WAY_MASK, 32'hFF);
    ring_write(REG_BUDGET_PERIOD, 1000);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      ring_write(budget_register(c, 0, 0), c < NUM_CORES ? 110 : c == CLIENT_DMA ? 60 : 0);
      ring_write(budget_register(c, 1, 0), c == 0 || c == CLIENT_PRELOAD ? 0 : 83);
    end
    announce(0);
    tick(0, 100000);
    b_line = line_address(6'h00, 16'h880, 8, 1);
    expect_read(1, b_line, 1, "holder elsewhere: line B");
    for (int p = 1; p < NUM_PORTS; p++)
      for (int n = 0; n < 64; n++) lines[p].push_back(line_address(6'h00, 16'h1800 + 64 * p + n, n, 0));
    memory_ready_percent = 100;
    memory_latency_min = latency;
    memory_latency_max = latency;
    bound = 3 * latency + 7 * 50;

    // R and B once the other four clients wait for fill entries of bank 0
    start = cycle;
    finish = start + 300 + 3 * (bound + 100);
    traffic_stop = 0;
    fork
      stream(1, 0, lines[1], 0, 2, finish);
      stream(2, 0, lines[2], 0, 2, finish);
      stream(3, 0, lines[3], 0, 2, finish);
      stream(CLIENT_DMA, 0, lines[CLIENT_DMA], 0, 2, finish);
      begin
        wait_cycles(300);
        for (int k = 0; k < 3 && !traffic_stop; k++) begin
          r_line = line_address(6'h00, 16'h881 + k, 9 + k, 0);
          read_r = issue(0, 0, r_line);
          read_b = issue(0, 0, b_line);
          while (!read_r.done && cycle < finish) @(posedge clk);
          check_count++;
          if (!read_r.done) begin
            fail($sformatf("holder elsewhere, read %0d: %s not answered in %0d cycles, bound %0d", k, read_r.describe(),
                           cycle - read_r.accepted, bound));
          end else begin
            $display("holder_elsewhere: R %0d answered %0d cycles after its request, bound %0d, memory %0d cycles", k,
                     read_r.responded - read_r.accepted, bound, latency);
            if (read_r.responded - read_r.accepted > bound)
              fail($sformatf("holder elsewhere, read %0d: %s took %0d cycles, bound %0d with memory at %0d cycles", k,
                             read_r.describe(), read_r.responded - read_r.accepted, bound, latency));
          end
          wait_request(read_b);
          wait_cycles(100);
        end
        traffic_stop = 1;
      end
    join
    stop_streams(6000);
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    drain();
  endtask

  // A holder whose older read of its other bank comes back. Core 0 has 3 slots of bank 1 and reads LZ
  // (bank 1, stored with a double-bit error) and then LY (bank 0), while core 1's fill of LY is in flight,
  // so LY is replayed on its own before the error moves the order hold to LZ, and core 0 waits with LY.
  // LZ misses on its second lookup and is replayed, because the DMA port holds the four fill entries of
  // bank 1 for 400 cycles, and LY, looked up behind it with the reservation, is replayed by the hold.
  // LZ is then offered with core 0 out of budget in bank 1, where cores 2 and 3 stream hits in budget,
  // so it waits at the port and the reservation must be let go. Core 1's miss X in bank 0 must then be
  // answered within 250 cycles with memory at 40, long before the DMA port's fills end.

  task automatic run_holder_older_read();
    bit [31:0] z, y, x, hits[2][$], value;
    slc_request read_z, read_y, victim, list[$];
    longint at;
    start_up();
    clear_lists();
    ring_write(REG_BUDGET_PERIOD, 4000);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      ring_write(budget_register(c, 0, 0), c == CLIENT_PRELOAD ? 0 : 300);
      ring_write(budget_register(c, 1, 0), c == 0 ? 3 : c == 2 || c == 3 ? 600 : c == CLIENT_PRELOAD ? 0 : 200);
    end
    announce(0);
    tick(0, 100000);
    memory_ready_percent = 100;
    memory_latency_min = 12;
    memory_latency_max = 12;

    // LZ with a double-bit error, and the lines of the two hit streams
    z = line_address(6'h00, 16'h8C0, 5, 1);
    ring_write(REG_ECC_INJECT, 2);
    expect_read(2, z, 1, "holder's older read: fill that stores a double-bit error");
    for (int c = 0; c < 2; c++)
      for (int n = 0; n < 8; n++) hits[c].push_back(line_address(6'h00, 16'h8C4 + c, 8 + n, 1));
    foreach (hits[c, n]) list.push_back(issue(2 + c, 0, hits[c][n]));
    wait_all(list);
    list.delete();

    y = line_address(6'h00, 16'h8C1, 6, 0);
    x = line_address(6'h00, 16'h8C9, 30, 0);
    fixed_latency[y >> 4] = 40;
    fixed_latency[x >> 4] = 40;
    at = cycle + 10;
    for (int k = 0; k < FILLS_PER_BANK; k++) begin
      bit [31:0] line = line_address(6'h00, 16'h8C2 + k, 16 + k, 1);
      fixed_latency[line >> 4] = 400;
      list.push_back(issue(CLIENT_DMA, 0, line, 0, 0, at));
    end
    list.push_back(issue(1, 0, y, 0, 0, at + 20));
    read_z = issue(0, 0, z, 0, 0, at + 24);
    read_y = issue(0, 0, y, 0, 0, at + 24);
    list.push_back(read_z);
    list.push_back(read_y);
    victim = issue(1, 0, x, 0, 0, at + 120);
    traffic_stop = 0;
    fork
      stream(2, 0, hits[0], 0, 0, at + 520);
      stream(3, 0, hits[1], 0, 0, at + 520);
      begin
        while (!victim.done && cycle < victim.not_before + 250) @(posedge clk);
        check_count++;
        if (!victim.done)
          fail($sformatf("holder's older read: %s, a miss in bank 0 with memory at 40 cycles, not answered in 250 cycles while core 0 waited with its read of LY behind LZ",
                         victim.describe()));
        else
          note($sformatf("holder's older read: core 1's miss answered in %0d cycles", victim.responded - victim.accepted));
      end
    join
    stop_streams(3000);
    wait_all(list);
    ring_read(REG_ECC_UNCORRECTED, value);
    check_count++;
    if (value[15:0] == 0) fail("holder's older read: LZ did not meet its double-bit error, so the case was not exercised");
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    fixed_latency.delete();
    drain();
  endtask

  // A write stream against a reader of the same line. Core 1 writes words 1 and 2 of line L, cached in
  // partition 0's group, every 3 or 4 cycles in a fixed pattern, and core 0 reads L at a range of phases.
  // Memory answers every read and write in 12 cycles. A read that the writes replay takes the fill
  // reservation at once, since no other client waits, and the next write of L drops the copy instead
  // of updating it. The read then misses by its fourth lookup, 37 cycles after its request, as a
  // replayed read is looked up again within 12 cycles. Its line read waits for the writes of L already
  // in the buffer (8 entries, answered within 8 + 12 cycles) and for memory (12), and the line reaches
  // the port about 14 cycles later: 37 + 20 + 12 + 14 = 83 cycles, so 100 is the bound.

  task automatic write_stream_trial(int spacing[$], int phase, bit [31:0] line, inout int longest, inout int slow,
                                    input int reader = 0, input int writer = 1);
    slc_request writes[$], request;
    longint at, next_write;
    string pattern;
    pattern = "";
    foreach (spacing[i]) pattern = {pattern, $sformatf("%s%0d", i == 0 ? "" : " ", spacing[i])};
    do_read(reader, line, request);
    at = cycle + 10;
    next_write = at;
    for (int n = 0; n < 48; n++) begin
      writes.push_back(issue_write(writer, line | 32'(4 * (1 + n % 2)), 0, next_write));
      next_write += spacing[n % spacing.size()];
    end
    for (int k = 0; k < 4; k++) begin
      while (cycle + 1 < at + 20 + phase + 37 * k) @(posedge clk);
      do_read(reader, line, request);
      check_count++;
      if (request.responded - request.accepted > longest) longest = int'(request.responded - request.accepted);
      if (request.first_valid - request.accepted > 9) slow++;
      if (request.responded - request.accepted > 100)
        fail($sformatf("write stream, spacings %s, phase %0d: %s took %0d cycles while port %0d wrote the line, bound 100",
                       pattern, phase, request.describe(), request.responded - request.accepted, writer));
    end
    wait_all(writes);
    drain();
  endtask

  task automatic run_write_stream();
    int patterns[3][$];
    int longest = 0;
    int slow = 0;
    bit [31:0] line;
    start_up();
    clear_lists();
    announce(0);
    tick(0);
    memory_ready_percent = 100;
    memory_latency_min = 12;
    memory_latency_max = 12;
    patterns[0] = '{3, 4};
    patterns[1] = '{3, 3, 4};
    patterns[2] = '{4, 4, 3};
    for (int p = 0; p < 3; p++)
      for (int phase = 0; phase < 6; phase++) begin
        line = line_address(6'h00, 16'h888 + p, 10 + phase, phase % 2);
        write_stream_trial(patterns[p], phase, line, longest, slow);
      end
    $display("write_stream: %0d of 72 reads of the written line took longer than a hit, the longest %0d cycles, bound 100",
             slow, longest);

    // Each client keeps its own wait, so every other port reads against a stream too, in both banks.
    longest = 0;
    slow = 0;
    for (int reader = 1; reader < NUM_PORTS; reader++)
      for (int phase = 0; phase < 6; phase++) begin
        line = line_address(6'h00, 16'h8C0 + reader, 20 + phase, phase % 2);
        write_stream_trial(patterns[0], phase, line, longest, slow, reader, reader == 1 ? 0 : 1);
      end
    $display("write_stream: ports 1 to 4 as readers, %0d of 96 reads took longer than a hit, the longest %0d cycles, bound 100",
             slow, longest);
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    drain();
  endtask

  // Order behind a double-bit error. A fill stores line LZ with a double-bit error in word 0. Port P
  // reads LZ, which hits, meets the error and is replayed late, then LY of another set, granted two
  // cycles later, while core 1 writes a word of LY and then a word of LZ (not word 0, so the error
  // stays). In half of the trials core 3's fill of LY is in flight, so that P's read of LY is replayed
  // as well. If P's read of LZ returns core 1's new word, its read of LY must return core 1's new word
  // too. Without core 3's fill, LY must be read from memory once, although P's read of it is granted two
  // cycles behind the read that meets the error and looks up again behind it.

  task automatic dbe_order_trial(int reader, bit younger_replayed, int write_at, int trial, inout int new_z,
                                 inout int twice, inout int plain, inout int met, inout int stuck);
    bit [31:0] z, y, seen_z, seen_y, value;
    int word_z, word_y, y_before;
    slc_request miss, read_z, read_y, write_y, write_z, list[$];
    longint at;
    bit answered;
    z = line_address(6'h00, 16'h8A0 + trial, trial % 32, 0);
    y = line_address(6'h00, 16'h8E0 + trial, 32 + trial % 32, trial % 2);
    word_z = 1 + trial % 3;
    word_y = trial % 4;
    ring_write(REG_ECC_INJECT, 2);
    expect_read(2, z, 1, "fill that stores a double-bit error");
    at = cycle + 8;
    y_before = fetches(y);
    miss = null;
    if (younger_replayed) begin
      miss = issue(3, 0, y, 0, 0, at - 2);
      list.push_back(miss);
    end
    read_z = issue(reader, 0, z, 0, 0, at);
    read_y = issue(reader, 0, y, 0, 0, at + 1);
    write_y = issue_write(1, y | 32'(4 * word_y), 0, at + write_at);
    write_z = issue_write(1, z | 32'(4 * word_z), 0, at + write_at + 1);
    list.push_back(read_z);
    list.push_back(read_y);
    list.push_back(write_y);
    list.push_back(write_z);

    // Memory answers in 12 cycles, so 1000 cycles without an answer is a block that has stopped.
    answered = 0;
    while (!answered && cycle < at + 1000) begin
      @(posedge clk);
      answered = 1;
      foreach (list[i]) if (!list[i].done) answered = 0;
    end
    check_count++;
    if (!answered) begin
      foreach (list[i])
        if (!list[i].done)
          fail($sformatf("order behind a double-bit error, trial %0d (port %0d, core 1's writes %0d cycles after its read of LZ%s): %s not answered in 1000 cycles",
                         trial, reader, write_at, younger_replayed ? ", core 3's fill of LY in flight" : "", list[i].describe()));
      stuck++;
      ring_read(REG_ECC_UNCORRECTED, value);
      met += value[15:0];
      core_reset(period_ns * 5.3);
      wait_open("order behind a double-bit error");
      announce(0);
      tick(0);
      return;
    end

    seen_z = read_z.rdata[32 * word_z +: 32];
    seen_y = read_y.rdata[32 * word_y +: 32];
    if (seen_z == write_z.wdata[31:0]) begin
      new_z++;
      if (seen_y != write_y.wdata[31:0])
        fail($sformatf("order behind a double-bit error: port %0d read %08h (accepted at %0d) and got core 1's new %08h, then read %08h (accepted at %0d) and got %08h, not core 1's %08h written before (writes accepted at %0d and %0d%s)",
                       reader, z, read_z.accepted, seen_z, y, read_y.accepted, seen_y, write_y.wdata[31:0],
                       write_y.accepted, write_z.accepted, miss != null ? $sformatf(", core 3 miss of LY at %0d", miss.accepted) : ""));
    end
    if (!younger_replayed) begin
      plain++;
      if (fetches(y) - y_before > 1) begin
        twice++;
        fail($sformatf("order behind a double-bit error, trial %0d: port %0d read %08h (accepted at %0d), and its read of %08h (accepted at %0d) fetched that line %0d times, expected once",
                       trial, reader, z, read_z.accepted, y, read_y.accepted, fetches(y) - y_before));
      end
    end
    drain();
  endtask

  task automatic run_dbe_order();
    int readers[2] = '{0, CLIENT_DMA};
    int new_z = 0;
    int trial = 0;
    int met = 0;
    int stuck = 0;
    int twice[2] = '{0, 0};
    int plain[2] = '{0, 0};
    bit [31:0] value;
    start_up();
    clear_lists();
    ring_out_ready_percent = 100;
    ring_gap_percent = 0;
    announce(0);
    tick(0);
    memory_ready_percent = 100;
    memory_latency_min = 12;
    memory_latency_max = 12;
    for (int r = 0; r < 2; r++)
      for (int replayed = 0; replayed < 2; replayed++)
        for (int write_at = 0; write_at < 10; write_at++) begin
          dbe_order_trial(readers[r], replayed[0], write_at, trial, new_z, twice[r], plain[r], met, stuck);
          trial++;
        end
    ring_read(REG_ECC_UNCORRECTED, value);
    met += value[15:0];
    $display("dbe_order: %0d trials, double-bit error met %0d times, LZ returned core 1's new word in %0d, %0d trials stopped the block",
             trial, met, new_z, stuck);
    $display("dbe_order: LY fetched twice in %0d of %0d trials of core 0 and %0d of %0d of the DMA port without core 3's fill",
             twice[0], plain[0], twice[1], plain[1]);
    check_count++;
    if (met == 0) fail("dbe_order: no read met the double-bit errors, so the case was not exercised");
    if (twice[0] + twice[1] != 0)
      fail($sformatf("dbe_order: LY fetched twice in %0d trials, expected once in every trial without core 3's fill",
                     twice[0] + twice[1]));
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    ring_out_ready_percent = 70;
    ring_gap_percent = 10;
    drain();
  endtask

  // Order across lines with a miss of the reader's own. Port P reads A, which misses, and then B, cached
  // in the other bank, while core 1 writes B and then A 0 to 8 cycles later. Memory serves a write that
  // reaches it before an older read's data goes out first, as AXI allows. If P's read of A returns core
  // 1's new A, its read of B must return core 1's new B.

  task automatic order_miss_line_trial(int reader, int latency, int offset, bit [31:0] a, bit [31:0] b, inout int new_a);
    slc_request read_a, read_b, write_b, write_a;
    longint at;
    bit [31:0] seen_a, seen_b;
    memory_latency_min = latency;
    memory_latency_max = latency;
    at = cycle + 4;
    read_a = issue(reader, 0, a, 0, 0, at);
    read_b = issue(reader, 0, b, 0, 0, at + 1);
    write_b = issue_write(1, b, 0, at + offset);
    write_a = issue_write(1, a, 0, at + offset + 1);
    wait_request(read_a);
    wait_request(read_b);
    wait_request(write_b);
    wait_request(write_a);
    seen_a = read_a.rdata[32 * a[3:2] +: 32];
    seen_b = read_b.rdata[32 * b[3:2] +: 32];
    check_count++;
    if (seen_a == write_a.wdata[31:0]) begin
      new_a++;
      // Counterexample 4 of the pipeline model: a miss takes effect at its compare, so it never returns a
      // write of its line that another port sent two or more cycles after it.
      if (write_a.accepted >= read_a.accepted + 2)
        fail($sformatf("miss returned a later write, memory %0d cycles: port %0d read %08h (accepted at %0d) and got core 1's %08h, written after it (accepted at %0d)",
                       latency, reader, a, read_a.accepted, seen_a, write_a.accepted));
      if (seen_b != write_b.wdata[31:0])
        fail($sformatf("order across lines with a miss, memory %0d cycles: port %0d read %08h (accepted at %0d) and got core 1's new %08h, then read %08h (accepted at %0d) and got %08h, not core 1's %08h written before (writes accepted at %0d and %0d)",
                       latency, reader, a, read_a.accepted, seen_a, b, read_b.accepted, seen_b, write_b.wdata[31:0],
                       write_b.accepted, write_a.accepted));
    end
    drain();
  endtask

  task automatic run_order_miss_line();
    int readers[2] = '{0, CLIENT_DMA};
    int latencies[2] = '{12, 30};
    int new_a = 0;
    int trials = 0;
    bit [31:0] a_lines[$], b_lines[$];
    start_up();
    clear_lists();
    announce(0);
    tick(0);
    memory_ready_percent = 100;
    reads_see_later_writes = 1;
    for (int n = 0; n < 36; n++) begin
      a_lines.push_back(line_address(6'h00, 16'h920 + n, n % 32, 0) | 32'(4 * (n % 4)));
      b_lines.push_back(line_address(6'h00, 16'h960 + n, 32 + n % 32, 1) | 32'(4 * ((n + 1) % 4)));
    end
    read_all(b_lines);
    for (int r = 0; r < 2; r++)
      for (int l = 0; l < 2; l++)
        for (int offset = 0; offset <= 8; offset++) begin
          order_miss_line_trial(readers[r], latencies[l], offset, a_lines[trials], b_lines[trials], new_a);
          trials++;
        end
    $display("order_miss_line: A returned core 1's new A in %0d of %0d trials", new_a, trials);
    reads_see_later_writes = 0;
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    drain();
  endtask

  // Budgets of one slot. Before the first tick BUDGET_PERIOD is 10, and every core and the DMA port have
  // one slot of each bank in every partition, the preload engine none, so each bank's budgets sum to half
  // the period. Every client is in budget again at each period boundary, so each read must still be
  // answered within a bound set by the memory latency. Memory answers in 2 to 60 cycles, and each port
  // keeps two requests in flight: first misses of new lines of bank 1 in sets 0 to 3, then reads and
  // writes of twelve lines in both banks. Each case starts from a reset with the registers written
  // before the first tick. 4000 cycles without an answer is a block that has stopped.

  slc_request one_slot_sent[$];
  longint one_slot_last_sent;
  bit one_slot_stop;
  bit one_slot_finished[NUM_PORTS];

  // A port's requests, at most two unanswered, until its list ends, nothing is answered for limit cycles
  // or one_slot_stop is set
  task automatic keep_two_in_flight(int port, bit writes[$], bit [31:0] addresses[$], int limit);
    slc_request open[$];
    longint progress;
    int n = 0;
    progress = cycle;
    while (n < addresses.size() && cycle - progress <= limit && !one_slot_stop) begin
      while (open.size() > 0 && open[0].done) begin
        void'(open.pop_front());
        progress = cycle;
      end
      if (open.size() < 2) begin
        slc_request request;
        request = writes[n] ? issue_write(port, addresses[n]) : issue(port, 0, addresses[n]);
        open.push_back(request);
        one_slot_sent.push_back(request);
        one_slot_last_sent = cycle;
        progress = cycle;
        n++;
      end
      @(posedge clk);
    end
    one_slot_finished[port] = 1;
  endtask

  // Slots of a client in a bank and partition. The uneven budgets give core 0 two slots of bank 1, cores 1
  // to 3 one and the DMA port none, and take core unfunded's slot of bank 1 away in partition 1.
  function automatic int one_slot_budget(int client, int bank, int part, bit uneven, int unfunded);
    if (client == CLIENT_PRELOAD) return 0;
    if (!uneven || bank == 0) return 1;
    if (client == CLIENT_DMA || (part == 1 && client == unfunded)) return 0;
    return client == 0 ? 2 : 1;
  endfunction

  task automatic one_slot_start(bit first, bit uneven = 0, int unfunded = -1);
    if (!first) begin
      core_reset(period_ns * 5.3);
      wait_open("budgets of one slot");
    end
    clear_lists();
    ring_write(REG_WAY_MASK, 32'hFF);
    ring_write(REG_BUDGET_PERIOD, 10);
    for (int c = 0; c < NUM_CLIENTS; c++)
      for (int b = 0; b < NUM_BANKS; b++)
        for (int p = 0; p < NUM_PARTS; p++) ring_write(budget_register(c, b, p), one_slot_budget(c, b, p, uneven, unfunded));
    announce(0);
    tick(0, 100000);
    memory_ready_percent = 100;
    memory_latency_min = 2;
    memory_latency_max = 60;
  endtask

  task automatic one_slot_case(bit mixed, int trial, bit first, int bank = 1, int bound = 4000);
    item_list #(bit) writes[NUM_PORTS];
    item_list #(bit [31:0]) addresses[NUM_PORTS];
    bit [31:0] lines[$];
    int sent[NUM_PORTS], answered[NUM_PORTS];
    int longest = 0;
    longint first_sent, last_answer;
    bit all_done;
    string why, counts;
    slc_request waiting, slowest;
    why = mixed ? $sformatf("budgets of one slot, reads and writes of twelve lines, trial %0d", trial) :
                  $sformatf("budgets of one slot, misses of bank %0d, trial %0d", bank, trial);
    one_slot_start(first);

    // requests of each port
    for (int p = 0; p < NUM_PORTS; p++) begin
      writes[p] = new();
      addresses[p] = new();
    end
    for (int k = 0; k < 12; k++) lines.push_back(line_address(6'h00, 16'h0E00 + 2 * trial + k / 6, (k / 2) % 3, k % 2));
    for (int p = 0; p < NUM_PORTS; p++)
      for (int n = 0; n < (mixed ? 60 : 40); n++) begin
        if (mixed) begin
          writes[p].push(chance(30));
          addresses[p].push(lines[random_below(12)] | 32'(4 * random_below(4)));
        end else begin
          writes[p].push(0);
          addresses[p].push(line_address(6'h00, 16'h1000 + 512 * trial + 8 * n + p, n % 4, bank) | 32'(4 * (n % 4)));
        end
      end

    one_slot_sent.delete();
    first_sent = cycle;
    one_slot_last_sent = cycle;
    fork
      keep_two_in_flight(0, writes[0].items, addresses[0].items, 4000);
      keep_two_in_flight(1, writes[1].items, addresses[1].items, 4000);
      keep_two_in_flight(2, writes[2].items, addresses[2].items, 4000);
      keep_two_in_flight(3, writes[3].items, addresses[3].items, 4000);
      keep_two_in_flight(CLIENT_DMA, writes[CLIENT_DMA].items, addresses[CLIENT_DMA].items, 4000);
    join
    all_done = 0;
    while (!all_done && cycle <= one_slot_last_sent + 4000) begin
      all_done = 1;
      foreach (one_slot_sent[i]) if (!one_slot_sent[i].done) all_done = 0;
      if (!all_done) @(posedge clk);
    end

    // answered requests and the longest read
    waiting = null;
    slowest = null;
    last_answer = first_sent;
    foreach (sent[p]) begin
      sent[p] = 0;
      answered[p] = 0;
    end
    foreach (one_slot_sent[i]) begin
      slc_request request;
      request = one_slot_sent[i];
      sent[request.port]++;
      if (request.done) begin
        answered[request.port]++;
        if (request.responded > last_answer) last_answer = request.responded;
        if (!request.write && request.responded - request.accepted > longest) begin
          longest = int'(request.responded - request.accepted);
          slowest = request;
        end
      end else if (waiting == null) begin
        waiting = request;
      end
    end
    counts = "";
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p > 0) counts = {counts, ", "};
      counts = {counts, $sformatf("%s %0d of %0d", p == CLIENT_DMA ? "DMA" : $sformatf("core %0d", p), answered[p], sent[p])};
    end
    $display("budget_of_one: %s: answered %s, longest read %0d cycles, memory 2 to 60 cycles, queue depth %0d", why,
             counts, longest, QUEUE_DEPTH);
    check_count++;
    if (waiting != null)
      fail($sformatf("%s: requests not answered %0d cycles after the last was sent (answered %s, the last answer %0d cycles after the first request), the oldest waiting is %s",
                     why, cycle - one_slot_last_sent, counts, last_answer - first_sent, waiting.describe()));
    if (longest > bound)
      fail($sformatf("%s: %s took %0d cycles with memory at 2 to 60 cycles, bound %0d", why, slowest.describe(), longest,
                     bound));

    // A block that has stopped is reset, so that the run can go on.
    if (waiting != null) begin
      core_reset(period_ns * 5.3);
      wait_open(why);
    end
    one_slot_sent.delete();
    drain();
  endtask

  // Uneven budgets with none for the DMA port. In bank 1 core 0 has two slots and cores 1 to 3 one each,
  // the DMA port and the preload engine none, so the cores' budgets take all five slots of the bank in a
  // period. All five ports keep two misses of bank 1 in flight. Each core read must be answered within
  // 4000 cycles. The DMA port has no guarantee, so it sends only while the cores do, and every request of
  // it must be answered within 4000 cycles after the cores stop. In the variants a tick moves to
  // partition 1, where core unfunded has no slot of bank 1. It comes while that core's oldest read waits
  // with a replay: the read was accepted threshold cycles before, long enough for its lookup, and its line
  // has not been read from memory. That core is then held only to the DMA port's end, and the other cores
  // still to the bound.

  // The tick to partition 1, while core unfunded waits with a replayed read. The bench sees the read two
  // cycles before the tick, and grants come at the same phase of each budget period, so the read has
  // often just taken its fill. Its line then goes out within a few cycles, and the bench ticks back to
  // partition 0 and tries again.
  task automatic unfunded_tick(int unfunded, int threshold, string why, output longint tick_cycle, output int tries);
    slc_request waiting;
    bit found;
    bit exercised = 0;
    tick_cycle = -1;
    tries = 0;
    while (!exercised && !one_slot_stop && tries < 12) begin
      found = 0;
      while (!found && !one_slot_stop) begin
        @(posedge clk);
        if (sb.outstanding[unfunded].size() > 0) begin
          waiting = sb.outstanding[unfunded].at(0);
          found = !waiting.write && cycle - waiting.accepted >= threshold && fetches(waiting.addr) == 0;
        end
      end
      if (!found) break;

      // to partition 1, and back if the read's line went out
      tries++;
      following_part = 0;
      window_cycles = 100000;
      tick_at = cycle + 2;
      while (cycle <= tick_at + 1) @(posedge clk);
      tick_cycle = last_tick_cycle;
      wait_cycles(8);
      exercised = !waiting.done && fetches(waiting.addr) == 0;
      if (!exercised) begin
        following_part = 1;
        tick_at = cycle + 2;
        while (cycle <= tick_at + 1) @(posedge clk);
      end
    end
    check_count++;
    if (!exercised)
      fail($sformatf("%s: in %0d ticks no read of core %0d that waited %0d cycles unfetched still waited after the tick, so the case was not exercised",
                     why, tries, unfunded, threshold));
  endtask

  task automatic zero_budget_case(int unfunded, int threshold, int trial);
    item_list #(bit) writes[NUM_PORTS];
    item_list #(bit [31:0]) addresses[NUM_PORTS];
    bit bounded[NUM_PORTS];
    int sent[NUM_PORTS], answered[NUM_PORTS], longest[NUM_PORTS];
    int bounded_longest;
    longint first_sent, stopped, last_answer, tick_cycle;
    int tries;
    bit all_done;
    string why, counts;
    slc_request waiting, slowest;
    bit sending;
    if (unfunded < 0) why = $sformatf("no slots of bank 1 for the DMA port, trial %0d", trial);
    else why = $sformatf("no slots of bank 1 for the DMA port, and for core %0d after a tick, trial %0d", unfunded, trial);
    one_slot_start(0, 1, unfunded);
    if (unfunded >= 0) announce(1);

    // misses of bank 1, as many as the ports without a bound can send while the cores send 40 each
    for (int p = 0; p < NUM_PORTS; p++) begin
      bounded[p] = p != CLIENT_DMA && p != unfunded;
      writes[p] = new();
      addresses[p] = new();
      for (int n = 0; n < (bounded[p] ? 40 : 400); n++) begin
        writes[p].push(0);
        addresses[p].push(line_address(6'h00, 16'h2000 + 16'h1000 * trial + 8 * n + p, n % 4, 1) | 32'(4 * (n % 4)));
      end
    end

    one_slot_sent.delete();
    one_slot_stop = 0;
    foreach (one_slot_finished[p]) one_slot_finished[p] = 0;
    first_sent = cycle;
    one_slot_last_sent = cycle;
    tick_cycle = -1;
    tries = 0;
    fork
      keep_two_in_flight(0, writes[0].items, addresses[0].items, bounded[0] ? 4000 : 400000);
      keep_two_in_flight(1, writes[1].items, addresses[1].items, bounded[1] ? 4000 : 400000);
      keep_two_in_flight(2, writes[2].items, addresses[2].items, bounded[2] ? 4000 : 400000);
      keep_two_in_flight(3, writes[3].items, addresses[3].items, bounded[3] ? 4000 : 400000);
      keep_two_in_flight(CLIENT_DMA, writes[CLIENT_DMA].items, addresses[CLIENT_DMA].items, 400000);
      begin
        sending = 1;
        while (sending) begin
          @(posedge clk);
          sending = 0;
          for (int p = 0; p < NUM_PORTS; p++) if (bounded[p] && !one_slot_finished[p]) sending = 1;
        end
        stopped = cycle;
        one_slot_stop = 1;
      end
      if (unfunded >= 0) unfunded_tick(unfunded, threshold, why, tick_cycle, tries);
    join
    all_done = 0;
    while (!all_done && cycle <= stopped + 4000) begin
      all_done = 1;
      foreach (one_slot_sent[i]) if (!one_slot_sent[i].done) all_done = 0;
      if (!all_done) @(posedge clk);
    end
    one_slot_stop = 0;

    // answered requests and the longest read of each port
    waiting = null;
    slowest = null;
    bounded_longest = 0;
    last_answer = stopped;
    foreach (sent[p]) begin
      sent[p] = 0;
      answered[p] = 0;
      longest[p] = 0;
    end
    foreach (one_slot_sent[i]) begin
      slc_request request;
      request = one_slot_sent[i];
      sent[request.port]++;
      if (request.done) begin
        answered[request.port]++;
        if (request.responded > last_answer) last_answer = request.responded;
        if (request.responded - request.accepted > longest[request.port])
          longest[request.port] = int'(request.responded - request.accepted);
        if (bounded[request.port] && request.responded - request.accepted > bounded_longest) begin
          bounded_longest = int'(request.responded - request.accepted);
          slowest = request;
        end
      end else if (waiting == null) begin
        waiting = request;
      end
    end
    counts = "";
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p > 0) counts = {counts, ", "};
      counts = {counts, $sformatf("%s %0d of %0d (longest %0d)", p == CLIENT_DMA ? "DMA" : $sformatf("core %0d", p),
                                  answered[p], sent[p], longest[p])};
    end
    $display("budget_of_one: %s: answered %s, the cores with slots stopped %0d cycles after the first request%s, the last answer %0d cycles after they stopped, memory 2 to 60 cycles, queue depth %0d",
             why, counts, stopped - first_sent,
             tick_cycle >= 0 ? $sformatf(" and %0d after the tick to partition 1 (try %0d)", stopped - tick_cycle, tries) : "",
             last_answer - stopped,
             QUEUE_DEPTH);
    check_count++;
    if (waiting != null)
      fail($sformatf("%s: requests not answered %0d cycles after the cores with slots stopped (answered %s), the oldest waiting is %s",
                     why, cycle - stopped, counts, waiting.describe()));
    if (bounded_longest > 4000)
      fail($sformatf("%s: %s took %0d cycles with memory at 2 to 60 cycles, bound 4000", why, slowest.describe(),
                     bounded_longest));

    // A block that has stopped is reset, so that the run can go on.
    if (waiting != null) begin
      core_reset(period_ns * 5.3);
      wait_open(why);
    end
    one_slot_sent.delete();
    drain();
  endtask

  task automatic run_budget_of_one();
    start_up();
    ring_out_ready_percent = 100;
    ring_gap_percent = 0;
    one_slot_case(0, 0, 1);
    one_slot_case(0, 1, 0);

    // In bank 0 every read is held to the specification's bound: a waiting client gets the reservation
    // after at most one hold of each of the four other ports, and a hold ends within the memory latency
    // and one budget period for each slot that the holder spends on anything but its held read. With
    // two reads in flight a port owes at most four booked slots and one early lookup, so a hold takes
    // at most about 60 + 50 cycles here, and 1000 cycles leaves a margin.
    one_slot_case(0, 2, 0, 0, 1000);
    for (int trial = 0; trial < 12; trial++) one_slot_case(1, trial, 0);
    zero_budget_case(-1, 0, 0);
    for (int core = 0; core < NUM_CORES; core++) zero_budget_case(core, 30 + 10 * core, 1 + core);
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    ring_out_ready_percent = 70;
    ring_gap_percent = 10;
    drain();
  endtask

  // A miss right behind a read that meets a double-bit error. A core fill stores line X with a double-bit
  // error in word 0. Port P then reads X, which hits and is replayed by the error, and Y, not cached, 1 to
  // 6 cycles later, in X's bank or the other. Y's lookup may compare before the order hold moves to X, and
  // Y then looks up again behind X. That repeated lookup must fetch nothing: Y is read from memory exactly
  // once and X once, both return their lines from memory, and X is answered first. The DMA port reads in
  // the first trials. In the others core 0 reads, with a tick to partition 1, whose way mask is 0, at a
  // range of cycles near the two reads, so that in some trials X hits in partition 0's group and Y misses
  // without install. A core read with the partition unknown can't be used instead, because between the
  // tag sweep and the first tick no read installs, so no line is cached to meet the error.

  task automatic dbe_miss_trial(int reader, int gap, int latency, bit with_tick, int tick_shift, bit [31:0] x,
                                bit [31:0] y, string why, output int y_reads, output int real_gap, output bit met,
                                output bit installed);
    slc_request read_x, read_y, probe;
    bit [31:0] met_before, met_after;
    int x_before, y_before, x_reads, probe_before;
    longint at;
    bit answered;
    memory_latency_min = latency;
    memory_latency_max = latency;
    ring_read(REG_ECC_UNCORRECTED, met_before);
    ring_write(REG_ECC_INJECT, 2);
    expect_read(2, x, 1, $sformatf("%s: fill that stores a double-bit error", why));
    x_before = fetches(x);
    y_before = fetches(y);

    // X, then Y gap cycles later
    at = cycle + 8;
    read_x = issue(reader, 0, x, 0, 0, at);
    read_y = issue(reader, 0, y, 0, 0, at + gap);
    if (with_tick) begin
      following_part = 0;
      window_cycles = 100000;
      tick_at = at + tick_shift;
    end
    answered = 0;
    while (!answered && cycle < at + 1000) begin
      @(posedge clk);
      answered = read_x.done && read_y.done;
    end
    real_gap = int'(read_y.accepted - read_x.accepted);
    y_reads = fetches(y) - y_before;
    x_reads = fetches(x) - x_before;
    met = 0;
    installed = 0;
    check_count++;
    if (!answered) begin
      fail($sformatf("%s: %s not answered in 1000 cycles with memory at %0d cycles", why,
                     read_x.done ? read_y.describe() : read_x.describe(), latency));
      core_reset(period_ns * 5.3);
      wait_open(why);
      ring_write(REG_WAY_MASK + 16'd1, 0);
      announce(0);
      tick(1, 100000);
      return;
    end

    // whether X met the error, and after the tick whether Y was installed in partition 0's group
    ring_read(REG_ECC_UNCORRECTED, met_after);
    met = met_after[15:0] != met_before[15:0];
    if (with_tick) begin
      while (cycle <= tick_at + 2) @(posedge clk);
      tick(1, 100000);
      probe_before = fetches(y);
      do_read(CLIENT_DMA, y, probe);
      installed = fetches(y) == probe_before;
    end

    if (y_reads != 1)
      fail($sformatf("%s, gap %0d: Y %08h read from memory %0d times, expected once (X %08h accepted at cycle %0d, Y at %0d)",
                     why, real_gap, y, y_reads, x, read_x.accepted, read_y.accepted));
    if (x_reads != 1)
      fail($sformatf("%s, gap %0d: X %08h read from memory %0d times after its fill, expected once", why,
                     real_gap, x, x_reads));
    if (read_x.rerror !== 1'b0 || read_x.rdata !== sb.memory_line(x[31:4]))
      fail($sformatf("%s: %s answered with %h error %b, expected X's line %h", why, read_x.describe(), read_x.rdata,
                     read_x.rerror, sb.memory_line(x[31:4])));
    if (read_y.rerror !== 1'b0 || read_y.rdata !== sb.memory_line(y[31:4]))
      fail($sformatf("%s: %s answered with %h error %b, expected Y's line %h", why, read_y.describe(), read_y.rdata,
                     read_y.rerror, sb.memory_line(y[31:4])));
    if (read_y.responded <= read_x.responded)
      fail($sformatf("%s: Y answered at cycle %0d, not after X at %0d", why, read_y.responded, read_x.responded));
    drain();
  endtask

  task automatic run_dbe_miss_fetch();
    int trials[2][7], met[2][7], uninstalled[2][7], twice[2][7];
    int trial = 0;
    int latencies[3] = '{10, 20, 40};
    string summary;
    start_up();
    clear_lists();
    ring_out_ready_percent = 100;
    ring_gap_percent = 0;
    ring_write(REG_WAY_MASK + 16'd1, 0);
    announce(0);
    tick(1, 100000);
    memory_ready_percent = 100;
    foreach (trials[r, g]) begin
      trials[r][g] = 0;
      met[r][g] = 0;
      uninstalled[r][g] = 0;
      twice[r][g] = 0;
    end

    // the DMA port and then core 0 across a tick, Y in X's bank or the other
    for (int r = 0; r < 2; r++)
      for (int gap = 1; gap <= 6; gap++)
        for (int k = 0; k < (r == 0 ? 6 : 13); k++) begin
          bit [31:0] x, y;
          int y_reads, real_gap, latency, shift;
          bit met_error, installed;
          string why, side;
          latency = latencies[r == 0 ? k % 3 : trial % 3];
          shift = k - 4;
          x = line_address(6'h00, 16'h0A00 + trial, trial % 64, trial % 2);
          y = line_address(6'h00, 16'h0B00 + trial, (trial + 17) % 64, r == 0 ? (trial + k / 3) % 2 : (trial + k) % 2);
          if (k / 3 == 0) side = "X's";
          else side = "the other";
          if (r == 0) why = $sformatf("dbe miss fetch trial %0d, DMA port, Y in %s bank, memory %0d cycles", trial, side, latency);
          else why = $sformatf("dbe miss fetch trial %0d, core 0, tick %0d cycles after X, memory %0d cycles", trial, shift, latency);
          dbe_miss_trial(r == 0 ? CLIENT_DMA : 0, gap, latency, r == 1, shift, x, y, why, y_reads, real_gap, met_error,
                         installed);
          trial++;
          if (real_gap != gap) begin
            fail($sformatf("%s: Y accepted %0d cycles after X, expected %0d", why, real_gap, gap));
            continue;
          end
          trials[r][gap]++;
          if (met_error) met[r][gap]++;
          if (met_error && !installed) uninstalled[r][gap]++;
          if (y_reads > 1) twice[r][gap]++;
          if (r == 0 && !met_error) fail($sformatf("%s: X did not meet the double-bit error", why));
        end

    for (int r = 0; r < 2; r++) begin
      if (r == 0) summary = "DMA port:";
      else summary = "core 0 across a tick:";
      for (int g = 1; g <= 6; g++) begin
        if (g > 1) summary = {summary, ";"};
        summary = {summary, $sformatf(" gap %0d: %0d trials, %0d with X meeting the error, %0d of them with Y not installed, %0d with Y read twice",
                                      g, trials[r][g], met[r][g], uninstalled[r][g], twice[r][g])};
      end
      $display("dbe_miss_fetch: %s, queue depth %0d", summary, QUEUE_DEPTH);
    end
    check_count++;
    for (int g = 1; g <= 3; g++)
      if (uninstalled[1][g] == 0)
        fail($sformatf("dbe miss fetch: no trial of core 0 with Y %0d cycles after X had X meet the error and Y not installed, so that case was not exercised",
                       g));
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    ring_out_ready_percent = 70;
    ring_gap_percent = 10;
    drain();
  endtask

  // Two reads that meet double-bit errors. Core fills store lines X1 and X2 with a double-bit error in
  // word 0 each. Port P then reads X1 and, 1 to 4 cycles later, X2 in X1's bank or the other, or X1 again.
  // The second read can hit its own bad row before X1's error has moved the order hold, so its data must
  // be dropped before the check, and it looks up again behind X1's replay. Both reads must return the
  // lines from memory, X1 first, and each read that needs a line fetches it once: core 0 once for each
  // line, since X1's replay installs it, and the DMA port once for each read, since it never installs.
  // ECC_UNCORRECTED must count one read for each line. Memory answers in 12 cycles, so 1000 cycles without
  // an answer is a block that has stopped.

  task automatic dbe_twice_trial(int reader, int gap, int kind, int trial, string why, output int x1_reads,
                                 output int x2_reads, output int met, output int took);
    bit [31:0] x1, x2, met_before, met_after;
    slc_request first, second;
    int x1_before, x2_before, x1_expected, x2_expected, lines;
    longint at;
    bit answered;
    x1 = line_address(6'h00, 16'h0C00 + trial, trial % 64, trial % 2);
    x2 = kind == 2 ? x1 : line_address(6'h00, 16'h0D00 + trial, (trial + 29) % 64, kind == 0 ? trial % 2 : 1 - trial % 2);
    lines = kind == 2 ? 1 : 2;
    ring_write(REG_ECC_INJECT, 2);
    expect_read(2, x1, 1, $sformatf("%s: fill that stores X1 with a double-bit error", why));
    if (kind != 2) begin
      ring_write(REG_ECC_INJECT, 2);
      expect_read(2, x2, 1, $sformatf("%s: fill that stores X2 with a double-bit error", why));
    end
    ring_read(REG_ECC_UNCORRECTED, met_before);
    x1_before = fetches(x1);
    x2_before = fetches(x2);

    // X1, then X2 or X1 again gap cycles later
    at = cycle + 8;
    first = issue(reader, 0, x1, 0, 0, at);
    second = issue(reader, 0, x2, 0, 0, at + gap);
    answered = 0;
    while (!answered && cycle < at + 1000) begin
      @(posedge clk);
      answered = first.done && second.done;
    end
    x1_reads = fetches(x1) - x1_before;
    x2_reads = kind == 2 ? 0 : fetches(x2) - x2_before;
    met = 0;
    took = 0;
    check_count++;
    if (!answered) begin
      fail($sformatf("%s: %s not answered in 1000 cycles with memory at 12 cycles", why,
                     first.done ? second.describe() : first.describe()));
      core_reset(period_ns * 5.3);
      wait_open(why);
      announce(0);
      tick(0, 100000);
      return;
    end
    took = int'(second.responded - first.accepted);
    ring_read(REG_ECC_UNCORRECTED, met_after);
    met = int'(met_after[15:0]) - int'(met_before[15:0]);

    // one fetch for each read that needs the line, data from memory and port order
    x1_expected = kind == 2 && reader == CLIENT_DMA ? 2 : 1;
    x2_expected = kind == 2 ? 0 : 1;
    if (second.accepted - first.accepted != gap)
      fail($sformatf("%s: the second read accepted %0d cycles after X1, expected %0d", why,
                     second.accepted - first.accepted, gap));
    if (x1_reads != x1_expected)
      fail($sformatf("%s: X1 %08h read from memory %0d times after its fill, expected %0d (reads accepted at cycles %0d and %0d)",
                     why, x1, x1_reads, x1_expected, first.accepted, second.accepted));
    if (x2_reads != x2_expected)
      fail($sformatf("%s: X2 %08h read from memory %0d times after its fill, expected once (reads accepted at cycles %0d and %0d)",
                     why, x2, x2_reads, first.accepted, second.accepted));
    if (first.rerror !== 1'b0 || first.rdata !== sb.memory_line(x1[31:4]))
      fail($sformatf("%s: %s answered with %h error %b, expected X1's line %h", why, first.describe(), first.rdata,
                     first.rerror, sb.memory_line(x1[31:4])));
    if (second.rerror !== 1'b0 || second.rdata !== sb.memory_line(x2[31:4]))
      fail($sformatf("%s: %s answered with %h error %b, expected the line %h", why, second.describe(), second.rdata,
                     second.rerror, sb.memory_line(x2[31:4])));
    if (second.responded <= first.responded)
      fail($sformatf("%s: the second read answered at cycle %0d, not after X1 at %0d", why, second.responded,
                     first.responded));
    if (met != lines)
      fail($sformatf("%s: ECC_UNCORRECTED counted %0d reads, expected %0d, one for each line stored with the error",
                     why, met, lines));
    drain();
  endtask

  task automatic run_dbe_twice();
    int readers[2] = '{CLIENT_DMA, 0};
    int trials[2][3], met[2][3], x1_reads[2][3], x2_reads[2][3], longest[2][3];
    int trial = 0;
    string kinds[3] = '{"X2 in X1's bank", "X2 in the other bank", "X1 again"};
    string summary;
    start_up();
    clear_lists();
    ring_out_ready_percent = 100;
    ring_gap_percent = 0;
    announce(0);
    tick(0, 100000);
    memory_ready_percent = 100;
    memory_latency_min = 12;
    memory_latency_max = 12;
    foreach (trials[r, k]) begin
      trials[r][k] = 0;
      met[r][k] = 0;
      x1_reads[r][k] = 0;
      x2_reads[r][k] = 0;
      longest[r][k] = 0;
    end

    // the DMA port and core 0, each second read at gaps 1 to 4
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < 3; k++)
        for (int gap = 1; gap <= 4; gap++) begin
          int x1_count, x2_count, met_count, took;
          string why;
          why = $sformatf("dbe twice trial %0d, %s, %s %0d cycles after X1", trial,
                          readers[r] == CLIENT_DMA ? "DMA port" : "core 0", kinds[k], gap);
          dbe_twice_trial(readers[r], gap, k, trial, why, x1_count, x2_count, met_count, took);
          trial++;
          trials[r][k]++;
          met[r][k] += met_count;
          x1_reads[r][k] += x1_count;
          x2_reads[r][k] += x2_count;
          if (took > longest[r][k]) longest[r][k] = took;
        end

    for (int r = 0; r < 2; r++) begin
      summary = readers[r] == CLIENT_DMA ? "DMA port:" : "core 0:";
      for (int k = 0; k < 3; k++) begin
        if (k > 0) summary = {summary, ";"};
        summary = {summary, $sformatf(" %s: %0d trials, %0d errors met, X1 read %0d times and X2 %0d times, both answered within %0d cycles",
                                      kinds[k], trials[r][k], met[r][k], x1_reads[r][k], x2_reads[r][k], longest[r][k])};
      end
      $display("dbe_twice: %s, memory 12 cycles, queue depth %0d", summary, QUEUE_DEPTH);
    end
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_ready_percent = 80;
    ring_out_ready_percent = 70;
    ring_gap_percent = 10;
    drain();
  endtask

  // run selection
  initial begin
    int seed;
    string name;
    string later[$];
    sb = new();
    for (int i = 0; i < NUM_PORTS; i++) begin
      port_queue[i] = new();
      response_log[i] = new();
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h1234_5678 ^ (seed * 32'h0101_0101 + 1);
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    skew_ns = period_ns / 5.0;
    error_count = 0;
    check_count = 0;
    cycle = 0;
    clear_state();
    $display("note %s: clk period %0.2f ns, ring_clk period %0.2f ns, queue depth %0d", name, period_ns,
             ring_period_ns, QUEUE_DEPTH);
    case (name)
      "workload": run_workload();
      "idle": run_idle();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "partition": run_partition();
      "budget": run_budget();
      "preload": run_preload();
      "ecc": run_ecc();
      "axi_error": run_axi_error();
      "registers": run_registers();
      "region": run_region();
      "ordering": run_ordering();
      "port_order": run_port_order();
      "round_robin": run_round_robin();
      "replay_bound": run_replay_bound();
      "preload_tick_read": run_preload_tick_read();
      "preload_tick_pause": run_preload_tick_pause();
      "port_rate": run_port_rate();
      "replay_budget": run_replay_budget();
      "slow_memory": run_slow_memory();
      "order_other_set": run_order_other_set();
      "double_fetch": run_double_fetch();
      "reserve_release": run_reserve_release();
      "holder_elsewhere": run_holder_elsewhere();
      "write_stream": run_write_stream();
      "dbe_order": run_dbe_order();
      "order_miss_line": run_order_miss_line();
      "holder_older_read": run_holder_older_read();
      "budget_of_one": run_budget_of_one();
      "dbe_miss_fetch": run_dbe_miss_fetch();
      "dbe_twice": run_dbe_twice();
      "walk_keeps_budget": run_walk_keeps_budget();
      default: fail($sformatf("unknown test %s", name));
    endcase
    // The sign-off bench takes twelve runs, so the later tests follow a run of the same theme,
    // each from a fresh reset. Each can still be run alone by its own name. then_run is called in one
    // place only, because the sign-off simulator copies a task's body into every call of it.
    case (name)
      "workload": later = '{"port_rate"};
      "partition": later = '{"double_fetch", "write_stream"};
      "budget": later = '{"round_robin", "replay_budget", "holder_elsewhere", "budget_of_one", "walk_keeps_budget"};
      "preload": later = '{"preload_tick_read", "preload_tick_pause"};
      "ecc": later = '{"dbe_order", "holder_older_read", "dbe_miss_fetch", "dbe_twice"};
      "axi_error": later = '{"slow_memory", "order_miss_line"};
      "region": later = '{"reserve_release"};
      "ordering": later = '{"port_order", "order_other_set", "replay_bound"};
      default: ;
    endcase
    foreach (later[i]) then_run(later[i]);
    finish_run();
  end

  // testbench state as at time 0, for a run that starts from reset
  task automatic clear_state();
    checking = 0;
    recording = 0;
    value_counter = 0;
    release_cycle = 0;
    timer_auto = 0;
    tick_at = -1;
    announced_part = 0;
    following_part = 0;
    running_part = 0;
    partition_known = 0;
    ticks_seen = 0;
    read_hold_until = -1;
    region_base = 0;
    region_next = 0;
    region_changing = 0;
    last_accept_any = 0;
    closed_since = -1;
    longest_closed = 0;
    longest_closed_end = -1;
    foreach (opened[i]) opened[i] = 0;
    for (int i = 0; i < NUM_PORTS; i++) ready_percent[i] = 100;
  endtask

  // a further test within the same run
  task automatic then_run(string name);
    if (sb.requests_outstanding() != 0)
      fail($sformatf("%0d requests still outstanding before %s", sb.requests_outstanding(), name));
    clear_state();
    $display("note %s: %s follows at cycle %0d", test_name, name, cycle);
    case (name)
      "port_order": run_port_order();
      "round_robin": run_round_robin();
      "replay_bound": run_replay_bound();
      "preload_tick_read": run_preload_tick_read();
      "preload_tick_pause": run_preload_tick_pause();
      "port_rate": run_port_rate();
      "replay_budget": run_replay_budget();
      "slow_memory": run_slow_memory();
      "order_other_set": run_order_other_set();
      "double_fetch": run_double_fetch();
      "reserve_release": run_reserve_release();
      "holder_elsewhere": run_holder_elsewhere();
      "write_stream": run_write_stream();
      "dbe_order": run_dbe_order();
      "order_miss_line": run_order_miss_line();
      "holder_older_read": run_holder_older_read();
      "budget_of_one": run_budget_of_one();
      "dbe_miss_fetch": run_dbe_miss_fetch();
      "dbe_twice": run_dbe_twice();
      "walk_keeps_budget": run_walk_keeps_budget();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // clocks, started once the period is read
  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(ring_period_ns * 0.31);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  initial watchdog();

  task automatic watchdog();
    longint limit = 400000;
    while (cycle < limit) @(posedge clk);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
    finish_run();
  endtask

  task automatic finish_run();
    if (sb.requests_outstanding() != 0)
      fail($sformatf("%0d requests still outstanding at the end", sb.requests_outstanding()));
    $display("note %s: %0d responses checked, %0d line fetches, %0d line writes, %0d ring frames, %0d cycles",
             test_name, check_count, sb.axi_reads_total, sb.axi_writes_total, u_ring.frames_answered, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("testbench failed");
    end
    $finish;
  endtask

endmodule
