// Two walkers on the same inputs, apart from load_row while load is low
module walker_miter
  import xseq_tile_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                slot_active,
  input logic                exchange_active,
  input logic                exchange_start,
  input logic                flush,
  input logic                load,
  input desc_t               load_desc,
  input logic [15:0]         load_row_addr,
  input logic [15:0]         load_plane_addr,
  input logic [ROW_BITS-1:0] first_row,
  input logic [ROW_BITS-1:0] second_row,
  input logic signed [17:0]  load_distance,
  input logic [2:0]          load_window,
  input logic                grant
);

  // first cycle in reset, as in the queue's proof
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (load) begin
      assume (first_row == second_row);
    end
  end

  // both walkers
  typedef struct packed {
    logic                busy;
    logic                request;
    logic                at_edge;
    logic [1:0]          late_skips;
    logic [1:0]          bank;
    logic [13:0]         word_addr;
    logic [15:0]         slot;
    logic [ROW_BITS-1:0] row;
    logic                lane;
    logic [6:0]          tag;
  } walker_out_t;

  walker_out_t first_out;
  walker_out_t second_out;

  xseq_walker u_first (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .slot_active     (slot_active),
    .exchange_active (exchange_active),
    .exchange_start  (exchange_start),
    .flush           (flush),
    .load            (load),
    .load_desc       (load_desc),
    .load_row_addr   (load_row_addr),
    .load_plane_addr (load_plane_addr),
    .load_row        (first_row),
    .load_distance   (load_distance),
    .load_window     (load_window),
    .grant           (grant),
    .busy            (first_out.busy),
    .request         (first_out.request),
    .at_edge         (first_out.at_edge),
    .late_skips      (first_out.late_skips),
    .bank            (first_out.bank),
    .word_addr       (first_out.word_addr),
    .slot            (first_out.slot),
    .row             (first_out.row),
    .lane            (first_out.lane),
    .tag             (first_out.tag)
  );

  xseq_walker u_second (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .slot_active     (slot_active),
    .exchange_active (exchange_active),
    .exchange_start  (exchange_start),
    .flush           (flush),
    .load            (load),
    .load_desc       (load_desc),
    .load_row_addr   (load_row_addr),
    .load_plane_addr (load_plane_addr),
    .load_row        (second_row),
    .load_distance   (load_distance),
    .load_window     (load_window),
    .grant           (grant),
    .busy            (second_out.busy),
    .request         (second_out.request),
    .at_edge         (second_out.at_edge),
    .late_skips      (second_out.late_skips),
    .bank            (second_out.bank),
    .word_addr       (second_out.word_addr),
    .slot            (second_out.slot),
    .row             (second_out.row),
    .lane            (second_out.lane),
    .tag             (second_out.tag)
  );

  always_comb begin
    if (started) begin
      assert (first_out == second_out);
    end
  end

`ifdef STRENGTHEN
  // Induction invariant. A walker requests or steps only while busy, so an
  // idle walker takes its position only on load. Both walkers hold the same
  // registers.
  always_comb begin
    if (started) begin
      assert (!u_first.request || u_first.busy);
      assert (!u_first.late_step || u_first.busy);
      assert (!u_second.request || u_second.busy);
      assert (!u_second.late_step || u_second.busy);
      assert (u_first.stride0 == u_second.stride0);
      assert (u_first.stride1 == u_second.stride1);
      assert (u_first.stride2 == u_second.stride2);
      assert (u_first.count0_m1 == u_second.count0_m1);
      assert (u_first.count1_m1 == u_second.count1_m1);
      assert (u_first.addr == u_second.addr);
      assert (u_first.row_addr == u_second.row_addr);
      assert (u_first.plane_addr == u_second.plane_addr);
      assert (u_first.left0 == u_second.left0);
      assert (u_first.left1 == u_second.left1);
      assert (u_first.left2 == u_second.left2);
      assert (u_first.at_end == u_second.at_end);
      assert (u_first.near_end == u_second.near_end);
      assert (u_first.distance == u_second.distance);
      assert (u_first.edge_reached == u_second.edge_reached);
      assert (u_first.late_step == u_second.late_step);
    end
  end
`endif

  // loads happen, and an idle walker sees two rows
  always_comb begin
    if (started && rst_n) begin
      cover (load && !u_first.busy);
      cover (!load && !u_first.busy && first_row != second_row);
    end
  end

endmodule
