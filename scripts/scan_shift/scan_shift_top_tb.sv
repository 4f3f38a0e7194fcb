// Scan shift bench of the placed top with its eight partitions
`timescale 1ns / 1ps
module scan_shift_top_tb;

  logic        clk;
  logic        rst_n;
  logic [68:0] scan_in;
  logic [68:0] scan_out;
  logic        trst_n;

  scan_shift_driver #(.CHAINS(69)) u_driver (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // tck runs with the shift clock, so that any flop on tck that is stitched into a
  // chain shifts with the rest.
  assign trst_n = rst_n;

  xseq_top u_top (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_req_valid (),
    .bank_req_addr  (),
    .bank_rsp_data  ('0),
    .lane_valid     (),
    .lane_data      (),
    .lane_tag       (),
    .lane_parity    (),
    .ingress_valid  (1'b0),
    .ingress_data   ('0),
    .sync_start     (1'b0),
    .sync_done      (),
    .status_error   (),
    .tck            (clk),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (),
    .trst_n         (trst_n),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
