`timescale 1ns/1ps

// Self-checking testbench of xseq_top
module xseq_top_tb;

  import xseq_tile_pkg::PREFETCH_ROWS;

  localparam int R = PREFETCH_ROWS / 2;
  localparam int LEAD = R + 8;
  localparam real TCK_HALF_NS = 20.0;
  localparam int RESET_WINDOW = 4;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_STATUS      = 4'b0100;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1005E001;

  localparam logic [3:0] OPCODE_WRITE  = 4'd1;
  localparam logic [3:0] OPCODE_COMMIT = 4'd2;
  localparam logic [3:0] OPCODE_CLEAR  = 4'd3;

  // stimulus
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b1;
  logic        ingress_valid = 1'b0;
  logic [63:0] ingress_data = '0;
  logic        sync_start = 1'b0;

  // design under test
  logic [31:0]       dut_bank_req_valid;
  logic [32*14-1:0]  dut_bank_req_addr;
  logic [32*64-1:0]  dut_bank_rsp_data = '0;
  logic [15:0]       dut_lane_valid;
  logic [16*64-1:0]  dut_lane_data;
  logic [16*7-1:0]   dut_lane_tag;
  logic [15:0]       dut_lane_parity;
  logic              dut_sync_done;
  logic              dut_status_error;
  logic              dut_tdo;
  logic [68:0]       dut_scan_out;

  xseq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_req_valid (dut_bank_req_valid),
    .bank_req_addr  (dut_bank_req_addr),
    .bank_rsp_data  (dut_bank_rsp_data),
    .lane_valid     (dut_lane_valid),
    .lane_data      (dut_lane_data),
    .lane_tag       (dut_lane_tag),
    .lane_parity    (dut_lane_parity),
    .ingress_valid  (ingress_valid),
    .ingress_data   (ingress_data),
    .sync_start     (sync_start),
    .sync_done      (dut_sync_done),
    .status_error   (dut_status_error),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (dut_tdo),
    .trst_n         (trst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (69'd0),
    .scan_out       (dut_scan_out)
  );

  // reference model
  logic [31:0]       model_bank_req_valid;
  logic [32*14-1:0]  model_bank_req_addr;
  logic [32*64-1:0]  model_bank_rsp_data = '0;
  logic [15:0]       model_lane_valid;
  logic [16*64-1:0]  model_lane_data;
  logic [16*7-1:0]   model_lane_tag;
  logic [15:0]       model_lane_parity;
  logic              model_sync_done;
  logic              model_status_error;
  logic              model_tdo;

  xseq_top_model u_model (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_req_valid (model_bank_req_valid),
    .bank_req_addr  (model_bank_req_addr),
    .bank_rsp_data  (model_bank_rsp_data),
    .lane_valid     (model_lane_valid),
    .lane_data      (model_lane_data),
    .lane_tag       (model_lane_tag),
    .lane_parity    (model_lane_parity),
    .ingress_valid  (ingress_valid),
    .ingress_data   (ingress_data),
    .sync_start     (sync_start),
    .sync_done      (model_sync_done),
    .status_error   (model_status_error),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (model_tdo),
    .trst_n         (trst_n)
  );

  // run control
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.888;
  int    cycle = 0;
  int    errors = 0;
  int    watchdog_cycles = 400000;
  logic [31:0] memory_seed = 32'd0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  real last_rise_ns = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_rise_ns = $realtime;
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  task automatic start_test_clock(real phase_ns);
    fork
      begin
        #(phase_ns);
        forever begin
          #(TCK_HALF_NS) tck = 1'b1;
          #(TCK_HALF_NS) tck = 1'b0;
        end
      end
    join_none
  endtask

  // tile memories: data one cycle after the request
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] memory_word(int tile, int bank, logic [13:0] address);
    return mix64({memory_seed, 3'(tile), 2'(bank), 13'd0, address});
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      if (dut_bank_req_valid[p])
        dut_bank_rsp_data[64*p +: 64] <= memory_word(p / 4, p % 4, dut_bank_req_addr[14*p +: 14]);
      else
        dut_bank_rsp_data[64*p +: 64] <= mix64({32'(cycle), 32'(p + 32)});
      if (model_bank_req_valid[p])
        model_bank_rsp_data[64*p +: 64] <= memory_word(p / 4, p % 4, model_bank_req_addr[14*p +: 14]);
      else
        model_bank_rsp_data[64*p +: 64] <= mix64({32'(cycle), 32'(p + 32)});
    end
  end

  // lane and sync monitors
  typedef struct {
    int          cycle;
    int          lane;
    logic [63:0] data;
    logic [6:0]  tag;
  } lane_record_t;

  lane_record_t lane_records [$];
  int           sync_done_cycles [$];
  bit           monitor_on = 1'b0;
  bit           compare_on = 1'b0;
  int           mismatches = 0;
  int           figure_from = -1;
  int           figure_to = -1;
  int           figure_words = 0;
  logic         previous_sync_done = 1'b0;

  function automatic void report_mismatch(string port, int index, logic [63:0] model_value, logic [63:0] dut_value);
    mismatches++;
    errors++;
    if (mismatches <= 20)
      $display("BENCH MISMATCH cycle %0d %s[%0d] model %0h dut %0h", cycle, port, index, model_value, dut_value);
  endfunction

  always @(negedge clk) begin
    if (monitor_on) begin
      for (int l = 0; l < 16; l++) begin
        if (dut_lane_valid[l]) begin
          if (dut_lane_parity[l] != ^{dut_lane_data[64*l +: 64], dut_lane_tag[7*l +: 7]})
            fail($sformatf("lane %0d parity wrong", l));
          lane_records.push_back('{cycle, l, dut_lane_data[64*l +: 64], dut_lane_tag[7*l +: 7]});
          if (cycle >= figure_from && cycle <= figure_to)
            figure_words++;
        end else if (dut_lane_data[64*l +: 64] != '0 || dut_lane_tag[7*l +: 7] != '0 || dut_lane_parity[l]) begin
          fail($sformatf("lane %0d not zero while lane_valid is low", l));
        end
      end

      if (dut_sync_done) begin
        if (previous_sync_done)
          fail("sync_done high for more than one cycle");
        sync_done_cycles.push_back(cycle);
      end
      previous_sync_done = dut_sync_done;

      if (compare_on) begin
        for (int l = 0; l < 16; l++) begin
          if (dut_lane_valid[l] != model_lane_valid[l])
            report_mismatch("lane_valid", l, 64'(model_lane_valid[l]), 64'(dut_lane_valid[l]));
          if (dut_lane_data[64*l +: 64] != model_lane_data[64*l +: 64])
            report_mismatch("lane_data", l, model_lane_data[64*l +: 64], dut_lane_data[64*l +: 64]);
          if (dut_lane_tag[7*l +: 7] != model_lane_tag[7*l +: 7])
            report_mismatch("lane_tag", l, 64'(model_lane_tag[7*l +: 7]), 64'(dut_lane_tag[7*l +: 7]));
          if (dut_lane_parity[l] != model_lane_parity[l])
            report_mismatch("lane_parity", l, 64'(model_lane_parity[l]), 64'(dut_lane_parity[l]));
        end
        if (dut_sync_done != model_sync_done)
          report_mismatch("sync_done", 0, 64'(model_sync_done), 64'(dut_sync_done));
        if (dut_status_error != model_status_error)
          report_mismatch("status_error", 0, 64'(model_status_error), 64'(dut_status_error));
        for (int p = 0; p < 32; p++) begin
          if (dut_bank_req_valid[p] != model_bank_req_valid[p])
            report_mismatch("bank_req_valid", p, 64'(model_bank_req_valid[p]), 64'(dut_bank_req_valid[p]));
          if (dut_bank_req_addr[14*p +: 14] != model_bank_req_addr[14*p +: 14])
            report_mismatch("bank_req_addr", p, 64'(model_bank_req_addr[14*p +: 14]), 64'(dut_bank_req_addr[14*p +: 14]));
        end
      end
    end
  end

  // cycles in which the model's link offers a descriptor that its tile refuses
  int link_stall_cycles [8];

  always @(negedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (monitor_on && u_model.desc_valid[t] && !u_model.desc_ready[t])
        link_stall_cycles[t]++;
    end
  end

  // tdo changes only on the falling edge of tck
  bit tdo_check_on = 1'b0;

  always @(dut_tdo) begin
    if (tdo_check_on && trst_n && tck)
      fail("tdo changed while tck was high");
  end

  // cycle helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic int saturate(int value);
    return value > 255 ? 255 : value;
  endfunction

  // what the specification says the block holds
  logic [63:0] shadow_word [8][128];
  bit          shadow_loaded [8];
  int          shadow_count [8];
  int          expect_reject [8];
  int          expect_underrun [8];
  int          expect_write_drop = 0;
  int          expect_sync_ignored = 0;
  int          expect_packet_error = 0;

  function automatic logic [127:0] shadow_descriptor(int tile, int index);
    return {shadow_word[tile][2*index+1], shadow_word[tile][2*index]};
  endfunction

  function automatic void forget_core_state();
    for (int t = 0; t < 8; t++) begin
      shadow_loaded[t] = 1'b0;
      expect_reject[t] = 0;
      expect_underrun[t] = 0;
    end
    expect_write_drop = 0;
    expect_sync_ignored = 0;
    expect_packet_error = 0;
  endfunction

  // descriptors
  function automatic logic [127:0] make_descriptor(int base, int stride0, int stride1, int stride2,
                                                    int count0, int count1, int count2,
                                                    int start, int lane, int tag);
    logic [127:0] descriptor;
    descriptor[15:0] = 16'(base);
    descriptor[31:16] = 16'(stride0);
    descriptor[47:32] = 16'(stride1);
    descriptor[63:48] = 16'(stride2);
    descriptor[73:64] = 10'(count0 - 1);
    descriptor[83:74] = 10'(count1 - 1);
    descriptor[93:84] = 10'(count2 - 1);
    descriptor[109:94] = 16'(start);
    descriptor[110] = 1'(lane);
    descriptor[117:111] = 7'(tag);
    descriptor[127:118] = 10'($urandom());
    return descriptor;
  endfunction

  // A walk whose word for slot s sits in bank (s + 2*lane) mod 4, so the two
  // lanes of a tile never want the same bank in the same cycle.
  function automatic logic [127:0] clean_walk(int start, int words, int lane);
    int count0;
    int count1;
    int count2;
    int shape;
    int base;
    count0 = words;
    count1 = 1;
    count2 = 1;
    shape = $urandom_range(0, 3);
    if (words % 8 == 0 && shape == 1) begin
      count0 = words / 4;
      count1 = 2;
      count2 = 2;
    end else if (words % 4 == 0 && shape == 2) begin
      count0 = 2;
      count1 = words / 2;
    end else if (words % 2 == 0 && shape == 3) begin
      count0 = 1;
      count1 = 2;
      count2 = words / 2;
    end
    base = 4 * $urandom_range(0, 16383) + (start + 2 * lane) % 4;
    return make_descriptor(base,
                           4 * $urandom_range(0, 16383) + 1,
                           4 * $urandom_range(0, 16383) + count0 % 4,
                           4 * $urandom_range(0, 16383) + (count0 * count1) % 4,
                           count0, count1, count2, start, lane, $urandom_range(0, 127));
  endfunction

  // Both lanes full from slot 0, descriptors of `words` words in slot order.
  task automatic full_program(int pairs, int words, output logic [127:0] descriptors[$]);
    descriptors = {};
    for (int j = 0; j < pairs; j++) begin
      descriptors.push_back(clean_walk(j * words, words, 0));
      descriptors.push_back(clean_walk(j * words, words, 1));
    end
  endtask

  // ingress
  task automatic send_packet(logic [63:0] words[$]);
    foreach (words[i]) begin
      @(negedge clk);
      ingress_valid = 1'b1;
      ingress_data = words[i];
    end
    @(negedge clk);
    ingress_valid = 1'b0;
    ingress_data = {$urandom(), $urandom()};
  endtask

  function automatic logic [63:0] write_header(int tile, int word);
    return {OPCODE_WRITE, 1'b0, 3'(tile), 1'b0, 7'(word), 48'd0};
  endfunction

  function automatic logic [63:0] commit_header(int tile, int count);
    return {OPCODE_COMMIT, 1'b0, 3'(tile), 17'd0, 7'(count), 32'd0};
  endfunction

  function automatic logic [63:0] clear_header();
    return {OPCODE_CLEAR, 60'd0};
  endfunction

  function automatic logic [63:0] other_header(logic [3:0] opcode, logic [59:0] rest);
    return {opcode, rest};
  endfunction

  // Sends a PROGRAM_WRITE and books its words as accepted or dropped.
  task automatic program_write(int tile, int first, logic [63:0] payload[$], bit accepted);
    logic [63:0] words[$];
    words = {write_header(tile, first)};
    foreach (payload[i]) begin
      words.push_back(payload[i]);
      if (first + i > 127)
        expect_packet_error = saturate(expect_packet_error + 1);
      else if (accepted) begin
        shadow_word[tile][first + i] = payload[i];
        shadow_loaded[tile] = 1'b0;
        expect_reject[tile] = 0;
      end else
        expect_write_drop = saturate(expect_write_drop + 1);
    end
    send_packet(words);
  endtask

  task automatic commit(int tile, int count, bit accepted);
    send_packet({commit_header(tile, count)});
    if (count > 64)
      expect_packet_error = saturate(expect_packet_error + 1);
    else if (accepted) begin
      shadow_loaded[tile] = 1'b1;
      shadow_count[tile] = count;
    end else
      expect_write_drop = saturate(expect_write_drop + 1);
  endtask

  task automatic load_program(int tile, logic [127:0] descriptors[$]);
    logic [63:0] payload[$];
    payload = {};
    foreach (descriptors[i]) begin
      payload.push_back(descriptors[i][63:0]);
      payload.push_back(descriptors[i][127:64]);
    end
    program_write(tile, 0, payload, 1'b1);
    commit(tile, descriptors.size(), 1'b1);
  endtask

  // resets
  task automatic core_reset(int low_cycles, output int release_cycle);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    forget_core_state();
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    tms = 1'b1;

    // tck is still idle here, so the TAP flops of the model and the RTL reset
    // only on the falling edge of trst_n. It must come after time 0 to be seen.
    @(negedge clk);
    trst_n = 1'b0;
    wait_cycles(9);
    #(3.3);
    trst_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    forget_core_state();
    wait_cycles(8);
    tap_idle(1);
    monitor_on = 1'b1;
    compare_on = 1'b1;
    tdo_check_on = 1'b1;
  endtask

  task automatic test_reset_pulse();
    @(negedge tck);
    #(7.0);
    trst_n = 1'b0;
    #(31.0);
    trst_n = 1'b1;
    tap_idle(1);
  endtask

  // exchanges
  int           exchange_start = 0;
  bit [7:0]     exchange_tiles = '0;
  bit [7:0]     exchange_unchecked = '0;
  logic [127:0] exchange_program [8][64];
  int           exchange_count [8];
  logic [70:0]  expected_words [int];
  int           exchange_rejects [8];

  function automatic void capture_participants();
    if (lane_records.size() != 0) begin
      fail($sformatf("%0d lane words outside any exchange", lane_records.size()));
      lane_records.delete();
    end
    if (sync_done_cycles.size() != 0) begin
      fail($sformatf("sync_done in cycle %0d outside any exchange", sync_done_cycles[0]));
      sync_done_cycles.delete();
    end
    exchange_start = cycle;
    exchange_unchecked = '0;
    for (int t = 0; t < 8; t++) begin
      exchange_tiles[t] = shadow_loaded[t];
      exchange_count[t] = shadow_loaded[t] ? shadow_count[t] : 0;
      for (int i = 0; i < exchange_count[t]; i++)
        exchange_program[t][i] = shadow_descriptor(t, i);
    end
  endfunction

  task automatic start_exchange(int hold_cycles = 1);
    @(negedge clk);
    sync_start = 1'b1;
    capture_participants();
    repeat (hold_cycles) @(negedge clk);
    sync_start = 1'b0;
  endtask

  // The words the specification puts on each lane, by slot, for the captured programs.
  function automatic int expand_exchange();
    int last_slot;
    last_slot = -1;
    expected_words.delete();
    for (int t = 0; t < 8; t++) begin
      int next_free [2];
      exchange_rejects[t] = 0;
      next_free[0] = 0;
      next_free[1] = 0;
      for (int i = 0; i < exchange_count[t]; i++) begin
        logic [127:0] d;
        int count0;
        int count1;
        int count2;
        int words;
        int first;
        int lane;
        int k;
        d = exchange_program[t][i];
        count0 = int'(d[73:64]) + 1;
        count1 = int'(d[83:74]) + 1;
        count2 = int'(d[93:84]) + 1;
        words = count0 * count1 * count2;
        first = int'(d[109:94]);
        lane = int'(d[110]);
        if (first + words - 1 > 65535 || first < next_free[lane]) begin
          exchange_rejects[t]++;
          continue;
        end
        next_free[lane] = first + words;
        if (first + words - 1 > last_slot)
          last_slot = first + words - 1;
        k = 0;
        for (int i2 = 0; i2 < count2; i2++) begin
          for (int i1 = 0; i1 < count1; i1++) begin
            for (int i0 = 0; i0 < count0; i0++) begin
              logic [15:0] address;
              address = d[15:0] + 16'(i0) * d[31:16] + 16'(i1) * d[47:32] + 16'(i2) * d[63:48];
              expected_words[(2 * t + lane) * 65536 + first + k] =
                {d[117:111], memory_word(t, int'(address[1:0]), address[15:2])};
              k++;
            end
          end
        end
      end
    end
    return last_slot;
  endfunction

  // Checks every lane word of the exchange by slot and the sync_done bound.
  // With cut_cycle set, rst_n fell in that cycle and the exchange must stop.
  task automatic verify_exchange(string label, int cut_cycle = -1);
    int last_slot;
    int last_word_cycle;
    int done_low;
    int done_high;
    int missing;
    int done_seen;
    int checked;
    int last_done;
    lane_record_t record;

    last_slot = expand_exchange();
    if (last_slot >= 0) begin
      last_word_cycle = exchange_start + LEAD + last_slot;
      done_low = last_word_cycle + 1;
      done_high = last_word_cycle + 8;
    end else begin
      last_word_cycle = exchange_start;
      done_low = exchange_start + 1;
      done_high = exchange_start + LEAD + 8;
    end
    wait_until_cycle(done_high + 4);

    checked = 0;
    last_done = -1;
    while (lane_records.size() > 0) begin
      int slot;
      int key;
      record = lane_records.pop_front();
      slot = record.cycle - exchange_start - LEAD;
      key = record.lane * 65536 + slot;
      if (exchange_unchecked[record.lane / 2])
        continue;
      if (cut_cycle >= 0 && record.cycle >= cut_cycle + RESET_WINDOW)
        fail($sformatf("%s: lane %0d word in cycle %0d after rst_n fell in cycle %0d", label, record.lane, record.cycle, cut_cycle));
      else if (slot < 0 || !expected_words.exists(key))
        fail($sformatf("%s: unexpected word on lane %0d in cycle %0d (slot %0d)", label, record.lane, record.cycle, slot));
      else if (expected_words[key] != {record.tag, record.data})
        fail($sformatf("%s: lane %0d slot %0d expected tag %0h data %0h, got tag %0h data %0h", label,
                       record.lane, slot, expected_words[key][70:64], expected_words[key][63:0], record.tag, record.data));
      if (expected_words.exists(key)) begin
        expected_words.delete(key);
        checked++;
      end
    end

    missing = 0;
    foreach (expected_words[key]) begin
      int word_cycle;
      word_cycle = exchange_start + LEAD + key % 65536;
      if (exchange_unchecked[key / 65536 / 2])
        continue;
      if (cut_cycle < 0 || word_cycle < cut_cycle) begin
        missing++;
        if (missing <= 4)
          fail($sformatf("%s: lane %0d slot %0d missing in cycle %0d", label, key / 65536, key % 65536, word_cycle));
      end
    end
    if (missing > 4)
      fail($sformatf("%s: %0d lane words missing in all", label, missing));

    done_seen = 0;
    while (sync_done_cycles.size() > 0) begin
      int done_cycle;
      done_cycle = sync_done_cycles.pop_front();
      done_seen++;
      last_done = done_cycle;
      if (cut_cycle >= 0)
        fail($sformatf("%s: sync_done in cycle %0d for an exchange cut by reset", label, done_cycle));
      else if (done_cycle < done_low || done_cycle > done_high)
        fail($sformatf("%s: sync_done in cycle %0d, expected in %0d to %0d (last word in %0d)", label,
                       done_cycle, done_low, done_high, last_word_cycle));
    end
    if (cut_cycle < 0 && done_seen != 1)
      fail($sformatf("%s: %0d sync_done pulses, expected one", label, done_seen));
    $display("%s: tiles %b, %0d lane words checked, sync_done %0d cycles after the last slot", label,
             exchange_tiles, checked, last_done < 0 ? -1 : last_done - last_word_cycle);
  endtask

  // Every participant hands its program to its tile again after the exchange.
  function automatic void book_rejects_again();
    for (int t = 0; t < 8; t++) begin
      if (shadow_loaded[t])
        expect_reject[t] = saturate(expect_reject[t] + program_rejects(t));
    end
  endfunction

  function automatic int program_rejects(int tile);
    int next_free [2];
    int rejects;
    next_free[0] = 0;
    next_free[1] = 0;
    rejects = 0;
    for (int i = 0; i < shadow_count[tile]; i++) begin
      logic [127:0] d;
      int words;
      int first;
      int lane;
      d = shadow_descriptor(tile, i);
      words = (int'(d[73:64]) + 1) * (int'(d[83:74]) + 1) * (int'(d[93:84]) + 1);
      first = int'(d[109:94]);
      lane = int'(d[110]);
      if (first + words - 1 > 65535 || first < next_free[lane])
        rejects++;
      else
        next_free[lane] = first + words;
    end
    return rejects;
  endfunction

  // test access port
  real  update_dr_time = 0.0;
  event update_dr_ahead;

  task automatic tap_step(logic tms_value, logic tdi_value, output logic dut_out, output logic model_out);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS - 2.0);
    dut_out = dut_tdo;
    model_out = model_tdo;
    @(posedge tck);
  endtask

  task automatic tap_move(logic tms_value);
    logic dut_out;
    logic model_out;
    tap_step(tms_value, 1'b0, dut_out, model_out);
  endtask

  task automatic tap_idle(int count);
    repeat (count) tap_move(1'b0);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(logic [3:0] code);
    logic [3:0] dut_capture;
    logic [3:0] model_capture;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], dut_capture[i], model_capture[i]);
    tap_move(1'b1);
    tap_move(1'b0);
    if (dut_capture != 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", dut_capture));
    if (compare_on && model_capture != 4'b0001)
      fail($sformatf("model instruction register captured %b", model_capture));
  endtask

  task automatic tap_dr(int width, logic [255:0] data_in, output logic [255:0] dut_out, output logic [255:0] model_out);
    logic dut_bit;
    logic model_bit;
    dut_out = '0;
    model_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], dut_bit, model_bit);
      dut_out[i] = dut_bit;
      model_out[i] = model_bit;
    end
    @(negedge tck);
    -> update_dr_ahead;
    update_dr_time = $realtime + 2.0 * TCK_HALF_NS;
    tms = 1'b1;
    @(posedge tck);
    tap_move(1'b0);
  endtask

  // a DR scan with a rest in Pause-DR after split bits and another before Update-DR
  task automatic tap_dr_paused(int width, int split, logic [255:0] data_in, output logic [255:0] dut_out,
                               output logic [255:0] model_out);
    logic dut_bit;
    logic model_bit;
    dut_out = '0;
    model_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < width; i++) begin
      tap_step(i == split - 1 || i == width - 1, data_in[i], dut_bit, model_bit);
      dut_out[i] = dut_bit;
      model_out[i] = model_bit;
      if (i == split - 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // an IR scan with a rest in Pause-IR after two bits and another before Update-IR
  task automatic tap_ir_paused(logic [3:0] code);
    logic [3:0] dut_capture;
    logic [3:0] model_capture;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, code[i], dut_capture[i], model_capture[i]);
      if (i == 1) begin
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    if (dut_capture != 4'b0001 || model_capture != 4'b0001)
      fail($sformatf("paused IR scan captured %b, model %b, expected 0001", dut_capture, model_capture));
  endtask

  task automatic read_idcode(string label);
    logic [255:0] dut_out;
    logic [255:0] model_out;
    tap_dr(32, 256'($urandom()), dut_out, model_out);
    if (dut_out[31:0] != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", label, dut_out[31:0], IDCODE_VALUE));
    if (compare_on && model_out[31:0] != IDCODE_VALUE)
      fail($sformatf("%s: model IDCODE %h", label, model_out[31:0]));
  endtask

  // Capture-DR of a status register comes six tck cycles after Update-IR.
  task automatic read_status_register(logic [3:0] code, int width, output logic [255:0] dut_out, output logic [255:0] model_out);
    tap_ir(code);
    tap_idle(6);
    tap_dr(width, '0, dut_out, model_out);
  endtask

  task automatic check_status(string label);
    logic [255:0] dut_out;
    logic [255:0] model_out;
    logic [223:0] expected;
    logic [223:0] care;
    read_status_register(IR_STATUS, 224, dut_out, model_out);
    expected = '0;
    care = '1;
    for (int t = 0; t < 8; t++) begin
      if (expect_underrun[t] < 0) begin
        care[24*t +: 16] = '0;
        if (dut_out[24*t +: 16] == '0)
          fail($sformatf("%s: tile %0d underrun_count is zero, expected a count", label, t));
        expected[216 + t] = 1'b1;
      end else begin
        expected[24*t +: 16] = 16'(expect_underrun[t]);
        expected[216 + t] = expect_underrun[t] != 0 || expect_reject[t] != 0;
      end
      expected[24*t+16 +: 8] = 8'(expect_reject[t]);
      if (expect_reject[t] != 0)
        expected[216 + t] = 1'b1;
    end
    expected[199:192] = 8'(expect_write_drop);
    expected[207:200] = 8'(expect_sync_ignored);
    expected[215:208] = 8'(expect_packet_error);
    if ((dut_out[223:0] & care) != (expected & care)) begin
      for (int t = 0; t < 8; t++) begin
        if ((dut_out[24*t +: 24] & care[24*t +: 24]) != (expected[24*t +: 24] & care[24*t +: 24]))
          fail($sformatf("%s: STATUS tile %0d reject %0d underrun %0d, expected reject %0d underrun %0d", label, t,
                         dut_out[24*t+16 +: 8], dut_out[24*t +: 16], expected[24*t+16 +: 8], expected[24*t +: 16]));
      end
      if (dut_out[223:192] != expected[223:192])
        fail($sformatf("%s: STATUS errors %b packet_error %0d sync_ignored %0d write_drop %0d, expected %b %0d %0d %0d", label,
                       dut_out[223:216], dut_out[215:208], dut_out[207:200], dut_out[199:192],
                       expected[223:216], expected[215:208], expected[207:200], expected[199:192]));
    end
    if (compare_on && dut_out[223:0] != model_out[223:0])
      fail($sformatf("%s: STATUS differs from the model: dut %h model %h", label, dut_out[223:0], model_out[223:0]));
    check_status_error(label);
  endtask

  task automatic check_status_error(string label);
    logic expected;
    wait_cycles(4);
    expected = expect_write_drop != 0 || expect_sync_ignored != 0 || expect_packet_error != 0;
    for (int t = 0; t < 8; t++) begin
      if (expect_underrun[t] != 0 || expect_reject[t] != 0)
        expected = 1'b1;
    end
    if (dut_status_error != expected)
      fail($sformatf("%s: status_error %b, expected %b", label, dut_status_error, expected));
    if (compare_on && model_status_error != expected)
      fail($sformatf("%s: model status_error %b, expected %b", label, model_status_error, expected));
  endtask

  // Fields with a negative expectation are not checked.
  task automatic check_bist_status(string label, int busy, int done, int pass, int refused, int failed);
    logic [255:0] dut_out;
    logic [255:0] model_out;
    logic [7:0] value;
    logic [7:0] care;
    read_status_register(IR_BIST_STATUS, 8, dut_out, model_out);
    value = 8'({failed, refused[0], pass[0], done[0], busy[0]});
    care = {{4{failed >= 0}}, refused >= 0, pass >= 0, done >= 0, busy >= 0};
    if ((dut_out[7:0] & care) != (value & care))
      fail($sformatf("%s: BIST_STATUS %b, expected %b (mask %b)", label, dut_out[7:0], value, care));
    if (compare_on && (model_out[7:0] & care) != (value & care))
      fail($sformatf("%s: model BIST_STATUS %b, expected %b (mask %b)", label, model_out[7:0], value, care));
  endtask

  // Returns the core cycle in which Update-DR of the start request fell.
  task automatic request_bist(output int update_cycle);
    logic [255:0] dut_out;
    logic [255:0] model_out;
    tap_dr(1, 256'd1, dut_out, model_out);
    update_cycle = cycle - int'(($realtime - update_dr_time) / period_ns);
  endtask

  function automatic void book_bist_accepted();
    for (int t = 0; t < 8; t++) begin
      shadow_loaded[t] = 1'b0;
      expect_reject[t] = 0;
      for (int w = 0; w < 128; w++)
        shadow_word[t][w] = '0;
    end
  endfunction

  // Short shapes on lane 0 that reach their walker after the window has
  // opened, so the walker skips two words a cycle. Each one waits in the
  // tile's queue behind four parked walks on lane 1 and takes the walker of
  // the walk that ends first, which moves the late loads through all four
  // walkers. Here the tile sets each load time.
  function automatic void late_program(output logic [127:0] descriptors[$]);
    int shapes [16][3];
    int park;
    int pick;
    int words;
    int start;
    int next_start;
    shapes = '{'{1, 1, 1}, '{2, 1, 1}, '{3, 1, 1}, '{4, 1, 1}, '{1, 2, 1}, '{1, 3, 1}, '{1, 1, 2}, '{1, 1, 3},
               '{1, 1, 4}, '{2, 2, 1}, '{2, 1, 2}, '{1, 2, 2}, '{3, 1, 2}, '{1, 3, 2}, '{2, 3, 1}, '{3, 3, 1}};
    park = 16;
    descriptors = {};
    for (int p = 0; p < 4; p++)
      descriptors.push_back(clean_walk(park * p, park, 1));
    next_start = 0;
    for (int k = 0; k < 30; k++) begin
      pick = $urandom_range(0, 15);
      words = shapes[pick][0] * shapes[pick][1] * shapes[pick][2];
      start = park * (k + 1) - R - $urandom_range(1, words + 2);
      if (start < next_start)
        start = next_start;
      descriptors.push_back(make_descriptor($urandom(), $urandom(), $urandom(), $urandom(), shapes[pick][0],
                                            shapes[pick][1], shapes[pick][2], start, 0, $urandom_range(0, 127)));
      next_start = start + words;
      descriptors.push_back(clean_walk(park * (k + 4), park, 1));
    end
  endfunction

  // Four parked walks on lane 1 hold the walkers, and the queue and the link
  // fill behind them before the exchange, so the link stalls while the
  // distributor holds the rest. Once the first walk ends, single words on
  // lane 0 load as fast as the distributor hands them over. Their slots climb
  // by three while the handovers come every four cycles, so the first words
  // are sent and the later ones are late and skipped, and the change falls
  // where the distributor's timing puts it.
  function automatic void stalled_program(int offset, output logic [127:0] descriptors[$]);
    descriptors = {};
    for (int p = 0; p < 4; p++)
      descriptors.push_back(clean_walk(24 * p, 24, 1));
    for (int j = 0; j < 24; j++)
      descriptors.push_back(make_descriptor($urandom(), $urandom(), $urandom(), $urandom(), 1, 1, 1,
                                            24 + offset + 3 * j, 0, $urandom_range(0, 127)));
  endfunction

  // Four walks of 40 words in one bank, so all four walkers slip past their
  // window and skip. Then walks that step one bank a word, in bank order
  // s, s+2, s+1 and s+3 for slot s, which puts words of every bank of each
  // lane into every row. A last pair beyond slot 4096 moves the slot count
  // past its twelfth bit.
  function automatic void contended_program(output logic [127:0] descriptors[$]);
    int bank;
    int start;
    int lane;
    bank = $urandom_range(0, 3);
    descriptors = {};
    for (int i = 0; i < 4; i++)
      descriptors.push_back(make_descriptor(4 * $urandom_range(0, 16383) + bank, 4 * $urandom_range(1, 16383), $urandom(),
                                            $urandom(), 40, 1, 1, 40 * (i / 2), i % 2, $urandom_range(0, 127)));
    for (int i = 0; i < 4; i++) begin
      start = 160 + 40 * (i / 2);
      lane = i % 2;
      descriptors.push_back(make_descriptor(4 * $urandom_range(0, 16383) + (start + 2 * lane + i / 2) % 4,
                                            4 * $urandom_range(0, 16383) + 1, $urandom(), $urandom(), 40, 1, 1, start,
                                            lane, $urandom_range(0, 127)));
    end
    descriptors.push_back(clean_walk(4090, 20, 0));
    descriptors.push_back(clean_walk(4090, 20, 1));
  endfunction

  // An exchange whose words may be skipped: the per-cycle comparison with the
  // model checks it, and the counts come from the model for STATUS.
  int lane_words [16];

  task automatic run_skipping_exchange(string label);
    int words;
    int underruns;
    start_exchange();
    while (sync_done_cycles.size() == 0 && cycle < exchange_start + 5000)
      @(negedge clk);
    if (sync_done_cycles.size() == 0)
      fail($sformatf("%s: no sync_done", label));
    wait_cycles(20);
    words = lane_records.size();
    lane_words = '{default: 0};
    foreach (lane_records[i])
      lane_words[lane_records[i].lane]++;
    lane_records.delete();
    sync_done_cycles.delete();
    underruns = 0;
    for (int t = 0; t < 8; t++) begin
      expect_underrun[t] = int'(u_model.underrun_count[t]);
      underruns += expect_underrun[t];
    end
    $display("%s: %0d lane words, %0d skipped", label, words, underruns);
    if (words == 0 || underruns == 0)
      fail($sformatf("%s: %0d lane words and %0d skips, expected both", label, words, underruns));
  endtask

  // tests
  task automatic test_workload();
    logic [127:0] descriptors[$];
    real gbps;
    watchdog_cycles = 60000;
    power_on_reset();
    for (int t = 0; t < 8; t++) begin
      full_program(32, 8, descriptors);
      load_program(t, descriptors);
    end
    wait_cycles(600);
    for (int run = 0; run < 2; run++) begin
      @(negedge clk);
      figure_from = cycle + 1 + LEAD;
      figure_to = figure_from + 255;
      figure_words = 0;
      start_exchange();
      verify_exchange($sformatf("workload exchange %0d", run));
      if (run == 0) begin
        gbps = real'(figure_words) * 64.0 / (256.0 * period_ns);
        $display("FIGURE lane_gbps %0.1f", gbps);
        if (figure_words != 16 * 256)
          fail($sformatf("%0d of %0d lane slots carried a word", figure_words, 16 * 256));
      end
      wait_cycles(600);
    end
    check_status("after the workload");
  endtask

  task automatic test_lead();
    logic [127:0] descriptors[$];
    int first_valid;
    watchdog_cycles = 40000;
    power_on_reset();
    for (int t = 0; t < 8; t++) begin
      descriptors = {clean_walk(0, 4 + t % 3, 0), clean_walk(0, 1 + t, 1), clean_walk(20, 3, 0), clean_walk(30 + t, 2, 1)};
      load_program(t, descriptors);
    end
    wait_cycles(600 + $urandom_range(0, 7));

    start_exchange();
    first_valid = -1;
    while (first_valid < 0 && cycle < exchange_start + LEAD + 4) begin
      @(negedge clk);
      if (dut_lane_valid != '0)
        first_valid = cycle;
    end
    if (first_valid != exchange_start + LEAD)
      fail($sformatf("first lane word in cycle %0d, sync_start in cycle %0d, expected %0d", first_valid, exchange_start, exchange_start + LEAD));
    if (dut_lane_valid != 16'hFFFF)
      fail($sformatf("slot 0 carried lanes %b, expected all", dut_lane_valid));
    verify_exchange("single-cycle sync_start");
    wait_cycles(200);

    // held high for three cycles: only the first counts
    start_exchange(3);
    verify_exchange("sync_start held three cycles");
    wait_cycles(150 + $urandom_range(0, 5));

    // sync_start again in the middle of the exchange
    start_exchange();
    wait_cycles(LEAD + 12);
    @(negedge clk);
    sync_start = 1'b1;
    @(negedge clk);
    sync_start = 1'b0;
    verify_exchange("sync_start during the exchange");
    wait_cycles(200);
    check_status("after the lead exchanges");
  endtask

  task automatic test_config_during_exchange();
    logic [127:0] descriptors[$];
    logic [127:0] replacement;
    watchdog_cycles = 60000;
    power_on_reset();
    full_program(8, 16, descriptors);
    load_program(0, descriptors);
    full_program(2, 8, descriptors);
    load_program(1, descriptors);
    full_program(2, 8, descriptors);
    load_program(2, descriptors);
    full_program(3, 4, descriptors);
    load_program(6, descriptors);
    full_program(1, 12, descriptors);
    load_program(7, descriptors);
    wait_cycles(600);

    // A payload word in the sync_start cycle is applied and unloads tile 2,
    // which takes part with no program, so its SRAM takes no more writes.
    replacement = clean_walk(40, 4, 0);
    @(negedge clk);
    ingress_valid = 1'b1;
    ingress_data = write_header(2, 10);
    @(negedge clk);
    ingress_data = replacement[63:0];
    sync_start = 1'b1;
    capture_participants();
    shadow_word[2][10] = replacement[63:0];
    shadow_loaded[2] = 1'b0;
    exchange_count[2] = 0;
    @(negedge clk);
    sync_start = 1'b0;
    ingress_data = replacement[127:64];
    @(negedge clk);
    ingress_data = {$urandom(), $urandom()};
    @(negedge clk);
    ingress_valid = 1'b0;
    expect_write_drop = 2;

    fork
      verify_exchange("exchange with configuration traffic");
      begin
        wait_cycles(LEAD);
        commit(1, 2, 1'b0);
        program_write(0, 0, {64'h0123_4567_89AB_CDEF, 64'h0}, 1'b0);
        program_write(3, 0, {64'h1, 64'h2}, 1'b0);
        full_program(2, 4, descriptors);
        load_program(4, descriptors);
      end
    join

    // just after the exchange ends, tile 7 takes a new tag
    wait_cycles(3);
    replacement = shadow_descriptor(7, 0);
    replacement[117:111] = replacement[117:111] + 7'd1;
    program_write(7, 0, {replacement[63:0], replacement[127:64]}, 1'b1);
    commit(7, 2, 1'b1);
    wait_cycles(600);
    start_exchange();
    verify_exchange("exchange after the dropped writes");
    wait_cycles(100);
    check_status("after configuration during an exchange");
  endtask

  task automatic test_bist_refused();
    logic [127:0] descriptors[$];
    logic [63:0] payload[$];
    int update_cycle;
    int release_cycle;
    watchdog_cycles = 60000;
    power_on_reset();
    descriptors = {clean_walk(0, 400, 0), clean_walk(0, 380, 1)};
    load_program(0, descriptors);
    full_program(4, 8, descriptors);
    load_program(5, descriptors);
    wait_cycles(600);
    tap_ir(IR_BIST_CTRL);

    start_exchange();
    fork
      verify_exchange("exchange with a BIST request");
      begin
        request_bist(update_cycle);
        if (update_cycle > exchange_start + LEAD + 370 || update_cycle < exchange_start)
          fail($sformatf("BIST request in cycle %0d missed the exchange", update_cycle));
      end
    join
    check_bist_status("refused during the exchange", 0, 0, -1, 1, -1);

    // rst_n alone starts nothing
    core_reset(6, release_cycle);
    wait_cycles(3000);
    check_bist_status("after rst_n alone", 0, 0, -1, -1, -1);
    commit(0, 2, 1'b1);
    commit(5, 8, 1'b1);
    wait_cycles(600);
    start_exchange();
    verify_exchange("exchange after rst_n alone");
    wait_cycles(600);

    // trst_n alone starts nothing
    test_reset_pulse();
    wait_cycles(3000);
    check_bist_status("after trst_n alone", 0, 0, -1, -1, -1);
    start_exchange();
    verify_exchange("exchange after trst_n alone");

    // refused while a packet is on the ingress
    payload = {};
    for (int i = 0; i < 128; i++)
      payload.push_back({$urandom(), $urandom()});
    tap_ir(IR_BIST_CTRL);
    fork
      request_bist(update_cycle);
      begin
        @(update_dr_ahead);
        program_write(7, 0, payload, 1'b1);
      end
    join
    check_bist_status("refused in the middle of a packet", 0, 0, -1, 1, -1);
  endtask

  task automatic test_reset_packet();
    logic [127:0] descriptors[$];
    logic [63:0] words[$];
    int release_cycle;
    watchdog_cycles = 60000;
    power_on_reset();
    full_program(2, 8, descriptors);
    load_program(5, descriptors);
    wait_cycles(100);

    // a 129-word packet with a tail that parses as headers
    words = {write_header(2, 0)};
    for (int i = 0; i < 128; i++) begin
      case (i % 4)
        0: words.push_back(commit_header(5, 4));
        1: words.push_back(other_header(4'hF, 60'(i)));
        2: words.push_back(write_header(6, 0));
        default: words.push_back(clear_header());
      endcase
    end
    fork
      send_packet(words);
      begin
        wait_cycles(41);
        core_reset(20, release_cycle);
      end
    join
    if (cycle - release_cycle < 40)
      fail("reset ended too close to the end of the packet");

    full_program(2, 8, descriptors);
    load_program(6, descriptors);
    wait_cycles(600);
    start_exchange();
    verify_exchange("exchange after the cut packet");
    wait_cycles(100);
    check_status("after the cut packet");
  endtask

  task automatic test_bist_pass();
    logic [127:0] descriptors[$];
    int update_cycle;
    int second_update;
    int release_cycle;
    watchdog_cycles = 80000;
    power_on_reset();
    for (int t = 0; t < 4; t++) begin
      full_program(2, 8, descriptors);
      load_program(t, descriptors);
    end
    wait_cycles(200);
    tap_ir(IR_BIST_CTRL);
    request_bist(update_cycle);
    book_bist_accepted();

    // ignored and dropped while BIST runs, and trst_n leaves it running
    wait_cycles(100);
    repeat (300) begin
      @(negedge clk);
      sync_start = 1'b1;
      @(negedge clk);
      sync_start = 1'b0;
    end
    expect_sync_ignored = 255;
    program_write(1, 0, {64'h5, 64'h6}, 1'b0);
    commit(2, 1, 1'b0);
    request_bist(second_update);
    test_reset_pulse();
    wait_until_cycle(update_cycle + 2450);
    tap_ir(IR_BIST_STATUS);
    tap_idle(6);
    begin
      logic [255:0] dut_out;
      logic [255:0] model_out;
      tap_dr(8, '0, dut_out, model_out);
      if (dut_out[7:0] != 8'b0000_1110)
        fail($sformatf("BIST_STATUS %b read %0d cycles after the request, expected 00001110 (refused, pass, done)",
                       dut_out[7:0], cycle - update_cycle));
      if (compare_on && model_out[7:0] != 8'b0000_1110)
        fail($sformatf("model BIST_STATUS %b", model_out[7:0]));
    end
    if (lane_records.size() != 0 || sync_done_cycles.size() != 0)
      fail("sync_start during BIST started an exchange");

    // every program unloaded: nothing to send
    start_exchange();
    verify_exchange("exchange after BIST");

    // the SRAMs hold zeros: one word from descriptor 0, the other two rejected
    commit(0, 3, 1'b1);
    wait_cycles(200);
    expect_reject[0] = program_rejects(0);
    start_exchange();
    verify_exchange("exchange of a zeroed program");
    wait_cycles(200);
    book_rejects_again();
    check_status("after BIST");

    // a real program, then each reset alone
    full_program(3, 8, descriptors);
    load_program(0, descriptors);
    wait_cycles(200);
    start_exchange();
    verify_exchange("exchange after reloading");
    test_reset_pulse();
    wait_cycles(3000);
    start_exchange();
    verify_exchange("exchange after trst_n alone");
    core_reset(5, release_cycle);
    wait_cycles(3000);
    commit(0, 6, 1'b1);
    wait_cycles(200);
    start_exchange();
    verify_exchange("exchange after rst_n alone");
    tap_idle(1);
    check_bist_status("after rst_n alone", 0, 0, -1, -1, -1);
  endtask

  task automatic test_bist_stuck();
    logic [127:0] descriptors[$];
    int update_cycle;
    int sram;
    watchdog_cycles = 40000;
    power_on_reset();
    sram = 0;
    if (!$value$plusargs("stuck_sram=%d", sram) || sram < 0 || sram > 3)
      fail("bist_stuck needs +stuck_sram=2 +stuck_addr=77 +stuck_bit=13 +stuck_value=1");
    tap_ir(IR_BIST_CTRL);
    request_bist(update_cycle);
    book_bist_accepted();
    wait_until_cycle(update_cycle + 2640);
    check_bist_status("BIST with a stuck bit", 0, 1, 0, 0, 1 << sram);

    // the other SRAMs still work
    full_program(2, 8, descriptors);
    load_program(1, descriptors);
    wait_cycles(200);
    start_exchange();
    verify_exchange("exchange after the failed BIST");
  endtask

  task automatic test_tap();
    logic [255:0] dut_out;
    logic [255:0] model_out;
    logic [255:0] pattern;
    logic [127:0] descriptors[$];
    logic [3:0] unused_codes[$];
    watchdog_cycles = 120000;
    power_on_reset();

    // IDCODE straight after trst_n
    tap_idle(1);
    read_idcode("after trst_n");

    // every unused code selects BYPASS
    unused_codes = {4'b0000, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010,
                    4'b1011, 4'b1100, 4'b1101, 4'b1110, IR_BYPASS};
    foreach (unused_codes[i]) begin
      tap_ir(unused_codes[i]);
      pattern = 256'({$urandom(), $urandom()});
      tap_dr(10, pattern, dut_out, model_out);
      if (dut_out[9:0] != {pattern[8:0], 1'b0})
        fail($sformatf("code %b: DR out %b for %b, expected a one-bit delay", unused_codes[i], dut_out[9:0], pattern[9:0]));
      if (model_out[9:0] != {pattern[8:0], 1'b0})
        fail($sformatf("code %b: model DR out %b", unused_codes[i], model_out[9:0]));
    end

    // Test-Logic-Reset by five TMS ones from the middle of a shift
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    read_idcode("after five TMS ones");
    tap_ir(IR_BYPASS);
    tap_ir(IR_IDCODE);
    read_idcode("selected by its code");

    // known counts behind STATUS
    for (int t = 0; t < 8; t++) begin
      if (t == 6)
        descriptors = {clean_walk(8, 8, 0), clean_walk(0, 8, 0), clean_walk(0, 4, 1)};
      else
        full_program(1 + t % 3, 4, descriptors);
      load_program(t, descriptors);
    end
    send_packet({64'h0, 64'h1});
    send_packet({other_header(4'hF, 60'h0)});
    send_packet({other_header(4'h9, 60'h3), 64'h2});
    expect_packet_error = 3;
    wait_cycles(600);
    expect_reject[6] = program_rejects(6);
    start_exchange();
    fork
      verify_exchange("exchange behind STATUS");
      begin
        wait_cycles(LEAD);
        program_write(1, 0, {64'h7, 64'h8}, 1'b0);
      end
    join
    wait_cycles(300);
    book_rejects_again();
    check_status("STATUS fields");

    // the snapshot is taken at Update-IR
    tap_ir(IR_STATUS);
    tap_idle(5);
    send_packet({other_header(4'h0, 60'h5)});
    tap_idle(4);
    tap_dr(224, '0, dut_out, model_out);
    if (dut_out[215:208] != 8'(expect_packet_error))
      fail($sformatf("STATUS snapshot shows packet_error %0d, expected %0d from Update-IR", dut_out[215:208], expect_packet_error));
    if (model_out[215:208] != 8'(expect_packet_error))
      fail($sformatf("model STATUS snapshot shows packet_error %0d", model_out[215:208]));
    expect_packet_error++;
    check_status("STATUS after a new Update-IR");

    // scans that rest in the pause states
    tap_ir_paused(IR_IDCODE);
    pattern = 256'({$urandom(), $urandom()});
    tap_dr_paused(32, 13, pattern, dut_out, model_out);
    if (dut_out[31:0] != IDCODE_VALUE || model_out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %h through Pause-DR, model %h", dut_out[31:0], model_out[31:0]));
    tap_ir_paused(IR_BYPASS);
    tap_dr_paused(10, 4, pattern, dut_out, model_out);
    if (dut_out[9:0] != {pattern[8:0], 1'b0} || model_out[9:0] != {pattern[8:0], 1'b0})
      fail($sformatf("BYPASS through Pause-DR gave %b, model %b, for %b", dut_out[9:0], model_out[9:0], pattern[9:0]));

    // scans with no shift: Update-IR takes the captured IDCODE, and Update-DR
    // of BIST_CTRL takes the captured request level, which is low
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    read_idcode("after an IR scan with no shift");
    tap_ir(IR_BIST_CTRL);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    wait_cycles(200);
    check_bist_status("after a BIST_CTRL scan with no shift", 0, 0, -1, -1, -1);

    // trst_n in the middle of a BIST_CTRL shift of a one, then an access at once
    tap_ir(IR_BIST_CTRL);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    begin
      logic dut_bit;
      logic model_bit;
      tap_step(1'b0, 1'b1, dut_bit, model_bit);
      tap_step(1'b0, 1'b1, dut_bit, model_bit);
    end
    #(5.0);
    trst_n = 1'b0;
    @(negedge tck);
    tms = 1'b0;
    #(2.0);
    trst_n = 1'b1;
    @(posedge tck);
    read_idcode("in the first tck cycle after trst_n");
    wait_cycles(200);
    check_bist_status("after trst_n in a BIST_CTRL shift", 0, 0, -1, -1, -1);

    // a start request that trst_n clears before the core samples it
    cut_bist_request();
    wait_cycles(200);
    check_bist_status("after a start request cut by trst_n", 0, 0, -1, 0, -1);
    start_exchange();
    verify_exchange("exchange after the cut start request");
    wait_cycles(100);
    book_rejects_again();
    check_status("after the cut start request");
  endtask

  // Update-DR of a BIST_CTRL one raises the start request on its falling tck
  // edge, and trst_n falls before the next rising clk edge. Pause-DR waits
  // until that falling edge lands at least 0.1 ns after a clk edge and 0.3 ns
  // before the next one, so no clk edge can meet the request.
  task automatic cut_bist_request();
    real fall_ns;
    real since_rise_ns;
    real to_rise_ns;
    logic dut_bit;
    logic model_bit;
    tap_ir(IR_BIST_CTRL);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b1, 1'b1, dut_bit, model_bit);
    tap_move(1'b0);
    do begin
      tap_move(1'b0);
      fall_ns = $realtime + 5.0 * TCK_HALF_NS;
      since_rise_ns = fall_ns - last_rise_ns - period_ns * $floor((fall_ns - last_rise_ns) / period_ns);
      to_rise_ns = period_ns - since_rise_ns;
    end while (since_rise_ns < 0.1 || to_rise_ns < 0.3);
    tap_move(1'b1);
    tap_move(1'b1);
    @(negedge tck);
    tms = 1'b1;
    #(to_rise_ns / 2.0);
    trst_n = 1'b0;
    #(5.0);
    trst_n = 1'b1;
    tap_idle(1);
  endtask

  // New descriptors 2 to 4 for tile 0, new tags in the odd words of tile 1,
  // and a shorter program for tile 2.
  task automatic rewrite_programs();
    logic [127:0] descriptors[$];
    logic [127:0] descriptor;
    logic [63:0] payload[$];
    payload = {};
    for (int i = 2; i < 5; i++) begin
      descriptor = clean_walk(8 * (i / 2), 8, i % 2);
      payload.push_back(descriptor[63:0]);
      payload.push_back(descriptor[127:64]);
    end
    program_write(0, 4, payload, 1'b1);
    for (int i = 1; i < 6; i += 2) begin
      descriptor = shadow_descriptor(1, i);
      descriptor[117:111] = descriptor[117:111] ^ 7'h55;
      program_write(1, 2 * i + 1, {descriptor[127:64]}, 1'b1);
    end
    full_program(2, 8, descriptors);
    payload = {};
    foreach (descriptors[i]) begin
      payload.push_back(descriptors[i][63:0]);
      payload.push_back(descriptors[i][127:64]);
    end
    program_write(2, 0, payload, 1'b1);
    commit(0, 12, 1'b1);
    commit(1, 12, 1'b1);
    commit(2, 4, 1'b1);
  endtask

  task automatic test_rewrite();
    logic [127:0] descriptors[$];
    watchdog_cycles = 60000;
    power_on_reset();
    for (int t = 0; t < 4; t++) begin
      full_program(6, 8, descriptors);
      load_program(t, descriptors);
    end
    wait_cycles(600);

    // rewrite while the distributor restarts the old programs
    start_exchange();
    fork
      verify_exchange("first program");
      begin
        do
          @(negedge clk);
        while (!dut_sync_done);
        wait_cycles(2);
        rewrite_programs();
      end
    join
    wait_cycles(600);
    start_exchange();
    verify_exchange("rewritten programs");
    wait_cycles(600);
    start_exchange();
    verify_exchange("rewritten programs again");
    wait_cycles(100);
    check_status("after the rewrite");
  endtask

  // The request reaches the core in some cycle A. A sync_start before or in A
  // must win, and one after A finds BIST running and is counted as ignored.
  // Offsets count from the cycle in which the Update-DR edge falls. The first
  // offset that BIST wins puts sync_start in the cycle a in which the run was
  // accepted, so every run of the sweep is accepted that many cycles after its
  // Update-DR edge. The runs that BIST wins then probe the end of the run in
  // turn: a sync_start in port cycle a+2562 meets the run and is ignored, and
  // one in a+2563 starts an exchange.
  task automatic test_bist_sync_tie();
    logic [127:0] descriptors[$];
    int exchange_wins;
    int bist_wins;
    int accept_offset;
    int end_probes [2];
    watchdog_cycles = 120000;
    power_on_reset();
    exchange_wins = 0;
    bist_wins = 0;
    accept_offset = 0;
    end_probes = '{0, 0};
    tap_ir(IR_BIST_CTRL);
    for (int offset = -2; offset < 8; offset++) begin
      int update_cycle;
      bit exchange_seen;
      logic [255:0] dut_out;
      logic [255:0] model_out;

      full_program(1, 8, descriptors);
      load_program(0, descriptors);
      wait_cycles(80);

      fork
        tap_dr(1, 256'd1, dut_out, model_out);
        begin
          @(update_dr_ahead);
          @(negedge clk);
          update_cycle = cycle;
          while (last_rise_ns + real'(update_cycle - cycle + 1) * period_ns <= update_dr_time)
            update_cycle++;
          wait_until_cycle(update_cycle + offset);
          sync_start = 1'b1;
          capture_participants();
          @(negedge clk);
          sync_start = 1'b0;
        end
      join
      wait_until_cycle(exchange_start + LEAD + 7 + 12);
      exchange_seen = lane_records.size() != 0 || sync_done_cycles.size() != 0;
      if (exchange_seen) begin
        exchange_wins++;
        if (bist_wins != 0)
          fail($sformatf("offset %0d: sync_start won after BIST had won at an earlier offset", offset));
        verify_exchange($sformatf("offset %0d: exchange", offset));
        check_bist_status($sformatf("offset %0d: BIST refused", offset), 0, -1, -1, 1, -1);
      end else begin
        bist_wins++;
        expect_sync_ignored++;
        book_bist_accepted();
        if (bist_wins == 1)
          accept_offset = offset;
        check_bist_status($sformatf("offset %0d: BIST running", offset), 1, -1, -1, 0, -1);
        if (exchange_wins != 0) begin
          end_probes[bist_wins % 2]++;
          probe_bist_end(update_cycle + accept_offset, 2562 + bist_wins % 2, offset);
        end
        wait_until_cycle(update_cycle + 2700);
      end
      $display("offset %0d: %s", offset, exchange_seen ? "sync_start won" : "BIST won");
      tap_ir(IR_BIST_CTRL);
    end
    if (exchange_wins == 0 || bist_wins == 0)
      fail($sformatf("the sweep did not cross the tie: %0d exchanges, %0d BIST runs", exchange_wins, bist_wins));
    if (end_probes[0] == 0 || end_probes[1] == 0)
      fail($sformatf("the end of a run was probed %0d times in a+2562 and %0d times in a+2563",
                     end_probes[0], end_probes[1]));
    check_status("after the sweep");
    check_bist_status("after the sweep", 0, 1, 1, -1, 0);
  endtask

  // One sync_start in port cycle accept_cycle + after, for a BIST run accepted
  // in accept_cycle. The run meets sync_start up to a+2562, which is ignored;
  // from a+2563 sync_start starts an exchange, of no program, as the accepted
  // start marked every program unloaded.
  task automatic probe_bist_end(int accept_cycle, int after, int offset);
    string label;
    label = $sformatf("offset %0d: sync_start in a+%0d, a = %0d", offset, after, accept_cycle);
    if (cycle >= accept_cycle + after)
      fail($sformatf("%s: cycle %0d already passed", label, accept_cycle + after));
    wait_until_cycle(accept_cycle + after);
    sync_start = 1'b1;
    if (after > 2562)
      capture_participants();
    @(negedge clk);
    sync_start = 1'b0;
    if (after > 2562) begin
      verify_exchange(label);
    end else begin
      expect_sync_ignored++;
      wait_until_cycle(accept_cycle + after + LEAD + 20);
      if (lane_records.size() != 0 || sync_done_cycles.size() != 0)
        fail($sformatf("%s: an exchange started, while the run meets port cycles a to a+2562", label));
      else
        $display("%s: ignored", label);
    end
  endtask

  task automatic test_reset_exchange();
    logic [127:0] descriptors[$];
    logic [127:0] replacement;
    int fall_cycle;
    int release_cycle;
    watchdog_cycles = 40000;
    power_on_reset();
    for (int t = 0; t < 8; t++) begin
      full_program(16, 8, descriptors);
      load_program(t, descriptors);
    end
    wait_cycles(600);
    start_exchange();
    replacement = shadow_descriptor(3, 0);
    replacement[117:111] = ~replacement[117:111];

    // rst_n in mid-exchange, then a packet in the first cycle out of reset
    fork
      begin
        wait_until_cycle(exchange_start + LEAD + 50);
        fall_cycle = cycle + 1;
        core_reset(6, release_cycle);
        wait_until_cycle(release_cycle + 3);
        program_write(3, 0, {replacement[63:0], replacement[127:64]}, 1'b1);
        commit(3, 32, 1'b1);
      end
      begin
        wait_cycles(LEAD + 60);
        verify_exchange("exchange cut by rst_n", fall_cycle);
      end
    join
    wait_cycles(600);
    start_exchange();
    verify_exchange("exchange after rst_n");
    wait_cycles(50);
    check_status_error("after rst_n in mid-exchange");
  endtask

  task automatic test_errors();
    logic [127:0] descriptors[$];
    logic [63:0] payload[$];
    watchdog_cycles = 120000;
    power_on_reset();

    // bad opcodes, the payload discarded
    send_packet({other_header(4'h0, 60'h1), 64'h2, 64'h3});
    send_packet({other_header(4'hF, 60'h0)});
    send_packet({other_header(4'h4, 60'h7), other_header(4'h1, 60'h0)});
    expect_packet_error = 3;

    // a count above 64 leaves tile 1 as it was
    full_program(2, 8, descriptors);
    load_program(1, descriptors);
    commit(1, 65, 1'b1);

    // words beyond 127 are dropped
    program_write(2, 126, {64'h11, 64'h12, 64'h13, 64'h14}, 1'b1);

    // payload after COMMIT
    full_program(3, 4, descriptors);
    payload = {};
    foreach (descriptors[i]) begin
      payload.push_back(descriptors[i][63:0]);
      payload.push_back(descriptors[i][127:64]);
    end
    program_write(3, 0, payload, 1'b1);
    send_packet({commit_header(3, 6), 64'h21, 64'h22});
    shadow_loaded[3] = 1'b1;
    shadow_count[3] = 6;
    expect_packet_error += 2;

    // tile 5 underruns on bank 0 and ends cleanly, tile 6 has a rejected descriptor
    descriptors = {make_descriptor(0, 4, 0, 0, 16, 1, 1, 0, 0, 5), make_descriptor(1024, 4, 0, 0, 16, 1, 1, 0, 1, 6),
               clean_walk(48, 8, 0)};
    load_program(5, descriptors);
    descriptors = {clean_walk(8, 8, 0), clean_walk(0, 8, 0), clean_walk(0, 8, 1)};
    load_program(6, descriptors);
    commit(0, 0, 1'b1);
    wait_cycles(600);
    expect_reject[6] = program_rejects(6);
    start_exchange();
    exchange_unchecked[5] = 1'b1;
    verify_exchange("exchange with an underrun");
    expect_underrun[5] = -1;
    wait_cycles(300);
    book_rejects_again();
    check_status("errors and tile counts");

    // CLEAR_STATUS, then a payload word after it
    send_packet({clear_header()});
    expect_packet_error = 0;
    check_status_error("after CLEAR_STATUS");
    send_packet({clear_header(), 64'h33});
    expect_packet_error = 1;
    wait_cycles(20);
    check_status("CLEAR_STATUS with a payload word");

    // the count saturates at 255
    payload = {};
    for (int i = 0; i < 300; i++)
      payload.push_back({$urandom(), $urandom()});
    program_write(7, 127, payload, 1'b1);
    check_status("saturated packet_error_count");

    // clean programs, and drops in a long exchange saturate write_drop_count
    send_packet({clear_header()});
    expect_packet_error = 0;
    full_program(16, 16, descriptors);
    load_program(5, descriptors);
    full_program(2, 8, descriptors);
    load_program(6, descriptors);
    wait_cycles(600);
    start_exchange();
    expect_underrun[5] = 0;
    fork
      verify_exchange("exchange after the errors");
      begin
        wait_cycles(4);
        repeat (2) begin
          payload = {};
          for (int i = 0; i < 128; i++)
            payload.push_back({$urandom(), $urandom()});
          program_write(5, 0, payload, 1'b0);
        end
      end
    join
    wait_cycles(50);
    check_status("saturated write_drop_count");
    send_packet({clear_header()});
    expect_write_drop = 0;
    check_status_error("after the last CLEAR_STATUS");

    // late loads in every tile
    for (int t = 0; t < 8; t++) begin
      late_program(descriptors);
      load_program(t, descriptors);
    end
    wait_cycles(600);
    run_skipping_exchange("late loads");
    for (int t = 0; t < 8; t++) begin
      if (expect_underrun[t] < 16)
        fail($sformatf("late loads: tile %0d skipped %0d words, expected at least 16", t, expect_underrun[t]));
    end
    wait_cycles(100);
    check_status("after the late loads");

    // links stalled behind full queues
    for (int t = 0; t < 8; t++) begin
      stalled_program(t % 4, descriptors);
      load_program(t, descriptors);
    end
    wait_cycles(600);
    link_stall_cycles = '{default: 0};
    run_skipping_exchange("stalled links");
    for (int t = 0; t < 8; t++) begin
      $display("stalled links: tile %0d link stalled %0d cycles, %0d words on lane 0, %0d skipped", t,
               link_stall_cycles[t], lane_words[2 * t], expect_underrun[t]);
      if (link_stall_cycles[t] < 20 || lane_words[2 * t] == 0 || expect_underrun[t] == 0)
        fail($sformatf("stalled links: tile %0d needs a stalled link, lane 0 words and skips", t));
    end
    wait_cycles(100);
    check_status("after the stalled links");

    // walkers that meet at the banks
    for (int t = 0; t < 8; t++) begin
      contended_program(descriptors);
      load_program(t, descriptors);
    end
    wait_cycles(600);
    run_skipping_exchange("bank conflicts");
    for (int t = 0; t < 8; t++) begin
      if (expect_underrun[t] == 0)
        fail($sformatf("bank conflicts: tile %0d skipped no word", t));
    end
    wait_cycles(100);
    check_status("after the bank conflicts");

    // A walk of 20 words on lane 0 waits behind four parked walks and arrives
    // so late that every word is skipped, which gives an exact count of 20.
    for (int t = 0; t < 8; t++) begin
      descriptors = {};
      for (int p = 0; p < 4; p++)
        descriptors.push_back(clean_walk(24 * p, 24, 1));
      descriptors.push_back(make_descriptor($urandom(), $urandom(), 0, 0, 20, 1, 1, 0, 0, t));
      load_program(t, descriptors);
    end
    wait_cycles(600);
    run_skipping_exchange("whole walk skipped");
    for (int t = 0; t < 8; t++)
      expect_underrun[t] = 20;
    wait_cycles(100);
    check_status("after the skipped walks");
  endtask

  // run
  initial begin
    real phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    memory_seed = $urandom();
    phase = real'($urandom_range(0, 39999)) / 1000.0;
    start_test_clock(phase);
    $display("test %s seed %0d period %0.3f ns, R = %0d", test_name, seed, period_ns, R);

    case (test_name)
      "workload":               test_workload();
      "lead":                   test_lead();
      "config_during_exchange": test_config_during_exchange();
      "bist_refused":           test_bist_refused();
      "reset_packet":           test_reset_packet();
      "bist_pass":              test_bist_pass();
      "bist_stuck":             test_bist_stuck();
      "tap":                    test_tap();
      "rewrite":                test_rewrite();
      "bist_sync_tie":          test_bist_sync_tie();
      "reset_exchange":         test_reset_exchange();
      "errors":                 test_errors();
      default:                  fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (lane_records.size() != 0)
      fail($sformatf("%0d lane words after the last exchange", lane_records.size()));
    if (sync_done_cycles.size() != 0)
      fail("sync_done after the last exchange");
    finish_bench();
  end

endmodule
