// Dictionary banks, their crossbars and the register port
//
// Integer entries live in 2 x LANES banks with a flop per entry for the empty
// flag, and string entries in two pairs of banks, where the empty flag is bit 7
// of character 0 in the pair's low bank. Group reads and write-backs have the
// ports first. A register access takes a cycle in which no group reads its
// banks, and a write also one without a write-back to them. A register write
// comes after the groups that have read its key, whose write-backs of the key
// are then dropped. In a stall no group uses the ports, so the access goes at
// once, and the stalled group keeps its base through a holding register.
module ffd_back_dict #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    adv,
  input  logic [LANES-1:0]        read_request,
  input  logic [LANES-1:0][4:0]   read_bank,
  input  logic [LANES-1:0][6:0]   read_entry,
  input  logic [LANES-1:0]        pck_read,
  input  logic [LANES-1:0][4:0]   pck_bank,
  input  logic [LANES-1:0][6:0]   pck_entry,
  input  logic [LANES-1:0][11:0]  opr_keys,
  input  logic [LANES-1:0]        opr_writes,
  output logic [LANES-1:0][63:0]  lane_data,
  output logic [LANES-1:0]        lane_empty,
  input  logic [LANES-1:0]        write_request,
  input  logic [LANES-1:0][4:0]   write_bank,
  input  logic [LANES-1:0][6:0]   write_entry,
  input  logic [LANES-1:0][63:0]  write_value,
  input  logic [LANES-1:0]        write_empty,
  input  logic                    dict_req,
  input  logic                    dict_write,
  input  logic                    dict_string,
  input  logic [4:0]              dict_bank,
  input  logic [6:0]              dict_entry,
  input  logic [127:0]            dict_wdata,
  input  logic                    dict_wempty,
  output logic                    dict_ack,
  output logic [127:0]            dict_rdata,
  output logic                    dict_rempty,
  output logic [LANES-1:0]        overwrite_pck,
  output logic [LANES-1:0]        overwrite_opr,
  output logic [LANES-1:0]        overwrite_wbk
);

  localparam int INT_BANKS = 2 * LANES;
  localparam int BANKS = INT_BANKS + 4;

  // group side
  logic [BANKS-1:0][LANES-1:0] read_select;
  logic [BANKS-1:0][LANES-1:0] write_select;
  logic [BANKS-1:0] group_read;
  logic [BANKS-1:0][6:0] group_address;
  logic [BANKS-1:0] wbk_write;
  logic [BANKS-1:0][6:0] wbk_address;
  logic [BANKS-1:0][63:0] wbk_data;
  logic [BANKS-1:0] wbk_empty;

  // register side
  logic [BANKS-1:0] register_target;
  logic [BANKS-1:0][63:0] register_data;
  logic register_done;
  logic register_reading;
  logic register_active;
  logic register_write_go;
  logic register_read_go;
  logic [6:0] register_address;
  logic [LANES-1:0] pck_target;
  logic [LANES-1:0] opr_target;
  logic [LANES-1:0] wbk_target;
  logic [LANES-1:0] pck_key_match;
  logic [LANES-1:0] opr_key_match;
  logic [LANES-1:0] wbk_key_match;

  // stalled group's bank output across a register access
  logic [LANES-1:0] hold_next;
  logic [LANES-1:0] held_lanes;
  logic [63:0] held_low;
  logic [63:0] held_high;
  logic held_empty;
  logic restore;
  logic [BANKS-1:0] restore_bank;
  logic [6:0] restore_entry;
  logic hold_gclk;

  // bank ports
  logic [BANKS-1:0] ren;
  logic [BANKS-1:0][6:0] raddr;
  logic [BANKS-1:0][63:0] rdata;
  logic [BANKS-1:0] wen;
  logic [BANKS-1:0][6:0] waddr;
  logic [BANKS-1:0][63:0] wdata;
  logic [INT_BANKS-1:0] flag_wempty;
  logic [INT_BANKS-1:0] flag_rempty;
  logic [BANKS-1:0][63:0] bank_data;
  logic [BANKS-1:0] bank_empty;

  logic [63:0] read_low;
  logic [63:0] read_high;
  logic read_empty;
  logic capture_gclk;

  // lane selects of each bank
  // A group never has two lanes in one bank, so the selects of a bank are
  // one-hot and the crossbars below are plain AND-OR trees.
  for (genvar b = 0; b < BANKS; b++) begin : g_select
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign read_select[b][l] = read_request[l] & (read_bank[l] == 5'(b));
      assign write_select[b][l] = write_request[l] & (write_bank[l] == 5'(b));
    end
  end

  // address crossbar for group reads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      group_read[b] = 1'b0;
      group_address[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        group_read[b] |= read_select[b][l];
        group_address[b] |= {7{read_select[b][l]}} & read_entry[l];
      end
    end
  end

  // data crossbar for write-back
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wbk_write[b] = 1'b0;
      wbk_address[b] = '0;
      wbk_data[b] = '0;
      wbk_empty[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        wbk_write[b] |= write_select[b][l];
        wbk_address[b] |= {7{write_select[b][l]}} & write_entry[l];
        wbk_data[b] |= {64{write_select[b][l]}} & write_value[l];
        wbk_empty[b] |= write_select[b][l] & write_empty[l];
      end
      wbk_write[b] &= adv;
    end
  end

  // register access
  always_comb begin
    for (int b = 0; b < INT_BANKS; b++) begin
      register_target[b] = ~dict_string & (dict_bank == 5'(b));
      register_data[b] = dict_wdata[63:0];
    end
    for (int s = 0; s < 4; s++) begin
      register_target[INT_BANKS+s] = dict_string & (dict_bank[0] == s[1]);
    end
    register_data[INT_BANKS] = {dict_wdata[63:8], dict_wempty, dict_wdata[6:0]};
    register_data[INT_BANKS+1] = dict_wdata[127:64];
    register_data[INT_BANKS+2] = {dict_wdata[63:8], dict_wempty, dict_wdata[6:0]};
    register_data[INT_BANKS+3] = dict_wdata[127:64];
  end

  assign register_active = dict_req & ~register_done & ~rst & ~|held_lanes;
  assign register_write_go = register_active & dict_write & ~|(register_target & (wbk_write | (group_read & {BANKS{adv}})));
  assign register_read_go = register_active & ~dict_write & ~|(register_target & group_read & {BANKS{adv}});

  // lanes in flight on the register key
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pck_target[l] = 1'b0;
      opr_target[l] = 1'b0;
      wbk_target[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pck_target[l] |= register_target[b] & (pck_bank[l] == 5'(b));
        opr_target[l] |= register_target[b] & (opr_keys[l][11:7] == 5'(b));
        wbk_target[l] |= register_target[b] & (write_bank[l] == 5'(b));
      end
      pck_key_match[l] = pck_read[l] & pck_target[l] & (pck_entry[l] == dict_entry);
      opr_key_match[l] = opr_writes[l] & opr_target[l] & (opr_keys[l][6:0] == dict_entry);
      wbk_key_match[l] = write_request[l] & wbk_target[l] & (write_entry[l] == dict_entry);
    end
  end

  // groups that read the key before the register write lands
  // Their write-backs of the key are dropped, so the new entry stands and no
  // later group forwards an older value. In a stall the group at PCK takes the
  // new entry as its base instead and keeps its write-back.
  assign overwrite_pck = {LANES{register_write_go}} & pck_key_match;
  assign overwrite_opr = {LANES{register_write_go}} & opr_key_match;
  assign overwrite_wbk = {LANES{register_write_go}} & wbk_key_match;

  // stalled lanes whose bank output the access replaces
  // A read overwrites the macro output that the stalled group at PCK still
  // needs, and a write to its key gives it a new base. Either way the lane takes
  // the holding register for one cycle, because adv may rise in that cycle. If
  // the stall goes on, its entry is read again in that cycle.
  assign hold_next = {LANES{~adv}} & pck_read & pck_target
                     & ({LANES{register_read_go}} | ({LANES{register_write_go}} & pck_key_match));

  always_ff @(posedge clk) begin
    if (rst) begin
      held_lanes <= '0;
    end else begin
      held_lanes <= hold_next;
    end
  end

  ffd_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (|hold_next | rst),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    if (dict_write) begin
      held_low <= {dict_wdata[63:8], dict_wdata[7] & ~dict_string, dict_wdata[6:0]};
      held_high <= dict_wdata[127:64];
      held_empty <= dict_wempty;
    end else begin
      held_low <= read_low;
      held_high <= read_high;
      held_empty <= read_empty;
    end
  end

  assign restore = |held_lanes & ~adv;

  always_comb begin
    restore_entry = '0;
    for (int l = 0; l < LANES; l++) begin
      restore_entry |= {7{held_lanes[l]}} & pck_entry[l];
    end
    for (int b = 0; b < BANKS; b++) begin
      restore_bank[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        restore_bank[b] |= restore & held_lanes[l] & (pck_bank[l] == 5'(b));
      end
    end
  end

  assign register_address = |held_lanes ? restore_entry : dict_entry;

  // bank ports, group first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ren[b] = (adv & group_read[b]) | (register_read_go & register_target[b]) | restore_bank[b];
      raddr[b] = (adv & group_read[b]) ? group_address[b] : register_address;
      wen[b] = wbk_write[b] | (register_write_go & register_target[b]);
      waddr[b] = wbk_write[b] ? wbk_address[b] : dict_entry;
      wdata[b] = wbk_write[b] ? wbk_data[b] : register_data[b];
    end
    // a string's empty flag goes to bit 7 of character 0
    for (int p = 0; p < 2; p++) begin
      if (wbk_write[INT_BANKS+2*p]) begin
        wdata[INT_BANKS+2*p][7] = wbk_empty[INT_BANKS+2*p];
      end
    end
    for (int b = 0; b < INT_BANKS; b++) begin
      flag_wempty[b] = wbk_write[b] ? wbk_empty[b] : dict_wempty;
    end
  end

  // banks
  for (genvar b = 0; b < INT_BANKS; b++) begin : g_int
    ffd_mem_rf128x64 u_bank (
      .rclk  (clk),
      .ren   (ren[b]),
      .raddr (raddr[b]),
      .rdata (rdata[b]),
      .wclk  (clk),
      .wen   (wen[b]),
      .waddr (waddr[b]),
      .wdata (wdata[b])
    );

    ffd_back_empty_flags u_flags (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ren     (ren[b]),
      .raddr   (raddr[b]),
      .rempty  (flag_rempty[b]),
      .wen     (wen[b]),
      .waddr   (waddr[b]),
      .wempty  (flag_wempty[b])
    );

    assign bank_data[b] = rdata[b];
    assign bank_empty[b] = flag_rempty[b];
  end

  for (genvar s = 0; s < 4; s++) begin : g_string
    localparam int B = INT_BANKS + s;

    ffd_mem_rf64x64 u_bank (
      .rclk  (clk),
      .ren   (ren[B]),
      .raddr (raddr[B][5:0]),
      .rdata (rdata[B]),
      .wclk  (clk),
      .wen   (wen[B]),
      .waddr (waddr[B][5:0]),
      .wdata (wdata[B])
    );

    if (s % 2 == 0) begin : g_low
      assign bank_data[B] = {rdata[B][63:8], 1'b0, rdata[B][6:0]};
      assign bank_empty[B] = rdata[B][7];
    end else begin : g_high
      assign bank_data[B] = rdata[B];
      assign bank_empty[B] = rdata[B-1][7];
    end
  end

  // bank data to the lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = {64{held_lanes[l]}} & ((pck_bank[l][0] & (pck_bank[l] >= 5'(INT_BANKS))) ? held_high : held_low);
      lane_empty[l] = held_lanes[l] & held_empty;
      for (int b = 0; b < BANKS; b++) begin
        if (pck_bank[l] == 5'(b) && !held_lanes[l]) begin
          lane_data[l] |= bank_data[b];
          lane_empty[l] |= bank_empty[b];
        end
      end
    end
  end

  // register read data
  always_comb begin
    read_low = '0;
    read_high = '0;
    read_empty = 1'b0;
    if (dict_string) begin
      read_low = bank_data[INT_BANKS+2*dict_bank[0]];
      read_high = bank_data[INT_BANKS+2*dict_bank[0]+1];
      read_empty = bank_empty[INT_BANKS+2*dict_bank[0]];
    end else begin
      for (int b = 0; b < INT_BANKS; b++) begin
        if (dict_bank == 5'(b)) begin
          read_low = bank_data[b];
          read_empty = bank_empty[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      register_done <= 1'b0;
      register_reading <= 1'b0;
      dict_ack <= 1'b0;
    end else begin
      register_done <= dict_req & (register_done | register_write_go | register_read_go);
      register_reading <= register_read_go;
      dict_ack <= register_write_go | register_reading;
    end
  end

  ffd_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (register_reading | rst),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    dict_rdata <= {read_high, read_low};
    dict_rempty <= read_empty;
  end

endmodule
