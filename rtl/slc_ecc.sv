// Hsiao SEC-DED (39,32): check bits of a word, and the check and correction of a stored word.
// Every data column of the code has weight 3 and the seven rows carry 13 or 14 data bits, so
// each check bit is one xor tree of at most 14 inputs.
module slc_ecc (
  input  logic [31:0] data_in,
  input  logic [6:0]  check_in,
  output logic [6:0]  check_out,
  output logic [31:0] data_out,
  output logic        corrected,
  output logic        uncorrected
);

  localparam logic [31:0] ROW [7] = '{
    32'h0000_1fff,
    32'h007f_e007,
    32'h1f81_e078,
    32'he38e_2388,
    32'h6cb2_4c91,
    32'hb554_9522,
    32'hda69_1a44
  };

  // encode
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check_out[row] = ^(data_in & ROW[row]);
    end
  end

  // syndrome and the column it names
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit_error;

  assign syndrome = check_out ^ check_in;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip[bit_index] = 1'b1;
      for (int row = 0; row < 7; row++) begin
        if (ROW[row][bit_index]) begin
          flip[bit_index] = flip[bit_index] & syndrome[row];
        end else begin
          flip[bit_index] = flip[bit_index] & ~syndrome[row];
        end
      end
    end
  end

  assign check_bit_error = (syndrome != 7'd0) & ((syndrome & (syndrome - 7'd1)) == 7'd0);

  // correction
  assign data_out = data_in ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrected = (syndrome != 7'd0) & ~corrected;

endmodule
