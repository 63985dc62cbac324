// Testbench state shared by the drivers, the memory model and the reference model
package slc_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import slc_pkg::*;

  // run state
  string test_name = "";
  longint cycle;
  int error_count;
  int check_count;
  real skew_ns = 1.0;
  bit checking;
  longint release_cycle;
  bit [31:0] random_state = 32'h1234_5678;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %s: %s [t=%0.1f ns, cycle %0d]", test_name, message, $realtime, cycle);
  endfunction

  function automatic void note(string message);
    $display("note %s: %s [t=%0.1f ns, cycle %0d]", test_name, message, $realtime, cycle);
  endfunction

  // xorshift, so both simulators draw the same stimulus
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return random32() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // memory contents before any write
  function automatic bit [31:0] initial_word(bit [29:0] word);
    bit [31:0] x;
    x = {word, 2'b00} * 32'h9E37_79B1;
    x = x ^ (x >> 15) ^ 32'h5A5A_0F0F;
    x = x * 32'h85EB_CA6B;
    return x ^ (x >> 13);
  endfunction

  function automatic bit [31:0] line_address(bit [5:0] region, int tag, int set, int bank);
    return {region, tag[14:0], set[5:0], bank[0], 4'b0000};
  endfunction

  // unique data, so that a value names the write that made it
  int unsigned value_counter;
  function automatic bit [31:0] fresh_value(int port);
    value_counter++;
    return {4'hD, port[3:0], value_counter[23:0]};
  endfunction

  // driver settings
  int ready_percent[NUM_PORTS] = '{default: 100};
  int ring_out_ready_percent = 70;
  int ring_gap_percent = 10;
  int memory_ready_percent = 80;
  int memory_latency_min = 4;
  int memory_latency_max = 30;
  bit reads_see_later_writes;
  int read_address_period = 0;
  longint read_hold_until = -1;
  int fixed_latency[bit [27:0]];

  // timer control
  bit timer_auto;
  int window_cycles = 4000;
  longint tick_at = -1;
  bit [1:0] announced_part;
  bit [1:0] following_part;
  bit [1:0] running_part;
  bit partition_known;
  int ticks_seen;
  longint last_tick_cycle = -1;
  int cycles_left_now;

  // region state seen by the reference model
  bit [5:0] region_base;
  bit [5:0] region_next;
  bit region_changing;

  // Arrays of queues misbehave in one simulator, so every per-port queue is one of these.
  class item_list #(type T = int);
    T items[$];
    function void push(T value);
      items.push_back(value);
    endfunction
    function T pop();
      T value;
      value = items[0];
      items.delete(0);
      return value;
    endfunction
    function T at(int index);
      return items[index];
    endfunction
    function int size();
      return items.size();
    endfunction
    function void remove(int index);
      items.delete(index);
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  typedef item_list #(longint) cycle_list;

  class write_record;
    int port;
    int seq;
    bit [31:0] value;
    longint accepted;
    bit base;
    bit at_memory;
    longint order;
  endclass

  class word_history;
    write_record records[$];
  endclass

  class pending_write;
    int port;
    int seq;
    bit [27:0] line;
    bit [3:0] words;
    bit [127:0] data;
    write_record records[4];
    longint memory_cycle = -1;
    longint bresp_cycle = -1;
    bit bresp_error;
  endclass

  class slc_request;
    int port;
    bit write;
    bit [31:0] addr;
    bit [127:0] wdata;
    int gap;
    longint not_before;
    longint accepted = -1;
    longint first_valid = -1;
    longint responded = -1;
    bit done;
    bit dropped;
    logic [127:0] rdata;
    logic rerror;
    bit may_cache;
    bit may_bypass;
    pending_write entry;
    bit quiet;

    function string describe();
      return $sformatf("port %0d %s %08h%s accepted at cycle %0d", port, write ? "write" : "read", addr,
                       write ? $sformatf(" data %h", port == CLIENT_DMA ? wdata : {96'd0, wdata[31:0]}) : "",
                       accepted);
    endfunction
  endclass

  class ring_frame;
    bit write;
    bit [15:0] addr;
    bit [31:0] data;
    bit done;
    bit aborted;
    bit [7:0] status;
    bit [31:0] rdata;
    longint first_byte = -1;
    longint last_byte = -1;
    longint answered = -1;
  endclass

  function automatic bit register_exists(bit [15:0] addr);
    if (addr <= REG_AXI_WRITE_ERRORS) return 1;
    if (addr >= REG_BUDGET && addr < REG_BUDGET + 16'd48) return 1;
    if (addr >= REG_PRELOAD_TABLE && addr < REG_PRELOAD_TABLE + 16'd256) return 1;
    return 0;
  endfunction

  typedef item_list #(slc_request) request_list;
  typedef item_list #(pending_write) pending_list;

  // queues between the test and the drivers
  request_list port_queue[NUM_PORTS];
  ring_frame ring_queue[$];


endpackage
