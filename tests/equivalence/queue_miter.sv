// Original and changed descriptor queue on the same inputs
module queue_miter
  import xseq_tile_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                desc_valid,
  input logic [127:0]        desc_data,
  input logic                desc_flush,
  input logic                slot_active,
  input logic                exchange_active,
  input logic                exchange_start,
  input logic [16:0]         issue_count,
  input logic [WALKERS-1:0]  walker_busy
);

  // Every clock gate is turned into a clock enable before the proof, so a
  // solver step is one cycle of clk. The first cycle is taken in reset, which
  // brings both copies to the same state. The search for a difference keeps
  // rst_n high after that, so that a difference it finds is one that the
  // walkers act on.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
`ifdef RUNNING
    if (started) begin
      assume (rst_n);
    end
`endif
  end

  // both copies
  logic                original_ready;
  logic [WALKERS-1:0]  original_load;
  desc_t               original_desc;
  logic [15:0]         original_row_addr;
  logic [15:0]         original_plane_addr;
  logic [ROW_BITS-1:0] original_row;
  logic signed [17:0]  original_distance;
  logic [2:0]          original_window;
  logic [7:0]          original_rejects;
  logic                original_empty;

  logic                changed_ready;
  logic [WALKERS-1:0]  changed_load;
  desc_t               changed_desc;
  logic [15:0]         changed_row_addr;
  logic [15:0]         changed_plane_addr;
  logic [ROW_BITS-1:0] changed_row;
  logic signed [17:0]  changed_distance;
  logic [2:0]          changed_window;
  logic [7:0]          changed_rejects;
  logic                changed_empty;

  // Functional mode only. With scan_en high every clock gate is open, and
  // a ready head can then take the stale counts of an empty second entry.
  xseq_desc_queue u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_flush      (desc_flush),
    .desc_ready      (original_ready),
    .slot_active     (slot_active),
    .exchange_active (exchange_active),
    .exchange_start  (exchange_start),
    .issue_count     (issue_count),
    .walker_busy     (walker_busy),
    .walker_load     (original_load),
    .load_desc       (original_desc),
    .load_row_addr   (original_row_addr),
    .load_plane_addr (original_plane_addr),
    .load_row        (original_row),
    .load_distance   (original_distance),
    .load_window     (original_window),
    .reject_count    (original_rejects),
    .empty           (original_empty)
  );

  xseq_desc_queue_changed u_changed (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_flush      (desc_flush),
    .desc_ready      (changed_ready),
    .slot_active     (slot_active),
    .exchange_active (exchange_active),
    .exchange_start  (exchange_start),
    .issue_count     (issue_count),
    .walker_busy     (walker_busy),
    .walker_load     (changed_load),
    .load_desc       (changed_desc),
    .load_row_addr   (changed_row_addr),
    .load_plane_addr (changed_plane_addr),
    .load_row        (changed_row),
    .load_distance   (changed_distance),
    .load_window     (changed_window),
    .reject_count    (changed_rejects),
    .empty           (changed_empty)
  );

  // outputs, load_row only while a walker loads
  always_comb begin
    if (started) begin
      assert (original_ready == changed_ready);
      assert (original_load == changed_load);
      assert (original_desc == changed_desc);
      assert (original_row_addr == changed_row_addr);
      assert (original_plane_addr == changed_plane_addr);
      assert (original_distance == changed_distance);
      assert (original_window == changed_window);
      assert (original_rejects == changed_rejects);
      assert (original_empty == changed_empty);
      if (original_load != '0) begin
        assert (original_row == changed_row);
      end
    end
  end

`ifdef STRENGTHEN
  // Induction invariant. Every register is equal in both copies, apart from
  // the word counts of an entry that is not ready, which the queue never
  // examines and always rewrites from the pipeline before it becomes ready.
  always_comb begin
    if (started) begin
      assert (u_original.capture_count0 == u_changed.capture_count0);
      assert (u_original.capture_count1 == u_changed.capture_count1);
      assert (u_original.capture_count2 == u_changed.capture_count2);
      assert (u_original.capture_start == u_changed.capture_start);
      assert (u_original.pair_sum == u_changed.pair_sum);
      assert (u_original.pair_carry == u_changed.pair_carry);
      assert (u_original.pair_one == u_changed.pair_one);
      assert (u_original.pair_two == u_changed.pair_two);
      assert (u_original.pair_negative == u_changed.pair_negative);
      assert (u_original.pair_start == u_changed.pair_start);
      assert (u_original.pair_large == u_changed.pair_large);
      assert (u_original.pair_row == u_changed.pair_row);
      assert (u_original.head == u_changed.head);
      assert (u_original.second == u_changed.second);
      assert (u_original.entry_valid == u_changed.entry_valid);
      assert (u_original.entry_ready == u_changed.entry_ready);
      assert (u_original.pair_valid == u_changed.pair_valid);
      assert (u_original.pair_slot == u_changed.pair_slot);
      assert (u_original.product_valid == u_changed.product_valid);
      assert (u_original.product_slot == u_changed.product_slot);
      assert (u_original.fall == u_changed.fall);
      assert (u_original.g_free[0].free_slot == u_changed.g_free[0].free_slot);
      assert (u_original.g_free[1].free_slot == u_changed.g_free[1].free_slot);
      if (u_original.entry_valid[0] && u_original.entry_ready[0]) begin
        assert (u_original.head_sum == u_changed.head_sum);
        assert (u_original.head_carry == u_changed.head_carry);
        assert (u_original.head_large == u_changed.head_large);
        assert (u_original.head_row == u_changed.head_row);
      end
      if (u_original.entry_valid[1] && u_original.entry_ready[1]) begin
        assert (u_original.second_sum == u_changed.second_sum);
        assert (u_original.second_carry == u_changed.second_carry);
        assert (u_original.second_large == u_changed.second_large);
        assert (u_original.second_row == u_changed.second_row);
      end
    end
  end
`endif

  // the change is reached
  always_comb begin
    if (started && rst_n) begin
      cover (u_original.second_row != u_changed.second_row);
      cover (original_load == '0 && original_row != changed_row);
    end
  end

endmodule
