// Window queue and s_axis_tready admission
//
// Windows wait here between the locator and the sequencer, in a ring that is
// written once per window and read at its two oldest entries. tready is
// registered, so it only rises when the ring still has room for every
// window that can arrive before it falls again, and while the fields not yet
// issued stay below a limit scaled by the rate of the last full group. The
// second rule keeps the ingress from running ahead of the sequencer, which
// bounds the latency of a short window behind a long one. A third rule
// counts the stop bits of the window on the port itself, so the window right
// behind a long one is held off in the same cycle. A group is full when it
// takes LANES descriptors or a string ends it, and both rate rules drain at
// that group's fields. Descriptors that take no bytes are charged once their
// message's last window is in.
module ffd_front_queue
  import ffd_front_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int FIELD_CYCLES = 4,
  parameter int FIELD_MARGIN = 8,
  parameter int IDLE_CYCLES = 2,
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [5:0]    in_count,
  input  logic          port_accept,
  input  logic [5:0]    port_count,
  output logic          ready,
  input  logic          write,
  input  logic [255:0]  write_data,
  input  field_t [31:0] write_fields,
  input  window_t       write_window,
  input  header_t       write_header,
  input  logic [5:0]    write_count,
  input  logic          push,
  input  logic [1:0]    pop,
  input  logic          discarding,
  input  logic [6:0]    next_field,
  input  logic [3:0]    rate,
  input  logic          idle,
  output logic          a_valid,
  output logic          b_valid,
  output logic          c_valid,
  output logic [255:0]  a_data,
  output logic [255:0]  b_data,
  output field_t [31:0] a_fields,
  output field_t [31:0] b_fields,
  output window_t       a_window,
  output window_t       b_window,
  output window_t       c_window,
  output logic          header_valid,
  output header_t       header,
  input  logic          header_pop
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  // packed, because each entry has a clock gate of its own
  logic [DEPTH-1:0][255:0]  data_q;
  field_t [DEPTH-1:0][31:0] fields_q;
  window_t [DEPTH-1:0]      window_q;
  header_t [DEPTH-1:0]      header_q;
  logic [DEPTH-1:0][5:0]    count_q;

  logic [PW-1:0] read_index;
  logic [PW-1:0] write_index;
  logic [CW-1:0] used;
  logic [PW-1:0] second;
  logic [PW-1:0] third;
  logic [7:0]    fields;
  logic [7:0]    fields_next;
  logic [6:0]    consumed;
  logic [8:0]    backlog;
  logic [7:0]    limit;
  logic [CW+2:0] windows_next;
  logic [8:0]    excess;
  logic [9:0]    excess_sum;
  logic [9:0]    excess_next;
  logic [9:0]    in_stops;
  logic [9:0]    excess_left;
  logic [9:0]    excess_base;
  logic [9:0]    excess_gap;
  logic          excess_over;
  logic [7:0]    rate_triple;
  logic [9:0]    port_room;
  logic [5:0]    message_last_desc;
  logic [7:0]    message_fields;
  logic [7:0]    message_sum;
  logic          message_closed;
  logic [6:0]    unseen;

  logic [PW-1:0] start_q [DEPTH];
  logic [PW-1:0] start_head;
  logic [PW-1:0] start_tail;
  logic [CW-1:0] start_used;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] index, input logic [1:0] step);
    logic [PW:0] sum;
    sum = {1'b0, index} + {{(PW - 1){1'b0}}, step};
    if (sum >= (PW + 1)'(DEPTH)) begin
      sum = sum - (PW + 1)'(DEPTH);
    end
    return sum[PW-1:0];
  endfunction

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    ffd_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  ((write & (write_index == PW'(e))) | rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q[e] <= write_data;
      fields_q[e] <= write_fields;
      window_q[e] <= write_window;
      header_q[e] <= write_header;
      count_q[e] <= write_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      write_index <= '0;
      used <= '0;
      fields <= '0;
    end else begin
      read_index <= advance(read_index, pop);
      write_index <= advance(write_index, {1'b0, write});
      used <= used + CW'(write) - CW'(pop);
      fields <= fields_next;
    end
  end

  // oldest windows
  assign second = advance(read_index, 2'd1);
  assign third = advance(read_index, 2'd2);
  assign a_valid = used > CW'(0);
  assign b_valid = used > CW'(1);
  assign c_valid = used > CW'(2);
  assign a_data = data_q[read_index];
  assign b_data = data_q[second];
  assign a_fields = fields_q[read_index];
  assign b_fields = fields_q[second];
  assign a_window = window_q[read_index];
  assign b_window = window_q[second];
  assign c_window = window_q[third];

  // message starts waiting for their descriptors
  always_ff @(posedge clk) begin
    if (push) begin
      start_q[start_tail] <= write_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_head <= '0;
      start_tail <= '0;
      start_used <= '0;
    end else begin
      start_head <= advance(start_head, {1'b0, header_pop});
      start_tail <= advance(start_tail, {1'b0, push});
      start_used <= start_used + CW'(push) - CW'(header_pop);
    end
  end

  assign header_valid = start_used != '0;
  assign header = header_q[start_q[start_head]];

  // admission: windows that can still arrive, and fields waiting
  always_comb begin
    fields_next = fields + (write ? {2'b00, write_count} : 8'd0);
    if (pop != 2'd0) begin
      fields_next = fields_next - {2'b00, count_q[read_index]};
    end
    if (pop == 2'd2) begin
      fields_next = fields_next - {2'b00, count_q[second]};
    end
  end

  // fields not yet issued, against a limit scaled by the fields each group takes
  assign consumed = (a_valid & ~window_q[read_index].drop & ~discarding) ? next_field - window_q[read_index].base : 7'd0;
  assign backlog = {1'b0, fields} - {2'b00, consumed} + (write ? {3'b000, write_count} : 9'd0)
                 + (in_valid ? {3'b000, in_count} : 9'd0);
  // While the sequencer waits for a message's first row no field leaves, so
  // the limit is lower then. The margin shrinks with the rate, because a
  // group cut by a string leaves the same fields waiting for longer.
  assign limit = idle ? 8'(rate * 4'(IDLE_CYCLES))
                      : 8'(rate * 4'(FIELD_CYCLES)) + 8'((8'(rate) * 8'(FIELD_MARGIN)) / 8'(LANES));

  assign windows_next = (CW + 3)'(used) - (CW + 3)'(pop) + (CW + 3)'(write) + (CW + 3)'(in_valid)
                      + (CW + 3)'(ready) + (CW + 3)'(1);

  // Stop bits accepted beyond one group a cycle, as if every window reached
  // the sequencer at once. The register trails by the window in the input
  // register, so the port's own count only meets a compare on its way to
  // tready: the window behind waits for two groups at most.
  assign rate_triple = {4'd0, rate, 1'b0} + {5'd0, rate};
  assign in_stops = in_valid ? {4'd0, in_count} : 10'd0;
  assign excess_sum = {1'b0, excess} + in_stops;
  assign excess_left = (excess_sum > {6'd0, rate}) ? excess_sum - {6'd0, rate} : 10'd0;
  assign port_room = {2'b00, rate_triple} - excess_left;

  // Descriptors that take no bytes (constants, absent fields) issue in groups
  // like the rest. Once a message's last window is in, the descriptors beyond
  // its stop bits are charged to the excess, a cycle late to keep the
  // template match off this path.
  always_ff @(posedge clk) begin
    if (rst) begin
      message_last_desc <= '0;
      message_fields <= '0;
      message_closed <= 1'b0;
    end else begin
      message_closed <= write & write_window.last & ~write_window.drop;
      if (write & write_window.first) begin
        message_last_desc <= write_header.last_desc;
        message_fields <= {2'b00, write_count};
      end else if (write) begin
        message_fields <= message_sum | {message_fields[7], 7'd0};
      end
    end
  end

  // bit 7 sticks, as a message of 128 fields or more leaves nothing unseen
  assign message_sum = message_fields + {2'b00, write_count};
  assign unseen = (message_closed & ({2'b00, message_last_desc} >= message_fields))
                ? 7'({2'b00, message_last_desc} - message_fields) + 7'd1 : 7'd0;

  // Next excess: what is left after the group, plus the unseen descriptors.
  // The rate and the unseen descriptors are applied to the register while the
  // input count is still being summed, so the count meets a single add.
  assign excess_base = {1'b0, excess} + {3'b000, unseen} - {6'd0, rate};
  assign excess_gap = {6'd0, rate} - {1'b0, excess};
  assign excess_over = excess_gap[9] | (in_stops > excess_gap);
  assign excess_next = excess_over ? excess_base + in_stops : {3'b000, unseen};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      excess <= '0;
    end else begin
      ready <= (windows_next <= (CW + 3)'(DEPTH)) & (backlog <= {1'b0, limit})
             & (excess_left <= {2'b00, rate_triple}) & (~port_accept | ({4'd0, port_count} <= port_room));
      excess <= excess_next[8:0];
    end
  end

endmodule
