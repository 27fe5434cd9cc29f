// 64-bit parallel-prefix adder, split at bit 32
//
// Both words are Kogge-Stone trees. The upper tree starts at bit 32 as if its
// carry in were zero, and carry_32 joins it only at the end, so every upper sum
// bit is two gates behind carry_32. Gates can then be put on carry_32 alone
// without touching either tree.
module ffd_back_adder (
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] sum
);

  localparam int LEVELS = 5;

  logic [63:0] bit_generate;
  logic [63:0] bit_propagate;
  logic [LEVELS:0][63:0] span_generate;
  logic [LEVELS:0][63:0] span_propagate;
  (* keep *) logic carry_32;
  logic [63:0] carry;

  assign bit_generate = a & b;
  assign bit_propagate = a ^ b;

  // prefix levels, each word on its own
  assign span_generate[0] = bit_generate;
  assign span_propagate[0] = bit_propagate;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < 64; i++) begin : g_bit
      if (i % 32 >= SPAN) begin : g_join
        assign span_generate[level][i] = span_generate[level-1][i] | (span_propagate[level-1][i] & span_generate[level-1][i-SPAN]);
        assign span_propagate[level][i] = span_propagate[level-1][i] & span_propagate[level-1][i-SPAN];
      end else begin : g_pass
        assign span_generate[level][i] = span_generate[level-1][i];
        assign span_propagate[level][i] = span_propagate[level-1][i];
      end
    end
  end

  // carries
  assign carry_32 = span_generate[LEVELS][31];
  assign carry[0] = 1'b0;
  assign carry[31:1] = span_generate[LEVELS][30:0];
  assign carry[32] = carry_32;
  assign carry[63:33] = span_generate[LEVELS][62:32] | (span_propagate[LEVELS][62:32] & {31{carry_32}});

  assign sum = bit_propagate ^ carry;

endmodule
