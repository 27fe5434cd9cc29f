// Input register and window aligner
module ffd_front_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic         ready,
  output logic         valid,
  output logic [255:0] data,
  output logic         last,
  output logic [31:0]  kept,
  output logic [31:0]  stop,
  output logic [5:0]   count,
  output logic         port_accept,
  output logic [5:0]   port_count,
  output logic [5:0]   port_kept_count,
  output logic         port_key_ok,
  output logic [15:0]  port_key
);

  logic        accept;
  logic        window_clk;
  logic [31:0] port_run;
  logic [31:0] keep_run;

  assign accept = s_axis_tvalid & ready;

  ffd_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (accept | rst),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= accept;
    end
  end

  // Kept bytes run from byte 0 to the lowest clear tkeep bit. The run is
  // found ahead of the register, which keeps it off the admission's count.
  always_comb begin
    port_run = s_axis_tkeep;
    for (int step = 1; step < 32; step = step * 2) begin
      port_run = port_run & ((port_run << step) | ((32'd1 << step) - 32'd1));
    end
  end

  always_ff @(posedge window_clk) begin
    data <= s_axis_tdata;
    keep_run <= port_run;
    last <= s_axis_tlast;
  end

  assign kept = last ? keep_run : '1;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      stop[i] = data[8 * i + 7] & kept[i];
    end
  end

  // stop bits of the kept bytes, for the admission
  always_comb begin
    count = '0;
    for (int i = 0; i < 32; i++) begin
      count = count + {5'd0, stop[i]};
    end
  end

  // Stop bits of the window on the port, for the admission in this cycle:
  // of every byte, and of the bytes whose tkeep bit is set, which is what a
  // last window counts, so that bytes past a message's end hold no window
  // back (tkeep bits above a clear one only make that count larger). The
  // admission picks one by tlast after comparing both.
  assign port_accept = accept;

  always_comb begin
    port_count = '0;
    port_kept_count = '0;
    for (int i = 0; i < 32; i++) begin
      port_count = port_count + {5'd0, s_axis_tdata[8 * i + 7]};
      port_kept_count = port_kept_count + {5'd0, s_axis_tdata[8 * i + 7] & s_axis_tkeep[i]};
    end
  end

  // Template ID of a first window on the port, for the admission to know the
  // template: the ID follows the map's last byte (a set stop bit in one of the
  // first ten bytes) and counts only when it ends within three bytes and fits
  // 16 bits.
  always_comb begin
    logic        seen;
    logic [23:0] id_bytes;
    seen = 1'b0;
    id_bytes = '0;
    for (int b = 0; b < 10; b++) begin
      id_bytes = id_bytes | ((s_axis_tdata[8 * b + 7] & ~seen) ? s_axis_tdata[8 * b + 8 +: 24] : 24'd0);
      seen = seen | s_axis_tdata[8 * b + 7];
    end
    port_key_ok = s_axis_tdata[6] & seen & (id_bytes[7] | id_bytes[15] | (id_bytes[23] & (id_bytes[6:2] == 5'd0)));
    if (id_bytes[7]) begin
      port_key = {9'd0, id_bytes[6:0]};
    end else if (id_bytes[15]) begin
      port_key = {2'd0, id_bytes[6:0], id_bytes[14:8]};
    end else begin
      port_key = {id_bytes[1:0], id_bytes[14:8], id_bytes[22:16]};
    end
  end

endmodule
