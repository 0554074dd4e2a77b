// TPS bit sequence of a frame with its BCH parity, and the DBPSK phase of the symbol.

module chan_tps (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       advance,
  input  logic [6:0] symbol,             // l of the symbol being mapped
  input  logic [1:0] frame,
  input  logic [1:0] cfg_constellation,
  input  logic [1:0] cfg_guard,
  input  logic [2:0] cfg_hierarchy,
  input  logic [2:0] cfg_rate_hp,
  input  logic [2:0] cfg_rate_lp,
  output logic       phase               // t_l
);

  localparam logic [15:0] SYNC_WORD = 16'b0011_0101_1110_1110;
  localparam logic [5:0]  LENGTH_INDICATOR = 6'b010111;
  localparam logic [13:0] BCH_TAPS = 14'h0377;  // generator without its x^14 term
  localparam logic [6:0]  LAST_SYMBOL = 7'd67;

  logic [52:0]  information;   // s1 in bit 52 down to s53 in bit 0
  logic [13:0]  parity;        // s54 is bit 13
  logic [67:0]  sequence_bits; // bit n is s_n
  logic [1:0]   constellation;
  logic         next_bit;

  // INFORMATION BITS
  assign constellation = (cfg_constellation == 2'd3) ? 2'd2 : cfg_constellation;

  assign information = {SYNC_WORD ^ {16{frame[0]}},
                        LENGTH_INDICATOR,
                        frame,
                        constellation,
                        cfg_hierarchy,
                        cfg_rate_hp,
                        cfg_rate_lp,
                        cfg_guard,
                        2'b00,
                        14'd0};

  // BCH (67,53) PARITY
  // Each parity bit is the XOR of a fixed set of message bits. The sets are
  // worked out here from the generator, so every bit becomes a balanced XOR
  // tree rather than the long chain of an unrolled encoder.
  function automatic logic [14*53-1:0] parity_masks();
    logic [13:0] remainder;
    logic        feedback;
    parity_masks = '0;
    for (int column = 0; column < 53; column++) begin
      remainder = '0;
      for (int n = 52; n >= 0; n--) begin
        feedback = (n == column) ^ remainder[13];
        remainder = {remainder[12:0], 1'b0} ^ ({14{feedback}} & BCH_TAPS);
      end
      for (int row = 0; row < 14; row++)
        parity_masks[row * 53 + column] = remainder[row];
    end
  endfunction

  localparam logic [14*53-1:0] PARITY_MASKS = parity_masks();  // 53 bits per parity bit

  always_comb begin
    for (int row = 0; row < 14; row++)
      parity[row] = ^(information & PARITY_MASKS[row * 53 +: 53]);
  end

  always_comb begin
    sequence_bits[0] = 1'b0;
    for (int n = 1; n <= 53; n++)
      sequence_bits[n] = information[53 - n];
    for (int n = 0; n < 14; n++)
      sequence_bits[54 + n] = parity[13 - n];
  end

  // DIFFERENTIAL PHASE
  // The symbol count moves on in the same cycle as advance, so the bit of the
  // following symbol is picked here from the count before it changes.
  assign next_bit = sequence_bits[symbol + 7'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 1'b0;
    else if (start)
      phase <= 1'b0;
    else if (advance) begin
      if (symbol == LAST_SYMBOL)
        phase <= 1'b0;
      else
        phase <= phase ^ next_bit;
    end
  end

endmodule
