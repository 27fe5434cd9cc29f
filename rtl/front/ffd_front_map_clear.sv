// Clear bits of a presence map
//
// A map of b bytes holds 7 * b presence bits, the template ID's bit included,
// and the count is those bits less the set ones. Synthesis keeps this module
// as a block of its own, so that every revision of the header builds the
// count with the same gates, whatever else shares the map's end.
module ffd_front_map_clear (
  input  logic [9:0]  map_end,
  input  logic [69:0] map,
  output logic [6:0]  clear
);

  logic [6:0] bits;
  logic [6:0] ones;

  always_comb begin
    bits = '0;
    ones = '0;
    for (int b = 0; b < 10; b++) begin
      bits = bits | (map_end[b] ? 7'(7 * (b + 1)) : 7'd0);
    end
    for (int i = 0; i < 70; i++) begin
      ones = ones + {6'd0, map[i]};
    end
  end

  assign clear = bits - ones;

endmodule
