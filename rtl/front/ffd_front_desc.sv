// Descriptor store and fetch
//
// The two RAM halves are read together as one row of eight descriptors. The
// fetch reads the rows of one message after another, one a cycle, into a
// buffer of three rows. On the way in each descriptor gets its presence bit,
// whether it takes bytes, its message field number and the distance back to
// the nearest earlier descriptor on the same dictionary bank, so that the
// sequencer only adds and compares. The APB port takes the RAM in a cycle in
// which the fetch does not read.
module ffd_front_desc
  import ffd_pkg::*;
  import ffd_front_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cold_rst,
  input  logic         scan_en,
  input  logic         adv,
  input  logic         header_valid,
  input  header_t      header,
  output logic         header_pop,
  output row_t         row0,
  output row_t         row1,
  output logic         row0_valid,
  output logic         row1_valid,
  input  logic [1:0]   row_consume,
  input  logic         desc_req,
  input  logic         desc_write,
  input  logic [7:0]   desc_row,
  input  logic [255:0] desc_wdata,
  output logic         desc_ack,
  output logic [255:0] desc_rdata,
  output logic [31:0]  const_blocks
);

  logic         fetch_clk;
  logic         room;
  logic         transfer;
  logic         start;
  logic         read;
  logic         fetch_read;
  logic         grant;
  logic         reload;
  logic [7:0]   slot_address;
  logic [7:0]   fetch_address;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [255:0] ram_data;

  logic         fetching;
  logic [2:0]   next_row;
  logic [2:0]   last_row;
  logic [7:0]   base_row;
  logic         slot_valid;
  logic [2:0]   slot_row;
  logic         slot_first;
  logic         slot_last;
  logic [68:0]  map;
  logic [6:0]   field_count;
  logic [15:0]  template_id;
  logic [2:0]   last_column;
  logic [7:0]   prev_dict;
  logic [5:0]   prev_key [8];

  logic [2:0]   ftype [8];
  logic [2:0]   op [8];
  logic [7:0]   nullable;
  logic [4:0]   bank [8];
  logic [6:0]   entry [8];
  logic [7:0]   in_message;
  logic [7:0]   uses;
  logic [7:0]   present;
  logic [7:0]   consume;
  logic [7:0]   text;
  logic [7:0]   dict;
  logic [5:0]   key [8];
  logic [2:0]   uses_before [8];
  logic [3:0]   uses_total;
  logic [6:0]   field [8];
  logic [3:0]   consume_total;
  logic [3:0]   conflict [8];
  row_t         row_next;

  // packed, because each row has a clock gate of its own
  row_t [2:0]   rows;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [1:0]   rows_used;
  logic [2:0]   read_sum;

  // the RAM output is a fourth row slot, kept until the buffer has room
  assign room = ~slot_valid | (~reload & (rows_used != 2'd3));
  assign transfer = slot_valid & ~reload & (rows_used != 2'd3);
  assign start = ~fetching & header_valid & room;
  assign read = room & (fetching | header_valid);
  assign fetch_read = adv & read;
  assign header_pop = adv & start;
  assign fetch_address = fetching ? base_row + {5'd0, next_row} : header.first_row;
  assign slot_address = base_row + {5'd0, slot_row};

  // APB access in a cycle without a fetch
  assign grant = desc_req & ~desc_ack & ~fetch_read & ~rst;
  assign ram_enable = fetch_read | grant | reload;
  assign ram_write = grant & desc_write;
  assign ram_address = fetch_read ? fetch_address : reload ? slot_address : desc_row;

  // An APB read over a fetched row that waits in the RAM output, in a stall or
  // with the buffer full, replaces that row. The row is read again in the next
  // cycle, and until then the slot neither moves nor lets a fetch in, because
  // adv may rise in that cycle. A row that left for the buffer on the read's
  // own edge frees the slot, so a fetch then takes the port instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      reload <= 1'b0;
    end else begin
      reload <= grant & ~desc_write & slot_valid;
    end
  end

  ffd_mem_ram256x128 u_ram_low (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (desc_wdata[127:0]),
    .rdata (ram_data[127:0])
  );

  ffd_mem_ram256x128 u_ram_high (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (desc_wdata[255:128]),
    .rdata (ram_data[255:128])
  );

  assign desc_rdata = ram_data;

  // Blocks of eight rows into which a row holding a mandatory constant, a
  // descriptor that takes no bytes whatever the presence map says, has been
  // written, for the admission to tell a template's first message from one
  // that can have such descriptors. A block keeps its mark when its rows are
  // written again. The marks follow the RAM, which a core reset alone or an
  // APB reset alone leaves as it was, so only both resets at once clear them.
  logic write_const;

  always_comb begin
    write_const = 1'b0;
    for (int j = 0; j < 8; j++) begin
      write_const = write_const | ((desc_wdata[32 * j + DESC_OP_LSB +: 3] == OP_CONSTANT)
                                   & ~desc_wdata[32 * j + DESC_NULLABLE_BIT]);
    end
  end

  always_ff @(posedge clk) begin
    if (cold_rst) begin
      const_blocks <= '0;
    end else if (ram_write & write_const) begin
      const_blocks[ram_address[7:3]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ack <= 1'b0;
    end else begin
      desc_ack <= grant;
    end
  end

  // fetch state advances with the sequencer
  ffd_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (adv | rst),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetching <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      if (read) begin
        fetching <= fetching ? (next_row != last_row) : (header.last_desc[5:3] != 3'd0);
      end
      slot_valid <= read | (slot_valid & ~transfer);
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (start) begin
      next_row <= 3'd1;
      last_row <= header.last_desc[5:3];
      base_row <= header.first_row;
    end else if (read) begin
      next_row <= next_row + 3'd1;
    end
    if (read) begin
      slot_row <= fetching ? next_row : 3'd0;
      slot_first <= ~fetching;
      slot_last <= fetching ? (next_row == last_row) : (header.last_desc[5:3] == 3'd0);
    end
  end

  // descriptor fields
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      ftype[j] = ram_data[32 * j + DESC_TYPE_LSB +: 3];
      op[j] = ram_data[32 * j + DESC_OP_LSB +: 3];
      nullable[j] = ram_data[32 * j + DESC_NULLABLE_BIT];
      bank[j] = ram_data[32 * j + DESC_BANK_LSB +: 5];
      entry[j] = ram_data[32 * j + DESC_ENTRY_LSB +: 7];
      in_message[j] = ~slot_last | (3'(j) <= last_column);
      uses[j] = (op[j] == OP_DEFAULT) | (op[j] == OP_COPY) | (op[j] == OP_INCREMENT)
              | ((op[j] == OP_CONSTANT) & nullable[j]);
      text[j] = ftype[j] == TYPE_ASCII;
      dict[j] = in_message[j] & (op[j] != OP_NONE);
      key[j] = {text[j], bank[j]};
    end
  end

  // presence bits by prefix count of the descriptors that use one
  always_comb begin
    uses_before[0] = 3'd0;
    for (int j = 1; j < 8; j++) begin
      uses_before[j] = uses_before[j - 1] + {2'b00, uses[j - 1]};
    end
    uses_total = {1'b0, uses_before[7]} + {3'b000, uses[7]};
    for (int j = 0; j < 8; j++) begin
      present[j] = ~uses[j] | map[uses_before[j]];
      consume[j] = in_message[j] & present[j] & (op[j] != OP_CONSTANT);
    end
  end

  // message field number of each byte-consuming descriptor
  always_comb begin
    field[0] = field_count;
    for (int j = 1; j < 8; j++) begin
      field[j] = field[j - 1] + {6'd0, consume[j - 1]};
    end
    consume_total = 4'(field[7] - field_count) + {3'b000, consume[7]};
  end

  // nearest earlier descriptor of the message on the same bank
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      conflict[j] = 4'd0;
      for (int distance = LANES - 1; distance >= 1; distance--) begin
        if (j - distance >= 0) begin
          if (dict[j] & dict[j - distance] & (key[j] == key[j - distance])) begin
            conflict[j] = 4'(distance);
          end
        end else begin
          if (dict[j] & ~slot_first & prev_dict[j - distance + 8] & (key[j] == prev_key[j - distance + 8])) begin
            conflict[j] = 4'(distance);
          end
        end
      end
    end
  end

  always_comb begin
    row_next.last_row = slot_last;
    row_next.template_id = template_id;
    for (int j = 0; j < 8; j++) begin
      row_next.desc[j].valid = in_message[j];
      row_next.desc[j].last = slot_last & (3'(j) == last_column);
      row_next.desc[j].ftype = ftype[j];
      row_next.desc[j].op = op[j];
      row_next.desc[j].nullable = nullable[j];
      row_next.desc[j].bank = bank[j];
      row_next.desc[j].entry = entry[j];
      row_next.desc[j].slot = {slot_row, 3'(j)};
      row_next.desc[j].present = present[j];
      row_next.desc[j].consume = consume[j];
      row_next.desc[j].text = text[j];
      row_next.desc[j].conflict = conflict[j];
      row_next.desc[j].field = field[j];
    end
  end

  // message state for the row in the RAM output
  always_ff @(posedge fetch_clk) begin
    if (start) begin
      map <= header.pmap[69:1];
      field_count <= 7'd0;
      template_id <= header.template_id;
      last_column <= header.last_desc[2:0];
    end else if (transfer) begin
      map <= map >> uses_total;
      field_count <= field_count + {3'd0, consume_total};
    end
    if (transfer) begin
      prev_dict <= dict;
      for (int j = 0; j < 8; j++) begin
        prev_key[j] <= key[j];
      end
    end
  end

  // row buffer
  for (genvar r = 0; r < 3; r++) begin : g_row
    logic row_clk;

    ffd_clock_gate u_row_gate (
      .clk     (clk),
      .enable  ((adv & transfer & (write_ptr == 2'(r))) | rst),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      rows[r] <= row_next;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      rows_used <= 2'd0;
    end else begin
      if (transfer) begin
        write_ptr <= (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
      end
      read_ptr <= (read_sum >= 3'd3) ? 2'(read_sum - 3'd3) : read_sum[1:0];
      rows_used <= rows_used + {1'b0, transfer} - row_consume;
    end
  end

  assign read_sum = {1'b0, read_ptr} + {1'b0, row_consume};

  assign row0 = rows[read_ptr];
  assign row1 = rows[(read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1];
  assign row0_valid = rows_used != 2'd0;
  assign row1_valid = rows_used[1];

endmodule
