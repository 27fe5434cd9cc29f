// Self-checking top-level testbench of ffd_top, driven by the case files in tests/cases
`timescale 1ns/1ps

module ffd_tb;

  localparam int LANES = 8;
  localparam int MAX_PHASES = 64;
  localparam int MAX_WINDOWS = 16384;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_APB = 8192;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int RUN_LIMIT_CYCLES = 4000000;
  localparam int DRAIN_CYCLES = 40;
  localparam int LATENCY_LIMIT = 12;

  // Admission: stop bits beyond LANES a cycle may run at most this far ahead.
  localparam int EXCESS_LIMIT = 3 * LANES;
  localparam int CLOSE_CYCLES = 3;

  // A paced phase starts each message this many cycles after the last record of the
  // one before, by which time the excess count has drained and the queue is empty.
  localparam int PACE_CYCLES = 8;

  // A synchronized reset takes hold on the second edge of its clock after the
  // raw input falls, and the handshakes it closes are low from the next edge on.
  localparam int RESET_HOLD_EDGE = 2;

  // Other outputs are judged against a reset only from this many edges on.
  localparam int RESET_LAG = 4;

  // The handshake reset ends 7 APB cycles after a release, so ordinary
  // accesses wait a little longer than that.
  localparam int HANDSHAKE_CYCLES = 12;

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_MASK = 12'h00C;
  localparam logic [11:0] ADDR_DICT_SEL = 12'h040;
  localparam logic [11:0] ADDR_DICT_CMD = 12'h044;
  localparam logic [11:0] ADDR_DICT_FLAGS = 12'h048;
  localparam logic [11:0] ADDR_DICT_DATA0 = 12'h050;
  localparam logic [11:0] ADDR_DICT_DATA1 = 12'h054;
  localparam logic [31:0] ID_VALUE = 32'h4646_4401;

  // rec_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // clocks and resets
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // window stream
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  // record bus
  logic [96*LANES-1:0] rec_data;
  logic [LANES-1:0] rec_mask;
  logic rec_valid;
  logic rec_ready = 1'b1;

  // APB and interrupt
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq_error;

  // scan, idle in function
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ffd_top dut (
    .clk_core     (clk_core),
    .clk_apb      (clk_apb),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .rec_data     (rec_data),
    .rec_mask     (rec_mask),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq_error    (irq_error),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "";
  int seed = 1;
  bit random_ready = 1'b0;
  bit random_gaps = 1'b0;

  // case data of the current phase
  logic [79:0] meta_words [MAX_PHASES];
  logic [295:0] window_words [MAX_WINDOWS];
  logic [95:0] record_words [MAX_RECORDS];
  logic [63:0] apb_words [MAX_APB];
  logic [31:0] wmap_words [MAX_WINDOWS];
  bit pair_first [MAX_RECORDS];
  bit wmap_loaded = 1'b0;
  int n_phases = 0;
  int phase = -1;
  int n_apb = 0;
  int n_win = 0;
  int n_rec = 0;
  int n_msg = 0;
  bit flag_concurrent = 1'b0;
  bit flag_sacrificial = 1'b0;
  bit flag_paced = 1'b0;
  int records_before [MAX_WINDOWS];

  // progress of the current phase
  longint cycle = 0;
  longint idle = 0;
  longint phase_start_cycle = 0;
  longint window_cycle [MAX_WINDOWS];
  longint record_cycle [MAX_RECORDS];
  int window_index = 0;
  int window_stop = 0;
  bit window_enable = 1'b0;
  int presented_index = -1;
  int record_index = 0;
  bit records_closed = 1'b0;
  int apb_index = -1;
  int transfers = 0;
  int empty_transfers = 0;
  int stall_cycles = 0;

  // reset tracking
  int core_reset_age = 0;
  int apb_reset_age = 0;
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;
  bit drop_pending = 1'b0;
  bit irq_expect_high = 1'b0;

  // admission model, and the windows of a paced phase judged both ways
  int excess = 0;
  int input_stops = 0;
  bit admit_next = 1'b1;
  string admit_text = "";
  int probe_expect = -1;
  int probe_window = 0;
  bit probe_second = 1'b0;
  int probes_at_room = 0;
  int probes_over_room = 0;
  longint last_record_cycle = 0;

  // scan_en check; scan_out is tied low until the chains are stitched
  bit scan_chains = 1'b0;
  bit scan_pulse = 1'b0;
  bit scan_relaxed = 1'b0;

  // record bus history for the stall check
  bit stall_previous = 1'b0;
  logic [96*LANES-1:0] data_previous;
  logic [LANES-1:0] mask_previous;

  int ready_mode = READY_ALWAYS;
  int ready_pattern = 0;
  int ready_pattern_left = 0;
  int ready_run_left = 0;

  bit failed = 1'b0;
  bit missed = 1'b0;

  // records kept aside for a task that judges them itself
  localparam int CAPTURE_RECORDS = 48;
  bit capture_records = 1'b0;
  int captured_count = 0;
  logic [95:0] captured [CAPTURE_RECORDS];

  // reporting
  function automatic string record_text(logic [95:0] record);
    string flags = "";
    if (record[86]) flags = {flags, " null"};
    if (record[87]) flags = {flags, " string"};
    if (record[88]) flags = {flags, " last"};
    if (record[89]) flags = {flags, " error"};
    return $sformatf("%024h (template %0d slot %0d%s value %016h)", record, record[79:64], record[85:80], flags,
                     record[63:0]);
  endfunction

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s phase=%0d record=%0d cycle=%0d: %s", test_name, phase, record_index, cycle,
               reason);
      $finish;
    end
  endfunction

  // A figure under its goal fails the run at its end, so that every phase still reports its own.
  function automatic void miss(string reason);
    missed = 1'b1;
    $display("BENCH FAIL test=%s phase=%0d cycle=%0d: %s", test_name, phase, cycle, reason);
  endfunction

  function automatic void case_error(string reason);
    fail($sformatf("case data: %s", reason));
  endfunction

  // case files
  function automatic string case_path(string name);
    return $sformatf("tests/cases/%s/%s", test_name, name);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void load_meta();
    string path = case_path("meta.hex");
    if (!file_exists(path)) begin
      case_error($sformatf("%s not found", path));
      return;
    end
    foreach (meta_words[i]) meta_words[i] = '1;
    $readmemh(path, meta_words);
    n_phases = 0;
    while (n_phases < MAX_PHASES && meta_words[n_phases][79:64] != 16'hFFFF) n_phases++;
    for (int i = n_phases; i < MAX_PHASES; i++) begin
      if (meta_words[i][79:64] != 16'hFFFF) case_error($sformatf("meta.hex line %0d follows an unreadable line", i));
    end
    if (n_phases == 0) case_error("meta.hex holds no phase");
  endfunction

  function automatic void load_phase(int number);
    string prefix = $sformatf("p%0d_", number);
    string path;
    logic [79:0] meta = meta_words[number];
    int last_windows;
    bit open;

    if (meta[79:67] != 0) case_error($sformatf("meta.hex phase %0d has unknown flags %04h", number, meta[79:64]));
    flag_concurrent = meta[64];
    flag_sacrificial = meta[65];
    flag_paced = meta[66];
    n_apb = int'(meta[63:48]);
    n_win = int'(meta[47:32]);
    n_rec = int'(meta[31:16]);
    n_msg = int'(meta[15:0]);
    if (n_apb > MAX_APB || n_win > MAX_WINDOWS || n_rec > MAX_RECORDS)
      case_error($sformatf("phase %0d is larger than the bench's arrays", number));

    // APB operations
    foreach (apb_words[i]) apb_words[i] = '1;
    if (n_apb > 0) begin
      path = case_path({prefix, "apb.hex"});
      if (!file_exists(path)) case_error($sformatf("%s not found", path));
      $readmemh(path, apb_words);
      for (int i = 0; i < n_apb; i++) begin
        if (apb_words[i][63:56] < 8'h01 || apb_words[i][63:56] > 8'h05 || apb_words[i][55:44] != 0)
          case_error($sformatf("%s line %0d is not an operation (%016h)", path, i, apb_words[i]));
      end
      if (n_apb < MAX_APB && apb_words[n_apb] != '1) case_error($sformatf("%s holds more than %0d lines", path, n_apb));
    end

    // windows and their record map
    foreach (window_words[i]) window_words[i] = '1;
    foreach (wmap_words[i]) wmap_words[i] = '1;
    wmap_loaded = 1'b0;
    if (n_win > 0) begin
      path = case_path({prefix, "win.hex"});
      if (!file_exists(path)) case_error($sformatf("%s not found", path));
      $readmemh(path, window_words);
      last_windows = 0;
      for (int i = 0; i < n_win; i++) begin
        if (window_words[i][295:289] != 0) case_error($sformatf("%s line %0d is missing or malformed", path, i));
        if (window_words[i][288]) last_windows++;
      end
      if (n_win < MAX_WINDOWS && window_words[n_win][295:289] == 0)
        case_error($sformatf("%s holds more than %0d lines", path, n_win));
      if (last_windows != n_msg && !(flag_sacrificial && last_windows == n_msg + 1))
        case_error($sformatf("%s ends %0d messages, meta.hex says %0d", path, last_windows, n_msg));

      path = case_path({prefix, "wmap.hex"});
      if (file_exists(path)) begin
        $readmemh(path, wmap_words);
        for (int i = 0; i < n_win; i++) begin
          if (wmap_words[i] == '1) case_error($sformatf("%s line %0d is missing", path, i));
        end
        wmap_loaded = 1'b1;
      end
      if (flag_paced && !wmap_loaded) case_error($sformatf("paced phase %0d has no wmap.hex", number));

      // records that must have left before each window of a paced phase
      records_before[0] = 0;
      for (int i = 1; i < n_win; i++) begin
        records_before[i] = records_before[i - 1];
        if (wmap_words[i - 1][23:0] != 24'hFFFFFF && int'(wmap_words[i - 1][23:0]) + 1 > records_before[i])
          records_before[i] = int'(wmap_words[i - 1][23:0]) + 1;
      end
    end

    // expected records
    foreach (record_words[i]) record_words[i] = '1;
    if (n_rec > 0) begin
      path = case_path({prefix, "rec.hex"});
      if (!file_exists(path)) case_error($sformatf("%s not found", path));
      $readmemh(path, record_words);
      for (int i = 0; i < n_rec; i++) begin
        if (record_words[i][95:90] != 0) case_error($sformatf("%s line %0d is missing or malformed", path, i));
      end
      if (n_rec < MAX_RECORDS && record_words[n_rec][95:90] == 0)
        case_error($sformatf("%s holds more than %0d lines", path, n_rec));
    end

    // The first record of a string must share its transfer with the second.
    open = 1'b0;
    for (int i = 0; i < n_rec; i++) begin
      pair_first[i] = record_words[i][87] && !open;
      if (record_words[i][87]) open = !open;
      else if (open) case_error($sformatf("rec.hex line %0d ends a string after one record", i));
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // The APB clock starts 3.7 ns late, which keeps its edges clear of the core's at 1 ns.
  initial begin
    #3.7;
    forever begin
      clk_apb = 1'b1;
      #5.0;
      clk_apb = 1'b0;
      #5.0;
    end
  end

  // core side monitor
  always @(posedge clk_core) begin
    cycle++;
    idle++;

    if (!core_rst_n) core_reset_age++;
    else core_reset_age = 0;
    if (core_reset_age > RESET_LAG) core_reset_seen = 1'b1;

    if (idle > WATCHDOG_CYCLES)
      fail($sformatf("no progress for %0d cycles (windows %0d of %0d, records %0d of %0d, APB operation %0d of %0d, tready %b, rec_valid %b, rec_ready %b)",
                     WATCHDOG_CYCLES, window_index, window_stop, record_index, n_rec, apb_index, n_apb, s_axis_tready,
                     rec_valid, rec_ready));
    if (cycle > RUN_LIMIT_CYCLES) fail($sformatf("run longer than %0d cycles", RUN_LIMIT_CYCLES));

    if (core_reset_seen) begin
      if ($isunknown(rec_valid) || $isunknown(s_axis_tready))
        fail($sformatf("unknown control output: rec_valid %b, s_axis_tready %b", rec_valid, s_axis_tready));
      if (rec_valid === 1'b1 && $isunknown(rec_mask)) fail($sformatf("unknown rec_mask %b with rec_valid", rec_mask));

      // core reset
      if (core_reset_age > RESET_HOLD_EDGE) begin
        if (s_axis_tready) fail($sformatf("s_axis_tready high at core edge %0d after core_rst_n fell", core_reset_age));
        if (rec_valid) fail($sformatf("rec_valid high at core edge %0d after core_rst_n fell", core_reset_age));
      end

      // window handshake
      if (s_axis_tvalid && s_axis_tready) begin
        if (window_index >= window_stop) fail("window accepted that the bench did not offer");
        else begin
          window_cycle[window_index] = cycle;
          window_index++;
          drop_pending = 1'b0;
          idle = 0;
        end
      end

      // held transfer
      if (stall_previous && core_rst_n && core_reset_age == 0 && rec_valid && !scan_pulse) begin
        if (rec_mask !== mask_previous)
          fail($sformatf("rec_mask changed from %b to %b while rec_ready was low", mask_previous, rec_mask));
        if (rec_data !== data_previous) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (rec_data[96*lane +: 96] !== data_previous[96*lane +: 96])
              fail($sformatf("rec_data lane %0d changed from %s to %s while rec_ready was low", lane,
                             record_text(data_previous[96*lane +: 96]), record_text(rec_data[96*lane +: 96])));
          end
        end
      end

      if (rec_valid && rec_ready) check_transfer();
      if (rec_valid && !rec_ready) stall_cycles++;
    end

    stall_previous = core_rst_n && rec_valid === 1'b1 && !rec_ready;
    data_previous = rec_data;
    mask_previous = rec_mask;
  end

  // stop bits of the bytes of a window that belong to its message
  function automatic int kept_stop_count(logic [255:0] data, logic [31:0] keep, logic last);
    int count = 0;
    for (int i = 0; i < 32 && (!last || keep[i]); i++) count += int'(data[8 * i + 7]);
    return count;
  endfunction

  // stop bits of a window as the port counts them: a last window's bytes
  // whose tkeep bit is clear do not count
  function automatic int stop_count(logic [255:0] data, logic [31:0] keep, logic last);
    int count = 0;
    for (int i = 0; i < 32; i++) count += int'(data[8 * i + 7] && (keep[i] || !last));
    return count;
  endfunction

  function automatic bit message_start(int index);
    return index == 0 || window_words[index - 1][288];
  endfunction

  // s_axis_tready against the admission rule
  // The register behind tready counts the stop bits of the window on the port,
  // those of a last window only where tkeep is set, and keeps the stop bits
  // accepted beyond LANES a cycle, counting only the bytes of each message.
  // That excess trails by the input register. tready may only be high when the
  // excess, less this cycle's LANES, plus the port window's count stays within
  // three groups. The queue, the issue rate, strings, descriptors without bytes
  // and a template that the port does not know can hold tready low as well, so
  // the check is one-sided, except on the first two windows of a message of a
  // paced phase that do not end it. The block is empty then, the queue holds at most
  // the first window, the fields waiting are at most the first window's 24, and
  // the paced phase's fields are integers that are all sent, so the stop bits
  // and the close alone decide.
  always @(posedge clk_core) begin
    int excess_next;
    int room;
    int port_stops;
    int kept_stops;
    bit accepted;
    bit allowed;
    bit quiet;

    if (!core_rst_n || !core_reset_seen) begin
      excess = 0;
      input_stops = 0;
      admit_next = 1'b1;
      probe_expect = -1;
      probe_second = 1'b0;
    end else begin
      if (s_axis_tready === 1'b1 && !admit_next) fail($sformatf("s_axis_tready high after %s", admit_text));
      if (probe_expect >= 0 && s_axis_tready !== 1'(probe_expect))
        fail($sformatf("s_axis_tready %b after probe window %0d, %s", s_axis_tready, probe_window, admit_text));

      accepted = s_axis_tvalid && s_axis_tready;
      port_stops = accepted ? stop_count(s_axis_tdata, s_axis_tkeep, s_axis_tlast) : 0;
      kept_stops = accepted ? kept_stop_count(s_axis_tdata, s_axis_tkeep, s_axis_tlast) : 0;
      excess_next = excess + input_stops > LANES ? excess + input_stops - LANES : 0;
      room = EXCESS_LIMIT - excess_next;
      allowed = excess_next <= EXCESS_LIMIT && port_stops <= room;
      admit_text = $sformatf("a window of %0d stop bits with room for %0d", port_stops, room);

      probe_expect = -1;
      quiet = excess == 0 && input_stops == 0;
      if (accepted && flag_paced && !window_words[presented_index][288]
          && (probe_second || (message_start(presented_index) && quiet))) begin
        probe_expect = int'(allowed);
        probe_window = presented_index;
        if (port_stops == room) probes_at_room++;
        if (port_stops == room + 1) probes_over_room++;
      end
      probe_second = accepted && flag_paced && !probe_second && message_start(presented_index) && quiet;

      admit_next = allowed;
      excess = excess_next;
      input_stops = kept_stops;
    end
  end

  function automatic void check_transfer();
    int count = 0;
    logic [95:0] actual;

    transfers++;
    idle = 0;
    if (((rec_mask + 1'b1) & rec_mask) != 0) begin
      fail($sformatf("rec_mask %b is not a prefix of lanes", rec_mask));
      return;
    end
    while (count < LANES && rec_mask[count]) count++;
    if (count == 0) empty_transfers++;
    if (capture_records) begin
      for (int lane = 0; lane < count && captured_count < CAPTURE_RECORDS; lane++)
        captured[captured_count++] = rec_data[96*lane +: 96];
      return;
    end
    if (scan_relaxed) begin
      check_scanned_transfer(count);
      return;
    end
    if (count > 0 && records_closed) begin
      fail($sformatf("record after the core reset: %s", record_text(rec_data[95:0])));
      return;
    end

    for (int lane = 0; lane < count; lane++) begin
      actual = rec_data[96*lane +: 96];
      if (record_index >= n_rec) begin
        fail($sformatf("lane %0d: record beyond the %0d expected: %s", lane, n_rec, record_text(actual)));
        return;
      end
      if (actual !== record_words[record_index]) begin
        fail($sformatf("lane %0d: expected %s, got %s", lane, record_text(record_words[record_index]), record_text(actual)));
        return;
      end
      record_cycle[record_index] = cycle;
      record_index++;
    end
    if (count > 0) last_record_cycle = cycle;
    if (count > 0 && pair_first[record_index - 1])
      fail("the first record of a string left without its second in the same transfer");
  endfunction

  always @(posedge clk_core) begin
    if (!$isunknown(scan_out) && scan_out != '0) scan_chains = 1'b1;
  end

  // A paced phase offers a message's first window only once the block is empty.
  function automatic bit pace_hold(int index);
    return flag_paced && message_start(index)
           && (record_index < records_before[index] || cycle < last_record_cycle + PACE_CYCLES);
  endfunction

  // After the scan_en pulse groups may be lost or repeated, but each transfer must
  // still hold records that follow one another.
  function automatic void check_scanned_transfer(int count);
    bit found = 1'b0;
    for (int first = 0; first + count <= n_rec && !found; first++) begin
      found = 1'b1;
      for (int lane = 0; lane < count; lane++) begin
        if (rec_data[96*lane +: 96] !== record_words[first + lane]) found = 1'b0;
      end
    end
    if (count > 0 && !found)
      fail($sformatf("after the scan_en pulse a transfer of %0d records is not a run of the expected ones, lane 0 %s",
                     count, record_text(rec_data[95:0])));
  endfunction

  // window driver
  always @(negedge clk_core) begin
    if (window_enable && window_index < window_stop) begin
      if (s_axis_tvalid && presented_index == window_index) begin
        // hold until accepted
      end else if ((random_gaps && $urandom_range(7) == 0) || pace_hold(window_index)) begin
        idle_window();
      end else begin
        s_axis_tdata <= window_words[window_index][255:0];
        s_axis_tkeep <= window_words[window_index][287:256];
        s_axis_tlast <= window_words[window_index][288];
        s_axis_tvalid <= 1'b1;
        presented_index <= window_index;
      end
    end else begin
      idle_window();
    end
  end

  // Bytes off a valid window are random, to catch a design that samples them.
  task automatic idle_window();
    for (int word = 0; word < 8; word++) s_axis_tdata[32*word +: 32] <= $urandom;
    s_axis_tkeep <= $urandom;
    s_axis_tlast <= 1'($urandom_range(1));
    s_axis_tvalid <= 1'b0;
    presented_index <= -1;
  endtask

  // record sink
  always @(negedge clk_core) begin
    case (ready_mode)
      READY_LOW: rec_ready <= 1'b0;
      READY_RANDOM: rec_ready <= next_random_ready();
      default: rec_ready <= 1'b1;
    endcase
  end

  // Patterns change every 30 to 150 cycles: always ready, single-cycle drops,
  // a coin per cycle, and stalls of 5 to 40 cycles.
  function automatic logic next_random_ready();
    logic ready = 1'b1;
    if (ready_pattern_left == 0) begin
      ready_pattern = $urandom_range(3);
      ready_pattern_left = $urandom_range(150, 30);
      ready_run_left = 0;
    end
    ready_pattern_left--;
    case (ready_pattern)
      1: ready = !rec_ready ? 1'b1 : ($urandom_range(3) != 0);
      2: ready = $urandom_range(1);
      3: begin
        if (ready_run_left == 0) begin
          ready = !rec_ready;
          ready_run_left = ready ? $urandom_range(12, 1) : $urandom_range(40, 5);
        end else begin
          ready = rec_ready;
        end
        ready_run_left--;
      end
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  // APB monitor
  always @(posedge clk_apb) begin
    if (!apb_rst_n) apb_reset_age++;
    else apb_reset_age = 0;
    if (apb_reset_age > RESET_LAG) apb_reset_seen = 1'b1;

    if (apb_reset_seen) begin
      if ($isunknown(apb_pready) || $isunknown(irq_error))
        fail($sformatf("unknown APB output: apb_pready %b, irq_error %b", apb_pready, irq_error));
      if (apb_reset_age > RESET_HOLD_EDGE && apb_pready)
        fail($sformatf("apb_pready high at APB edge %0d after apb_rst_n fell", apb_reset_age));
      if (apb_reset_age > RESET_LAG && irq_error) fail("irq_error high during APB reset");
      if (apb_rst_n && apb_pready === 1'b1) begin
        if (!(apb_psel && apb_penable)) fail("apb_pready high outside an access phase");
        if ($isunknown(apb_pslverr) || $isunknown(apb_prdata))
          fail($sformatf("unknown APB answer: apb_pslverr %b, apb_prdata %h", apb_pslverr, apb_prdata));
      end
      if (irq_expect_high && !irq_error) fail("irq_error low while an unmasked error status bit is set");
    end
  end

  // APB master
  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : $urandom;
  endtask

  task automatic apb_complete(output logic [31:0] read_data, output logic error);
    @(negedge clk_apb);
    apb_penable <= 1'b1;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) break;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    idle = 0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge clk_apb);
    apb_setup(write, address, data);
    apb_complete(read_data, error);
  endtask

  task automatic apb_idle();
    @(negedge clk_apb);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom_range(1));
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
  endtask

  function automatic string access_text(bit write, logic [11:0] address, logic [31:0] data);
    return write ? $sformatf("write %03h = %08h", address, data) : $sformatf("read %03h", address);
  endfunction

  task automatic run_apb_ops();
    logic [7:0] kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;
    bit write;

    for (int i = 0; i < n_apb; i++) begin
      apb_index = i;
      kind = apb_words[i][63:56];
      address = apb_words[i][43:32];
      data = apb_words[i][31:0];
      write = kind == 8'h01 || kind == 8'h02;
      apb_transfer(write, address, data, read_data, error);
      case (kind)
        8'h01, 8'h03, 8'h05: begin
          if (error) fail($sformatf("APB operation %0d (%s): unexpected pslverr", i, access_text(write, address, data)));
        end
        default: begin
          if (!error) fail($sformatf("APB operation %0d (%s): expected pslverr, got OK", i, access_text(write, address, data)));
        end
      endcase
      if (kind == 8'h03 && read_data !== data)
        fail($sformatf("APB operation %0d (read %03h): expected %08h, got %08h", i, address, data, read_data));
    end
    apb_idle();
  endtask

  // single checked access outside the case files
  task automatic apb_check(input bit write, input logic [11:0] address, input logic [31:0] data, input bit refused,
                           input string when);
    logic [31:0] read_data;
    logic error;
    apb_transfer(write, address, data, read_data, error);
    apb_idle();
    if (error !== refused)
      fail($sformatf("%s: %s gave pslverr %b, expected %b", when, access_text(write, address, data), error, refused));
    else if (!write && !refused && read_data !== data)
      fail($sformatf("%s: %s gave %08h, expected %08h", when, access_text(write, address, data), read_data, data));
  endtask

  // phases
  task automatic start_phase();
    string notes = "";
    phase_start_cycle = cycle;
    record_index = 0;
    records_closed = 1'b0;
    window_index = 0;
    window_stop = 0;
    apb_index = -1;
    irq_expect_high = 1'b0;
    probes_at_room = 0;
    probes_over_room = 0;
    if (flag_concurrent) notes = {notes, ", APB during traffic"};
    if (flag_sacrificial) notes = {notes, ", first message dropped"};
    if (flag_paced) notes = {notes, ", one message at a time"};
    $display("phase %0d: %0d APB operations, %0d windows, %0d records, %0d messages%s (cycle %0d)", phase, n_apb,
             n_win, n_rec, n_msg, notes, cycle);
  endtask

  task automatic send_windows();
    window_stop = n_win;
    window_enable = 1'b1;
    while (window_index < window_stop) @(posedge clk_core);
    window_enable = 1'b0;
  endtask

  task automatic wait_records();
    while (record_index < n_rec) @(posedge clk_core);
  endtask

  task automatic drain();
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    if (core_rst_n && s_axis_tready !== 1'b1) fail("s_axis_tready low after the phase drained");
  endtask

  task automatic end_phase();
    $display("phase %0d done: %0d records in %0d cycles", phase, record_index, cycle - phase_start_cycle);
    if (flag_paced) begin
      $display("phase %0d: %0d probe windows at exactly the room left, %0d at one more", phase, probes_at_room,
               probes_over_room);
      if (probes_at_room == 0 || probes_over_room == 0)
        fail("a paced phase must probe the admission at the room left and one over it");
    end
  endtask

  task automatic run_phase();
    start_phase();
    if (flag_concurrent) begin
      fork
        run_apb_ops();
        send_windows();
      join
    end else begin
      run_apb_ops();
      send_windows();
    end
    wait_records();
    drain();
    end_phase();
  endtask

  // Core reset in mid-traffic. An access is made while the core is in reset and
  // another in the first APB cycle after the release, and both must be refused.
  // With stop_windows clear, tvalid stays high through the release and four
  // more windows are taken.
  task automatic core_reset_pulse(input bit stop_windows, input string label);
    logic [31:0] read_data;
    logic error;

    @(negedge clk_core);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    $display("%s: core reset asserted at cycle %0d, window %0d, record %0d", label, cycle, window_index, record_index);
    repeat (4) @(posedge clk_apb);

    apb_transfer(1'b0, ADDR_ID, '0, read_data, error);
    apb_idle();
    if (error !== 1'b1 || read_data !== '0)
      fail($sformatf("%s: ID read during core reset gave pslverr %b and %08h, expected pslverr and 0", label, error,
                     read_data));
    repeat (2) @(posedge clk_apb);

    if (stop_windows) begin
      window_enable = 1'b0;
      repeat (2) @(posedge clk_core);
    end else begin
      window_stop = window_index + 4 < n_win ? window_index + 4 : n_win;
    end

    @(negedge clk_apb);
    apb_setup(1'b1, ADDR_ERR_MASK, 32'hFF);
    #1.0;
    core_rst_n = 1'b1;
    drop_pending = 1'b1;
    records_closed = 1'b1;
    apb_complete(read_data, error);
    apb_idle();
    if (error !== 1'b1) fail($sformatf("%s: access in the first APB cycle after the core reset was not refused", label));
    ready_mode = random_ready ? READY_RANDOM : READY_ALWAYS;
    $display("%s: core reset released at cycle %0d", label, cycle);
  endtask

  task automatic core_reset_traffic();
    int resume;

    start_phase();
    run_apb_ops();
    if (n_win < 16) case_error($sformatf("%0d windows, the two resets need at least 16", n_win));

    // first reset while the sink is stalled
    window_index = 0;
    window_stop = n_win / 3;
    window_enable = 1'b1;
    while (window_index < window_stop) @(posedge clk_core);
    @(negedge clk_core);
    ready_mode = READY_LOW;
    window_stop = n_win;
    repeat (6) @(posedge clk_core);
    if (rec_valid !== 1'b1) fail("stalled: rec_valid low before the core reset");
    core_reset_pulse(1'b0, "stalled");

    // second reset with windows flowing, after which the traffic stops
    resume = window_index + 3 < n_win - 1 ? window_index + 3 : n_win - 1;
    window_stop = n_win;
    while (window_index < resume) @(posedge clk_core);
    core_reset_pulse(1'b1, "flowing");

    // Both refused writes must have left ERR_MASK at its reset value.
    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
    apb_check(1'b0, ADDR_ERR_MASK, '0, 1'b0, "ERR_MASK after the core resets");
    drain();
    $display("phase %0d: %0d records before the resets, none after, %0d windows sent", phase, record_index, window_index);
    end_phase();
  endtask

  // Core reset of an idle block, with the phase's first window put on the port
  // after the core edge at which the reset takes hold. That window must wait for
  // the release and then be the only message dropped, so every record of the
  // phase is still expected.
  task automatic idle_reset_phase();
    start_phase();
    if (n_win < 2 || !window_words[0][288]) case_error("the idle reset needs a one-window message ahead of the traffic");

    @(negedge clk_core);
    if (s_axis_tready !== 1'b1 || rec_valid !== 1'b0) fail("idle reset: the block was not idle");
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    $display("idle reset: core reset asserted at cycle %0d", cycle);

    // edges 1 and 2, with the port still open
    for (int edge_number = 1; edge_number <= RESET_HOLD_EDGE; edge_number++) begin
      @(posedge clk_core);
      if (s_axis_tready !== 1'b1)
        fail($sformatf("idle reset: s_axis_tready already low at core edge %0d, so the reset edge is not probed", edge_number));
    end

    window_stop = 1;
    window_enable = 1'b1;
    @(posedge clk_core);
    if (s_axis_tvalid !== 1'b1) fail("idle reset: the window is not on the port at the edge after the reset took hold");
    repeat (4) @(posedge clk_apb);
    @(negedge clk_core);
    if (window_index != 0) fail("idle reset: a window was transferred during the core reset");

    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    drop_pending = 1'b1;
    $display("idle reset: core reset released at cycle %0d", cycle);
    while (window_index == 0) @(posedge clk_core);
    window_enable = 1'b0;
    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);

    run_apb_ops();
    send_windows();
    wait_records();
    drain();
    end_phase();
  endtask

  // Core reset of an idle block with the window stream idle too, for 60 ns. The
  // phase's APB operations then validate the templates again and write no row,
  // so the descriptor rows behind them were written before the reset.
  localparam real LONE_RESET_NS = 60.0;

  task automatic lone_reset_phase();
    @(negedge clk_core);
    if (s_axis_tready !== 1'b1 || rec_valid !== 1'b0) fail("lone reset: the block was not idle");
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    $display("lone reset: core reset asserted at cycle %0d", cycle);
    #(LONE_RESET_NS);
    core_rst_n = 1'b1;
    drop_pending = 1'b1;
    $display("lone reset: core reset released at cycle %0d", cycle);
    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
    run_phase();
  endtask

  // Both resets at once for at least 60 ns, with the block and the window stream
  // idle, released as at power-up. Only this clears what follows the descriptor
  // RAM, which either reset alone leaves as it was.
  task automatic cold_reset_phase();
    @(negedge clk_core);
    if (s_axis_tready !== 1'b1 || rec_valid !== 1'b0) fail("cold reset: the block was not idle");
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    $display("cold reset: both resets asserted at cycle %0d", cycle);
    #(LONE_RESET_NS);
    @(negedge clk_apb);
    #2.0;
    apb_rst_n = 1'b1;
    @(negedge clk_core);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    drop_pending = 1'b1;
    $display("cold reset: both resets released at cycle %0d", cycle);
    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
    apb_check(1'b0, ADDR_ID, ID_VALUE, 1'b0, "ID after the cold reset");
    run_phase();
  endtask

  // An ID read is timed so that its answer would raise apb_pready in the cycle
  // after the APB edge at which the APB reset takes hold. A first read gives the
  // edge, counted from the setup edge, at which apb_pready is seen. The second
  // read must not complete in the reset, and it is refused after the release.
  task automatic apb_reset_at_answer();
    logic [31:0] read_data;
    logic error;
    int answer_edge;
    bit answered;

    @(negedge clk_apb);
    apb_setup(1'b0, ADDR_ID, '0);
    @(posedge clk_apb);
    answer_edge = 1;
    @(negedge clk_apb);
    apb_penable <= 1'b1;
    do begin
      @(posedge clk_apb);
      answer_edge++;
    end while (apb_pready !== 1'b1 && answer_edge < HANDSHAKE_CYCLES);
    answered = apb_pready === 1'b1;
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_idle();
    if (!answered || error !== 1'b0 || read_data !== ID_VALUE)
      fail($sformatf("answer timing: ID read gave pready %b, pslverr %b and %08h", answered, error, read_data));
    if (answer_edge < RESET_HOLD_EDGE + 2) fail($sformatf("answer timing: ID read answered at edge %0d, too early to time", answer_edge));
    $display("answer timing: the ID read sees apb_pready at APB edge %0d from its setup edge", answer_edge);

    // same read, with the reset taking hold on edge answer_edge - 1
    @(negedge clk_apb);
    apb_setup(1'b0, ADDR_ID, '0);
    for (int edge_number = 1; edge_number < answer_edge; edge_number++) begin
      @(posedge clk_apb);
      if (apb_pready !== 1'b0) fail($sformatf("answer timing: apb_pready high at edge %0d of the second read", edge_number));
      @(negedge clk_apb);
      if (edge_number == 1) apb_penable <= 1'b1;
      if (edge_number == answer_edge - 1 - RESET_HOLD_EDGE) begin
        #1.0;
        apb_rst_n = 1'b0;
        $display("answer timing: APB reset asserted after edge %0d of the second read, cycle %0d", edge_number, cycle);
      end
    end
    repeat (RESET_LAG) @(posedge clk_apb);

    @(negedge clk_apb);
    #1.0;
    apb_rst_n = 1'b1;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) break;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_idle();
    if (error !== 1'b1 || read_data !== '0)
      fail($sformatf("answer timing: the read across the APB reset gave pslverr %b and %08h, expected pslverr and 0",
                     error, read_data));
    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
  endtask

  // APB reset during a clearing write of ERR_STATUS, with traffic and one
  // error message decoded while the APB side is in reset.
  task automatic apb_reset_traffic();
    logic [31:0] read_data;
    logic error;

    start_phase();
    run_apb_ops();
    apb_reset_at_answer();

    @(negedge clk_apb);
    apb_setup(1'b1, ADDR_ERR_STATUS, 32'hFFFF_FFFF);
    @(negedge clk_apb);
    apb_penable <= 1'b1;
    @(posedge clk_apb);
    if (apb_pready) $display("note: the ERR_STATUS write completed in its first access cycle");
    @(negedge clk_apb);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    #1.0;
    apb_rst_n = 1'b0;
    $display("APB reset asserted during an ERR_STATUS write at cycle %0d", cycle);

    // an access while the APB side is in reset must not be taken
    repeat (RESET_LAG + 2) @(posedge clk_apb);
    @(negedge clk_apb);
    apb_setup(1'b0, ADDR_ID, '0);
    @(negedge clk_apb);
    apb_penable <= 1'b1;
    repeat (4) @(posedge clk_apb);
    apb_idle();

    send_windows();
    wait_records();
    drain();

    @(negedge clk_apb);
    apb_setup(1'b0, ADDR_ID, '0);
    #1.0;
    apb_rst_n = 1'b1;
    apb_complete(read_data, error);
    apb_idle();
    if (error !== 1'b1) fail("access in the first APB cycle after the APB reset was not refused");

    repeat (6) @(posedge clk_apb);
    irq_expect_high = 1'b1;
    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
    $display("APB reset released, irq_error high again");
    end_phase();
  endtask

  // APB reset while a DESC_CMD write waits for the descriptor RAM behind a
  // burst that keeps the fetch reading in every cycle. The reset must drop the
  // command (p4 reads the row back), and an ID read 9 APB cycles after the
  // release must be answered in the time of a plain access while the burst runs.
  localparam logic [11:0] ADDR_DESC_CMD = 12'h014;
  localparam int COMMAND_HELD_CYCLES = 8;
  localparam int ANSWER_LIMIT_CYCLES = 6;

  task automatic apb_reset_command();
    int waited;

    start_phase();
    run_apb_ops();
    fork
      send_windows();
      begin
        while (window_index < 8) @(posedge clk_core);
        @(negedge clk_apb);
        apb_setup(1'b1, ADDR_DESC_CMD, 32'h1);
        @(negedge clk_apb);
        apb_penable <= 1'b1;
        repeat (COMMAND_HELD_CYCLES) begin
          @(posedge clk_apb);
          if (apb_pready === 1'b1) fail("the DESC_CMD write completed in the burst, so no command was held");
        end

        @(negedge clk_apb);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        #1.0;
        apb_rst_n = 1'b0;
        $display("APB reset asserted with a DESC_CMD write waiting, cycle %0d, window %0d", cycle, window_index);
        #50.0;
        apb_rst_n = 1'b1;

        repeat (9) @(posedge clk_apb);
        @(negedge clk_apb);
        apb_setup(1'b0, ADDR_ID, '0);
        @(negedge clk_apb);
        apb_penable <= 1'b1;
        waited = 0;
        do begin
          @(posedge clk_apb);
          waited++;
        end while (apb_pready !== 1'b1 && waited < ANSWER_LIMIT_CYCLES);
        if (apb_pready !== 1'b1)
          fail($sformatf("ID read after the APB reset not answered in %0d APB cycles", ANSWER_LIMIT_CYCLES));
        else if (apb_pslverr !== 1'b0 || apb_prdata !== ID_VALUE)
          fail($sformatf("ID read after the APB reset gave pslverr %b and %08h", apb_pslverr, apb_prdata));
        else if (record_index >= n_rec)
          fail("the burst ended before the ID read was answered, so the read proves nothing");
        else
          $display("ID read after the APB reset answered in %0d APB cycles, record %0d of %0d", waited, record_index,
                   n_rec);
        idle = 0;
        apb_idle();
      end
    join
    wait_records();
    drain();
    end_phase();
  endtask

  // Integer bank 15, entry 127, which no template of the core_reset run uses
  localparam logic [31:0] SPARE_ENTRY = 32'h0000_0F7F;

  task automatic spare_entry_write(input logic [63:0] value);
    apb_check(1'b1, ADDR_DICT_SEL, SPARE_ENTRY, 1'b0, "spare entry");
    apb_check(1'b1, ADDR_DICT_DATA0, value[31:0], 1'b0, "spare entry");
    apb_check(1'b1, ADDR_DICT_DATA1, value[63:32], 1'b0, "spare entry");
    apb_check(1'b1, ADDR_DICT_FLAGS, '0, 1'b0, "spare entry");
  endtask

  task automatic spare_entry_check(input logic [63:0] value, input string when);
    apb_check(1'b1, ADDR_DICT_SEL, SPARE_ENTRY, 1'b0, when);
    apb_check(1'b1, ADDR_DICT_CMD, 32'h2, 1'b0, when);
    apb_check(1'b0, ADDR_DICT_DATA0, value[31:0], 1'b0, when);
    apb_check(1'b0, ADDR_DICT_DATA1, value[63:32], 1'b0, when);
  endtask

  // A DICT_CMD write whose request has left the APB side when the core reset
  // falls, delay_ns after the APB edge that launched it. The access completes
  // with pslverr and read data 0 in both trials. Whether the entry was written
  // depends only on whether the core made the RAM write before its reset.
  task automatic write_across_reset(input real delay_ns, input logic [63:0] staged, input logic [63:0] expected,
                                    input string label);
    logic [31:0] read_data;
    logic error;

    apb_check(1'b1, ADDR_DICT_DATA0, staged[31:0], 1'b0, label);
    apb_check(1'b1, ADDR_DICT_DATA1, staged[63:32], 1'b0, label);

    @(negedge clk_apb);
    apb_setup(1'b1, ADDR_DICT_CMD, 32'h1);
    fork
      apb_complete(read_data, error);
      begin
        @(posedge clk_apb);
        #(delay_ns);
        core_rst_n = 1'b0;
        $display("%s: core reset %0.1f ns after the DICT_CMD write left the APB side, cycle %0d", label, delay_ns,
                 cycle);
      end
    join
    apb_idle();
    if (error !== 1'b1 || read_data !== '0)
      fail($sformatf("%s: DICT_CMD write across the core reset gave pslverr %b and %08h, expected pslverr and 0", label,
                     error, read_data));

    repeat (4) @(posedge clk_apb);
    @(negedge clk_core);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    drop_pending = 1'b1;
    records_closed = 1'b1;
    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
    spare_entry_check(expected, label);
    $display("%s: pslverr, entry holds %016h", label, expected);
  endtask

  task automatic writes_across_reset();
    logic [63:0] first = 64'h0123_4567_89AB_CDEF;
    logic [63:0] second = 64'h5A5A_0F0F_C3C3_9696;
    logic [63:0] third = 64'hFEDC_BA98_7654_3210;

    $display("APB writes across core resets (cycle %0d)", cycle);
    spare_entry_write(first);
    apb_check(1'b1, ADDR_DICT_CMD, 32'h1, 1'b0, "spare entry");
    spare_entry_check(first, "spare entry");

    // The RAM write is made about five core cycles after the request leaves.
    write_across_reset(7.0, second, second, "reset after the RAM write");
    write_across_reset(0.2, third, second, "reset before the core took the write");
  endtask

  // Raising scan_en opens every clock gate, so stalled stages take their inputs.
  // The sink is held off while the phase's groups fill the output register, the
  // skid buffer and the stalled stages. scan_en is then high over one core edge
  // clear of the APB clock's edges, and the held transfer must change. In the RTL
  // the output register then holds the group that waited behind it, and each
  // transfer that leaves afterwards is a run of expected records. A netlist with
  // stitched chains shifts them instead, which its scan_out gives away, so there
  // only the change is judged. The core reset clears what the pulse left.
  task automatic scan_enable_phase();
    logic [96*LANES-1:0] held_data;
    logic [LANES-1:0] held_mask;
    int transfers_seen;

    start_phase();
    run_apb_ops();
    @(negedge clk_core);
    ready_mode = READY_LOW;
    send_windows();
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    if (rec_valid !== 1'b1) fail("scan_en check: the stalled sink holds no transfer");

    @(posedge clk_apb);
    repeat (2) @(negedge clk_core);
    held_data = rec_data;
    held_mask = rec_mask;
    scan_pulse = 1'b1;
    scan_en = 1'b1;
    @(negedge clk_core);
    scan_en = 1'b0;
    if (rec_data === held_data && rec_mask === held_mask)
      fail("scan_en high over a clock edge left the stalled output register as it was");
    if (scan_chains) $display("scan_en pulse at cycle %0d: the stitched chains shifted the held transfer", cycle);
    else $display("scan_en pulse at cycle %0d: the clock gates opened and the held transfer changed", cycle);

    if (!scan_chains) begin
      scan_relaxed = 1'b1;
      transfers_seen = transfers;
      @(negedge clk_core);
      ready_mode = READY_ALWAYS;
      repeat (DRAIN_CYCLES) @(posedge clk_core);
      if (transfers == transfers_seen) fail("no transfer left after the scan_en pulse");
      $display("%0d transfers after the scan_en pulse, each a run of expected records", transfers - transfers_seen);
    end

    @(negedge clk_core);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    repeat (6) @(posedge clk_apb);
    scan_relaxed = 1'b0;
    scan_pulse = 1'b0;
    @(negedge clk_core);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    drop_pending = 1'b1;
    records_closed = 1'b1;
    ready_mode = READY_ALWAYS;
    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
    apb_check(1'b0, ADDR_ID, ID_VALUE, 1'b0, "ID after the scan_en check");
    drain();
    end_phase();
  endtask

  // DICT_CMD reads while rec_ready is low
  // Banks phases 2 and 3 send copies with every presence bit clear into
  // a stalled sink, so the stalled groups hold bank reads. Each integer bank and
  // both string pairs are then read at an entry no field uses, and each read
  // must be answered within COMMAND_LIMIT APB cycles. The records checked after
  // the sink resumes show that the stalled groups kept their own entries.
  // Phase 2 reads entries 100 and 60, phase 3 entries 101 and 61, which are
  // empty.
  localparam logic [63:0] STALLED_INT = 64'hD1C7_0064_0000_0000;
  localparam int COMMAND_LIMIT = 12;

  task automatic stalled_read(input bit string_pair, input int bank);
    logic [31:0] read_data;
    logic error;
    bit done = 1'b0;
    bit empty = phase == 3;
    logic [31:0] select = {15'd0, string_pair, 3'd0, 5'(bank), (string_pair ? 8'd60 : 8'd100) + 8'(empty)};
    string label = $sformatf("stalled DICT_CMD read of bank %0d", bank);

    if (string_pair) label = $sformatf("stalled DICT_CMD read of string pair %0d", bank);
    apb_check(1'b1, ADDR_DICT_SEL, select, 1'b0, label);
    @(negedge clk_apb);
    apb_setup(1'b1, ADDR_DICT_CMD, 32'h2);
    fork
      begin
        apb_complete(read_data, error);
        done = 1'b1;
        apb_idle();
        if (error) fail($sformatf("%s: pslverr", label));
      end
      begin
        for (int wait_cycles = 0; wait_cycles < COMMAND_LIMIT && !done; wait_cycles++) @(posedge clk_apb);
        if (!done) begin
          fail($sformatf("%s: not answered within %0d APB cycles while rec_ready was low", label, COMMAND_LIMIT));
          @(negedge clk_core);
          ready_mode = READY_ALWAYS;
        end
      end
    join

    if (string_pair) begin
      for (int word = 0; word < 4; word++)
        apb_check(1'b0, ADDR_DICT_DATA0 + 12'(4 * word), {4{8'h41 + (empty ? 8'h20 : 8'h00) + 8'(bank)}}, 1'b0, label);
    end else begin
      apb_check(1'b0, ADDR_DICT_DATA0, 32'(STALLED_INT | 64'(bank)) | {23'd0, empty, 8'd0}, 1'b0, label);
      apb_check(1'b0, ADDR_DICT_DATA1, STALLED_INT[63:32], 1'b0, label);
    end
    apb_check(1'b0, ADDR_DICT_FLAGS, 32'(empty), 1'b0, label);
  endtask

  // One bank is read in a stall, and then a read of bank 0 or 8 leaves the APB
  // side and rec_ready rises for two cycles 5 + k core cycles later, so that
  // the stall ends around the read. Each try stalls other groups.
  task automatic read_at_stall_end(input int try_number);
    logic [31:0] read_data;
    logic error;
    int bank = try_number < 16 ? 0 : LANES;
    int delay = 5 + try_number % 16;
    string label = $sformatf("DICT_CMD read of bank %0d, rec_ready high %0d cycles later", bank, delay);

    repeat (20) @(posedge clk_core);
    stalled_read(1'b0, (3 * try_number) % 16);
    apb_check(1'b1, ADDR_DICT_SEL, {19'd0, 5'(bank), 8'd100}, 1'b0, label);
    @(negedge clk_apb);
    apb_setup(1'b1, ADDR_DICT_CMD, 32'h2);
    fork
      apb_complete(read_data, error);
      begin
        repeat (delay) @(posedge clk_core);
        @(negedge clk_core);
        ready_mode = READY_ALWAYS;
        repeat (2) @(negedge clk_core);
        ready_mode = READY_LOW;
      end
    join
    apb_idle();
    if (error) fail($sformatf("%s: pslverr", label));
    apb_check(1'b0, ADDR_DICT_DATA0, 32'(STALLED_INT | 64'(bank)), 1'b0, label);
    apb_check(1'b0, ADDR_DICT_FLAGS, '0, 1'b0, label);
  endtask

  // The sink then takes one transfer at a time, and after each the stalled
  // group meets a read of every integer bank in phase 2 and of both string
  // pairs in phase 3. Sixteen steps pass every group of both integer templates,
  // so each lane holds and restores its entry on every bank. In phase 3 each
  // step moves the stalled group's string one lane up, from lanes 6 and 7 back
  // to 0 and 1.
  localparam int STALL_STEPS = 16;

  task automatic stepped_stall_reads();
    for (int step = 0; step < STALL_STEPS; step++) begin
      @(negedge clk_core);
      ready_mode = READY_ALWAYS;
      @(negedge clk_core);
      ready_mode = READY_LOW;
      repeat (8) @(posedge clk_core);
      if (rec_valid !== 1'b1) fail($sformatf("stepped stall reads: the sink holds no transfer at step %0d", step));
      if (phase == 2) for (int bank = 0; bank < 2 * LANES; bank++) stalled_read(1'b0, bank);
      else for (int pair = 0; pair < 2; pair++) stalled_read(1'b1, pair);
    end
  endtask

  task automatic stalled_reads();
    start_phase();
    run_apb_ops();
    @(negedge clk_core);
    ready_mode = READY_LOW;
    window_index = 0;
    window_stop = n_win;
    window_enable = 1'b1;
    repeat (300) @(posedge clk_core);
    if (rec_valid !== 1'b1) fail("stalled reads: the sink holds no transfer");
    for (int pair = 0; pair < 2; pair++) stalled_read(1'b1, pair);
    for (int bank = 0; bank < 2 * LANES; bank++) stalled_read(1'b0, bank);
    if (ready_mode == READY_LOW) $display("phase %0d: 18 DICT_CMD reads answered while rec_ready was low", phase);
    stepped_stall_reads();
    for (int try_number = 0; try_number < 32; try_number++) read_at_stall_end(try_number);
    @(negedge clk_core);
    ready_mode = random_ready ? READY_RANDOM : READY_ALWAYS;
    while (window_index < window_stop) @(posedge clk_core);
    window_enable = 1'b0;
    wait_records();
    drain();
    end_phase();
  endtask

  // DESC_CMD reads while rec_ready is low
  // Banks phases 6 to 8 send 12 messages of 16, 32 and 64 copies with every
  // presence bit clear into a stalled sink, so that a fetched descriptor row
  // waits in the RAM output. The phase's APB operations run only then: a
  // DESC_ROW write, a DESC_CMD read and the eight staging words, for one spare
  // row after another. The first read must be answered within COMMAND_LIMIT APB
  // cycles. For read k after it, rec_ready rises for two cycles about 4 + k
  // core cycles after the setup phase, so that the pipeline moves around the
  // RAM access. The records checked after the sink resumes show that every
  // fetched row was kept.
  task automatic stalled_row_read(input int try_number, input logic [31:0] command);
    logic [31:0] read_data;
    logic error;
    bit done = 1'b0;
    int delay = 4 + try_number;
    string label = try_number == 0 ? "DESC_CMD read in a stall"
                                   : $sformatf("DESC_CMD read with rec_ready high %0d cycles after it", delay);

    @(negedge clk_apb);
    apb_setup(1'b1, ADDR_DESC_CMD, command);
    fork
      begin
        apb_complete(read_data, error);
        done = 1'b1;
        apb_idle();
        if (error) fail($sformatf("%s: pslverr", label));
      end
      if (try_number == 0) begin
        for (int wait_cycles = 0; wait_cycles < COMMAND_LIMIT && !done; wait_cycles++) @(posedge clk_apb);
        if (!done) fail($sformatf("%s: not answered within %0d APB cycles while rec_ready was low", label, COMMAND_LIMIT));
      end else begin
        repeat (delay) @(posedge clk_core);
        @(negedge clk_core);
        ready_mode = READY_ALWAYS;
        repeat (2) @(negedge clk_core);
        ready_mode = READY_LOW;
      end
    join
  endtask

  task automatic stalled_row_reads();
    logic [7:0] kind;
    logic [11:0] address;
    logic [31:0] data;
    int reads = 0;

    start_phase();
    @(negedge clk_core);
    ready_mode = READY_LOW;
    window_index = 0;
    window_stop = n_win;
    window_enable = 1'b1;
    repeat (300) @(posedge clk_core);
    if (rec_valid !== 1'b1) fail("stalled row reads: the sink holds no transfer");

    for (int i = 0; i < n_apb; i++) begin
      apb_index = i;
      kind = apb_words[i][63:56];
      address = apb_words[i][43:32];
      data = apb_words[i][31:0];
      if (kind != 8'h01 && kind != 8'h03)
        case_error($sformatf("APB operation %0d of a stalled row read phase is of kind %0d", i, kind));
      if (kind == 8'h01 && address == ADDR_DESC_CMD) begin
        stalled_row_read(reads, data);
        reads++;
      end else begin
        apb_check(kind == 8'h01, address, data, 1'b0, $sformatf("APB operation %0d, DESC_CMD read %0d", i, reads));
      end
    end
    if (reads < 2) case_error("a stalled row read phase needs two DESC_CMD reads or more");
    $display("phase %0d: %0d DESC_CMD reads, the first answered while rec_ready was low", phase, reads);

    @(negedge clk_core);
    ready_mode = READY_ALWAYS;
    while (window_index < window_stop) @(posedge clk_core);
    window_enable = 1'b0;
    wait_records();
    drain();
    end_phase();
  endtask

  // DICT_CMD write against groups in flight
  // Banks phase 4 holds three filler messages, each ahead of a delta message:
  // deltas of +1 on key 2/7 in slots 0 and 16, the same in slots 0, 8 and 16,
  // and deltas of 0 on entry 9 of the bank slot mod 16. Its records are those of
  // messages that meet no write, apart from the key's slots. For each try the
  // key is set to its base, and a write of RACE_VALUE + k leaves the APB side 40
  // core cycles after the start. The key's fields and the entry left must show
  // the write after some of the key's fields and ahead of the rest, and no
  // other order. The modes of a try:
  //   0  the first delta message alone, offered k cycles after the start
  //   1  the sink held off, the filler and first delta message offered k cycles after the start
  //   2  as 1, and one transfer leaves 10 cycles before the write
  //   3  the sink held off, the filler and second delta message offered at the
  //      start, and rec_ready rises k cycles after the write
  //   4  as 3, but rec_ready is high for 1 to 8 cycles before the write instead
  //   5  the sink held off, the filler and second delta message offered k cycles after the start
  //   6  the third delta message alone, offered k cycles after the start, key on bank k mod 16
  //   7  as 6 with the sink held off and its filler ahead
  //   8  as 7 but offered at the start, and rec_ready high for 1 to 4 cycles before the write
  //   9  as 8 with rec_ready high for 5 to 8 cycles
  // In modes 1, 2, 4, 5, 7, 8 and 9 the write must complete while rec_ready is low.
  localparam logic [63:0] RACE_BASE = 64'd1000;
  localparam logic [63:0] WIDE_BASE = 64'd5000;
  localparam logic [63:0] RACE_VALUE = 64'h00AB_C000;
  localparam int RACE_MODES = 10;
  localparam int RACE_TRIES = 64;
  localparam int RACE_FIELDS = 24;

  task automatic race_try(input int mode, input int offset, inout int outcomes [4]);
    logic [63:0] staged = RACE_VALUE + 64'(offset);
    logic [63:0] entry;
    logic [63:0] values [3];
    logic [63:0] expected_value;
    logic [95:0] expected;
    logic [31:0] read_data;
    logic error;
    bit write_done = 1'b0;
    bit held = mode inside {1, 2, 4, 5, 7, 8, 9};
    bit wide = mode >= 6;
    int message = wide ? 2 : mode >= 3 ? 1 : 0;
    int message_delay = mode inside {3, 4, 8, 9} ? 0 : offset;
    int pulse = mode == 4 ? 1 + offset / 8 : (mode == 8 ? 1 : 5) + offset / 16;
    int first_window = 2 * message + (mode inside {0, 6} ? 1 : 0);
    int first_record = RACE_FIELDS * first_window;
    int count = RACE_FIELDS * (2 * message + 2) - first_record;
    int base = count - RACE_FIELDS;
    int bank = wide ? offset % 16 : 2;
    logic [63:0] key_base = wide ? WIDE_BASE + 64'(bank) : RACE_BASE;
    logic [63:0] delta = wide ? 64'd0 : 64'd1;
    int keys = wide ? (bank < LANES ? 2 : 1) : message == 1 ? 3 : 2;
    int key_slot [3] = wide ? '{bank, bank + 16, 0} : message == 1 ? '{0, 8, 16} : '{0, 16, 0};
    int after = -1;
    string label = $sformatf("mode %0d, bank %0d, first window at cycle %0d, DICT_CMD write at cycle 40", mode, bank,
                             offset);
    string found = "";

    if (mode == 3) label = $sformatf("mode 3, DICT_CMD write at cycle 40, rec_ready high at cycle %0d", 40 + offset);
    if (mode inside {4, 8, 9})
      label = $sformatf("mode %0d, bank %0d, DICT_CMD write after rec_ready was high for %0d cycles", mode, bank, pulse);
    apb_check(1'b1, ADDR_DICT_SEL, {19'd0, 5'(bank), wide ? 8'd9 : 8'd7}, 1'b0, label);
    apb_check(1'b1, ADDR_DICT_DATA0, key_base[31:0], 1'b0, label);
    apb_check(1'b1, ADDR_DICT_CMD, 32'h1, 1'b0, label);
    apb_check(1'b1, ADDR_DICT_DATA0, staged[31:0], 1'b0, label);

    @(negedge clk_core);
    if (!(mode inside {0, 6})) ready_mode = READY_LOW;
    capture_records = 1'b1;
    captured_count = 0;

    @(negedge clk_apb);
    fork
      begin
        repeat (4) @(negedge clk_apb);
        apb_setup(1'b1, ADDR_DICT_CMD, 32'h1);
        apb_complete(read_data, error);
        write_done = 1'b1;
        apb_idle();
        if (error) fail($sformatf("%s: pslverr", label));
      end
      begin
        repeat (message_delay) @(posedge clk_core);
        window_index = first_window;
        window_stop = 2 * message + 2;
        window_enable = 1'b1;
        while (window_index < window_stop) @(posedge clk_core);
        window_enable = 1'b0;
      end
      if (held) begin
        repeat (4) @(posedge clk_apb);
        for (int wait_cycles = 0; wait_cycles < COMMAND_LIMIT && !write_done; wait_cycles++) @(posedge clk_apb);
        if (!write_done) fail($sformatf("%s: not answered while rec_ready was low", label));
        repeat (20) @(posedge clk_core);
        @(negedge clk_core);
        ready_mode = READY_ALWAYS;
      end
      if (mode == 2) begin
        repeat (30) @(posedge clk_core);
        @(negedge clk_core);
        ready_mode = READY_ALWAYS;
        @(negedge clk_core);
        ready_mode = READY_LOW;
      end
      if (mode == 3) begin
        repeat (40 + offset) @(posedge clk_core);
        @(negedge clk_core);
        ready_mode = READY_ALWAYS;
      end
      if (mode inside {4, 8, 9}) begin
        repeat (20) @(posedge clk_core);
        @(negedge clk_core);
        ready_mode = READY_ALWAYS;
        repeat (pulse) @(negedge clk_core);
        ready_mode = READY_LOW;
      end
    join

    while (captured_count < count) @(posedge clk_core);
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    capture_records = 1'b0;
    if (captured_count != count) fail($sformatf("%s: %0d records, expected %0d", label, captured_count, count));

    apb_check(1'b1, ADDR_DICT_CMD, 32'h2, 1'b0, label);
    apb_transfer(1'b0, ADDR_DICT_DATA0, '0, read_data, error);
    entry[31:0] = read_data;
    apb_transfer(1'b0, ADDR_DICT_DATA1, '0, read_data, error);
    entry[63:32] = read_data;
    apb_idle();

    // the third message reads every bank, so its key goes back to its base
    if (wide) begin
      apb_check(1'b1, ADDR_DICT_DATA0, key_base[31:0], 1'b0, label);
      apb_check(1'b1, ADDR_DICT_DATA1, '0, 1'b0, label);
      apb_check(1'b1, ADDR_DICT_CMD, 32'h1, 1'b0, label);
    end

    // every record but the key's slots as in the case
    for (int i = 0; i < count; i++) begin
      expected = record_words[first_record + i];
      for (int key = 0; key < keys; key++) begin
        if (i == base + key_slot[key]) begin
          values[key] = captured[i][63:0];
          expected[63:0] = captured[i][63:0];
        end
      end
      if (captured[i] !== expected)
        fail($sformatf("%s: record %0d is %s, expected %s", label, i, record_text(captured[i]), record_text(expected)));
    end

    // the key's fields as if the write came after j of them
    for (int j = keys; j >= 0 && after < 0; j--) begin
      bit match = 1'b1;
      for (int key = 0; key < keys; key++) begin
        expected_value = key < j ? key_base + 64'(key + 1) * delta : staged + 64'(key - j + 1) * delta;
        if (values[key] != expected_value) match = 1'b0;
      end
      expected_value = j == keys ? staged : staged + 64'(keys - j) * delta;
      if (match && entry == expected_value) after = j;
    end
    if (after >= 0) begin
      outcomes[after]++;
    end else begin
      for (int key = 0; key < keys; key++) found = {found, $sformatf(" slot %0d %0h,", key_slot[key], values[key])};
      fail($sformatf("%s of %0h:%s entry %0h", label, staged, found, entry));
    end
  endtask

  task automatic dict_write_race();
    int outcomes [4];

    start_phase();
    run_apb_ops();
    if (n_win != 6 || n_rec != 6 * RACE_FIELDS) case_error("the race phase needs three fillers and three delta messages");
    apb_check(1'b1, ADDR_DICT_DATA1, '0, 1'b0, "race key");
    apb_check(1'b1, ADDR_DICT_FLAGS, '0, 1'b0, "race key");
    for (int mode = 0; mode < RACE_MODES; mode++) begin
      outcomes = '{0, 0, 0, 0};
      for (int offset = 0; offset < (mode inside {6, 7} ? RACE_TRIES / 2 : RACE_TRIES); offset++)
        race_try(mode, offset, outcomes);
      $display("phase %0d, mode %0d: DICT_CMD write after 0, 1, 2 and 3 of the key's fields %0d, %0d, %0d, %0d times",
               phase, mode, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    end
    record_index = n_rec;
    drain();
    end_phase();
  endtask

  // figures
  task automatic window_latency(output int largest, output int measured);
    int fields;
    int last_record;
    int latency;
    largest = 0;
    measured = 0;
    if (!wmap_loaded) case_error($sformatf("p%0d_wmap.hex not found", phase));
    for (int w = 0; w < n_win; w++) begin
      fields = int'(wmap_words[w][31:24]);
      last_record = int'(wmap_words[w][23:0]);
      if (fields >= 1 && fields <= 8 && wmap_words[w][23:0] != 24'hFFFFFF) begin
        if (last_record >= n_rec) case_error($sformatf("p%0d_wmap.hex line %0d names record %0d", phase, w, last_record));
        latency = int'(record_cycle[last_record] - window_cycle[w]);
        if (latency > largest) largest = latency;
        measured++;
      end
    end
  endtask

  task automatic workload_figures();
    int first_window = 0;
    int largest;
    int measured;
    longint span;

    // The dropped first message is not part of the measured stream.
    if (flag_sacrificial) begin
      while (first_window < n_win && !window_words[first_window][288]) first_window++;
      first_window++;
    end
    if (n_rec == 0 || first_window >= n_win) case_error("the workload phase has no measured traffic");
    span = record_cycle[n_rec - 1] - window_cycle[first_window];
    window_latency(largest, measured);
    $display("workload: %0d records from cycle %0d to %0d, %0d windows measured for latency", n_rec,
             window_cycle[first_window], record_cycle[n_rec - 1], measured);
    $display("FIGURE fields_per_kcycle %0d", (longint'(n_rec) * 1000) / span);
    $display("FIGURE latency_cycles %0d", largest);
  endtask

  task automatic fields_latency();
    int largest;
    int measured;
    int latency;
    int over = 0;
    int worst = -1;
    window_latency(largest, measured);
    $display("phase %0d: largest latency %0d cycles over %0d windows of 1 to 8 fields", phase, largest, measured);
    for (int w = 0; w < n_win; w++) begin
      if (wmap_words[w][31:24] >= 1 && wmap_words[w][31:24] <= 8 && wmap_words[w][23:0] != 24'hFFFFFF) begin
        latency = int'(record_cycle[wmap_words[w][23:0]] - window_cycle[w]);
        if (latency > LATENCY_LIMIT) over++;
        if (latency == largest && worst < 0) worst = w;
      end
    end
    if (over > 0)
      miss($sformatf("window %0d: latency of %0d cycles, limit %0d (%0d of %0d windows over)", worst, largest,
                     LATENCY_LIMIT, over, measured));
  endtask

  // Streams of the workload run from phase 3 on: integer messages back to back
  // must keep fields_per_kcycle at the goal, and their windows of up to eight
  // fields the latency limit. In p5 the windows of at most eight field ends,
  // fewer than the sequencer can take, must enter at one a cycle, but for the
  // CLOSE_CYCLES that a first window closes the port when it sends the ID of a
  // template that the port does not know, as the first message here does. In p7 to
  // p9 a third of the fields are absent, which issue in groups but take no bytes.
  localparam int STREAM_GOAL = 7000 * LANES / 8;

  // From p11 on, messages that send their template ID. The first message of
  // each template is not known on the port and closes it until its header is
  // in, and a template's group rate counts above LANES / 2 only once one of its
  // messages has issued, so the figures count from the message after the first
  // of each template, and the checks of one window a cycle from the round after
  // that. Windows of at most LANES field ends must then enter at one a cycle:
  // p11 (two long templates in turn), p15 to p17 (maps of 3 bytes in p15, 2, 4,
  // 6 and 8 in p16, 5, 7, 9 and 10 in p17), p19 (six templates in turn), p20
  // (IDs of three bytes) and p21 (maps of two bytes). One-window messages must
  // enter every two cycles at most: p12 (two templates in turn), p13 (one, its ID
  // in the first message only), p22 (IDs of two and three bytes) and p23 (both
  // of three). In p24 (six templates in turn) and p25 (four with IDs of three
  // bytes) the fields from that message to the phase's last record must meet
  // STREAM_GOAL.
  task automatic input_rate_figures();
    int templates;
    int warm;
    int messages = 0;
    int first_window = -1;
    int windows;
    longint entry;
    longint span;
    longint rate;
    case (phase)
      13: templates = 1;
      16, 17, 25: templates = 4;
      19, 24: templates = 6;
      default: templates = 2;
    endcase
    warm = (phase == 11 || (phase >= 15 && phase <= 21)) ? templates + 1 : templates;
    for (int w = 0; w < n_win; w++) begin
      if (message_start(w)) begin
        if (messages == warm) first_window = w;
        messages++;
      end
    end
    if (first_window < 0) case_error($sformatf("phase %0d has no message after the first of each template", phase));
    windows = n_win - first_window;
    entry = window_cycle[n_win - 1] - window_cycle[first_window] + 1;
    $display("phase %0d: from message %0d on, %0d windows of %0d messages entered in %0d cycles (%0d.%03d cycles a message)",
             phase, warm, windows, messages - warm, entry,
             entry / (messages - warm), (entry * 1000 / (messages - warm)) % 1000);
    if (phase == 24 || phase == 25) begin
      span = record_cycle[n_rec - 1] - window_cycle[first_window];
      rate = (longint'(n_rec - records_before[first_window]) * 1000) / span;
      $display("phase %0d: from message %0d on, %0d fields per 1,000 cycles", phase, warm, rate);
      if (rate < STREAM_GOAL) miss($sformatf("%0d fields per 1,000 cycles from message %0d on, goal %0d", rate, warm,
                                             STREAM_GOAL));
    end else if (phase inside {12, 13, 22, 23}) begin
      if (entry > 2 * (messages - warm))
        miss($sformatf("%0d one-window messages took %0d cycles to enter, two a message at most", messages - warm, entry));
    end else if (entry > windows) begin
      miss($sformatf("%0d windows took %0d cycles to enter, one a cycle expected", windows, entry));
    end
  endtask

  // p11 of core_reset, after both resets: p10 wrote rows 8 to 55, which held
  // mandatory constants before, again with plain fields, and no mark of a
  // constant outlives both resets, so the first message of each template is
  // charged at its header only its map's clear bits, not the descriptors it has
  // yet to send. Each message after the dropped one must then enter one window
  // a cycle but for the CLOSE_CYCLES that its ID closes the port, which does not
  // know the template, and one cycle in which the template's rate still counts
  // LANES / 2, since none of its groups has issued.
  task automatic cold_start_figures();
    int message = 0;
    int first_window = 0;
    int checked = 0;
    int over = 0;
    int windows;
    int bound;
    longint entry;
    longint total = 0;
    if (!wmap_loaded) case_error($sformatf("p%0d_wmap.hex not found", phase));
    for (int w = 0; w < n_win; w++) begin
      if (message_start(w)) first_window = w;
      if (window_words[w][288]) begin
        if (message > 0 || !flag_sacrificial) begin
          windows = w - first_window + 1;
          if (windows < 2 || !window_words[first_window][6])
            case_error($sformatf("message %0d has no window after its first or does not send its ID", message));
          for (int i = first_window; i <= w; i++) begin
            if (int'(wmap_words[i][31:24]) > LANES)
              case_error($sformatf("window %0d ends more than %0d fields", i, LANES));
          end
          entry = window_cycle[w] - window_cycle[first_window] + 1;
          bound = windows + CLOSE_CYCLES + 1;
          total += entry;
          checked++;
          $display("cold start: message %0d, %0d windows entered in %0d cycles, at most %0d", message, windows, entry,
                   bound);
          if (entry > bound) begin
            over++;
            miss($sformatf("message %0d: %0d windows took %0d cycles to enter, at most %0d", message, windows, entry,
                           bound));
          end
        end
        message++;
      end
    end
    if (checked == 0) case_error("no first message of a template to time after the cold reset");
    $display("cold start: %0d first messages entered in %0d cycles, %0d over their bound", checked, total, over);
  endtask

  task automatic stream_figures();
    int id_holds = 0;
    longint span;
    longint rate;
    longint entry;
    int largest;
    int measured;
    if (n_rec == 0 || n_win == 0) case_error("the stream phase has no traffic");
    span = record_cycle[n_rec - 1] - window_cycle[0];
    rate = (longint'(n_rec) * 1000) / span;
    entry = window_cycle[n_win - 1] - window_cycle[0] + 1;
    window_latency(largest, measured);
    $display("phase %0d: %0d fields per 1,000 cycles, %0d windows in %0d cycles (%0d.%03d a cycle), largest latency %0d cycles",
             phase, rate, n_win, entry, n_win / entry, (longint'(n_win) * 1000 / entry) % 1000, largest);
    if (phase >= 11) begin
      input_rate_figures();
    end else if (phase == 5) begin
      for (int w = 0; w < n_win; w++) begin
        if (message_start(w) && window_words[w][6]) id_holds += CLOSE_CYCLES;
      end
      if (entry > n_win + id_holds)
        miss($sformatf("%0d windows took %0d cycles to enter, %0d of them closed after a template ID", n_win, entry,
                       id_holds));
    end else if (rate < STREAM_GOAL) begin
      miss($sformatf("%0d fields per 1,000 cycles, goal %0d", rate, STREAM_GOAL));
    end
    if (largest > LATENCY_LIMIT)
      miss($sformatf("a window of up to eight fields took %0d cycles, limit %0d", largest, LATENCY_LIMIT));
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) fail("no +test= plusarg");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload", "fields", "header", "operators", "strings", "banks", "errors", "core_reset", "apb_reset",
      "apb": ;
      "backpressure": random_ready = 1'b1;
      "random": begin
        random_ready = 1'b1;
        random_gaps = 1'b1;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
    load_meta();

    // both resets for 6 APB cycles, released apart and off the clock edges
    #60.0;
    @(negedge clk_apb);
    #2.0;
    apb_rst_n = 1'b1;
    @(negedge clk_core);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    drop_pending = 1'b1;
    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
    apb_check(1'b0, ADDR_ID, ID_VALUE, 1'b0, "ID after power-up reset");
    if (random_ready) ready_mode = READY_RANDOM;

    for (int number = 0; number < n_phases; number++) begin
      phase = number;
      load_phase(number);
      if (test_name == "core_reset" && number == 3) writes_across_reset();
      if (n_win > 0 && flag_sacrificial && !drop_pending)
        case_error("flag bit 1 is set, but no core reset came before this phase, so no message is dropped");
      if (n_win > 0 && !flag_sacrificial && drop_pending)
        case_error("flag bit 1 is clear, but the first message after a core reset is always dropped");
      if (test_name == "core_reset" && number == 1) core_reset_traffic();
      else if (test_name == "core_reset" && number == 2) idle_reset_phase();
      else if (test_name == "apb_reset" && number == 1) apb_reset_traffic();
      else if (test_name == "apb_reset" && number == 3) apb_reset_command();
      else if (test_name == "core_reset" && number == 3) scan_enable_phase();
      else if (test_name == "core_reset" && number == 7) lone_reset_phase();
      else if (test_name == "core_reset" && number == 10) cold_reset_phase();
      else if (test_name == "banks" && (number == 2 || number == 3)) stalled_reads();
      else if (test_name == "banks" && number == 4) dict_write_race();
      else if (test_name == "banks" && number >= 6) stalled_row_reads();
      else run_phase();

      if (test_name == "workload" && number == 1) workload_figures();
      if (test_name == "workload" && number >= 3 && n_win > 0) stream_figures();
      if (test_name == "fields" && n_win > 0) fields_latency();
      if (test_name == "core_reset" && number >= 5 && n_win > 0) fields_latency();
      if (test_name == "core_reset" && number == 11) cold_start_figures();
    end
    if (test_name == "workload" && n_phases < 26) case_error("the workload run ends before phase 25");
    if (test_name == "core_reset" && n_phases < 12) case_error("the core_reset run ends before phase 11");

    repeat (4 * DRAIN_CYCLES) @(posedge clk_core);
    $display("%0d transfers, %0d of them empty, %0d stalled cycles", transfers, empty_transfers, stall_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (!failed && !missed) $display("BENCH PASS");
    $finish;
  end

endmodule
