// Book slice: order table, level banks and own-order entries of eight instruments.
// Every port is registered here, and the spine registers its side as well.
module book_slice
  import vauxite_pkg::*;
#(
  parameter int OWN_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         ev_valid,
  input  logic [110:0] ev_data,
  output logic         ev_credit,

  input  logic         nt_valid,
  input  logic [60:0]  nt_data,
  output logic         nt_credit,

  output logic         lvl_valid,
  output logic [95:0]  lvl_data,
  input  logic         lvl_credit,

  output logic         qpos_valid,
  output logic [63:0]  qpos_data,
  input  logic         qpos_credit,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,

  output logic [7:0]   stale_set,
  output logic         init_done
);

  logic rst;

  assign rst = !rst_n;

  // Scan chains are stitched by the flow after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = scan_en ^ test_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 8'd0;

  // Input registers
  logic               ev_in_valid;
  logic [SEV_W-1:0]   ev_in_data;
  logic               ev_in_zero;
  logic [WAYS*8-1:0]  ev_in_hash;
  logic               nt_in_valid;
  logic [SNT_W-1:0]   nt_in_data;
  logic [WAYS*8-1:0]  nt_in_hash;
  logic [WAYS*8-1:0]  ev_port_hash;
  logic [WAYS*8-1:0]  nt_port_hash;

  // Way indices are hashed from the ports, so that the issue stage only
  // selects them on the way to the SRAM address
  slice_way_hash event_hasher (
    .id    (ev_data[SEV_ID_LSB +: ID_W]),
    .index (ev_port_hash)
  );

  slice_way_hash notify_hasher (
    .id    (nt_data[SNT_ID_LSB +: ID_W]),
    .index (nt_port_hash)
  );
  logic               lvl_credit_in;
  logic               qpos_credit_in;
  logic               cfg_in_valid;
  logic               cfg_in_write;
  logic [7:0]         cfg_in_addr;
  logic [31:0]        cfg_in_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_in_valid <= 1'b0;
      nt_in_valid <= 1'b0;
      lvl_credit_in <= 1'b0;
      qpos_credit_in <= 1'b0;
      cfg_in_valid <= 1'b0;
    end else begin
      ev_in_valid <= ev_valid;
      nt_in_valid <= nt_valid;
      lvl_credit_in <= lvl_credit;
      qpos_credit_in <= qpos_credit;
      cfg_in_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev_in_data <= ev_data;
    ev_in_zero <= ev_data[SEV_QTY_LSB +: 32] == 32'd0;
    ev_in_hash <= ev_port_hash;
    nt_in_data <= nt_data;
    nt_in_hash <= nt_port_hash;
    cfg_in_write <= cfg_write;
    cfg_in_addr <= cfg_addr;
    cfg_in_wdata <= cfg_wdata;
  end

  // Input buffers
  logic             ev_head_valid;
  logic [SEV_W-1:0] ev_head_data;
  logic             ev_head_zero;
  logic [WAYS*8-1:0] ev_head_hash;
  logic             ev_take;
  logic             nt_head_valid;
  logic [SNT_W-1:0] nt_head_data;
  logic [WAYS*8-1:0] nt_head_hash;
  logic             nt_take;

  // The zero-quantity flag travels with the event, so the discard test at issue
  // does not wait for a 32-bit compare
  slice_input_buffer #(.WIDTH(WAYS * 8 + SEV_W + 1)) event_buffer (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (ev_in_valid),
    .in_data    ({ev_in_hash, ev_in_zero, ev_in_data}),
    .head_valid (ev_head_valid),
    .head_data  ({ev_head_hash, ev_head_zero, ev_head_data}),
    .take       (ev_take)
  );

  slice_input_buffer #(.WIDTH(WAYS * 8 + SNT_W)) notify_buffer (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (nt_in_valid),
    .in_data    ({nt_in_hash, nt_in_data}),
    .head_valid (nt_head_valid),
    .head_data  ({nt_head_hash, nt_head_data}),
    .take       (nt_take)
  );

  // Registers
  logic [31:0]            base [INSTRUMENTS];
  logic [INSTRUMENTS-1:0] enabled;
  logic [INSTRUMENTS-1:0] hold;
  logic                   enable_request;
  logic                   enable_waiting;
  logic [2:0]             enable_inst;
  logic                   enable_issued;
  logic                   enable_commit;
  logic [INSTRUMENTS-1:0] retire_pending;
  logic [INSTRUMENTS-1:0] zero_start;
  logic [INSTRUMENTS-1:0] zero_busy;
  logic                   inject_arm;
  logic                   inject_level;
  logic                   inject_double;
  logic [6:0]             inject_bit_a;
  logic [6:0]             inject_bit_b;
  logic                   inject_order_done;
  logic                   inject_level_done;
  logic                   add_overflow_inc;
  logic                   not_found_inc;
  logic [1:0]             corrected_inc;
  logic [1:0]             double_inc;
  logic                   events_inc;
  logic [10:0]            occupancy;
  logic [4:0]             stash_count;
  logic [7:0]             own_full_inc;

  slice_registers registers (
    .clk              (clk),
    .rst              (rst),
    .cfg_valid        (cfg_in_valid),
    .cfg_write        (cfg_in_write),
    .cfg_addr         (cfg_in_addr),
    .cfg_wdata        (cfg_in_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .base             (base),
    .enabled          (enabled),
    .hold             (hold),
    .enable_request   (enable_request),
    .enable_waiting   (enable_waiting),
    .enable_inst      (enable_inst),
    .enable_issued    (enable_issued),
    .enable_commit    (enable_commit),
    .retire_pending   (retire_pending),
    .zero_busy        (zero_busy),
    .inject_arm       (inject_arm),
    .inject_level     (inject_level),
    .inject_double    (inject_double),
    .inject_bit_a     (inject_bit_a),
    .inject_bit_b     (inject_bit_b),
    .inject_done      (inject_order_done || inject_level_done),
    .add_overflow_inc (add_overflow_inc),
    .not_found_inc    (not_found_inc),
    .corrected_inc    (corrected_inc),
    .double_inc       (double_inc),
    .own_full_inc     (|own_full_inc),
    .events_inc       (events_inc),
    .occupancy        (occupancy),
    .stash_count      (stash_count)
  );

  // Injection masks
  logic [127:0] inject_order_mask;
  logic [63:0]  inject_level_mask;

  assign inject_order_mask = (128'd1 << inject_bit_a) | (inject_double ? (128'd1 << inject_bit_b) : 128'd0);
  assign inject_level_mask = (64'd1 << inject_bit_a[5:0]) | (inject_double ? (64'd1 << inject_bit_b[5:0]) : 64'd0);

  // Pipeline, level path and own entries
  logic        own_s3_valid;
  logic [3:0]  own_s3_kind;
  logic [2:0]  own_s3_inst;
  logic        own_s3_side;
  logic [39:0] own_s3_id;
  logic [15:0] own_s3_handle;
  logic [6:0]  own_s3_tick;
  logic        own_s3_old_level;
  logic [5:0]  own_s3_order_gen;
  logic        own_s4_conflict;
  logic        own_s4_join;
  logic        own_s4_commit_early;
  logic        own_s4_found;
  logic [6:0]  own_s4_new_tick;
  logic        own_s4_new_level;
  logic        own_s4_order_gone;
  logic        own_s4_rejoin;
  logic [31:0] own_s4_removed;
  logic [31:0] own_s4_order_qty;
  logic        own_busy;
  logic        own_qpos_valid;
  logic [63:0] own_qpos_data;
  logic        qpos_ready;
  logic        qpos_sent;
  logic        n_read;
  logic [2:0]  n_bank;
  logic [6:0]  n_tick;
  logic        o_read;
  logic [2:0]  o_bank;
  logic [6:0]  o_tick;
  logic        o_used;
  logic        o_update;
  logic [31:0] o_sub;
  logic [31:0] o_add;
  logic        o_count_sub;
  logic        o_count_add;
  logic        o_side;
  logic        n_used;
  logic [31:0] n_add;
  logic        n_side;
  logic        join_on_n;
  logic        level_commit;
  logic        o_commit;
  logic        level_cancel;
  logic        o_error;
  logic        o_single;
  logic        o_double;
  logic        n_single;
  logic        n_double;
  logic [5:0]  join_gen;
  logic [5:0]  s5_order_gen;
  logic [31:0] old_total;
  logic [31:0] new_total;
  logic [INSTRUMENTS-1:0] stale_pulse;
  logic        init_flag;

  slice_pipeline pipeline (
    .clk               (clk),
    .rst               (rst),
    .ev_valid          (ev_head_valid),
    .ev_data           (ev_head_data),
    .ev_qty_zero       (ev_head_zero),
    .ev_hash           (ev_head_hash),
    .ev_take           (ev_take),
    .nt_valid          (nt_head_valid),
    .nt_data           (nt_head_data),
    .nt_hash           (nt_head_hash),
    .nt_take           (nt_take),
    .base              (base),
    .enabled           (enabled),
    .hold              (hold),
    .enable_request    (enable_request),
    .enable_waiting    (enable_waiting),
    .enable_inst       (enable_inst),
    .enable_issued     (enable_issued),
    .enable_commit     (enable_commit),
    .retire_pending    (retire_pending),
    .zero_start        (zero_start),
    .init_done         (init_flag),
    .lvl_credit        (lvl_credit_in),
    .lvl_sent          (lvl_valid),
    .qpos_credit       (qpos_credit_in),
    .qpos_sent         (qpos_sent),
    .qpos_ready        (qpos_ready),
    .own_s3_valid      (own_s3_valid),
    .own_s3_kind       (own_s3_kind),
    .own_s3_inst       (own_s3_inst),
    .own_s3_side       (own_s3_side),
    .own_s3_id         (own_s3_id),
    .own_s3_handle     (own_s3_handle),
    .own_s3_tick       (own_s3_tick),
    .own_s3_old_level  (own_s3_old_level),
    .own_s3_order_gen  (own_s3_order_gen),
    .own_s4_conflict   (own_s4_conflict),
    .own_s4_commit_early (own_s4_commit_early),
    .own_s4_found      (own_s4_found),
    .own_s4_new_tick   (own_s4_new_tick),
    .own_s4_new_level  (own_s4_new_level),
    .own_s4_order_gone (own_s4_order_gone),
    .own_s4_rejoin     (own_s4_rejoin),
    .own_s4_removed    (own_s4_removed),
    .own_s4_order_qty  (own_s4_order_qty),
    .own_busy          (own_busy),
    .n_read            (n_read),
    .n_bank            (n_bank),
    .n_tick            (n_tick),
    .o_read            (o_read),
    .o_bank            (o_bank),
    .o_tick            (o_tick),
    .o_used            (o_used),
    .o_update          (o_update),
    .o_sub             (o_sub),
    .o_add             (o_add),
    .o_count_sub       (o_count_sub),
    .o_count_add       (o_count_add),
    .o_side            (o_side),
    .n_used            (n_used),
    .n_add             (n_add),
    .n_side            (n_side),
    .join_on_n         (join_on_n),
    .level_commit      (level_commit),
    .o_commit          (o_commit),
    .level_cancel      (level_cancel),
    .o_error           (o_error),
    .o_single          (o_single),
    .o_double          (o_double),
    .n_single          (n_single),
    .n_double          (n_double),
    .s5_order_gen      (s5_order_gen),
    .inject_arm        (inject_arm && !inject_level),
    .inject_mask       (inject_order_mask),
    .inject_done       (inject_order_done),
    .stale_pulse       (stale_pulse),
    .add_overflow_inc  (add_overflow_inc),
    .not_found_inc     (not_found_inc),
    .corrected_inc     (corrected_inc),
    .double_inc        (double_inc),
    .events_inc        (events_inc),
    .occupancy         (occupancy),
    .stash_count       (stash_count)
  );

  slice_level_path level_path (
    .clk         (clk),
    .rst         (rst),
    .base        (base),
    .n_read      (n_read),
    .n_bank      (n_bank),
    .n_tick      (n_tick),
    .o_read      (o_read),
    .o_bank      (o_bank),
    .o_tick      (o_tick),
    .o_used      (o_used),
    .o_update    (o_update),
    .o_sub       (o_sub),
    .o_add       (o_add),
    .o_count_sub (o_count_sub),
    .o_count_add (o_count_add),
    .o_side      (o_side),
    .n_used      (n_used),
    .n_add       (n_add),
    .n_side      (n_side),
    .own_join    (own_s4_join),
    .join_on_n   (join_on_n),
    .commit      (level_commit),
    .o_commit    (o_commit),
    .cancel      (level_cancel),
    .o_error     (o_error),
    .o_single    (o_single),
    .o_double    (o_double),
    .n_single    (n_single),
    .n_double    (n_double),
    .join_gen    (join_gen),
    .s5_order_gen (s5_order_gen),
    .old_total   (old_total),
    .new_total   (new_total),
    .zero_start  (zero_start),
    .zero_busy   (zero_busy),
    .inject_arm  (inject_arm && inject_level),
    .inject_mask (inject_level_mask),
    .inject_done (inject_level_done),
    .lvl_valid   (lvl_valid),
    .lvl_data    (lvl_data)
  );

  own_array #(.OWN_ENTRIES(OWN_ENTRIES)) own_entries (
    .clk             (clk),
    .rst             (rst),
    .s3_valid        (own_s3_valid),
    .s3_kind         (own_s3_kind),
    .s3_inst         (own_s3_inst),
    .s3_side         (own_s3_side),
    .s3_id           (own_s3_id),
    .s3_handle       (own_s3_handle),
    .s3_tick         (own_s3_tick),
    .s3_old_level    (own_s3_old_level),
    .s3_order_gen    (own_s3_order_gen),
    .s3_own_qty_gone (1'b0),
    .s4_conflict     (own_s4_conflict),
    .s4_own_join     (own_s4_join),
    .s4_commit_early (own_s4_commit_early),
    .s4_level_error  (o_error),
    .s4_found        (own_s4_found),
    .s4_new_tick     (own_s4_new_tick),
    .s4_new_level    (own_s4_new_level),
    .s4_join_gen     (join_gen),
    .s4_order_gone   (own_s4_order_gone),
    .s4_rejoin       (own_s4_rejoin),
    .s5_old_total    (old_total),
    .s5_new_total    (new_total),
    .s4_removed      (own_s4_removed),
    .s4_order_qty    (own_s4_order_qty),
    .qpos_valid      (own_qpos_valid),
    .qpos_data       (own_qpos_data),
    .qpos_ready      (qpos_ready),
    .busy            (own_busy),
    .own_full_inc    (own_full_inc)
  );

  assign qpos_sent = own_qpos_valid && qpos_ready;

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_credit <= 1'b0;
      nt_credit <= 1'b0;
      qpos_valid <= 1'b0;
      qpos_data <= 64'd0;
      stale_set <= 8'd0;
      init_done <= 1'b0;
    end else begin
      ev_credit <= ev_take;
      nt_credit <= nt_take;
      qpos_valid <= qpos_sent;
      if (qpos_sent) begin
        qpos_data <= own_qpos_data;
      end
      stale_set <= stale_pulse;
      init_done <= init_flag;
    end
  end

endmodule
