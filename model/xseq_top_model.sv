// Reference model of xseq_top, built around eight partition models
module xseq_top_model (
  input  logic              clk,
  input  logic              rst_n,
  output logic [31:0]       bank_req_valid,
  output logic [32*14-1:0]  bank_req_addr,
  input  logic [32*64-1:0]  bank_rsp_data,
  output logic [15:0]       lane_valid,
  output logic [16*64-1:0]  lane_data,
  output logic [16*7-1:0]   lane_tag,
  output logic [15:0]       lane_parity,
  input  logic              ingress_valid,
  input  logic [63:0]       ingress_data,
  input  logic              sync_start,
  output logic              sync_done,
  output logic              status_error,
  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  input  logic              trst_n
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1005E001;

  localparam logic [3:0] OPCODE_WRITE  = 4'd1;
  localparam logic [3:0] OPCODE_COMMIT = 4'd2;
  localparam logic [3:0] OPCODE_CLEAR  = 4'd3;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_STATUS      = 4'b0100;

  typedef enum logic [2:0] {
    PACKET_NONE,
    PACKET_WRITE,
    PACKET_CONTROL,
    PACKET_DISCARD
  } packet_state_t;

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  // reset synchronizer and pipeline
  logic [1:0] reset_sync;
  logic [1:0] reset_pipe;
  logic       core_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_sync <= 2'b00;
    else
      reset_sync <= {reset_sync[0], 1'b1};
  end

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], reset_sync[1]};
  end

  assign core_rst_n = reset_pipe[1];

  // partition links
  logic [7:0]   desc_valid;
  logic [7:0]   desc_ready;
  logic [127:0] desc_data [8];
  logic [7:0]   desc_flush;
  logic [16:0]  slot_count;
  logic         slot_active;
  logic [7:0]   tile_idle;
  logic [7:0]   tile_status_error;
  logic [15:0]  underrun_count [8];
  logic [7:0]   reject_count [8];

  for (genvar t = 0; t < 8; t++) begin : tile
    xseq_tile_model #(
      .PREFETCH_ROWS (xseq_tile_pkg::PREFETCH_ROWS)
    ) u_tile (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .bank_req_valid (bank_req_valid[4*t +: 4]),
      .bank_req_addr  (bank_req_addr[56*t +: 56]),
      .bank_rsp_data  (bank_rsp_data[256*t +: 256]),
      .lane_valid     (lane_valid[2*t +: 2]),
      .lane_data      (lane_data[128*t +: 128]),
      .lane_tag       (lane_tag[14*t +: 14]),
      .lane_parity    (lane_parity[2*t +: 2]),
      .desc_valid     (desc_valid[t]),
      .desc_ready     (desc_ready[t]),
      .desc_data      (desc_data[t]),
      .desc_flush     (desc_flush[t]),
      .slot_count     (slot_count),
      .slot_active    (slot_active),
      .tile_idle      (tile_idle[t]),
      .status_error   (tile_status_error[t]),
      .underrun_count (underrun_count[t]),
      .reject_count   (reject_count[t])
    );
  end

  // program storage with optional stuck bit
  logic [63:0] program_memory [4][256];
  int          stuck_sram;
  int          stuck_address;
  int          stuck_bit;
  int          stuck_value;

  initial begin
    stuck_sram = -1;
    stuck_address = 0;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_sram=%d", stuck_sram)) begin
      void'($value$plusargs("stuck_addr=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
    end
  end

  function automatic logic [63:0] read_memory(int sram, logic [7:0] address);
    logic [63:0] word;
    word = program_memory[sram][address];
    if (sram == stuck_sram && int'(address) == stuck_address)
      word[stuck_bit] = stuck_value[0];
    return word;
  endfunction

  // test clock side of the crossings
  logic       bist_request;
  logic [1:0] bist_ack_sync;
  logic       snapshot_toggle;
  logic [7:0] bist_status_tck [2];

  // port registers
  // A word or sync_start at the ports in cycle c acts in core cycle c + 1,
  // which puts the flush of c at c + 2 and a COMMIT's first offer at c + 6.
  logic        ingress_seen;
  logic        ingress_before;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_sync;

  always_ff @(posedge clk) begin
    ingress_seen <= ingress_valid;
    ingress_before <= ingress_seen;
  end

  // decoder
  packet_state_t packet_state;
  logic [2:0]    packet_tile;
  logic [7:0]    packet_word;
  logic          write_pending;
  logic [1:0]    write_sram;
  logic [7:0]    write_address;
  logic [63:0]   write_word;

  // programs and links
  logic [7:0]   loaded;
  logic [6:0]   program_count [8];
  logic [6:0]   next_index [8];
  logic [7:0]   in_flight;
  logic [7:0]   ready_before;
  logic [7:0]   taken_before;

  // SRAM reads
  // An open pair waits for its odd word, which lands on the link two cycles
  // after it is read.
  logic [3:0]   pair_open;
  logic [3:0]   pair_tile;
  logic [5:0]   pair_index [4];
  logic [63:0]  pair_even [4];
  logic [3:0]   last_turn;
  logic [3:0]   odd_valid [2];
  logic [3:0]   odd_tile [2];
  logic [127:0] odd_data [2][4];

  // exchange
  logic       exchange_running;
  logic [7:0] participant;
  logic       start_seen;
  logic       visible;

  // BIST
  logic       bist_busy;
  logic       bist_issuing;
  logic [1:0] bist_drain;
  logic       bist_done;
  logic       bist_pass;
  logic       bist_refused;
  logic [3:0] bist_failed;
  logic [2:0] bist_element;
  logic [7:0] bist_address;
  logic       bist_step;

  logic [1:0] request_sync;
  logic       request_seen;
  logic [1:0] snapshot_sync;
  logic       snapshot_seen;

  logic [7:0]   write_drop_count;
  logic [7:0]   sync_ignored_count;
  logic [7:0]   packet_error_count;
  logic [223:0] status_snapshot;

  // core clock
  always_ff @(posedge clk) begin : core
    logic          header;
    logic          payload;
    logic [3:0]    opcode;
    logic [2:0]    tile_index;
    logic [7:0]    member;
    logic          drop;
    logic          error;
    logic          clear;
    logic [7:0]    write_drop_next;
    logic [7:0]    sync_ignored_next;
    logic [7:0]    packet_error_next;
    logic          start;
    logic          ignored;
    logic          request_event;
    logic          accept;
    logic [7:0]    cancel;
    logic [7:0]    loaded_next;
    logic [3:0]    port_busy;
    logic [7:0]    eligible;
    logic [7:0]    part_done;
    logic [7:0]    link_load;
    logic          finish;
    logic          visible_next;
    logic [16:0]   count_next;
    logic          bist_read_element;
    logic          bist_write_element;
    logic [63:0]   bist_expect;
    logic [63:0]   bist_write_value;
    logic [7:0]    bist_index;
    logic [3:0]    bist_fail_now;
    int            pick;
    int            tile_even;
    int            tile_odd;
    logic [223:0]  live_status;

    request_sync <= {request_sync[0], bist_request};
    snapshot_sync <= {snapshot_sync[0], snapshot_toggle};

    if (!core_rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      port_sync <= 1'b0;
      packet_state <= PACKET_NONE;
      packet_tile <= '0;
      packet_word <= '0;
      write_pending <= 1'b0;
      loaded <= '0;
      in_flight <= '0;
      ready_before <= '0;
      taken_before <= '0;
      pair_open <= '0;
      pair_tile <= '0;
      last_turn <= '1;
      odd_valid[0] <= '0;
      odd_valid[1] <= '0;
      desc_valid <= '0;
      desc_flush <= '0;
      for (int t = 0; t < 8; t++) begin
        program_count[t] <= '0;
        next_index[t] <= '0;
        desc_data[t] <= '0;
      end
      exchange_running <= 1'b0;
      participant <= '0;
      start_seen <= 1'b0;
      visible <= 1'b0;
      slot_active <= 1'b0;
      slot_count <= '0;
      sync_done <= 1'b0;
      bist_busy <= 1'b0;
      bist_issuing <= 1'b0;
      bist_drain <= '0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_refused <= 1'b0;
      bist_failed <= '0;
      bist_element <= '0;
      bist_address <= '0;
      bist_step <= 1'b0;
      request_seen <= request_sync[1];
      snapshot_seen <= snapshot_sync[1];
      write_drop_count <= '0;
      sync_ignored_count <= '0;
      packet_error_count <= '0;
      status_error <= 1'b0;
    end else begin
      port_valid <= ingress_valid;
      port_data <= ingress_data;
      port_sync <= sync_start;

      header = port_valid && !ingress_before;
      payload = port_valid && ingress_before;
      opcode = port_data[63:60];
      member = exchange_running ? participant : 8'd0;
      cancel = '0;
      loaded_next = loaded;
      drop = 1'b0;
      error = 1'b0;

      // SRAM port: BIST, then the write taken in the cycle before, then reads
      port_busy = '0;
      if (write_pending) begin
        program_memory[write_sram][write_address] <= write_word;
        port_busy[write_sram] = 1'b1;
      end
      write_pending <= 1'b0;
      if (bist_issuing)
        port_busy = '1;

      // configuration decoder
      if (header) begin
        tile_index = port_data[58:56];
        packet_tile <= tile_index;
        packet_word <= {1'b0, port_data[54:48]};
        if (opcode == OPCODE_WRITE) begin
          packet_state <= PACKET_WRITE;
        end else if (opcode == OPCODE_COMMIT) begin
          packet_state <= PACKET_CONTROL;
          if (port_data[38:32] > 7'd64)
            error = 1'b1;
          else if (bist_busy || member[tile_index])
            drop = 1'b1;
          else begin
            loaded_next[tile_index] = 1'b1;
            cancel[tile_index] = 1'b1;
            program_count[tile_index] <= port_data[38:32];
          end
        end else if (opcode == OPCODE_CLEAR) begin
          packet_state <= PACKET_CONTROL;
        end else begin
          packet_state <= PACKET_DISCARD;
          error = 1'b1;
        end
      end else if (payload) begin
        if (packet_state == PACKET_WRITE) begin
          tile_index = packet_tile;
          if (packet_word > 8'd127)
            error = 1'b1;
          else if (bist_busy || member[{tile_index[2:1], 1'b0}] || member[{tile_index[2:1], 1'b1}])
            drop = 1'b1;
          else begin
            write_pending <= 1'b1;
            write_sram <= tile_index[2:1];
            write_address <= {tile_index[0], packet_word[6:0]};
            write_word <= port_data;
            loaded_next[tile_index] = 1'b0;
            cancel[tile_index] = 1'b1;
          end
          if (packet_word <= 8'd127)
            packet_word <= packet_word + 8'd1;
        end else if (packet_state == PACKET_CONTROL) begin
          error = 1'b1;
        end
      end

      // exchange start and BIST request
      start = port_sync && !exchange_running && !bist_busy;
      ignored = port_sync && bist_busy;
      request_event = request_sync[1] && !request_seen;
      request_seen <= request_sync[1];
      accept = 1'b0;

      if (request_event) begin
        if (!exchange_running && !port_valid && !bist_busy && !start) begin
          accept = 1'b1;
          bist_busy <= 1'b1;
          bist_issuing <= 1'b1;
          bist_refused <= 1'b0;
          bist_pass <= 1'b0;
          bist_failed <= '0;
          bist_element <= '0;
          bist_address <= '0;
          bist_step <= 1'b0;
          loaded_next = '0;
          cancel = '1;
        end else begin
          bist_refused <= 1'b1;
        end
      end

      // March C- on all four SRAMs, then three cycles until the result stands
      if (bist_issuing) begin
        bist_index = (bist_element == 3'd3 || bist_element == 3'd4) ? ~bist_address : bist_address;
        bist_read_element = (bist_element != 3'd0) && !bist_step;
        bist_write_element = (bist_element == 3'd0) || bist_step;
        bist_expect = (bist_element == 3'd2 || bist_element == 3'd4) ? '1 : '0;
        bist_write_value = (bist_element == 3'd1 || bist_element == 3'd3) ? '1 : '0;
        bist_fail_now = '0;
        for (int k = 0; k < 4; k++) begin
          if (bist_read_element && read_memory(k, bist_index) != bist_expect)
            bist_fail_now[k] = 1'b1;
          if (bist_write_element && bist_element != 3'd5)
            program_memory[k][bist_index] <= bist_write_value;
        end
        bist_failed <= bist_failed | bist_fail_now;
        if (bist_element == 3'd0 || bist_element == 3'd5 || bist_step) begin
          bist_step <= 1'b0;
          bist_address <= bist_address + 8'd1;
          if (bist_address == 8'd255) begin
            if (bist_element == 3'd5) begin
              bist_issuing <= 1'b0;
              bist_drain <= 2'd3;
            end else begin
              bist_element <= bist_element + 3'd1;
            end
          end
        end else begin
          bist_step <= 1'b1;
        end
      end else if (bist_drain != 2'd0) begin
        bist_drain <= bist_drain - 2'd1;
        if (bist_drain == 2'd1) begin
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_pass <= bist_failed == '0;
        end
      end

      // counts, cleared before this cycle's events count
      clear = header && opcode == OPCODE_CLEAR;
      write_drop_next = clear ? 8'd0 : write_drop_count;
      sync_ignored_next = clear ? 8'd0 : sync_ignored_count;
      packet_error_next = clear ? 8'd0 : packet_error_count;
      if (drop && write_drop_next != 8'd255)
        write_drop_next = write_drop_next + 8'd1;
      if (ignored && sync_ignored_next != 8'd255)
        sync_ignored_next = sync_ignored_next + 8'd1;
      if (error && packet_error_next != 8'd255)
        packet_error_next = packet_error_next + 8'd1;
      write_drop_count <= write_drop_next;
      sync_ignored_count <= sync_ignored_next;
      packet_error_count <= packet_error_next;

      // end of each member's part
      // tile_idle describes the cycle before, so a handover in that cycle
      // keeps the part open.
      for (int t = 0; t < 8; t++) begin
        part_done[t] = (!loaded[t] || next_index[t] == program_count[t]) && !in_flight[t]
                       && !desc_valid[t] && !taken_before[t] && tile_idle[t];
      end
      finish = visible && ((part_done | ~member) == 8'hFF);

      // slot timer
      start_seen <= start;
      sync_done <= finish;
      if (start) begin
        exchange_running <= 1'b1;
        participant <= loaded;
      end else if (sync_done) begin
        exchange_running <= 1'b0;
        participant <= '0;
      end
      if (start_seen) begin
        visible_next = 1'b1;
        count_next = '0;
      end else begin
        visible_next = visible && !finish;
        count_next = visible ? slot_count + 17'd1 : slot_count;
      end
      visible <= visible_next;
      slot_active <= visible_next;
      slot_count <= count_next;

      // reads: a tile is read when it has no read in flight and its link is
      // empty, or has just been offered with desc_ready high the cycle before
      for (int t = 0; t < 8; t++) begin
        eligible[t] = loaded[t] && (!exchange_running || participant[t]) && next_index[t] != program_count[t]
                      && !in_flight[t] && (!desc_valid[t] || (ready_before[t] && !taken_before[t]));
      end

      // odd words landing on the links
      link_load = '0;
      for (int k = 0; k < 4; k++) begin
        pick = 2 * k + int'(odd_tile[1][k]);
        if (odd_valid[1][k] && !cancel[pick]) begin
          link_load[pick] = 1'b1;
          desc_data[pick] <= odd_data[1][k];
        end
        odd_valid[1][k] <= odd_valid[0][k] && !cancel[2 * k + int'(odd_tile[0][k])];
        odd_tile[1][k] <= odd_tile[0][k];
        odd_data[1][k] <= odd_data[0][k];
        odd_valid[0][k] <= 1'b0;
      end

      // each SRAM serves its two tiles in turn
      for (int k = 0; k < 4; k++) begin
        tile_even = 2 * k;
        tile_odd = 2 * k + 1;
        if (!port_busy[k] && pair_open[k]) begin
          pick = 2 * k + int'(pair_tile[k]);
          odd_valid[0][k] <= !cancel[pick];
          odd_tile[0][k] <= pair_tile[k];
          odd_data[0][k] <= {read_memory(k, {pair_tile[k], pair_index[k], 1'b1}), pair_even[k]};
          pair_open[k] <= 1'b0;
        end else if (!port_busy[k] && (eligible[tile_even] || eligible[tile_odd])) begin
          if (eligible[tile_even] && eligible[tile_odd])
            pick = last_turn[k] ? tile_even : tile_odd;
          else
            pick = eligible[tile_odd] ? tile_odd : tile_even;
          pair_open[k] <= !cancel[pick];
          pair_tile[k] <= pick[0];
          pair_index[k] <= next_index[pick][5:0];
          pair_even[k] <= read_memory(k, {pick[0], next_index[pick][5:0], 1'b0});
          last_turn[k] <= pick[0];
          if (!cancel[pick]) begin
            in_flight[pick] <= 1'b1;
            next_index[pick] <= next_index[pick] + 7'd1;
          end
        end else if (cancel[2 * k + int'(pair_tile[k])]) begin
          pair_open[k] <= 1'b0;
        end
      end

      // links
      for (int t = 0; t < 8; t++) begin
        if (link_load[t])
          in_flight[t] <= 1'b0;
        if (link_load[t])
          desc_valid[t] <= 1'b1;
        else if (desc_ready[t])
          desc_valid[t] <= 1'b0;
        if (sync_done)
          next_index[t] <= '0;
        if (cancel[t]) begin
          desc_valid[t] <= 1'b0;
          in_flight[t] <= 1'b0;
          next_index[t] <= '0;
        end
      end
      ready_before <= desc_ready;
      taken_before <= desc_valid & desc_ready;
      desc_flush <= cancel;
      loaded <= loaded_next;

      // status
      for (int t = 0; t < 8; t++) begin
        live_status[24*t +: 16] = underrun_count[t];
        live_status[24*t+16 +: 8] = reject_count[t];
      end
      live_status[199:192] = write_drop_count;
      live_status[207:200] = sync_ignored_count;
      live_status[215:208] = packet_error_count;
      live_status[223:216] = tile_status_error;
      snapshot_seen <= snapshot_sync[1];
      if (snapshot_sync[1] != snapshot_seen)
        status_snapshot <= live_status;

      status_error <= (tile_status_error != '0) || (write_drop_count != '0)
                      || (sync_ignored_count != '0) || (packet_error_count != '0);
    end
  end

  // test access port
  tap_state_t   tap_state;
  logic [3:0]   instruction;
  logic [3:0]   instruction_shift;
  logic [223:0] data_shift;
  int           data_length;

  always_comb begin
    case (instruction)
      IR_IDCODE:      data_length = 32;
      IR_BIST_STATUS: data_length = 8;
      IR_STATUS:      data_length = 224;
      default:        data_length = 1;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
      instruction_shift <= '0;
      data_shift <= '0;
      bist_ack_sync <= '0;
      bist_status_tck[0] <= '0;
      bist_status_tck[1] <= '0;
    end else begin
      bist_ack_sync <= {bist_ack_sync[0], request_seen};
      bist_status_tck[0] <= {bist_failed, bist_refused, bist_pass, bist_done, bist_busy};
      bist_status_tck[1] <= bist_status_tck[0];

      case (tap_state)
        TAP_RESET:      tap_state <= tms ? TAP_RESET : TAP_IDLE;
        TAP_IDLE:       tap_state <= tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR:  tap_state <= tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: tap_state <= tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR:   tap_state <= tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR:   tap_state <= tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR:   tap_state <= tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR:   tap_state <= tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR:  tap_state <= tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR:  tap_state <= tms ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: tap_state <= tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR:   tap_state <= tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR:   tap_state <= tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR:   tap_state <= tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR:   tap_state <= tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        TAP_UPDATE_IR:  tap_state <= tms ? TAP_SELECT_DR : TAP_IDLE;
        default:        tap_state <= TAP_RESET;
      endcase

      if (tap_state == TAP_CAPTURE_IR)
        instruction_shift <= 4'b0001;
      else if (tap_state == TAP_SHIFT_IR)
        instruction_shift <= {tdi, instruction_shift[3:1]};

      if (tap_state == TAP_CAPTURE_DR) begin
        data_shift <= '0;
        case (instruction)
          IR_IDCODE:      data_shift[31:0] <= IDCODE_VALUE;
          IR_BIST_CTRL:   data_shift[0] <= bist_request;
          IR_BIST_STATUS: data_shift[7:0] <= bist_status_tck[1];
          IR_STATUS:      data_shift <= status_snapshot;
          default:        data_shift[0] <= 1'b0;
        endcase
      end else if (tap_state == TAP_SHIFT_DR) begin
        data_shift <= data_shift >> 1;
        data_shift[data_length-1] <= tdi;
      end
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      tdo <= 1'b0;
      bist_request <= 1'b0;
      snapshot_toggle <= 1'b0;
    end else begin
      if (tap_state == TAP_SHIFT_DR)
        tdo <= data_shift[0];
      else if (tap_state == TAP_SHIFT_IR)
        tdo <= instruction_shift[0];

      if (tap_state == TAP_RESET)
        instruction <= IR_IDCODE;
      else if (tap_state == TAP_UPDATE_IR) begin
        instruction <= instruction_shift;
        if (instruction_shift == IR_STATUS)
          snapshot_toggle <= !snapshot_toggle;
      end

      if (bist_ack_sync[1])
        bist_request <= 1'b0;
      else if (tap_state == TAP_UPDATE_DR && instruction == IR_BIST_CTRL && data_shift[0])
        bist_request <= 1'b1;
    end
  end

endmodule
