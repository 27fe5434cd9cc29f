// Field locator
//
// The first cycle counts the stop bits in front of every byte. The second
// cycle turns those counts into a table of field starts and sizes indexed by
// field number, and carries a field that runs on into the next window of
// the message. The window is written into the queue at the end of that
// second cycle.
module ffd_front_locator
  import ffd_front_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [255:0]        in_data,
  input  logic                in_last,
  input  logic [31:0]         in_kept,
  input  logic [31:0]         in_stop,
  output logic                valid,
  output logic [255:0]        data,
  output logic                last,
  output logic                first,
  output field_t [31:0]       fields,
  output window_t             window,
  output logic [5:0]          field_count,
  output logic                trailing
);

  logic        stage_clk;
  logic [31:0] in_raw;
  logic [1:0]  local_count [32];
  logic [2:0]  group_total [8];
  logic [2:0]  kept_total [8];
  logic [3:0]  pair_sum [8];
  logic [4:0]  quad_sum [8];
  logic [5:0]  group_sum [8];
  logic [4:0]  count_next [32];
  logic [3:0]  kept_pair [4];
  logic [5:0]  total_next;

  logic [31:0] kept;
  logic [4:0]  count [32];
  logic [31:0] raw;
  logic [31:0] stop;
  logic [31:0] begins;
  logic [31:0] decoded [32];
  logic [4:0]  end_pos [32];
  logic [4:0]  start_pos [32];
  logic [31:0] exists;
  logic [4:0]  size [32];
  logic [5:0]  carried_size;
  logic        carried_long;
  logic        straddle;
  logic [4:0]  last_stop;
  logic [1:0]  header_fields;
  logic [7:0]  limit_sum;
  logic [6:0]  base;
  logic [6:0]  limit;
  logic [31:0] kept_end;

  logic        carry_valid;
  logic [4:0]  carry_start;
  logic        carry_long;
  logic [6:0]  next_base;

  // stop bits before each byte, in groups of four bytes
  assign in_raw = {in_data[255], in_data[247], in_data[239], in_data[231],
                   in_data[223], in_data[215], in_data[207], in_data[199],
                   in_data[191], in_data[183], in_data[175], in_data[167],
                   in_data[159], in_data[151], in_data[143], in_data[135],
                   in_data[127], in_data[119], in_data[111], in_data[103],
                   in_data[95],  in_data[87],  in_data[79],  in_data[71],
                   in_data[63],  in_data[55],  in_data[47],  in_data[39],
                   in_data[31],  in_data[23],  in_data[15],  in_data[7]};

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      local_count[4 * g] = 2'd0;
      local_count[4 * g + 1] = {1'b0, in_raw[4 * g]};
      local_count[4 * g + 2] = {1'b0, in_raw[4 * g]} + {1'b0, in_raw[4 * g + 1]};
      local_count[4 * g + 3] = {1'b0, in_raw[4 * g]} + {1'b0, in_raw[4 * g + 1]} + {1'b0, in_raw[4 * g + 2]};
      group_total[g] = {1'b0, local_count[4 * g + 3]} + {2'b00, in_raw[4 * g + 3]};
      kept_total[g] = {2'b00, in_stop[4 * g]} + {2'b00, in_stop[4 * g + 1]}
                    + {2'b00, in_stop[4 * g + 2]} + {2'b00, in_stop[4 * g + 3]};
    end
  end

  // prefix sums over the eight groups
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      pair_sum[g] = {1'b0, group_total[g]};
      if (g >= 1) begin
        pair_sum[g] = {1'b0, group_total[g]} + {1'b0, group_total[g - 1]};
      end
    end
    for (int g = 0; g < 8; g++) begin
      quad_sum[g] = {1'b0, pair_sum[g]};
      if (g >= 2) begin
        quad_sum[g] = {1'b0, pair_sum[g]} + {1'b0, pair_sum[g - 2]};
      end
    end
    for (int g = 0; g < 8; g++) begin
      group_sum[g] = {1'b0, quad_sum[g]};
      if (g >= 4) begin
        group_sum[g] = {1'b0, quad_sum[g]} + {1'b0, quad_sum[g - 4]};
      end
    end
    for (int i = 0; i < 32; i++) begin
      count_next[i] = {3'b000, local_count[i]};
      if (i >= 4) begin
        count_next[i] = group_sum[i / 4 - 1][4:0] + {3'b000, local_count[i]};
      end
    end
  end

  always_comb begin
    kept_pair[0] = {1'b0, kept_total[0]} + {1'b0, kept_total[1]};
    kept_pair[1] = {1'b0, kept_total[2]} + {1'b0, kept_total[3]};
    kept_pair[2] = {1'b0, kept_total[4]} + {1'b0, kept_total[5]};
    kept_pair[3] = {1'b0, kept_total[6]} + {1'b0, kept_total[7]};
    total_next = ({2'b00, kept_pair[0]} + {2'b00, kept_pair[1]}) + ({2'b00, kept_pair[2]} + {2'b00, kept_pair[3]});
  end

  ffd_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (in_valid | rst),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    data <= in_data;
    last <= in_last;
    kept <= in_kept;
    count <= count_next;
    field_count <= total_next;
  end

  // field table
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      raw[i] = data[8 * i + 7];
      decoded[i] = 32'd1 << count[i];
    end
    stop = raw & kept;
    begins = {raw[30:0], 1'b1};
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      end_pos[k] = '0;
      start_pos[k] = '0;
      exists[k] = 1'b0;
      for (int i = k; i < 32; i++) begin
        end_pos[k] = end_pos[k] | ((stop[i] & decoded[i][k]) ? 5'(i) : 5'd0);
        start_pos[k] = start_pos[k] | ((begins[i] & decoded[i][k]) ? 5'(i) : 5'd0);
        exists[k] = exists[k] | (stop[i] & decoded[i][k]);
      end
      size[k] = end_pos[k] - start_pos[k];
    end
  end

  // a field carried in from the previous window starts there
  assign straddle = ~first & carry_valid;
  assign carried_size = {1'b1, end_pos[0]} - {1'b0, carry_start};
  assign carried_long = carry_long | (carried_size > 6'd15);

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      fields[k].start = start_pos[k];
      fields[k].size = size[k][3:0];
      fields[k].long = size[k][4];
    end
    if (straddle) begin
      fields[0].start = carry_start;
      fields[0].size = carried_size[3:0];
      fields[0].long = carried_long;
    end
  end

  always_comb begin
    last_stop = '0;
    for (int i = 0; i < 31; i++) begin
      if (raw[i]) begin
        last_stop = 5'(i);
      end
    end
  end

  // message field numbers, the header fields of a first window excluded
  assign header_fields = 2'd1 + {1'b0, data[6]};
  assign limit_sum = {1'b0, next_base} + {2'b00, field_count};

  always_comb begin
    if (first) begin
      base = 7'd0 - {5'd0, header_fields};
      limit = 7'(field_count) - {5'd0, header_fields};
    end else begin
      base = next_base;
      limit = limit_sum[7] ? 7'd127 : limit_sum[6:0];
    end
  end

  assign window.drop = 1'b0;
  assign window.first = first;
  assign window.last = last;
  assign window.carry_out = ~last & ~raw[31];
  assign window.straddle = straddle;
  assign window.keep_prev = straddle & exists[0] & ~carried_long;
  assign window.has_fields = field_count != 6'd0;
  assign window.base = base;
  assign window.limit = limit;

  // bytes after the last stop bit of a message
  assign kept_end = kept & ~{1'b0, kept[31:1]};
  assign trailing = (|(kept_end & ~raw)) | (~kept[0] & straddle);

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b0;
      carry_valid <= 1'b0;
    end else if (valid) begin
      first <= last;
      carry_valid <= window.carry_out;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      carry_start <= last_stop + 5'd1;
      carry_long <= field_count == 6'd0;
      next_base <= limit;
    end
  end

endmodule
