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
  output logic [14:0]  port_key,
  output logic         key_ok,
  output logic [14:0]  key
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

  // The same for the window in the register, whatever the map's length (up
  // to ten bytes): the byte after the map's last, and the one after it when
  // the ID is two bytes long.
  always_comb begin
    logic seen;
    seen = 1'b0;
    key_ok = 1'b0;
    key = '0;
    for (int b = 0; b < 10; b++) begin
      if (data[8 * b + 7] & ~seen) begin
        key_ok = data[6] & (data[8 * b + 15] | data[8 * b + 23]);
        key = data[8 * b + 15] ? {8'd0, data[8 * b + 8 +: 7]} : {1'b1, data[8 * b + 8 +: 7], data[8 * b + 16 +: 7]};
      end
      seen = seen | data[8 * b + 7];
    end
  end

  // Template ID bytes of a first window whose presence map is one byte and
  // whose ID is one or two bytes, for the admission to know the template
  assign port_key_ok = s_axis_tdata[7] & s_axis_tdata[6] & (s_axis_tdata[15] | s_axis_tdata[23]);
  assign port_key = s_axis_tdata[15] ? {8'd0, s_axis_tdata[14:8]} : {1'b1, s_axis_tdata[14:8], s_axis_tdata[22:16]};

endmodule
