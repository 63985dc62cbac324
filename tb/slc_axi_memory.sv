// AXI4 memory model with random latency, read reordering across IDs, error lines and held read data
module slc_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);
  timeunit 1ns;
  timeprecision 1ps;

  import slc_pkg::*;
  import slc_tb_pkg::*;
  import slc_ref_model::*;

  typedef struct {
    bit [3:0] id;
    bit [31:0] addr;
    bit [3:0] cache;
  } address_beat;

  typedef struct {
    bit [127:0] data;
    bit [15:0] strobes;
  } data_beat;

  typedef struct {
    bit [3:0] id;
    bit [1:0] resp;
    bit [127:0] data;
    longint due;
    bit [27:0] line;
    bit [3:0] cache;
    pending_write entry;
  } answer;

  address_beat write_addresses[$];
  data_beat write_data[$];
  answer read_answers[$];
  answer write_answers[$];
  int writes_open[bit [27:0]];
  bit read_id_busy[16];

  // channel state seen at the previous edge, for the stability rules
  bit aw_stalled, w_stalled, ar_stalled;
  logic [31:0] aw_addr_held, ar_addr_held;
  logic [3:0] aw_id_held, ar_id_held, aw_cache_held, ar_cache_held;
  logic [127:0] w_data_held;
  logic [15:0] w_strb_held;
  bit ar_presented;
  bit r_busy, b_busy;
  answer r_current, b_current;
  bit awready_next, wready_next, arready_next;

  int reads_outstanding;
  int write_beats_seen;
  int read_beats_seen;

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_arready = 0;
    axi_bvalid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_rvalid = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    aw_stalled = 0;
    w_stalled = 0;
    ar_stalled = 0;
    ar_presented = 0;
    r_busy = 0;
    b_busy = 0;
    reads_outstanding = 0;
    write_beats_seen = 0;
    read_beats_seen = 0;
    foreach (read_id_busy[i]) read_id_busy[i] = 0;
  end

  function automatic int latency(bit [27:0] line);
    if (fixed_latency.exists(line)) return fixed_latency[line];
    return memory_latency_min + random_below(memory_latency_max - memory_latency_min + 1);
  endfunction

  function automatic void check_address(string channel, bit [31:0] addr, bit [7:0] len, bit [2:0] size,
                                        bit [1:0] burst, bit [3:0] cache, bit [2:0] prot);
    if (len != 0) fail($sformatf("AXI %s to %08h has len %0d, expected a single beat", channel, addr, len));
    if (size != 3'b100) fail($sformatf("AXI %s to %08h has size %0d, expected 3'b100", channel, addr, size));
    if (burst != 2'b01) fail($sformatf("AXI %s to %08h has burst %0d, expected INCR", channel, addr, burst));
    if (prot != 3'b000) fail($sformatf("AXI %s to %08h has prot %0d, expected 0", channel, addr, prot));
    if (addr[3:0] != 0) fail($sformatf("AXI %s address %08h is not line aligned", channel, addr));
    if (!sb.cache_ok(addr, cache))
      fail($sformatf("AXI %s to %08h has cache %04b, region base %02h", channel, addr, cache, region_base));
  endfunction

  // pick the oldest answer of a random ID among those that are due
  function automatic int choose(ref answer queue[$]);
    int candidates[$];
    bit [15:0] seen_ids;
    seen_ids = 0;
    foreach (queue[i]) begin
      if (!seen_ids[queue[i].id]) begin
        seen_ids[queue[i].id] = 1;
        if (queue[i].due <= cycle) candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (checking && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0))
        fail($sformatf("AXI valid high while rst_n is asserted: aw %b w %b ar %b", axi_awvalid, axi_wvalid, axi_arvalid));
      write_addresses.delete();
      write_data.delete();
      read_answers.delete();
      write_answers.delete();
      writes_open.delete();
      foreach (read_id_busy[i]) read_id_busy[i] = 0;
      aw_stalled = 0;
      w_stalled = 0;
      ar_stalled = 0;
      ar_presented = 0;
      r_busy = 0;
      b_busy = 0;
      reads_outstanding = 0;
      awready_next = 0;
      wready_next = 0;
      arready_next = 0;
    end else if (checking) begin
      if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready}))
        fail($sformatf("AXI control output unknown: awvalid %b wvalid %b arvalid %b rready %b bready %b",
                       axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready));

      // stability while valid and not ready
      if (aw_stalled && (axi_awvalid !== 1'b1 || axi_awaddr !== aw_addr_held || axi_awid !== aw_id_held ||
                         axi_awcache !== aw_cache_held))
        fail($sformatf("AXI AW changed or fell before awready: %08h id %0d became valid %b %08h id %0d", aw_addr_held,
                       aw_id_held, axi_awvalid, axi_awaddr, axi_awid));
      if (w_stalled && (axi_wvalid !== 1'b1 || axi_wdata !== w_data_held || axi_wstrb !== w_strb_held))
        fail("AXI W changed or fell before wready");
      if (ar_stalled && (axi_arvalid !== 1'b1 || axi_araddr !== ar_addr_held || axi_arid !== ar_id_held ||
                         axi_arcache !== ar_cache_held))
        fail($sformatf("AXI AR changed or fell before arready: %08h id %0d became valid %b %08h id %0d", ar_addr_held,
                       ar_id_held, axi_arvalid, axi_araddr, axi_arid));

      // write address
      if (axi_awvalid === 1'b1) begin
        if ($isunknown({axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot}))
          fail($sformatf("AXI AW payload unknown: %h", axi_awaddr));
        if (!aw_stalled) check_address("write", axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot);
        if (axi_awready) begin
          address_beat address;
          address.id = axi_awid;
          address.addr = axi_awaddr;
          address.cache = axi_awcache;
          write_addresses.push_back(address);
          writes_open[axi_awaddr[31:4]]++;
          aw_stalled = 0;
        end else begin
          aw_stalled = 1;
          aw_addr_held = axi_awaddr;
          aw_id_held = axi_awid;
          aw_cache_held = axi_awcache;
        end
      end else begin
        aw_stalled = 0;
      end

      // write data
      if (axi_wvalid === 1'b1) begin
        if (axi_wlast !== 1'b1) fail("AXI W beat without wlast");
        if ($isunknown(axi_wstrb)) fail("AXI W strobes unknown");
        if (axi_wready) begin
          data_beat beat;
          beat.data = axi_wdata;
          beat.strobes = axi_wstrb;
          write_data.push_back(beat);
          w_stalled = 0;
        end else begin
          w_stalled = 1;
          w_data_held = axi_wdata;
          w_strb_held = axi_wstrb;
        end
      end else begin
        w_stalled = 0;
      end

      // a write takes effect in memory when its address and data are both in
      while (write_addresses.size() > 0 && write_data.size() > 0) begin
        automatic address_beat address = write_addresses.pop_front();
        automatic data_beat beat = write_data.pop_front();
        answer reply;
        reply.id = address.id;
        reply.line = address.addr[31:4];
        reply.cache = address.cache;
        reply.resp = sb.write_error.exists(address.addr[31:4]) ? 2'b10 : 2'b00;
        reply.entry = sb.memory_write(address.addr, beat.strobes, beat.data);
        reply.due = cycle + latency(address.addr[31:4]);
        write_beats_seen++;
        write_answers.push_back(reply);
      end

      // read address
      if (axi_arvalid === 1'b1) begin
        if ($isunknown({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot}))
          fail($sformatf("AXI AR payload unknown: %h", axi_araddr));
        if (!ar_stalled) begin
          automatic bit [27:0] line = axi_araddr[31:4];
          check_address("read", axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot);
          if ((writes_open.exists(line) && writes_open[line] > 0) ||
              (axi_awvalid === 1'b1 && axi_awaddr[31:4] == line))
            fail($sformatf("AXI read of %08h issued while a write of that line waits for its response", axi_araddr));
        end
        if (axi_arready) begin
          answer reply;
          automatic bit [27:0] line = axi_araddr[31:4];
          if (axi_arcache == 4'b0011 && read_id_busy[axi_arid])
            fail($sformatf("AXI read of %08h uses ID %0d, which another cacheable read still holds", axi_araddr, axi_arid));
          read_id_busy[axi_arid] = 1;
          reply.id = axi_arid;
          reply.line = line;
          reply.data = sb.memory_line(line);
          reply.resp = sb.read_error.exists(line) ? 2'b10 : 2'b00;
          reply.due = cycle + latency(line);
          reply.cache = axi_arcache;
          reply.entry = null;
          read_answers.push_back(reply);
          sb.read_count[line]++;
          sb.last_read_cycle[line] = cycle;
          sb.axi_reads_total++;
          reads_outstanding++;
          read_beats_seen++;
          ar_stalled = 0;
        end else begin
          ar_stalled = 1;
          ar_addr_held = axi_araddr;
          ar_id_held = axi_arid;
          ar_cache_held = axi_arcache;
        end
      end else begin
        ar_stalled = 0;
      end

      // read data
      if (r_busy && axi_rready === 1'b1) begin
        r_busy = 0;
        sb.last_data_cycle[r_current.line] = cycle;
        reads_outstanding--;
        read_id_busy[r_current.id] = 0;
        foreach (read_answers[i]) if (read_answers[i].id == r_current.id) begin
          read_answers.delete(i);
          break;
        end
      end
      if (!r_busy && cycle >= read_hold_until) begin
        automatic int pick = choose(read_answers);
        if (pick >= 0) begin
          r_current = read_answers[pick];
          // AXI does not order a read against a later write, so either memory state may be returned.
          // With reads_see_later_writes set, a write that reached memory first is always served first.
          if (reads_see_later_writes || chance(50)) r_current.data = sb.memory_line(r_current.line);
          r_busy = 1;
        end
      end

      // write response
      if (b_busy && axi_bready === 1'b1) begin
        b_busy = 0;
        if (writes_open.exists(b_current.line)) writes_open[b_current.line]--;
        sb.memory_bresp(b_current.entry, b_current.resp != 0);
        if (b_current.resp != 0 && b_current.cache == 4'b0011) sb.bresp_errors_posted++;
        foreach (write_answers[i]) if (write_answers[i].id == b_current.id) begin
          write_answers.delete(i);
          break;
        end
      end
      if (!b_busy) begin
        automatic int pick = choose(write_answers);
        if (pick >= 0) begin
          b_current = write_answers[pick];
          b_busy = 1;
        end
      end

      awready_next = chance(memory_ready_percent);
      wready_next = chance(memory_ready_percent);
      arready_next = chance(memory_ready_percent);
      if (read_address_period > 0) arready_next = cycle % read_address_period == 0;
    end

    #(skew_ns);
    axi_awready = awready_next;
    axi_wready = wready_next;
    axi_arready = arready_next;
    axi_rvalid = r_busy;
    axi_rid = r_busy ? r_current.id : 4'd0;
    axi_rdata = r_busy ? r_current.data : '0;
    axi_rresp = r_busy ? r_current.resp : 2'b00;
    axi_rlast = r_busy;
    axi_bvalid = b_busy;
    axi_bid = b_busy ? b_current.id : 4'd0;
    axi_bresp = b_busy ? b_current.resp : 2'b00;
  end

  function automatic bit idle();
    return write_addresses.size() == 0 && write_data.size() == 0 && read_answers.size() == 0 &&
           write_answers.size() == 0 && !r_busy && !b_busy && axi_awvalid !== 1'b1 && axi_wvalid !== 1'b1 &&
           axi_arvalid !== 1'b1;
  endfunction

endmodule
