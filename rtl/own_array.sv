// Own-order entries of one book slice, with their queue-position updates.
// In S3 every entry compares itself with the operation (order id, level key, handle,
// instrument) and the hits are registered. State, level key and join generation are
// written at the end of S4, ahead at the end of S5 or later from the shared pro-rata
// unit. A changed entry waits with a pending bit until its update is copied into the
// output register, which happens in the cycle the new value is written, one cycle
// before the slice's queue-position register takes it.
module own_array
  import vauxite_pkg::*;
  import own_pkg::*;
#(
  parameter int OWN_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        s3_valid,
  input  logic [3:0]  s3_kind,
  input  logic [2:0]  s3_inst,
  input  logic        s3_side,
  input  logic [39:0] s3_id,
  input  logic [15:0] s3_handle,
  input  logic [6:0]  s3_tick,
  input  logic        s3_old_level,
  input  logic [5:0]  s3_order_gen,
  input  logic        s3_own_qty_gone,

  output logic        s4_conflict,
  output logic        s4_own_join,

  input  logic        s4_commit_early,
  input  logic        s4_level_error,
  input  logic        s4_found,
  input  logic [6:0]  s4_new_tick,
  input  logic        s4_new_level,
  input  logic [5:0]  s4_join_gen,
  input  logic        s4_order_gone,
  input  logic        s4_rejoin,

  input  logic [31:0] s5_old_total,
  input  logic [31:0] s5_new_total,
  input  logic [31:0] s4_removed,
  input  logic [31:0] s4_order_qty,

  output logic        qpos_valid,
  output logic [63:0] qpos_data,
  input  logic        qpos_ready,

  output logic        busy,
  output logic [7:0]  own_full_inc
);

  // Side is not part of any match, and S3 kinds already say what S4 flags repeat
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = s3_side ^ s3_own_qty_gone ^ s4_rejoin;
  /* verilator lint_on UNUSEDSIGNAL */

  localparam int ENTRIES = OWN_ENTRIES;

  // Lowest set bit, through a log-depth prefix OR
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] seen;
    seen = bits;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      seen = seen | (seen << span);
    end
    lowest = bits & ~(seen << 1);
  endfunction

  // Two or more bits set, through a tree of any and two flags
  function automatic logic two_or_more(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] any;
    logic [ENTRIES-1:0] two;
    any = bits;
    two = '0;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      for (int i = 0; i + span < ENTRIES; i = i + 2 * span) begin
        two[i] = two[i] || two[i + span] || (any[i] && any[i + span]);
        any[i] = any[i] || any[i + span];
      end
    end
    two_or_more = two[0];
  endfunction

  // Entry storage
  logic [ENTRIES-1:0] entry_used;
  logic [1:0]         entry_state [ENTRIES];
  logic [ENTRIES-1:0] entry_outside;
  logic [15:0]        entry_handle [ENTRIES];
  logic [39:0]        entry_id [ENTRIES];
  logic [2:0]         entry_inst [ENTRIES];
  logic [6:0]         entry_tick [ENTRIES];
  logic [5:0]         entry_gen [ENTRIES];
  logic [37:0]        entry_ahead [ENTRIES];
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] prorata_wait;

  // S3 kind decode
  logic kind_add;
  logic kind_remove;
  logic kind_execute;
  logic kind_rejoin;
  logic kind_release;
  logic kind_enable;
  logic kind_leaves;

  assign kind_add = s3_valid && (s3_kind == OWN_K_ADD);
  assign kind_remove = s3_valid && (s3_kind == OWN_K_REMOVE);
  assign kind_execute = s3_valid && (s3_kind == OWN_K_EXECUTE);
  assign kind_rejoin = s3_valid && (s3_kind == OWN_K_MODIFY_REJOIN);
  assign kind_release = s3_valid && (s3_kind == OWN_K_RELEASE);
  assign kind_enable = s3_valid && (s3_kind == OWN_K_ENABLE);
  assign kind_leaves = kind_remove || kind_execute || kind_rejoin;

  // S3 matches per entry
  // The kind, tick, old level and order generation come late from the hit select, so
  // they are applied after the per-entry compares. A closed entry is matched by nothing,
  // which lets it sit in the output register while later operations go ahead.
  logic [ENTRIES-1:0] order_waiting;
  logic [ENTRIES-1:0] order_live;
  logic [ENTRIES-1:0] level_any;
  logic [ENTRIES-1:0] level_known;
  logic [ENTRIES-1:0] level_unknown;
  logic [ENTRIES-1:0] handle_hit;
  logic [ENTRIES-1:0] inst_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic same_inst;
      logic same_order;
      logic estimated;
      logic live;
      logic open;
      logic at_level;
      logic order_ahead;
      same_inst = entry_inst[i] == s3_inst;
      same_order = same_inst && (entry_id[i] == s3_id);
      estimated = entry_state[i] == OWN_ESTIMATED;
      live = entry_used[i] && ((entry_state[i] == OWN_ACTIVE) || estimated);
      open = entry_used[i] && (entry_state[i] != OWN_CLOSED);
      at_level = live && !entry_outside[i] && same_inst && !same_order && (entry_tick[i] == s3_tick);
      order_ahead = s3_order_gen < entry_gen[i];
      order_waiting[i] = same_order && entry_used[i] && (entry_state[i] == OWN_WAITING);
      order_live[i] = same_order && live;
      level_any[i] = at_level;
      level_known[i] = at_level && !estimated && order_ahead;
      level_unknown[i] = at_level && (estimated || (!order_ahead && (entry_gen[i] == 6'd63)));
      handle_hit[i] = open && (entry_handle[i] == s3_handle);
      inst_hit[i] = open && same_inst;
    end
  end

  logic [ENTRIES-1:0] own_match;
  logic [ENTRIES-1:0] known_match;
  logic [ENTRIES-1:0] unknown_match;
  logic [ENTRIES-1:0] select_match;
  logic               kind_cancels;

  assign kind_cancels = kind_remove || kind_rejoin;
  assign own_match = (kind_add ? order_waiting : '0) | (kind_leaves ? order_live : '0);
  assign known_match = s3_old_level ? ((kind_execute ? level_any : '0) | (kind_cancels ? level_known : '0)) : '0;
  assign unknown_match = (s3_old_level && kind_cancels) ? level_unknown : '0;
  assign select_match = (kind_release ? handle_hit : '0) | (kind_enable ? inst_hit : '0);

  // Touched entries per kind
  // A cancel's touches are summarised in groups of four entries and the groups are
  // joined in S4, so that the late generation compare meets a short OR on each side.
  localparam int GROUPS = (ENTRIES + 3) / 4;

  logic [ENTRIES-1:0] cancel_touches;
  logic [ENTRIES-1:0] execute_touches;
  logic [GROUPS-1:0]  cancel_groups;

  assign cancel_touches = order_live | (s3_old_level ? (level_known | level_unknown) : '0);
  assign execute_touches = order_live | (s3_old_level ? level_any : '0);

  always_comb begin
    cancel_groups = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      cancel_groups[i / 4] = cancel_groups[i / 4] || cancel_touches[i];
    end
  end

  // S3 to S4 registers
  logic [ENTRIES-1:0] own_hit;
  logic [ENTRIES-1:0] known_hit;
  logic [ENTRIES-1:0] unknown_hit;
  logic [ENTRIES-1:0] select_hit;
  logic [3:0]         s4_kind;
  logic [2:0]         s4_inst;
  logic [39:0]        s4_id;
  logic [15:0]        s4_handle;
  logic [6:0]         s4_tick;
  logic               s4_old_level;
  logic               backlog;
  logic               s4_busy;
  logic               s4_backlog;
  logic               s4_unknown_any;
  logic               s4_waiting_seen;
  logic               s4_live_seen;
  logic [GROUPS-1:0]  s4_cancel_group_seen;
  logic               s4_execute_seen;
  logic               s4_select_seen;
  logic               s4_touched;

  // The kind is the latest S3 input, so the touch and join summaries are
  // registered for every kind and the registered kind picks one in S4. The
  // conflict and join outputs are then a few gates after flops. The order
  // generation is nearly as late, so the unknown hits are summarised in S4 from
  // their own flops.

  // An operation that changes entries waits until every older update has reached the
  // output register, so that updates keep the order of their operations. Operations
  // issue every two cycles, so the S3 cycle already sees every older change.
  always_ff @(posedge clk) begin
    if (rst) begin
      own_hit <= '0;
      known_hit <= '0;
      unknown_hit <= '0;
      select_hit <= '0;
      s4_kind <= OWN_K_NONE;
      s4_busy <= 1'b0;
      s4_backlog <= 1'b0;
      s4_waiting_seen <= 1'b0;
      s4_live_seen <= 1'b0;
      s4_cancel_group_seen <= '0;
      s4_execute_seen <= 1'b0;
      s4_select_seen <= 1'b0;
    end else begin
      own_hit <= own_match;
      known_hit <= known_match;
      unknown_hit <= unknown_match;
      select_hit <= select_match;
      s4_kind <= s3_valid ? s3_kind : OWN_K_NONE;
      s4_busy <= s3_valid && busy;
      s4_backlog <= backlog;
      s4_waiting_seen <= |order_waiting;
      s4_live_seen <= |order_live;
      s4_cancel_group_seen <= cancel_groups;
      s4_execute_seen <= |execute_touches;
      s4_select_seen <= |select_match;
    end
  end

  logic s4_kind_add;
  logic s4_kind_cancels;
  logic s4_kind_execute;
  logic s4_kind_rejoin;

  assign s4_kind_add = s4_kind == OWN_K_ADD;
  assign s4_kind_rejoin = s4_kind == OWN_K_MODIFY_REJOIN;
  assign s4_kind_cancels = (s4_kind == OWN_K_REMOVE) || s4_kind_rejoin;
  assign s4_kind_execute = s4_kind == OWN_K_EXECUTE;
  assign s4_unknown_any = |unknown_hit;
  assign s4_touched = (s4_kind_add && s4_waiting_seen) || (s4_kind_cancels && (|s4_cancel_group_seen)) || (s4_kind_execute && s4_execute_seen) || s4_select_seen;
  assign s4_own_join = (s4_kind_add && s4_waiting_seen) || (s4_kind_rejoin && s4_live_seen);
  assign s4_conflict = s4_busy || (s4_backlog && s4_touched);

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_inst <= s3_inst;
      s4_id <= s3_id;
      s4_handle <= s3_handle;
      s4_tick <= s3_tick;
      s4_old_level <= s3_old_level;
    end
  end

  // S4 kind decode
  logic is_register;
  logic is_join;
  logic is_leave;
  logic is_execute;
  logic is_rejoin;
  logic is_release;
  logic is_enable;

  assign is_register = s4_kind == OWN_K_REGISTER;
  assign is_join = (s4_kind == OWN_K_ADD) || (s4_kind == OWN_K_MODIFY_REJOIN);
  assign is_leave = (s4_kind == OWN_K_REMOVE) || (s4_kind == OWN_K_EXECUTE);
  assign is_execute = s4_kind == OWN_K_EXECUTE;
  assign is_rejoin = s4_kind == OWN_K_MODIFY_REJOIN;
  assign is_release = s4_kind == OWN_K_RELEASE;
  assign is_enable = s4_kind == OWN_K_ENABLE;

  // Commit, with the level check applied last
  logic s4_commit;

  assign s4_commit = s4_commit_early && !s4_level_error;

  // Lowest free entry for a register notify
  logic [ENTRIES-1:0] first_free;
  logic               table_full;

  assign first_free = lowest(~entry_used);
  assign table_full = &entry_used;

  // Per-entry S4 actions
  // These are formed from registered hits alone, and the late commit is applied last.
  // A register notify writes its fields into the first free entry whether or not it
  // commits, because a free entry's contents are never read.
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] join_level;
  logic [ENTRIES-1:0] close;
  logic [ENTRIES-1:0] clear;
  logic [ENTRIES-1:0] zero_ahead;
  logic [ENTRIES-1:0] stay_outside;
  logic [ENTRIES-1:0] stay_active;
  logic [ENTRIES-1:0] known_moves;
  logic [ENTRIES-1:0] state_write;
  logic [ENTRIES-1:0] key_write;
  logic [ENTRIES-1:0] pending_set;

  // A known reduction of an ahead below one half reports 0 before and after, so it
  // writes the entry but sends nothing
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      known_moves[i] = known_hit[i] && (entry_ahead[i][37:5] != 33'd0);
      stay_outside[i] = entry_outside[i] && !s4_new_level;
      stay_active[i] = is_rejoin && (entry_state[i] == OWN_ACTIVE) && !entry_outside[i] && s4_new_level;
    end
  end

  assign allocate = is_register ? first_free : '0;
  assign join_level = is_join ? own_hit : '0;
  assign close = ((is_leave && s4_order_gone) ? own_hit : '0) | (is_release ? select_hit : '0);
  assign clear = is_enable ? select_hit : '0;
  assign zero_ahead = is_execute ? (own_hit & ~entry_outside) : '0;
  assign state_write = allocate | (s4_commit ? (join_level | close | clear) : '0);
  assign key_write = allocate | (s4_commit ? (join_level | clear) : '0);
  assign pending_set = s4_commit ? (allocate | close | clear | (join_level & ~stay_outside) | zero_ahead | known_moves) : '0;

  // Values written into every entry that S4 changes
  logic [1:0] write_state;
  logic       write_outside;
  logic [6:0] write_tick;
  logic [5:0] write_gen;

  always_comb begin
    write_outside = 1'b0;
    write_tick = 7'd0;
    write_gen = 6'd0;
    if (is_register) begin
      write_state = s4_found ? OWN_ESTIMATED : OWN_WAITING;
      write_outside = s4_found && !s4_old_level;
      write_tick = s4_tick;
    end else if (is_join) begin
      write_state = s4_new_level ? OWN_ACTIVE : OWN_ESTIMATED;
      write_outside = !s4_new_level;
      write_tick = s4_new_tick;
      write_gen = s4_join_gen;
    end else if (is_enable) begin
      write_state = OWN_WAITING;
    end else begin
      write_state = OWN_CLOSED;
    end
  end

  // S4 to S5 registers
  logic [ENTRIES-1:0] s5_reduce;
  logic [ENTRIES-1:0] s5_load;
  logic [ENTRIES-1:0] s5_verify;
  logic               s5_load_total;
  logic               s5_load_register;
  logic [ENTRIES-1:0] s5_register_target;
  logic               s5_commit;
  logic               register_ahead;

  // A register notify of an order at a level loads ahead = total - own quantity in S6
  // from captured S5 values, so that the subtract starts at flops. Its entry is kept
  // from the pick until the load is done.
  assign register_ahead = is_register && s4_found && s4_old_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_reduce <= '0;
      s5_load <= '0;
      s5_verify <= '0;
      s5_load_total <= 1'b0;
      s5_load_register <= 1'b0;
      s5_register_target <= '0;
      s5_commit <= 1'b0;
    end else begin
      s5_reduce <= s4_commit ? known_hit : '0;
      s5_load <= s4_commit ? ((register_ahead ? '0 : allocate) | join_level | zero_ahead | clear) : '0;
      s5_verify <= s4_commit ? (known_moves | (zero_ahead & ~close) | (join_level & stay_active)) : '0;
      s5_load_total <= s4_commit && is_join;
      s5_load_register <= s4_commit && register_ahead;
      s5_register_target <= (s4_commit && register_ahead) ? allocate : '0;
      s5_commit <= s4_commit;
    end
  end

  // Full-table count
  // The commit is applied after its flop, since the level check decides it late in S4
  logic [7:0] s5_full_insts;

  always_ff @(posedge clk) begin
    s5_full_insts <= (is_register && table_full) ? (8'd1 << s4_inst) : 8'd0;
  end

  assign own_full_inc = s5_commit ? s5_full_insts : 8'd0;

  // The removed and order quantities come from pipeline flops and are
  // registered here, so their route across the slice is a whole cycle.
  // The decrement and zero test of the removed quantity are formed ahead of
  // these flops, where the route leaves most of the cycle free.
  logic [31:0] s5_removed;
  logic [31:0] s5_removed_less_one;
  logic        s5_removed_zero;
  logic [31:0] s5_order_qty;

  always_ff @(posedge clk) begin
    s5_removed <= s4_removed;
    s5_removed_less_one <= s4_removed - 32'd1;
    s5_removed_zero <= s4_removed == 32'd0;
    s5_order_qty <= s4_order_qty;
  end

  // S6 register load
  logic               s6_load_register;
  logic [ENTRIES-1:0] s6_register_target;
  logic [31:0]        register_total;
  logic [31:0]        register_quantity;
  logic [ENTRIES-1:0] load_deferred;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_load_register <= 1'b0;
      s6_register_target <= '0;
    end else begin
      s6_load_register <= s5_load_register;
      s6_register_target <= s5_register_target;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_load_register) begin
      register_total <= s5_old_total;
      register_quantity <= s5_order_qty;
    end
  end

  assign load_deferred = s5_register_target | s6_register_target;

  // S5 shared values
  logic [32:0] register_difference;
  logic [31:0] load_value;

  assign register_difference = {1'b0, register_total} - {1'b0, register_quantity};

  always_comb begin
    if (s5_load_total) begin
      load_value = s5_new_total;
    end else if (s6_load_register && !register_difference[32]) begin
      load_value = register_difference[31:0];
    end else begin
      load_value = 32'd0;
    end
  end

  // Known reductions and unchanged updates
  // A verified load compares against the entry's rounded ahead, read in S4. Only a
  // rejoin (new total) and an own execution (zero) are verified, so the register path
  // of the load value is left out of the compare. The result only drops an update at
  // the output register, so that the pick itself depends on flops alone.
  logic [37:0]        reduced_ahead [ENTRIES];
  logic [ENTRIES-1:0] unchanged;
  logic [32:0]        verify_rounded;
  logic               verify_equal;

  assign verify_equal = verify_rounded == {1'b0, (s5_load_total ? s5_new_total : 32'd0)};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [32:0] difference;
      difference = {1'b0, entry_ahead[i][37:6]} - {1'b0, s5_removed};
      reduced_ahead[i] = difference[32] ? 38'd0 : {difference[31:0], entry_ahead[i][5:0]};
      unchanged[i] = s5_verify[i] && (s5_reduce[i] ? s5_removed_zero : verify_equal);
    end
  end

  // Pro-rata unit
  logic               prorata_ready;
  logic               prorata_read;
  logic               prorata_issue;
  logic [ENTRIES-1:0] prorata_pick;
  logic [37:0]        read_ahead;
  logic               operand_valid;
  logic [37:0]        operand_ahead;
  logic [ENTRIES-1:0] operand_target;
  logic [15:0]        operand_handle;
  logic [1:0]         operand_state;
  logic               prorata_valid;
  logic [37:0]        reduction;
  logic [37:0]        result_ahead;
  logic [38:0]        biased_ahead;
  logic               staged_valid;
  logic [ENTRIES-1:0] staged_target;
  logic [15:0]        staged_handle;
  logic [1:0]         staged_state;
  logic [ENTRIES-1:0] prorata_target;
  logic [15:0]        prorata_handle;
  logic [1:0]         prorata_state;
  logic [15:0]        read_handle;
  logic [1:0]         read_state;

  // Each entry is read into an operand register a cycle before the unit multiplies it.
  // The read borrows the port only while no update is pending, so the first entry is
  // normally read in S5, long before the quotient is ready, and then one per cycle.
  assign prorata_issue = prorata_ready && operand_valid;
  assign prorata_read = (|prorata_wait) && !(|pending) && (!operand_valid || prorata_ready);
  assign prorata_pick = lowest(prorata_wait);

  prorata_unit prorata (
    .clk             (clk),
    .rst             (rst),
    .start           (s4_commit && s4_unknown_any),
    .removed         (s5_removed),
    .total           (s5_old_total),
    .ready           (prorata_ready),
    .issue           (prorata_issue),
    .issue_ahead     (operand_ahead),
    .result_valid    (prorata_valid),
    .reduction       (reduction),
    .result_ahead    (result_ahead),
    .biased_ahead    (biased_ahead)
  );

  // Pro-rata subtract
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] biased_result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  rounding_slack;
  logic [37:0] prorata_ahead;
  logic [31:0] prorata_reported;
  logic        prorata_changed;

  // The reduction never exceeds ahead, because the quotient is at most 64 / 2^e.
  // The rounded value moves exactly when the reduction passes the low bits of ahead + 32,
  // and it is read from a second subtract on ahead + 32, so that no increment follows.
  assign prorata_ahead = result_ahead - reduction;
  assign biased_result = biased_ahead - {1'b0, reduction};
  assign prorata_reported = biased_result[38] ? 32'hFFFF_FFFF : biased_result[37:6];
  assign rounding_slack = {~result_ahead[5], result_ahead[4:0]};
  assign prorata_changed = (reduction[37:6] != 32'd0) || (reduction[5:0] > rounding_slack);

  always_ff @(posedge clk) begin
    if (prorata_read) begin
      operand_ahead <= read_ahead;
      operand_target <= prorata_pick;
      operand_handle <= read_handle;
      operand_state <= read_state;
    end
    if (prorata_issue) begin
      staged_target <= operand_target;
      staged_handle <= operand_handle;
      staged_state <= operand_state;
    end
    if (staged_valid) begin
      prorata_target <= staged_target;
      prorata_handle <= staged_handle;
      prorata_state <= staged_state;
    end
  end

  logic [ENTRIES-1:0] wait_kept;
  logic               operand_next;
  logic               busy_held;
  logic               busy_started;

  assign wait_kept = prorata_wait & ~(prorata_read ? prorata_pick : '0);
  assign operand_next = prorata_read || (operand_valid && !prorata_issue);

  // Busy is held in two flops, so that the late commit passes a single gate
  always_ff @(posedge clk) begin
    if (rst) begin
      prorata_wait <= '0;
      operand_valid <= 1'b0;
      staged_valid <= 1'b0;
      busy_held <= 1'b0;
      busy_started <= 1'b0;
    end else begin
      prorata_wait <= wait_kept | (s4_commit ? unknown_hit : '0);
      operand_valid <= operand_next;
      staged_valid <= prorata_issue;
      busy_held <= prorata_issue || staged_valid || operand_next || (|wait_kept);
      busy_started <= s4_commit && s4_unknown_any;
    end
  end

  assign busy = busy_held || busy_started;

  // Ahead update
  logic [ENTRIES-1:0] prorata_write;

  assign prorata_write = prorata_valid ? prorata_target : '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (s5_reduce[i]) begin
        entry_ahead[i] <= reduced_ahead[i];
      end else if (s5_load[i] || s6_register_target[i]) begin
        entry_ahead[i] <= {load_value, 6'd0};
      end else if (prorata_write[i]) begin
        entry_ahead[i] <= prorata_ahead;
      end
    end
  end

  // Entry read port
  // It serves, in order: the lowest pending entry for the output register, the pro-rata
  // unit, and in S4 the entry that the operation hit, for a close or a verified load.
  // A verified load is picked last among the pending entries, since it may be dropped.
  logic [ENTRIES-1:0] verify_load;
  logic [ENTRIES-1:0] pick_main;
  logic [ENTRIES-1:0] pick;
  logic               candidate_any;
  logic               drop;
  logic [ENTRIES-1:0] s4_select;
  logic [ENTRIES-1:0] read_select;
  logic               read_outside;
  logic               read_load;

  assign verify_load = s5_verify & s5_load;
  assign pick_main = lowest(pending & ~verify_load & ~load_deferred);
  assign pick = (|pick_main) ? pick_main : lowest(pending & verify_load);
  assign candidate_any = |(pending & ~load_deferred);
  assign drop = |(pick & unchanged);
  assign s4_select = lowest(own_hit | select_hit);
  assign read_select = candidate_any ? pick : (prorata_read ? prorata_pick : s4_select);

  always_comb begin
    read_ahead = 38'd0;
    read_handle = 16'd0;
    read_state = 2'd0;
    read_outside = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_ahead = read_ahead | (read_select[i] ? entry_ahead[i] : 38'd0);
      read_handle = read_handle | (read_select[i] ? entry_handle[i] : 16'd0);
      read_state = read_state | (read_select[i] ? entry_state[i] : 2'd0);
      read_outside = read_outside | (read_select[i] && entry_outside[i]);
    end
  end

  assign read_load = |(read_select & s5_load);

  // Reported ahead of the read entry, after this cycle's write
  // Rounding and a known reduction share one subtract: round(A - 64 r) is A[37:6] + A[5] - r,
  // which is A[37:6] - (r - A[5]), clamped at zero. An entry whose known reduction removes
  // nothing is never picked, so r - 1 does not wrap. The subtract is formed for every entry
  // alongside the pick, and the one-hot read select takes the result, because the pick and
  // the subtract in series missed the cycle.
  logic [33:0] entry_rounded [ENTRIES];
  logic [33:0] read_rounded;
  logic [31:0] read_reported;

  always_comb begin
    read_rounded = 34'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (s5_reduce[i]) begin
        entry_rounded[i] = {2'b00, entry_ahead[i][37:6]} - {2'b00, (entry_ahead[i][5] ? s5_removed_less_one : s5_removed)};
      end else begin
        entry_rounded[i] = {2'b00, entry_ahead[i][37:6]} - {34{entry_ahead[i][5]}};
      end
      read_rounded = read_rounded | (read_select[i] ? entry_rounded[i] : 34'd0);
    end
  end

  always_comb begin
    if (read_outside) begin
      read_reported = 32'hFFFF_FFFF;
    end else if (read_load) begin
      read_reported = load_value;
    end else if (read_rounded[33]) begin
      read_reported = 32'd0;
    end else if (read_rounded[32]) begin
      read_reported = 32'hFFFF_FFFF;
    end else begin
      read_reported = read_rounded[31:0];
    end
  end

  // The verified value has its own read of the hit entry and its own increment. The
  // shared port would put the pick and pro-rata priority ahead of the increment, and in
  // the S4 cycle of an operation that commits a change it serves this entry anyway.
  logic [32:0] verify_ahead;

  always_comb begin
    verify_ahead = 33'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      verify_ahead = verify_ahead | (s4_select[i] ? entry_ahead[i][37:5] : 33'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (s4_kind != OWN_K_NONE) begin
      verify_rounded <= {1'b0, verify_ahead[32:1]} + {32'd0, verify_ahead[0]};
    end
  end

  // Output register
  // A close that commits in S4 goes straight in, since no older update can be waiting
  // then: the operation would have been held by the conflict check otherwise. An entry
  // is freed when its closed update leaves, and not when an older update of it does.
  logic               out_free;
  logic               close_direct;
  logic               close_now;
  logic               prorata_now;
  logic               out_load;
  logic [ENTRIES-1:0] out_entry;
  logic               sent;

  assign out_free = !qpos_valid || qpos_ready;
  assign close_direct = !candidate_any && (|(s4_select & close & ~zero_ahead));
  assign close_now = s4_commit && close_direct;
  assign prorata_now = !candidate_any && prorata_valid;
  assign out_load = out_free && (candidate_any || close_direct || prorata_valid);
  assign sent = qpos_valid && qpos_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      qpos_valid <= 1'b0;
    end else if (out_free) begin
      qpos_valid <= (candidate_any && !drop) || close_now || (prorata_valid && prorata_changed);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (prorata_now) begin
        qpos_data <= {14'd0, prorata_state, prorata_reported, prorata_handle};
        out_entry <= prorata_target;
      end else begin
        qpos_data <= {14'd0, (close_direct ? OWN_CLOSED : read_state), read_reported, read_handle};
        out_entry <= read_select;
      end
    end
  end

  // State, key and pending bits
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] prorata_new;

  assign taken = out_free ? ((candidate_any ? pick : '0) | (close_now ? s4_select : '0)) : '0;
  assign prorata_new = (prorata_valid && prorata_changed && !(out_free && prorata_now)) ? prorata_target : '0;
  // The backlog ignores updates dropped as unchanged, which can only hold an operation
  // back for one more slot, and it counts pending bits without the pick. A deferred
  // register load cannot be picked, so it counts in full.
  assign backlog = out_free ? (two_or_more(pending) || (|(pending & load_deferred))) : (|pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_used <= '0;
      pending <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (s4_commit && allocate[i]) begin
          entry_used[i] <= 1'b1;
        end else if (sent && out_entry[i] && (qpos_data[49:48] == OWN_CLOSED)) begin
          entry_used[i] <= 1'b0;
        end
      end
      pending <= (pending & ~unchanged & ~taken) | (pending_set & ~taken) | prorata_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (state_write[i]) begin
        entry_state[i] <= write_state;
      end
      if (key_write[i]) begin
        entry_outside[i] <= write_outside;
        entry_tick[i] <= write_tick;
        entry_gen[i] <= write_gen;
      end
      if (allocate[i]) begin
        entry_handle[i] <= s4_handle;
        entry_id[i] <= s4_id;
        entry_inst[i] <= s4_inst;
      end
    end
  end

endmodule
