// Reference model of the block as seen at its ports: memory contents, write visibility and the response rules
package slc_ref_model;
  timeunit 1ns;
  timeprecision 1ps;

  import slc_pkg::*;
  import slc_tb_pkg::*;

  class slc_scoreboard;
    word_history history[bit [29:0]];
    bit [31:0] memory[bit [29:0]];
    request_list outstanding[NUM_PORTS];
    pending_list unwritten[NUM_PORTS];
    int write_seq[NUM_PORTS];
    cycle_list visible_cycle[NUM_PORTS];
    cycle_list visible_seq[NUM_PORTS];
    longint memory_order;
    int read_count[bit [27:0]];
    int write_count[bit [27:0]];
    longint last_read_cycle[bit [27:0]];
    longint last_data_cycle[bit [27:0]];
    bit read_error[bit [27:0]];
    bit write_error[bit [27:0]];
    int responses[NUM_PORTS];
    int bresp_errors_posted;
    int axi_reads_total;
    int axi_writes_total;

    function new();
      for (int p = 0; p < NUM_PORTS; p++) begin
        outstanding[p] = new();
        unwritten[p] = new();
        visible_cycle[p] = new();
        visible_seq[p] = new();
      end
    endfunction

    // memory
    function bit [31:0] memory_word(bit [29:0] word);
      if (memory.exists(word)) return memory[word];
      return initial_word(word);
    endfunction

    function bit [127:0] memory_line(bit [27:0] line);
      bit [127:0] data;
      for (int i = 0; i < 4; i++) data[32*i +: 32] = memory_word({line, i[1:0]});
      return data;
    endfunction

    function word_history word_of(bit [29:0] word);
      word_history trail;
      write_record record;
      if (history.exists(word)) return history[word];
      trail = new();
      record = new();
      record.base = 1;
      record.port = -1;
      record.accepted = -1;
      record.at_memory = 1;
      record.value = memory_word(word);
      trail.records.push_back(record);
      history[word] = trail;
      return trail;
    endfunction

    // visibility of each port's writes
    function int seen_seq(int port, longint earlier);
      for (int i = visible_seq[port].size() - 1; i >= 0; i--)
        if (visible_cycle[port].at(i) < earlier) return int'(visible_seq[port].at(i));
      return 0;
    endfunction

    function void make_visible(int port, int seq, longint at);
      int n = visible_seq[port].size();
      if (n > 0 && visible_seq[port].at(n - 1) >= seq) return;
      visible_cycle[port].push(at);
      visible_seq[port].push(seq);
    endfunction

    function bit serialized_after(write_record later, write_record earlier);
      if (earlier.base) return 1;
      if (later.base) return 0;
      if (later.at_memory && earlier.at_memory) return later.order > earlier.order;
      if (earlier.at_memory) return 1;
      if (later.at_memory) return 0;
      if (later.port == earlier.port) return later.seq > earlier.seq;
      return 1;
    endfunction

    function bit in_floor(write_record record, slc_request request);
      if (record.base) return 1;
      if (record.port == request.port && record.accepted < request.accepted) return 1;
      return record.seq <= seen_seq(record.port, request.accepted);
    endfunction

    function bit candidate(write_record record, slc_request request);
      if (record.base) return 1;
      if (record.accepted >= request.responded) return 0;
      if (record.port == request.port && record.accepted > request.accepted) return 0;
      return 1;
    endfunction

    function longint oldest_outstanding();
      longint oldest = cycle;
      for (int p = 0; p < NUM_PORTS; p++)
        if (outstanding[p].size() > 0 && outstanding[p].at(0).accepted < oldest) oldest = outstanding[p].at(0).accepted;
      return oldest;
    endfunction

    // Records serialized before a write that every later read must see can go.
    function void prune(word_history trail);
      longint oldest;
      int keep;
      longint keep_order;
      write_record kept[$];
      if (trail.records.size() < 24) return;
      oldest = oldest_outstanding();
      keep = -1;
      keep_order = -1;
      foreach (trail.records[i]) begin
        write_record record = trail.records[i];
        if (!record.at_memory) continue;
        if (!(record.base || record.seq <= seen_seq(record.port, oldest))) continue;
        if (record.base && keep_order < 0) begin
          keep = i;
          keep_order = 0;
        end else if (!record.base && record.order > keep_order) begin
          keep = i;
          keep_order = record.order;
        end
      end
      if (keep < 0) return;
      foreach (trail.records[i]) begin
        write_record record = trail.records[i];
        if (i == keep) begin
          record.base = 1;
          kept.push_back(record);
        end else if (!record.at_memory || (!record.base && record.order > keep_order)) begin
          kept.push_back(record);
        end
      end
      trail.records = kept;
    endfunction

    // port side
    function void accept(slc_request request);
      bit [5:0] region = request.addr[31:26];
      request.may_cache = (region == region_base) || (region_changing && region == region_next);
      request.may_bypass = (region != region_base) || (region_changing && region != region_next);
      outstanding[request.port].push(request);
      if (request.write) begin
        pending_write entry = new();
        bit [3:0] words;
        entry.port = request.port;
        entry.seq = ++write_seq[request.port];
        entry.line = request.addr[31:4];
        if (request.port == CLIENT_DMA) begin
          words = 4'hF;
          entry.data = request.wdata;
        end else begin
          words = 4'b0001 << request.addr[3:2];
          entry.data = '0;
          entry.data[32*request.addr[3:2] +: 32] = request.wdata[31:0];
        end
        entry.words = words;
        for (int i = 0; i < 4; i++) begin
          if (words[i]) begin
            word_history trail = word_of({entry.line, i[1:0]});
            write_record record = new();
            record.port = request.port;
            record.seq = entry.seq;
            record.value = entry.data[32*i +: 32];
            record.accepted = request.accepted;
            trail.records.push_back(record);
            entry.records[i] = record;
            prune(trail);
          end
        end
        unwritten[request.port].push(entry);
        request.entry = entry;
        write_count[entry.line]++;
      end
    endfunction

    function void respond(int port, logic [127:0] data, logic error, longint first_valid);
      slc_request request;
      if (outstanding[port].size() == 0) begin
        fail($sformatf("port %0d gave a response with no request outstanding (data %h error %b)", port, data, error));
        return;
      end
      request = outstanding[port].pop();
      request.responded = cycle;
      request.first_valid = first_valid;
      request.rdata = data;
      request.rerror = error;
      responses[port]++;
      check_count++;
      if ($isunknown(error)) begin
        fail($sformatf("%s: rsp_error is unknown", request.describe()));
      end else if (request.write) begin
        check_write_response(request, data, error);
      end else begin
        check_read_response(request, data, error);
      end
      request.done = 1;
    endfunction

    function void check_write_response(slc_request request, logic [127:0] data, logic error);
      pending_write entry = request.entry;
      bit expect_error = write_error.exists(entry.line);
      if (request.may_cache && !request.may_bypass) begin
        if (error !== 1'b0) fail($sformatf("%s: posted write answered with rsp_error %b, expected 0", request.describe(), error));
        if (data !== '0) fail($sformatf("%s: posted write answered with rsp_data %h, expected 0", request.describe(), data));
      end else if (!request.may_cache) begin
        if (entry.bresp_cycle < 0 || entry.bresp_cycle >= cycle)
          fail($sformatf("%s: non-cacheable write answered before its BRESP (BRESP at cycle %0d)", request.describe(), entry.bresp_cycle));
        else if (error !== entry.bresp_error)
          fail($sformatf("%s: non-cacheable write answered with rsp_error %b, expected %b", request.describe(), error, entry.bresp_error));
      end else if (error === 1'b1 && !expect_error) begin
        fail($sformatf("%s: write during a region change answered with rsp_error 1, expected 0", request.describe()));
      end
      make_visible(request.port, entry.seq, cycle);
    endfunction

    function void check_read_response(slc_request request, logic [127:0] data, logic error);
      bit [27:0] line = request.addr[31:4];
      bit expect_error = read_error.exists(line);
      if (error !== expect_error) begin
        fail($sformatf("%s: rsp_error %b, expected %b", request.describe(), error, expect_error));
        return;
      end
      if (error) return;
      if ($isunknown(data)) begin
        fail($sformatf("%s: rsp_data has unknown bits: %h", request.describe(), data));
        return;
      end
      for (int i = 0; i < 4; i++) check_word({line, i[1:0]}, data[32*i +: 32], request, i);
    endfunction

    function void check_word(bit [29:0] word, bit [31:0] seen, slc_request request, int index);
      word_history trail = word_of(word);
      write_record floor[$];
      write_record agreeing[$];
      string expected;
      expected = "";
      foreach (trail.records[i]) if (in_floor(trail.records[i], request)) floor.push_back(trail.records[i]);
      foreach (trail.records[i]) begin
        write_record option = trail.records[i];
        bit allowed;
        if (!candidate(option, request)) continue;
        allowed = 1;
        foreach (floor[j]) if (floor[j] != option && !serialized_after(option, floor[j])) allowed = 0;
        if (!allowed) continue;
        expected = {expected, $sformatf(" %08h", option.value)};
        if (option.value == seen) agreeing.push_back(option);
      end
      if (agreeing.size() == 0) begin
        fail($sformatf("%s, answered at cycle %0d: word %0d is %08h, expected%s", request.describe(),
                       request.responded, index, seen, expected));
      end else if (agreeing.size() == 1 && !agreeing[0].base) begin
        make_visible(agreeing[0].port, agreeing[0].seq, request.responded);
      end
      prune(trail);
    endfunction

    // memory side
    function bit cache_ok(bit [31:0] addr, bit [3:0] cache);
      bit now_cacheable = addr[31:26] == region_base;
      bit next_cacheable = region_changing ? addr[31:26] == region_next : now_cacheable;
      if (cache == 4'b0011) return now_cacheable || next_cacheable;
      if (cache == 4'b0000) return !now_cacheable || !next_cacheable;
      return 0;
    endfunction

    function pending_write memory_write(bit [31:0] addr, bit [15:0] strobes, bit [127:0] data);
      bit [3:0] words;
      pending_write found;
      int found_port;
      int found_index;
      bit [27:0] line = addr[31:4];
      axi_writes_total++;
      words = 0;
      for (int i = 0; i < 4; i++) begin
        if (strobes[4*i +: 4] == 4'hF) words[i] = 1;
        else if (strobes[4*i +: 4] != 4'h0) fail($sformatf("AXI write to %08h has a partial word strobe %04h", addr, strobes));
      end
      found = null;
      found_port = -1;
      found_index = -1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int k = 0; k < unwritten[p].size(); k++) begin
          pending_write waiting = unwritten[p].at(k);
          bit same = waiting.line == line && waiting.words == words;
          for (int i = 0; i < 4; i++) if (words[i] && waiting.data[32*i +: 32] != data[32*i +: 32]) same = 0;
          if (same && (found == null || (k == 0 && found_index != 0))) begin
            found = waiting;
            found_port = p;
            found_index = k;
          end
        end
      end
      if (found == null) begin
        fail($sformatf("AXI write to %08h strobes %04h data %h matches no accepted write", addr, strobes, data));
        for (int i = 0; i < 4; i++) if (words[i]) memory[{line, i[1:0]}] = data[32*i +: 32];
        return null;
      end
      if (found_index != 0)
        fail($sformatf("AXI write to %08h (port %0d write %0d) reached memory ahead of that port's older write to %08h",
                       addr, found_port, found.seq, {unwritten[found_port].at(0).line, 4'b0000}));
      unwritten[found_port].remove(found_index);
      found.memory_cycle = cycle;
      for (int i = 0; i < 4; i++) begin
        if (words[i]) begin
          memory[{line, i[1:0]}] = data[32*i +: 32];
          found.records[i].at_memory = 1;
          found.records[i].order = ++memory_order;
        end
      end
      return found;
    endfunction

    function void memory_bresp(pending_write entry, bit error);
      if (entry == null) return;
      entry.bresp_cycle = cycle;
      entry.bresp_error = error;
    endfunction

    // rst_n drops every request in flight and every write not yet in memory
    function void reset();
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int i = 0; i < outstanding[p].size(); i++) begin
          outstanding[p].at(i).dropped = 1;
          outstanding[p].at(i).done = 1;
        end
        outstanding[p].clear();
        unwritten[p].clear();
        visible_cycle[p].clear();
        visible_seq[p].clear();
      end
      history.delete();
    endfunction

    function int pending_writes();
      int n = 0;
      for (int p = 0; p < NUM_PORTS; p++) n += unwritten[p].size();
      return n;
    endfunction

    function int requests_outstanding();
      int n = 0;
      for (int p = 0; p < NUM_PORTS; p++) n += outstanding[p].size();
      return n;
    endfunction
  endclass

  slc_scoreboard sb;

endpackage
