// Four-state reset check of the top
`timescale 1ns/1ps

module xseq_top_xprop;

  logic clk;
  logic rst_n;
  logic [2047:0] bank_rsp_data;
  logic ingress_valid;
  logic [63:0] ingress_data;
  logic sync_start;
  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
  logic scan_en;
  logic test_mode;
  logic [68:0] scan_in;

  wire [31:0] bank_req_valid;
  wire [447:0] bank_req_addr;
  wire [15:0] lane_valid;
  wire [1023:0] lane_data;
  wire [111:0] lane_tag;
  wire [15:0] lane_parity;
  wire sync_done;
  wire status_error;
  wire tdo;
  wire [68:0] scan_out;

  int reset_cycles;
  int errors;

  xseq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .bank_req_valid(bank_req_valid),
    .bank_req_addr(bank_req_addr),
    .bank_rsp_data(bank_rsp_data),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_tag(lane_tag),
    .lane_parity(lane_parity),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .sync_start(sync_start),
    .sync_done(sync_done),
    .status_error(status_error),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.444 clk = ~clk;
  always #20 tck = ~tck;

  // control outputs only: data buses may stay unknown until first written
  task automatic check_controls(input string when);
    if ($isunknown(bank_req_valid)) begin
      $display("X bank_req_valid %s", when);
      errors++;
    end
    if ($isunknown(lane_valid)) begin
      $display("X lane_valid %s", when);
      errors++;
    end
    if ($isunknown(sync_done)) begin
      $display("X sync_done %s", when);
      errors++;
    end
    if ($isunknown(status_error)) begin
      $display("X status_error %s", when);
      errors++;
    end
    if ($isunknown(tdo)) begin
      $display("X tdo %s", when);
      errors++;
    end
  endtask

  initial begin
    clk = 0;
    tck = 0;
    rst_n = 0;
    trst_n = 0;
    bank_rsp_data = 'x;
    ingress_valid = 0;
    ingress_data = 'x;
    sync_start = 0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    errors = 0;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    // +reset_cycles=0 never asserts either reset, the bad input that must fail
    if (reset_cycles == 0) begin
      rst_n = 1;
      trst_n = 1;
    end
    repeat (reset_cycles) @(posedge clk);
    #0.1 rst_n = 1;
    @(negedge tck);
    trst_n = 1;

    repeat (10) @(posedge clk);
    #0.1 check_controls("after reset");
    @(posedge tck);
    @(posedge tck);
    #1 check_controls("two tck cycles after reset");

    if (errors == 0)
      $display("XPROP PASS xseq_top");
    else
      $display("XPROP FAIL xseq_top: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
