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

  // run selection
  initial begin
    int seed;
    string name;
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
    region_base = 0;
    region_next = 0;
    region_changing = 0;
    last_accept_any = 0;
    closed_since = -1;
    longest_closed = 0;
    longest_closed_end = -1;
    foreach (opened[i]) opened[i] = 0;
    for (int i = 0; i < NUM_PORTS; i++) ready_percent[i] = 100;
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
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  end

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
