// Request crossbar from the five ports and the preload engine onto the one lookup bus of both banks,
// and response crossbar from the banks and the write-through buffer back to the clients.
// At most one source drives the response bus in a cycle, because the arbiter books every response.
module slc_xbar
  import slc_pkg::*;
(
  // port offers
  input  logic [NUM_PORTS-1:0]                  port_write,
  input  logic [NUM_PORTS-1:0]                  port_noncacheable,
  input  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0]  port_entry,
  input  logic [NUM_PORTS-1:0][LINE_BITS-1:0]   port_line,
  input  logic [NUM_PORTS-1:0][1:0]             port_word,
  input  logic [NUM_PORTS-1:0][127:0]           port_wdata,
  input  logic [LINE_BITS-1:0]                  preload_line,

  // arbiter decision
  input  logic [NUM_CLIENTS-1:0]                client_grant,
  input  logic                                  lookup_grant,
  input  logic                                  lookup_bank,
  input  logic [1:0]                            lookup_part,
  input  logic                                  lookup_part_known,
  input  logic [NUM_PARTS-1:0][NUM_WAYS-1:0]    way_mask,

  // lookup bus
  output logic [NUM_BANKS-1:0]                  lookup_valid,
  output logic [2:0]                            lookup_client,
  output logic [ENTRY_BITS-1:0]                 lookup_entry,
  output logic                                  lookup_write,
  output logic                                  lookup_noncacheable,
  output logic [LINE_BITS-1:0]                  lookup_line,
  output logic [1:0]                            lookup_word,
  output logic [127:0]                          lookup_wdata,
  output logic                                  lookup_part_known_out,
  output logic [NUM_WAYS-1:0]                   lookup_mask,

  // response sources
  input  logic [NUM_BANKS-1:0]                  bank_valid,
  input  logic [NUM_BANKS-1:0][2:0]             bank_client,
  input  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0]  bank_entry,
  input  logic [NUM_BANKS-1:0][1:0]             bank_kind,
  input  logic [NUM_BANKS-1:0]                  bank_error,
  input  logic [NUM_BANKS-1:0][127:0]           bank_data,
  input  logic                                  wtb_valid,
  input  logic [2:0]                            wtb_client,
  input  logic [ENTRY_BITS-1:0]                 wtb_entry,
  input  logic                                  wtb_error,

  // responses to the clients
  output logic [NUM_CLIENTS-1:0]                response_valid,
  output logic [ENTRY_BITS-1:0]                 response_entry,
  output logic [1:0]                            response_kind,
  output logic                                  response_error,
  output logic [127:0]                          response_data
);

  // request side, an and-or of the one-hot grant
  always_comb begin
    lookup_client = 3'd0;
    lookup_entry = '0;
    lookup_write = 1'b0;
    lookup_noncacheable = 1'b0;
    lookup_line = preload_line & {LINE_BITS{client_grant[CLIENT_PRELOAD]}};
    lookup_word = 2'd0;
    lookup_wdata = '0;
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      lookup_client = lookup_client | (3'(client) & {3{client_grant[client]}});
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      lookup_entry = lookup_entry | (port_entry[port] & {ENTRY_BITS{client_grant[port]}});
      lookup_write = lookup_write | (port_write[port] & client_grant[port]);
      lookup_noncacheable = lookup_noncacheable | (port_noncacheable[port] & client_grant[port]);
      lookup_line = lookup_line | (port_line[port] & {LINE_BITS{client_grant[port]}});
      lookup_word = lookup_word | (port_word[port] & {2{client_grant[port]}});
      lookup_wdata = lookup_wdata | (port_wdata[port] & {128{client_grant[port]}});
    end
  end

  assign lookup_valid = {lookup_grant & lookup_bank, lookup_grant & ~lookup_bank};
  assign lookup_part_known_out = lookup_part_known;
  assign lookup_mask = way_mask[lookup_part];

  // response side, an and-or of the one source that is valid
  logic [2:0] client;

  always_comb begin
    client = wtb_client & {3{wtb_valid}};
    response_entry = wtb_entry & {ENTRY_BITS{wtb_valid}};
    response_kind = RSP_DATA;
    response_error = wtb_error & wtb_valid;
    response_data = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      client = client | (bank_client[bank] & {3{bank_valid[bank]}});
      response_entry = response_entry | (bank_entry[bank] & {ENTRY_BITS{bank_valid[bank]}});
      response_kind = response_kind | (bank_kind[bank] & {2{bank_valid[bank]}});
      response_error = response_error | (bank_error[bank] & bank_valid[bank]);
      response_data = response_data | (bank_data[bank] & {128{bank_valid[bank]}});
    end
  end

  always_comb begin
    for (int target = 0; target < NUM_CLIENTS; target++) begin
      response_valid[target] = ((|bank_valid) | wtb_valid) & (client == 3'(target));
    end
  end

  // the response bus has one source at a time
  logic [NUM_BANKS:0] sources;

  assign sources = {bank_valid, wtb_valid};

  // An unknown comparison passes, so that the check holds from the first reset on and not
  // before it, when the banks' valid flops are still unknown.
  always_comb begin
    a_one_source: assert (((sources & (sources - 1'b1)) == '0) !== 1'b0);
  end

endmodule
