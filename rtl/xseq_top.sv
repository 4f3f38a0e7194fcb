// Ezhou-XSEQ top: eight partitions, their program SRAMs, distribution, sync, BIST and TAP
module xseq_top
  import xseq_top_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic [31:0]   bank_req_valid,
  output logic [447:0]  bank_req_addr,
  input  logic [2047:0] bank_rsp_data,
  output logic [15:0]   lane_valid,
  output logic [1023:0] lane_data,
  output logic [111:0]  lane_tag,
  output logic [15:0]   lane_parity,
  input  logic          ingress_valid,
  input  logic [63:0]   ingress_data,
  input  logic          sync_start,
  output logic          sync_done,
  output logic          status_error,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  // The top's own chain inputs (64 to 68) have no load until scan insertion.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [68:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [68:0]   scan_out
);

  logic          core_rst_n;
  logic          distributor_rst_n;
  logic          tap_rst_n;
  logic [7:0]    tile_rst_n;

  // tile links and status
  logic [7:0]    desc_valid;
  logic [7:0]    desc_ready;
  logic [1023:0] desc_data;
  logic [7:0]    desc_flush;
  logic [135:0]  slot_count;
  logic [7:0]    slot_active;
  logic [7:0]    tile_idle;
  logic [7:0]    tile_error;
  logic [127:0]  underrun_count;
  logic [63:0]   reject_count;

  // configuration
  logic          decoder_idle;
  logic [7:0]    unload;
  logic          commit_valid;
  logic [2:0]    commit_tile;
  logic [6:0]    commit_count;
  logic          write_valid;
  logic [1:0]    write_sram;
  logic [7:0]    write_addr;
  logic [63:0]   write_data;
  logic [7:0]    write_drop_count;
  logic [7:0]    sync_ignored_count;
  logic [7:0]    packet_error_count;

  // exchange
  logic          running;
  logic [7:0]    member;
  logic [7:0]    loaded;
  logic [7:0]    part_done;
  logic          sync_ignored;

  // program SRAM ports
  logic [3:0]    read_valid;
  logic [31:0]   read_addr;
  logic [255:0]  read_data;

  // BIST and TAP
  logic          bist_request;
  logic          bist_accept;
  logic          bist_refuse;
  logic          bist_valid;
  logic          bist_write;
  logic [7:0]    bist_addr;
  logic          bist_one;
  logic          bist_busy;
  logic [7:0]    bist_status;
  logic [223:0]  status_snapshot;

  xseq_reset_sync u_reset_sync (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .distributor_rst_n (distributor_rst_n),
    .tap_rst_n         (tap_rst_n),
    .tile_rst_n        (tile_rst_n)
  );

  xseq_ingress_decoder u_ingress_decoder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ingress_valid      (ingress_valid),
    .ingress_data       (ingress_data),
    .bist_busy          (bist_busy),
    .member             (member),
    .sync_ignored       (sync_ignored),
    .tile_error         (tile_error),
    .idle               (decoder_idle),
    .unload             (unload),
    .commit_valid       (commit_valid),
    .commit_tile        (commit_tile),
    .commit_count       (commit_count),
    .write_valid        (write_valid),
    .write_sram         (write_sram),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .write_drop_count   (write_drop_count),
    .sync_ignored_count (sync_ignored_count),
    .packet_error_count (packet_error_count),
    .status_error       (status_error)
  );

  xseq_slot_timer u_slot_timer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_rst_n    (tile_rst_n),
    .sync_start    (sync_start),
    .bist_request  (bist_request),
    .bist_busy     (bist_busy),
    .decoder_idle  (decoder_idle),
    .loaded        (loaded),
    .part_done     (part_done),
    .bist_accept   (bist_accept),
    .bist_refuse   (bist_refuse),
    .sync_ignored  (sync_ignored),
    .running       (running),
    .member        (member),
    .sync_done     (sync_done),
    .slot_count    (slot_count),
    .slot_active   (slot_active)
  );

  xseq_desc_distributor u_desc_distributor (
    .clk           (clk),
    .rst_n         (distributor_rst_n),
    .tile_rst_n    (tile_rst_n),
    .scan_en       (scan_en),
    .unload        (unload),
    .commit_valid  (commit_valid),
    .commit_tile   (commit_tile),
    .commit_count  (commit_count),
    .bist_accept   (bist_accept),
    .running       (running),
    .member        (member),
    .exchange_over (sync_done),
    .loaded        (loaded),
    .part_done     (part_done),
    .bist_active   (bist_valid),
    .write_valid   (write_valid),
    .write_sram    (write_sram),
    .read_valid    (read_valid),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .desc_flush    (desc_flush),
    .tile_idle     (tile_idle)
  );

  // program SRAMs
  xseq_sram u_sram0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   ({64{bist_one}}),
    .write_valid (write_valid && write_sram == 2'd0),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid[0]),
    .read_addr   (read_addr[7:0]),
    .read_data   (read_data[63:0])
  );

  xseq_sram u_sram1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   ({64{bist_one}}),
    .write_valid (write_valid && write_sram == 2'd1),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid[1]),
    .read_addr   (read_addr[15:8]),
    .read_data   (read_data[127:64])
  );

  xseq_sram u_sram2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   ({64{bist_one}}),
    .write_valid (write_valid && write_sram == 2'd2),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid[2]),
    .read_addr   (read_addr[23:16]),
    .read_data   (read_data[191:128])
  );

  xseq_sram u_sram3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   ({64{bist_one}}),
    .write_valid (write_valid && write_sram == 2'd3),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid[3]),
    .read_addr   (read_addr[31:24]),
    .read_data   (read_data[255:192])
  );

  xseq_mbist u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .accept     (bist_accept),
    .refuse     (bist_refuse),
    .read_data  (read_data),
    .sram_valid (bist_valid),
    .sram_write (bist_write),
    .sram_addr  (bist_addr),
    .sram_one   (bist_one),
    .busy       (bist_busy),
    .status     (bist_status)
  );

  // STATUS register
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      status_snapshot[24*t +: 16] = underrun_count[16*t +: 16];
      status_snapshot[24*t+16 +: 8] = reject_count[8*t +: 8];
    end
    status_snapshot[199:192] = write_drop_count;
    status_snapshot[207:200] = sync_ignored_count;
    status_snapshot[215:208] = packet_error_count;
    status_snapshot[223:216] = tile_error;
  end

  xseq_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .clk          (clk),
    .rst_n        (tap_rst_n),
    .scan_en      (scan_en),
    .status_in    (status_snapshot),
    .bist_status  (bist_status),
    .bist_request (bist_request),
    .bist_taken   (bist_accept || bist_refuse)
  );

  // partitions
  // Bank ports and lanes connect straight to the top's ports, and each
  // partition's scan chains come straight out at index 8t+k.
  xseq_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .bank_req_valid (bank_req_valid[3:0]),
    .bank_req_addr  (bank_req_addr[55:0]),
    .bank_rsp_data  (bank_rsp_data[255:0]),
    .lane_valid     (lane_valid[1:0]),
    .lane_data      (lane_data[127:0]),
    .lane_tag       (lane_tag[13:0]),
    .lane_parity    (lane_parity[1:0]),
    .desc_valid     (desc_valid[0]),
    .desc_ready     (desc_ready[0]),
    .desc_data      (desc_data[127:0]),
    .desc_flush     (desc_flush[0]),
    .slot_count     (slot_count[16:0]),
    .slot_active    (slot_active[0]),
    .tile_idle      (tile_idle[0]),
    .status_error   (tile_error[0]),
    .underrun_count (underrun_count[15:0]),
    .reject_count   (reject_count[7:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  xseq_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .bank_req_valid (bank_req_valid[7:4]),
    .bank_req_addr  (bank_req_addr[111:56]),
    .bank_rsp_data  (bank_rsp_data[511:256]),
    .lane_valid     (lane_valid[3:2]),
    .lane_data      (lane_data[255:128]),
    .lane_tag       (lane_tag[27:14]),
    .lane_parity    (lane_parity[3:2]),
    .desc_valid     (desc_valid[1]),
    .desc_ready     (desc_ready[1]),
    .desc_data      (desc_data[255:128]),
    .desc_flush     (desc_flush[1]),
    .slot_count     (slot_count[33:17]),
    .slot_active    (slot_active[1]),
    .tile_idle      (tile_idle[1]),
    .status_error   (tile_error[1]),
    .underrun_count (underrun_count[31:16]),
    .reject_count   (reject_count[15:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  xseq_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .bank_req_valid (bank_req_valid[11:8]),
    .bank_req_addr  (bank_req_addr[167:112]),
    .bank_rsp_data  (bank_rsp_data[767:512]),
    .lane_valid     (lane_valid[5:4]),
    .lane_data      (lane_data[383:256]),
    .lane_tag       (lane_tag[41:28]),
    .lane_parity    (lane_parity[5:4]),
    .desc_valid     (desc_valid[2]),
    .desc_ready     (desc_ready[2]),
    .desc_data      (desc_data[383:256]),
    .desc_flush     (desc_flush[2]),
    .slot_count     (slot_count[50:34]),
    .slot_active    (slot_active[2]),
    .tile_idle      (tile_idle[2]),
    .status_error   (tile_error[2]),
    .underrun_count (underrun_count[47:32]),
    .reject_count   (reject_count[23:16]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  xseq_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .bank_req_valid (bank_req_valid[15:12]),
    .bank_req_addr  (bank_req_addr[223:168]),
    .bank_rsp_data  (bank_rsp_data[1023:768]),
    .lane_valid     (lane_valid[7:6]),
    .lane_data      (lane_data[511:384]),
    .lane_tag       (lane_tag[55:42]),
    .lane_parity    (lane_parity[7:6]),
    .desc_valid     (desc_valid[3]),
    .desc_ready     (desc_ready[3]),
    .desc_data      (desc_data[511:384]),
    .desc_flush     (desc_flush[3]),
    .slot_count     (slot_count[67:51]),
    .slot_active    (slot_active[3]),
    .tile_idle      (tile_idle[3]),
    .status_error   (tile_error[3]),
    .underrun_count (underrun_count[63:48]),
    .reject_count   (reject_count[31:24]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  xseq_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .bank_req_valid (bank_req_valid[19:16]),
    .bank_req_addr  (bank_req_addr[279:224]),
    .bank_rsp_data  (bank_rsp_data[1279:1024]),
    .lane_valid     (lane_valid[9:8]),
    .lane_data      (lane_data[639:512]),
    .lane_tag       (lane_tag[69:56]),
    .lane_parity    (lane_parity[9:8]),
    .desc_valid     (desc_valid[4]),
    .desc_ready     (desc_ready[4]),
    .desc_data      (desc_data[639:512]),
    .desc_flush     (desc_flush[4]),
    .slot_count     (slot_count[84:68]),
    .slot_active    (slot_active[4]),
    .tile_idle      (tile_idle[4]),
    .status_error   (tile_error[4]),
    .underrun_count (underrun_count[79:64]),
    .reject_count   (reject_count[39:32]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

  xseq_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .bank_req_valid (bank_req_valid[23:20]),
    .bank_req_addr  (bank_req_addr[335:280]),
    .bank_rsp_data  (bank_rsp_data[1535:1280]),
    .lane_valid     (lane_valid[11:10]),
    .lane_data      (lane_data[767:640]),
    .lane_tag       (lane_tag[83:70]),
    .lane_parity    (lane_parity[11:10]),
    .desc_valid     (desc_valid[5]),
    .desc_ready     (desc_ready[5]),
    .desc_data      (desc_data[767:640]),
    .desc_flush     (desc_flush[5]),
    .slot_count     (slot_count[101:85]),
    .slot_active    (slot_active[5]),
    .tile_idle      (tile_idle[5]),
    .status_error   (tile_error[5]),
    .underrun_count (underrun_count[95:80]),
    .reject_count   (reject_count[47:40]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:40]),
    .scan_out       (scan_out[47:40])
  );

  xseq_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .bank_req_valid (bank_req_valid[27:24]),
    .bank_req_addr  (bank_req_addr[391:336]),
    .bank_rsp_data  (bank_rsp_data[1791:1536]),
    .lane_valid     (lane_valid[13:12]),
    .lane_data      (lane_data[895:768]),
    .lane_tag       (lane_tag[97:84]),
    .lane_parity    (lane_parity[13:12]),
    .desc_valid     (desc_valid[6]),
    .desc_ready     (desc_ready[6]),
    .desc_data      (desc_data[895:768]),
    .desc_flush     (desc_flush[6]),
    .slot_count     (slot_count[118:102]),
    .slot_active    (slot_active[6]),
    .tile_idle      (tile_idle[6]),
    .status_error   (tile_error[6]),
    .underrun_count (underrun_count[111:96]),
    .reject_count   (reject_count[55:48]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[55:48]),
    .scan_out       (scan_out[55:48])
  );

  xseq_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .bank_req_valid (bank_req_valid[31:28]),
    .bank_req_addr  (bank_req_addr[447:392]),
    .bank_rsp_data  (bank_rsp_data[2047:1792]),
    .lane_valid     (lane_valid[15:14]),
    .lane_data      (lane_data[1023:896]),
    .lane_tag       (lane_tag[111:98]),
    .lane_parity    (lane_parity[15:14]),
    .desc_valid     (desc_valid[7]),
    .desc_ready     (desc_ready[7]),
    .desc_data      (desc_data[1023:896]),
    .desc_flush     (desc_flush[7]),
    .slot_count     (slot_count[135:119]),
    .slot_active    (slot_active[7]),
    .tile_idle      (tile_idle[7]),
    .status_error   (tile_error[7]),
    .underrun_count (underrun_count[127:112]),
    .reject_count   (reject_count[63:56]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:56]),
    .scan_out       (scan_out[63:56])
  );


  // The top's own chains are stitched at scan insertion.
  assign scan_out[68:64] = '0;

endmodule
