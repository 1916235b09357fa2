// Order-table pipeline of the book slice. Operations (events, notifies,
// enables and the scrubber and relocator in idle slots) enter on alternate
// cycles, read the four ways one edge later and write them five edges after
// the read, so reads and writes of the single-port SRAMs never meet. Words
// still in flight are forwarded from the two older operations, a used word
// with an ECC error or an own-array conflict cancels the operation and every
// younger one in S4, and the cancelled operations are replayed in order.
module slice_pipeline
  import vauxite_pkg::*;
  import own_pkg::*;
  import slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Input buffer heads
  input  logic                ev_valid,
  input  logic [SEV_W-1:0]    ev_data,
  input  logic                ev_qty_zero,
  input  logic [WAYS-1:0][7:0] ev_hash,
  output logic                ev_take,
  input  logic                nt_valid,
  input  logic [SNT_W-1:0]    nt_data,
  input  logic [WAYS-1:0][7:0] nt_hash,
  output logic                nt_take,

  // Configuration
  input  logic [31:0]            base [INSTRUMENTS],
  input  logic [INSTRUMENTS-1:0] enabled,
  input  logic [INSTRUMENTS-1:0] hold,
  input  logic                   enable_request,
  input  logic                   enable_waiting,
  input  logic [2:0]             enable_inst,
  output logic                   enable_issued,
  output logic                   enable_commit,
  output logic [INSTRUMENTS-1:0] retire_pending,
  output logic [INSTRUMENTS-1:0] zero_start,
  output logic                   init_done,

  // Output credits
  input  logic        lvl_credit,
  input  logic        lvl_sent,
  input  logic        qpos_credit,
  input  logic        qpos_sent,
  output logic        qpos_ready,

  // Own array
  output logic        own_s3_valid,
  output logic [3:0]  own_s3_kind,
  output logic [2:0]  own_s3_inst,
  output logic        own_s3_side,
  output logic [39:0] own_s3_id,
  output logic [15:0] own_s3_handle,
  output logic [6:0]  own_s3_tick,
  output logic        own_s3_old_level,
  output logic [5:0]  own_s3_order_gen,
  input  logic        own_s4_conflict,
  output logic        own_s4_commit_early,
  output logic        own_s4_found,
  output logic [6:0]  own_s4_new_tick,
  output logic        own_s4_new_level,
  output logic        own_s4_order_gone,
  output logic        own_s4_rejoin,
  output logic [31:0] own_s4_removed,
  output logic [31:0] own_s4_order_qty,
  input  logic        own_busy,

  // Level path
  output logic        n_read,
  output logic [2:0]  n_bank,
  output logic [6:0]  n_tick,
  output logic        o_read,
  output logic [2:0]  o_bank,
  output logic [6:0]  o_tick,
  output logic        o_used,
  output logic        o_update,
  output logic [31:0] o_sub,
  output logic [31:0] o_add,
  output logic        o_count_sub,
  output logic        o_count_add,
  output logic        o_side,
  output logic        n_used,
  output logic [31:0] n_add,
  output logic        n_side,
  output logic        join_on_n,
  output logic        level_commit,
  output logic        o_commit,
  output logic        level_cancel,
  input  logic        o_error,
  input  logic        o_single,
  input  logic        o_double,
  input  logic        n_single,
  input  logic        n_double,
  input  logic [5:0]  s5_order_gen,

  // Order-word error injection
  input  logic        inject_arm,
  input  logic [127:0] inject_mask,
  output logic        inject_done,

  // Status and counters
  output logic [INSTRUMENTS-1:0] stale_pulse,
  output logic        add_overflow_inc,
  output logic        not_found_inc,
  output logic [1:0]  corrected_inc,
  output logic [1:0]  double_inc,
  output logic        events_inc,
  output logic [10:0] occupancy,
  output logic [4:0]  stash_count
);

  localparam int WORD_W = ORD_DATA_W;
  localparam int CODE_W = ORD_CODE_W;

  // Order word fields
  function automatic logic [2:0] word_inst(input logic [WORD_W-1:0] word);
    return word[ORD_INST_LSB +: 3];
  endfunction

  function automatic logic [1:0] word_epoch(input logic [WORD_W-1:0] word);
    return word[ORD_EPOCH_LSB +: 2];
  endfunction

  function automatic logic [39:0] word_id(input logic [WORD_W-1:0] word);
    return word[ORD_ID_LSB +: 40];
  endfunction

  function automatic logic [31:0] word_price(input logic [WORD_W-1:0] word);
    return word[ORD_PRICE_LSB +: 32];
  endfunction

  function automatic logic [31:0] word_qty(input logic [WORD_W-1:0] word);
    return word[ORD_QTY_LSB +: 32];
  endfunction

  function automatic logic [5:0] word_gen(input logic [WORD_W-1:0] word);
    return word[ORD_GEN_LSB +: 6];
  endfunction

  // One of the ways set in mask, chosen by random among them
  function automatic logic [3:0] pick_way(input logic [3:0] mask, input logic [3:0] random);
    logic [2:0] count;
    logic [1:0] rank;
    logic [1:0] seen;
    logic [3:0] pick;
    count = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
    case (count)
      3'd2: rank = {1'b0, random[0]};
      3'd3: rank = 2'(random % 4'd3);
      3'd4: rank = random[1:0];
      default: rank = 2'd0;
    endcase
    seen = 2'd0;
    pick = 4'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (mask[w]) begin
        pick[w] = seen == rank;
        seen = seen + 2'd1;
      end
    end
    return pick;
  endfunction

  // Instrument epochs
  logic [1:0] epoch [INSTRUMENTS];

  // Random way choice, from two maximal-length LFSRs. The adds' register
  // steps only when an add takes a way, so the choices follow from the order
  // of the adds alone and the reference model can make the same ones. The
  // relocator's runs free.
  logic [15:0] add_lfsr;
  logic [15:0] relocate_lfsr;
  logic        add_step;

  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      add_lfsr <= 16'hACE1;
      relocate_lfsr <= 16'hACE1;
    end else begin
      relocate_lfsr <= lfsr_next(relocate_lfsr);
      if (add_step) begin
        add_lfsr <= lfsr_next(add_lfsr);
      end
    end
  end

  // Stage registers

  // S2
  logic        s2_valid;
  op_t         s2_op;
  logic [WAYS-1:0][7:0] s2_idx;
  logic [3:0]  s2_from_y;
  logic [1:0]  s2_epoch;
  logic [6:0]  s2_new_tick;
  logic        s2_new_inwin;

  // S3
  logic              s3_valid;
  op_t               s3_op;
  logic [WAYS-1:0][7:0] s3_idx;
  logic [1:0]        s3_epoch;
  logic [6:0]        s3_new_tick;
  logic              s3_new_inwin;
  logic [CODE_W-1:0] s3_raw [WAYS];
  logic [WAYS-1:0][6:0] s3_syndrome;
  logic [3:0]        s3_single;
  logic [3:0]        s3_double;
  logic [3:0]        s3_occupied;
  logic [3:0]        s3_match;
  logic [3:0]        s3_retire;
  logic [WAYS-1:0][6:0] s3_tick;
  logic [3:0]        s3_inwin;
  logic [15:0]       s3_stash_occupied;
  logic [15:0]       s3_stash_match;
  logic [6:0]        s3_stash_tick;
  logic              s3_stash_inwin;
  logic [WORD_W-1:0] s3_stash_word;
  logic              s3_stash_less;
  logic              s3_stash_equal;
  logic              s3_stash_same_price;
  logic [3:0]        s3_less;
  logic [3:0]        s3_equal;
  logic [3:0]        s3_same_price;
  logic [3:0]        s3_from_z;
  logic              s3_same_as_z;

  // S4
  logic              s4_valid;
  op_t               s4_op;
  logic [WAYS-1:0][7:0] s4_idx;
  logic [1:0]        s4_epoch;
  logic [WORD_W-1:0] s4_word;
  logic              s4_hit;
  logic [6:0]        s4_old_tick;
  logic [6:0]        s4_new_tick;
  logic              s4_new_inwin;
  logic              s4_old_inwin;
  logic [3:0]        s4_target_way;
  logic              s4_target_stash;
  logic [3:0]        s4_target_entry;
  logic              s4_add_way;
  logic              s4_add_displace;
  logic              s4_duplicate;
  logic              s4_overflow;
  logic              s4_not_found;
  logic              s4_full;
  logic              s4_reduce;
  logic              s4_modify_down;
  logic              s4_modify_same;
  logic              s4_modify_move;
  logic [31:0]       s4_removed;
  logic [31:0]       s4_left_qty;
  logic [3:0]        s4_single;
  logic [3:0]        s4_double;
  logic [3:0]        s4_retire;
  logic              s4_displace;
  logic              s4_relocate_held;
  logic              s4_own;
  logic              s4_hit_way;
  logic              s4_o_used;
  logic              s4_o_update;
  logic [31:0]       s4_o_sub;
  logic [31:0]       s4_o_add;
  logic              s4_o_count_sub;
  logic              s4_o_count_add;
  logic              s4_o_side;
  logic              s4_n_used;
  logic              s4_join_on_n;

  // S5
  logic              s5_valid;
  logic              s5_event;
  logic [WAYS-1:0][7:0] s5_idx;
  logic [3:0]        s5_write;
  logic              s5_stash_write;
  logic [3:0]        s5_stash_entry;
  logic [WORD_W-1:0] s5_word;
  logic [WORD_W-1:0] s5_held;
  logic              s5_gen_level;
  logic [6:0]        s5_word_tick;
  logic              s5_word_inwin;
  logic [1:0]        s5_reserve;
  logic              s5_displace;
  logic [WORD_W-1:0] s5_victim;
  logic [1:0]        s5_victim_from;

  // S6
  logic              s6_valid;
  logic [WAYS-1:0][7:0] s6_idx;
  logic [3:0]        s6_write;
  logic [CODE_W-1:0] s6_code;
  logic [1:0]        s6_reserve;

  // Stash, with the way each displaced word came from
  logic [15:0]       stash_valid;
  logic [WORD_W-1:0] stash_word [STASH_ENTRIES];
  logic [2:0]        stash_from [STASH_ENTRIES];
  logic [15:0]       stash_occupied;

  always_comb begin
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      stash_occupied[e] = stash_valid[e] && (word_epoch(stash_word[e]) == epoch[word_inst(stash_word[e])]);
    end
  end

  // Walker, issue phase and cancel

  logic       walking;
  logic [7:0] walk_index;
  logic       slot;
  logic       cancel;
  logic       flush;
  logic       commit;
  logic       early_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b1;
      walk_index <= 8'd0;
    end else if (walking) begin
      walk_index <= walk_index + 8'd1;
      if (walk_index == 8'd255) begin
        walking <= 1'b0;
      end
    end
  end

  assign init_done = !walking;

  // Ops enter when slot is high, so that SRAM reads fall on one edge parity and writes on the other
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  // S1: issue

  // Replay queue, as the issue stage sees it
  op_t                  replay_op [2];
  logic [WAYS-1:0][7:0] replay_idx [2];
  logic [1:0]           replay_count;

  // Credits
  logic [3:0] lvl_credits;
  logic [3:0] lvl_reserved;
  logic [3:0] qpos_credits;

  // Event head
  logic [2:0]  ev_opcode;
  logic [2:0]  ev_inst;
  logic [31:0] ev_qty;
  logic        ev_discard;
  logic [1:0]  ev_reserve;
  logic        ev_room;
  logic        ev_go;
  op_t         ev_op;

  assign ev_opcode = ev_data[SEV_OP_LSB +: 3];
  assign ev_inst = ev_data[SEV_INST_LSB +: 3];
  assign ev_qty = ev_data[SEV_QTY_LSB +: 32];
  assign ev_discard = !enabled[ev_inst] || (ev_opcode > OP_EXECUTE) || (ev_qty_zero && (ev_opcode != OP_CANCEL));
  assign ev_reserve = (ev_opcode == OP_MODIFY) ? 2'd2 : 2'd1;
  assign ev_room = lvl_credits >= (lvl_reserved + {2'd0, ev_reserve});
  assign ev_go = ev_valid && init_done && (ev_discard || (!hold[ev_inst] && ev_room));

  always_comb begin
    ev_op = '0;
    ev_op.kind = KIND_EVENT;
    ev_op.opcode = ev_opcode;
    ev_op.inst = ev_inst;
    ev_op.side = ev_data[SEV_SIDE];
    ev_op.id = ev_data[SEV_ID_LSB +: 40];
    ev_op.price = ev_data[SEV_PRICE_LSB +: 32];
    ev_op.qty = ev_qty;
    ev_op.lookup = 1'b1;
    ev_op.reserve = ev_reserve;
  end

  // Notify head
  op_t nt_op;

  always_comb begin
    nt_op = '0;
    nt_op.kind = (nt_data[SNT_OP] == NT_RELEASE) ? KIND_RELEASE : KIND_REGISTER;
    nt_op.inst = nt_data[SNT_INST_LSB +: 3];
    nt_op.side = nt_data[SNT_SIDE];
    nt_op.id = nt_data[SNT_ID_LSB +: 40];
    nt_op.handle = nt_data[SNT_HANDLE_LSB +: 16];
    nt_op.lookup = (nt_data[SNT_OP] == NT_REGISTER) && init_done;
  end

  // Enable op
  op_t enable_op;

  always_comb begin
    enable_op = '0;
    enable_op.kind = KIND_ENABLE;
    enable_op.inst = enable_inst;
  end

  // Scrubber
  logic                   scrub_active;
  logic                   scrub_issued_all;
  logic [7:0]             scrub_next;
  logic [INSTRUMENTS-1:0] scrub_mask;
  logic                   maintenance_turn;
  op_t                    scrub_op;

  always_comb begin
    scrub_op = '0;
    scrub_op.kind = KIND_SCRUB;
    scrub_op.lookup = 1'b1;
    scrub_op.slot = scrub_next;
  end

  // Relocator: the next occupied stash entry from a rotating start. The
  // candidate is registered, so it can be one edge old when it issues. The
  // relocator checks its entry again in S3 and commits in S4 only if the entry
  // still holds the order, so a stale candidate costs one idle slot. Entries
  // of relocations in S2 and S3 are passed over, and an entry whose relocation
  // commits in S4 is seen as that commit leaves it, since a candidate taken
  // from the entry before the commit would always be stale. With one or two
  // entries in the stash that had wasted most of the relocator's slots.
  logic        relocate_commit;
  logic [15:0] relocate_busy;
  logic [15:0] relocate_freed;
  logic [15:0] relocate_view;
  logic        relocate_forward;
  logic [3:0]  relocate_start;
  logic [15:0] relocate_rotated;
  logic [3:0]  relocate_offset;
  logic [3:0]  relocate_next;
  logic [3:0]  relocate_entry;
  logic        relocate_any;
  logic [2:0]  relocate_inst;
  logic [39:0] relocate_id;
  op_t         relocate_op;

  assign relocate_busy = ((s2_valid && (s2_op.kind == KIND_RELOCATE)) ? (16'd1 << s2_op.slot[3:0]) : 16'd0)
                       | ((s3_valid && (s3_op.kind == KIND_RELOCATE)) ? (16'd1 << s3_op.slot[3:0]) : 16'd0);
  assign relocate_freed = (relocate_commit && !s4_displace) ? (16'd1 << s4_op.slot[3:0]) : 16'd0;
  assign relocate_view = stash_occupied & ~relocate_busy & ~relocate_freed;
  assign relocate_rotated = (relocate_view >> relocate_start) | (relocate_view << (5'd16 - {1'b0, relocate_start}));

  always_comb begin
    relocate_offset = 4'd0;
    for (int e = STASH_ENTRIES - 1; e >= 0; e--) begin
      if (relocate_rotated[e]) begin
        relocate_offset = 4'(e);
      end
    end
  end

  assign relocate_next = relocate_start + relocate_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      relocate_any <= 1'b0;
    end else begin
      relocate_any <= |relocate_view;
    end
  end

  assign relocate_forward = relocate_commit && s4_displace && (s4_op.slot[3:0] == relocate_next);

  always_ff @(posedge clk) begin
    relocate_entry <= relocate_next;
    relocate_inst <= word_inst(relocate_forward ? s4_word : stash_word[relocate_next]);
    relocate_id <= word_id(relocate_forward ? s4_word : stash_word[relocate_next]);
  end

  always_comb begin
    relocate_op = '0;
    relocate_op.kind = KIND_RELOCATE;
    relocate_op.inst = relocate_inst;
    relocate_op.id = relocate_id;
    relocate_op.lookup = 1'b1;
    relocate_op.slot = {4'd0, relocate_entry};
  end

  // Selection: replay, enable, notify, event, then relocator and scrubber,
  // with the scrubber ahead of notifies and events while an enable waits
  logic can_issue;
  logic issue_valid;
  op_t  issue_op;
  logic take_replay;
  logic take_enable;
  logic take_notify;
  logic take_event;
  logic take_relocate;
  logic take_scrub;
  logic want_relocate;
  logic want_scrub;

  assign can_issue = slot && !own_busy && !walking;
  assign want_relocate = relocate_any;
  assign want_scrub = scrub_active && !scrub_issued_all;

  // While an enable waits for its instrument's old epoch to be retired, the
  // scrubber takes every second open slot ahead of notifies and events, so
  // that a busy feed cannot hold the enable, and the APB with it, for long.
  logic scrub_turn;
  logic scrub_first;

  assign scrub_first = enable_waiting && want_scrub && scrub_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_turn <= 1'b0;
    end else if (can_issue && (replay_count == 2'd0)) begin
      scrub_turn <= enable_waiting && !scrub_turn;
    end
  end

  always_comb begin
    take_replay = 1'b0;
    take_enable = 1'b0;
    take_notify = 1'b0;
    take_event = 1'b0;
    take_relocate = 1'b0;
    take_scrub = 1'b0;
    // Only notifies issue during the walk, so only notifies wait for replay
    // then, and they go ahead of newer ones to keep the order.
    if (slot && !own_busy && walking) begin
      if (replay_count != 2'd0) begin
        take_replay = 1'b1;
      end else begin
        take_notify = nt_valid;
      end
    end else if (can_issue) begin
      if (replay_count != 2'd0) begin
        take_replay = 1'b1;
      end else if (enable_request) begin
        take_enable = 1'b1;
      end else if (scrub_first) begin
        take_scrub = 1'b1;
      end else if (nt_valid) begin
        take_notify = 1'b1;
      end else if (ev_go) begin
        take_event = 1'b1;
      end else if (want_relocate && (!want_scrub || !maintenance_turn)) begin
        take_relocate = 1'b1;
      end else if (want_scrub) begin
        take_scrub = 1'b1;
      end
    end
  end

  // The take signals are one-hot, so the operation is an AND-OR of the sources
  always_comb begin
    issue_op = ({$bits(op_t){take_replay}} & replay_op[0])
             | ({$bits(op_t){take_enable}} & enable_op)
             | ({$bits(op_t){take_notify}} & nt_op)
             | ({$bits(op_t){take_event}} & ev_op)
             | ({$bits(op_t){take_relocate}} & relocate_op)
             | ({$bits(op_t){take_scrub}} & scrub_op);
  end

  assign issue_valid = take_replay || take_enable || take_notify || (take_event && !ev_discard) || take_relocate || take_scrub;
  assign ev_take = take_event;
  assign nt_take = take_notify;
  assign enable_issued = take_enable;
  assign events_inc = take_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      maintenance_turn <= 1'b0;
      relocate_start <= 4'd0;
    end else begin
      if (take_relocate || take_scrub) begin
        maintenance_turn <= !maintenance_turn;
      end
      if (take_relocate) begin
        relocate_start <= relocate_entry + 4'd1;
      end
    end
  end

  // Way indices and the new level's tick
  // Every source brings its indices ready, hashed at the slice input or kept
  // with the replayed op, so that the SRAM address is a one-hot select after
  // the issue decision.
  logic [WAYS-1:0][7:0] relocate_hash;
  logic [WAYS-1:0][7:0] issue_idx;
  logic [7:0]  issue_tick;
  logic [3:0]  issue_from_y;

  slice_way_hash relocate_hasher (
    .id    (relocate_id),
    .index (relocate_hash)
  );

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      issue_idx[w] = ({8{take_replay}} & replay_idx[0][w])
                   | ({8{take_notify}} & nt_hash[w])
                   | ({8{take_event}} & ev_hash[w])
                   | ({8{take_relocate}} & relocate_hash[w])
                   | ({8{take_scrub}} & scrub_next);
      issue_from_y[w] = s5_valid && s5_write[w] && (s5_idx[w] == issue_idx[w]);
    end
  end

  // Only events and their replays carry a price, so the new tick is formed
  // from both sources ahead of the selection. Other kinds get no new level.
  logic [7:0]  event_tick;
  logic [7:0]  replay_tick;
  logic [2:0]  event_inst;
  logic [2:0]  replay_inst;
  logic [31:0] event_base;
  logic [31:0] replay_base;
  op_t         replay_head;

  // Named copies of the head and its fields, since Icarus cannot take a
  // field of an array element
  assign replay_head = replay_op[0];
  assign event_inst = ev_op.inst;
  assign replay_inst = replay_head.inst;
  assign event_base = base[event_inst];
  assign replay_base = base[replay_inst];
  assign event_tick = window_tick(ev_op.price, event_base);
  assign replay_tick = window_tick(replay_head.price, replay_base);
  assign issue_tick = take_replay ? replay_tick : (take_event ? event_tick : 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      s2_op <= issue_op;
      s2_idx <= issue_idx;
      s2_from_y <= issue_from_y;
      s2_epoch <= epoch[issue_op.inst];
      s2_new_tick <= issue_tick[6:0];
      s2_new_inwin <= issue_tick[7];
    end
  end

  // SRAM ways

  logic [127:0] ram_read [WAYS];
  logic         ram_enable [WAYS];
  logic         ram_write [WAYS];
  logic [7:0]   ram_address [WAYS];
  logic [127:0] ram_write_data [WAYS];
  logic [3:0]   writeback_way;
  logic [CODE_W-1:0] writeback_code;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    always_comb begin
      if (walking) begin
        ram_enable[w] = 1'b1;
        ram_write[w] = 1'b1;
        ram_address[w] = walk_index;
        ram_write_data[w] = 128'd0;
      end else if (slot) begin
        ram_enable[w] = issue_valid && issue_op.lookup;
        ram_write[w] = 1'b0;
        ram_address[w] = issue_idx[w];
        ram_write_data[w] = 128'd0;
      end else if (s6_valid && s6_write[w]) begin
        ram_enable[w] = 1'b1;
        ram_write[w] = 1'b1;
        ram_address[w] = s6_idx[w];
        ram_write_data[w] = {3'd0, s6_code};
      end else begin
        ram_enable[w] = writeback_way[w];
        ram_write[w] = writeback_way[w];
        ram_address[w] = s4_idx[w];
        ram_write_data[w] = {3'd0, writeback_code};
      end
    end

    sram_order_way way (
      .clk        (clk),
      .enable     (ram_enable[w]),
      .write      (ram_write[w]),
      .address    (ram_address[w]),
      .write_data (ram_write_data[w]),
      .read_data  (ram_read[w])
    );
  end

  // S2: raw compares, syndromes, stash search

  logic [CODE_W-1:0] s2_raw [WAYS];
  logic [WAYS-1:0][6:0] s2_syndrome;
  logic [3:0]        s2_single;
  logic [3:0]        s2_double;
  logic [3:0]        s2_occupied;
  logic [3:0]        s2_match;
  logic [3:0]        s2_retire;
  logic [WAYS-1:0][6:0] s2_tick;
  logic [3:0]        s2_inwin;
  logic [3:0]        s2_less;
  logic [3:0]        s2_equal;
  logic [3:0]        s2_same_price;

  for (genvar w = 0; w < WAYS; w++) begin : g_check
    logic [WORD_W-1:0] data;
    logic [7:0]        tick;
    logic [5:0]        head;

    assign s2_raw[w] = s2_from_y[w] ? s6_code : ram_read[w][CODE_W-1:0];
    assign data = s2_raw[w][WORD_W-1:0];

    slice_secded_decode #(.DATA_W(ORD_DATA_W), .CHECK_W(ORD_CHECK_W)) word_check (
      .code     (s2_raw[w]),
      .syndrome (s2_syndrome[w]),
      .single   (s2_single[w]),
      .double   (s2_double[w])
    );

    assign s2_occupied[w] = data[ORD_VALID] && (word_epoch(data) == epoch[word_inst(data)]);
    assign s2_match[w] = s2_occupied[w] && (word_inst(data) == s2_op.inst) && (word_id(data) == s2_op.id);
    assign tick = window_tick(word_price(data), base[s2_op.inst]);
    assign s2_tick[w] = tick[6:0];
    assign s2_inwin[w] = tick[7];
    assign s2_less[w] = s2_op.qty < word_qty(data);
    assign s2_equal[w] = s2_op.qty == word_qty(data);
    assign s2_same_price[w] = s2_op.price == word_price(data);

    // The scrubber decides on the corrected valid, epoch and instrument bits
    always_comb begin
      head = data[5:0];
      for (int k = 0; k < 6; k++) begin
        if (s2_single[w] && (s2_syndrome[w] == 7'(data_position(k)))) begin
          head[k] = !head[k];
        end
      end
    end

    assign s2_retire[w] = !s2_double[w] && head[ORD_VALID] && (head[ORD_EPOCH_LSB +: 2] != epoch[head[ORD_INST_LSB +: 3]]);
  end

  // Stash search. A relocation that displaces an order moves it into the stash
  // at the end of this cycle, so the displaced word is searched here as well.
  // An order id is held in at most one stash entry, so the matching word is
  // an AND-OR of the entries. The displaced word joins it without waiting for
  // the relocator's commit, because only the match vector depends on it.
  logic [15:0]       s2_stash_match;
  logic [WORD_W-1:0] s2_stash_word;
  logic [7:0]        s2_stash_tick;
  logic              s2_displace_match;
  logic              s2_displaced;

  logic [3:0]        displaced_entry;
  logic [15:0]       displace_claim;

  assign s2_displace_match = s4_displace && (word_inst(s4_word) == s2_op.inst) && (word_id(s4_word) == s2_op.id);
  assign s2_displaced = early_commit && s2_displace_match;
  assign displaced_entry = (s4_op.kind == KIND_RELOCATE) ? s4_op.slot[3:0] : s4_target_entry;

  // An add that displaces fills its free entry only in S5, so the op behind
  // it is told now that the entry is taken
  assign displace_claim = (s4_valid && s4_add_displace) ? (16'd1 << s4_target_entry) : 16'd0;

  always_comb begin
    s2_stash_word = s2_displace_match ? s4_word : '0;
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      logic resident;
      resident = stash_occupied[e] && (word_inst(stash_word[e]) == s2_op.inst) && (word_id(stash_word[e]) == s2_op.id);
      s2_stash_match[e] = resident || (s2_displaced && (displaced_entry == 4'(e)));
      s2_stash_word = s2_stash_word | (resident ? stash_word[e] : '0);
    end
  end

  assign s2_stash_tick = window_tick(word_price(s2_stash_word), base[s2_op.inst]);

  // Targets of the op now in S4, for forwarding in S3
  logic [3:0] s2_from_z;
  logic       s2_same_as_z;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      s2_from_z[w] = s4_valid && s4_target_way[w] && (s4_idx[w] == s2_idx[w]);
    end
  end

  assign s2_same_as_z = (s4_op.id == s2_op.id) && (s4_op.inst == s2_op.inst);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_op <= s2_op;
      s3_idx <= s2_idx;
      s3_epoch <= s2_epoch;
      s3_new_tick <= s2_new_tick;
      s3_new_inwin <= s2_new_inwin;
      for (int w = 0; w < WAYS; w++) begin
        s3_raw[w] <= s2_raw[w];
      end
      s3_syndrome <= s2_syndrome;
      s3_single <= s2_op.lookup ? s2_single : 4'd0;
      s3_double <= s2_op.lookup ? s2_double : 4'd0;
      s3_occupied <= s2_occupied;
      s3_match <= s2_op.lookup ? s2_match : 4'd0;
      s3_retire <= s2_retire;
      s3_tick <= s2_tick;
      s3_inwin <= s2_inwin;
      s3_stash_occupied <= stash_occupied | displace_claim;
      s3_stash_match <= s2_op.lookup ? s2_stash_match : 16'd0;
      s3_stash_word <= s2_stash_word;
      s3_stash_tick <= s2_stash_tick[6:0];
      s3_stash_inwin <= s2_stash_tick[7];
      s3_stash_less <= s2_op.qty < word_qty(s2_stash_word);
      s3_stash_equal <= s2_op.qty == word_qty(s2_stash_word);
      s3_stash_same_price <= s2_op.price == word_price(s2_stash_word);
      s3_less <= s2_less;
      s3_equal <= s2_equal;
      s3_same_price <= s2_same_price;
      s3_from_z <= s2_from_z;
      s3_same_as_z <= s2_same_as_z;
    end
  end

  // S3: forwarding from the op in S5, hit select, decisions

  logic [3:0]        way_from_z;
  logic [3:0]        way_occupied;
  logic [3:0]        way_match;
  logic [3:0]        way_single;
  logic [3:0]        way_double;
  logic [WORD_W-1:0] way_word [WAYS];
  logic [6:0]        way_tick [WAYS];
  logic [3:0]        way_inwin;
  logic [3:0]        way_less;
  logic [3:0]        way_equal;
  logic [3:0]        way_same_price;
  logic [15:0]       entry_from_z;
  logic [15:0]       entry_occupied;
  logic [15:0]       entry_match;

  // Compares against the forwarded word, made in S2 against the new word of
  // the op then in S4, which is the word in S5 now
  logic z_less;
  logic z_equal;
  logic z_same_price;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_from_z[w] = s3_from_z[w] && s5_valid && s5_write[w];
      way_occupied[w] = way_from_z[w] ? s5_word[ORD_VALID] : s3_occupied[w];
      way_match[w] = way_from_z[w] ? (s5_word[ORD_VALID] && s3_same_as_z && s3_op.lookup) : s3_match[w];
      way_single[w] = s3_single[w] && !way_from_z[w];
      way_double[w] = s3_double[w] && !way_from_z[w];
      way_word[w] = way_from_z[w] ? s5_word : s3_raw[w][WORD_W-1:0];
      way_tick[w] = way_from_z[w] ? s5_word_tick : s3_tick[w];
      way_inwin[w] = way_from_z[w] ? s5_word_inwin : s3_inwin[w];
      way_less[w] = way_from_z[w] ? z_less : s3_less[w];
      way_equal[w] = way_from_z[w] ? z_equal : s3_equal[w];
      way_same_price[w] = way_from_z[w] ? z_same_price : s3_same_price[w];
    end
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      entry_from_z[e] = s5_valid && s5_stash_write && (s5_stash_entry == 4'(e));
      entry_occupied[e] = entry_from_z[e] ? s5_word[ORD_VALID] : s3_stash_occupied[e];
      entry_match[e] = entry_from_z[e] ? (s5_word[ORD_VALID] && s3_same_as_z && s3_op.lookup) : s3_stash_match[e];
    end
  end

  // Hit: lowest matching way, else the matching stash entry
  logic              hit_way_any;
  logic              hit_stash_any;
  logic              hit;
  logic [3:0]        hit_way;
  logic [3:0]        hit_entry;
  logic [WORD_W-1:0] hit_word;
  logic [6:0]        hit_tick;
  logic              hit_inwin;

  assign hit_way_any = |way_match;
  assign hit_stash_any = |entry_match;
  assign hit = hit_way_any || hit_stash_any;

  always_comb begin
    hit_way = 4'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_match[w]) begin
        hit_way = 4'd1 << w;
      end
    end
    hit_entry = 4'd0;
    for (int e = STASH_ENTRIES - 1; e >= 0; e--) begin
      if (entry_match[e]) begin
        hit_entry = 4'(e);
      end
    end
  end

  // The compares were made a cycle early against every candidate, so the
  // hit only selects their results
  logic stash_from_z;
  logic hit_less;
  logic hit_equal;
  logic hit_same_price;

  assign stash_from_z = |(entry_from_z & entry_match);

  always_comb begin
    hit_word = '0;
    hit_tick = 7'd0;
    hit_inwin = 1'b0;
    hit_less = 1'b0;
    hit_equal = 1'b0;
    hit_same_price = 1'b0;
    if (hit_way_any) begin
      for (int w = 0; w < WAYS; w++) begin
        hit_word = hit_word | (hit_way[w] ? way_word[w] : '0);
        hit_tick = hit_tick | (hit_way[w] ? way_tick[w] : 7'd0);
        hit_inwin = hit_inwin | (hit_way[w] && way_inwin[w]);
        hit_less = hit_less | (hit_way[w] && way_less[w]);
        hit_equal = hit_equal | (hit_way[w] && way_equal[w]);
        hit_same_price = hit_same_price | (hit_way[w] && way_same_price[w]);
      end
    end else if (stash_from_z) begin
      hit_word = s5_word;
      hit_tick = s5_word_tick;
      hit_inwin = s5_word_inwin;
      hit_less = z_less;
      hit_equal = z_equal;
      hit_same_price = z_same_price;
    end else begin
      hit_word = s3_stash_word;
      hit_tick = s3_stash_tick;
      hit_inwin = s3_stash_inwin;
      hit_less = s3_stash_less;
      hit_equal = s3_stash_equal;
      hit_same_price = s3_stash_same_price;
    end
  end

  // Free slots for an add: a random free way. Where all four are full, the
  // add takes a random way and moves its word to the lowest free stash
  // entry, which is the relocator's first move made in the add's own slot.
  // Taking the lowest free way, and leaving the whole walk to the relocator,
  // sent structured id sets (sequential ids, say) into the stash well below
  // 768 orders.
  logic       free_way_any;
  logic [3:0] free_way;
  logic       free_entry_any;
  logic [3:0] free_entry;

  assign free_way_any = !(&way_occupied);
  assign free_entry_any = !(&entry_occupied);
  assign free_way = pick_way(~way_occupied, (s3_op.kind == KIND_RELOCATE) ? relocate_lfsr[3:0] : add_lfsr[3:0]);

  always_comb begin
    free_entry = 4'd0;
    for (int e = STASH_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_occupied[e]) begin
        free_entry = 4'(e);
      end
    end
  end

  // Relocation victim when every candidate way is full: a random way, other
  // than the one the entry's word was displaced from, so that a word does
  // not go straight back and push out the word that displaced it
  logic [2:0] check_from;
  logic [3:0] victim_allowed;
  logic [3:0] victim_way;

  assign victim_allowed = check_from[2] ? ~(4'd1 << check_from[1:0]) : 4'hF;
  assign victim_way = pick_way(victim_allowed, relocate_lfsr[3:0]);

  // Event decode
  logic        is_event;
  logic        is_add;
  logic        is_modify;
  logic [31:0] old_qty;
  logic        same_price;
  logic        full;
  logic        reduce;
  logic        modify_down;
  logic        modify_equal;
  logic        modify_same;
  logic        modify_move;
  logic        add_way;
  logic        add_displace;
  logic        duplicate;
  logic        overflow;
  logic        not_found;
  logic [31:0] removed;

  assign is_event = s3_op.kind == KIND_EVENT;
  assign is_add = is_event && (s3_op.opcode == OP_ADD);
  assign is_modify = is_event && (s3_op.opcode == OP_MODIFY);
  assign old_qty = word_qty(hit_word);
  assign same_price = hit_same_price;
  assign full = is_event && hit && ((s3_op.opcode == OP_CANCEL) || (((s3_op.opcode == OP_PCANCEL) || (s3_op.opcode == OP_EXECUTE)) && !hit_less));
  assign reduce = is_event && hit && ((s3_op.opcode == OP_PCANCEL) || (s3_op.opcode == OP_EXECUTE)) && hit_less;
  assign modify_down = is_modify && hit && same_price && hit_less;
  assign modify_equal = is_modify && hit && same_price && hit_equal;
  assign modify_same = is_modify && hit && same_price && !hit_less && !hit_equal;
  assign modify_move = is_modify && hit && !same_price;
  assign duplicate = is_add && hit;
  assign add_way = is_add && !hit && free_way_any;
  assign add_displace = is_add && !hit && !free_way_any && free_entry_any;
  assign overflow = is_add && !hit && !free_way_any && !free_entry_any;
  assign not_found = is_event && !is_add && !hit;

  always_comb begin
    if (full) begin
      removed = old_qty;
    end else if (reduce) begin
      removed = s3_op.qty;
    end else if (modify_down) begin
      removed = old_qty - s3_op.qty;
    end else if (modify_same || modify_move) begin
      removed = old_qty;
    end else begin
      removed = 32'd0;
    end
  end

  // Own-array lookup. The event kind is decoded from the early opcode first,
  // so the late hit and compare results pass only the last levels.
  logic [3:0] own_kind;
  logic [3:0] event_kind;

  always_comb begin
    event_kind = OWN_K_NONE;
    if (hit) begin
      case (s3_op.opcode)
        OP_MODIFY: begin
          if (same_price && hit_equal) begin
            event_kind = OWN_K_NONE;
          end else if (same_price && hit_less) begin
            event_kind = OWN_K_REMOVE;
          end else begin
            event_kind = OWN_K_MODIFY_REJOIN;
          end
        end
        OP_CANCEL: event_kind = OWN_K_REMOVE;
        OP_PCANCEL: event_kind = OWN_K_REMOVE;
        OP_EXECUTE: event_kind = OWN_K_EXECUTE;
        default: event_kind = OWN_K_NONE;
      endcase
    end else if ((s3_op.opcode == OP_ADD) && (free_way_any || free_entry_any)) begin
      event_kind = OWN_K_ADD;
    end
  end

  always_comb begin
    own_kind = OWN_K_NONE;
    case (s3_op.kind)
      KIND_EVENT: own_kind = event_kind;
      KIND_REGISTER: own_kind = OWN_K_REGISTER;
      KIND_RELEASE: own_kind = OWN_K_RELEASE;
      KIND_ENABLE: own_kind = OWN_K_ENABLE;
      default: own_kind = OWN_K_NONE;
    endcase
  end

  logic s3_own;

  assign s3_own = (s3_op.kind == KIND_EVENT) || (s3_op.kind == KIND_REGISTER) || (s3_op.kind == KIND_RELEASE) || (s3_op.kind == KIND_ENABLE);
  assign own_s3_valid = s3_valid && s3_own;
  assign own_s3_kind = own_kind;
  assign own_s3_inst = s3_op.inst;
  assign own_s3_side = s3_op.side;
  assign own_s3_id = s3_op.id;
  assign own_s3_handle = s3_op.handle;
  assign own_s3_tick = hit_tick;
  assign own_s3_old_level = hit && hit_inwin;
  assign own_s3_order_gen = word_gen(hit_word);

  // Level slots: O is the old level, or the only level of an add or same-price rejoin
  logic       o_want;
  logic       o_read_only;
  logic [6:0] o_tick_pick;

  assign o_want = (add_way || add_displace) ? s3_new_inwin : ((full || reduce || modify_down || modify_equal || modify_same || modify_move) && hit_inwin);
  assign o_read_only = (s3_op.kind == KIND_REGISTER) && hit && hit_inwin;
  assign o_tick_pick = is_add ? s3_new_tick : hit_tick;
  assign o_read = s3_valid && (o_want || o_read_only);
  assign o_bank = s3_op.inst;
  assign o_tick = o_tick_pick;

  // N is read speculatively for every modify, from the event's own price
  assign n_read = s2_valid && (s2_op.kind == KIND_EVENT) && (s2_op.opcode == OP_MODIFY) && s2_new_inwin;
  assign n_bank = s2_op.inst;
  assign n_tick = s2_new_tick;

  // Relocator entry check
  // The entry is compared in S3 and the result registered, so that the S4
  // commit of a relocation, which loads the stash entry, waits on no stash
  // read. An event's stash write in S5 lands at the end of this cycle, so its
  // word is checked instead. The check reads no generation bits, so the held
  // word stands in for s5_word and the level path's generation stays off it.
  logic [3:0]        check_entry;
  logic              check_from_z;
  logic              check_occupied;
  logic [WORD_W-1:0] check_word;
  logic              relocate_held;

  assign check_entry = s3_op.slot[3:0];
  assign check_from_z = s5_stash_write && (s5_stash_entry == check_entry);
  assign check_occupied = check_from_z ? (s5_held[ORD_VALID] && (word_epoch(s5_held) == epoch[word_inst(s5_held)])) : stash_occupied[check_entry];
  assign check_word = check_from_z ? s5_held : stash_word[check_entry];
  assign check_from = check_from_z ? 3'd0 : stash_from[check_entry];
  assign relocate_held = check_occupied && (word_id(check_word) == s3_op.id) && (word_inst(check_word) == s3_op.inst);

  // S3 to S4
  logic [3:0] target_way;
  logic       target_stash;
  logic [3:0] target_entry;
  logic [3:0] relocate_way;
  logic       displace;

  assign displace = (s3_op.kind == KIND_RELOCATE) && !free_way_any;
  assign relocate_way = free_way_any ? free_way : victim_way;

  logic [3:0]        add_victim_way;
  logic [3:0]        displace_way;
  logic [WORD_W-1:0] victim_word;

  assign add_victim_way = pick_way(4'hF, add_lfsr[3:0]);
  assign displace_way = (s3_op.kind == KIND_RELOCATE) ? relocate_way : add_victim_way;

  always_comb begin
    victim_word = way_word[0];
    for (int w = 1; w < WAYS; w++) begin
      if (displace_way[w]) begin
        victim_word = way_word[w];
      end
    end
  end

  always_comb begin
    target_way = 4'd0;
    target_stash = 1'b0;
    target_entry = hit_entry;
    if (add_way) begin
      target_way = free_way;
    end else if (add_displace) begin
      target_way = add_victim_way;
      target_entry = free_entry;
    end else if (full || reduce || modify_down || modify_same || modify_move) begin
      target_way = hit_way;
      target_stash = !hit_way_any;
    end else if (s3_op.kind == KIND_RELOCATE) begin
      target_way = relocate_way;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_op <= s3_op;
      s4_idx <= s3_idx;
      s4_epoch <= s3_epoch;
      s4_word <= ((s3_op.kind == KIND_RELOCATE) || add_displace) ? victim_word : hit_word;
      s4_hit <= hit;
      s4_hit_way <= hit_way_any;
      s4_old_tick <= hit_tick;
      s4_old_inwin <= hit_inwin;
      s4_new_tick <= s3_new_tick;
      s4_new_inwin <= s3_new_inwin;
      s4_target_way <= target_way;
      s4_target_stash <= target_stash;
      s4_target_entry <= target_entry;
      s4_add_way <= add_way;
      s4_add_displace <= add_displace;
      s4_duplicate <= duplicate;
      s4_overflow <= overflow;
      s4_not_found <= not_found;
      s4_full <= full;
      s4_reduce <= reduce;
      s4_modify_down <= modify_down;
      s4_modify_same <= modify_same;
      s4_modify_move <= modify_move;
      s4_removed <= removed;
      s4_single <= (s3_op.kind == KIND_SCRUB) ? 4'd0 : way_single;
      s4_double <= (s3_op.kind == KIND_SCRUB) ? 4'd0 : way_double;
      s4_retire <= (s3_op.kind == KIND_SCRUB) ? (s3_retire & ~way_from_z) : 4'd0;
      s4_displace <= displace || add_displace;
      s4_relocate_held <= relocate_held;
      s4_own <= s3_own;

      // O slot operands
      s4_o_used <= o_want;
      s4_o_update <= 1'b1;
      s4_o_sub <= (add_way || add_displace) ? 32'd0 : removed;
      s4_o_add <= (add_way || add_displace) ? s3_op.qty : (modify_same ? s3_op.qty : 32'd0);
      s4_o_count_sub <= full || modify_same || modify_move;
      s4_o_count_add <= add_way || add_displace || modify_same;
      s4_o_side <= is_add ? s3_op.side : hit_word[ORD_SIDE];

      // N slot
      s4_n_used <= modify_move && s3_new_inwin;
      s4_join_on_n <= modify_move;
    end
  end

  // S4: cancel or commit, order word, level operands

  logic way_error;
  logic level_error;
  logic replayable;
  logic relocate_ok;

  // Only events and register notifies read a level word, and the level check
  // arrives late in the cycle. Operations of every other kind commit on
  // early_commit, which does not wait for it.
  assign replayable = s4_own;
  assign way_error = (|s4_single) || (|s4_double);
  assign level_error = o_error || (s4_n_used && (n_single || n_double));
  assign cancel = s4_valid && replayable && (way_error || own_s4_conflict || level_error);
  assign flush = cancel;

  // The relocator commits only if its stash entry still holds the order it read
  logic [WORD_W-1:0] relocate_word;

  assign relocate_word = stash_word[s4_op.slot[3:0]];
  assign relocate_ok = s4_relocate_held && !way_error;
  assign early_commit = s4_valid && (replayable ? !(way_error || own_s4_conflict) : ((s4_op.kind != KIND_RELOCATE) || relocate_ok));
  assign commit = early_commit && !(replayable && level_error);

  // A relocation is never replayable, so its commit is formed apart from the
  // own-array conflict and drives the stash enables alone
  assign relocate_commit = s4_valid && (s4_op.kind == KIND_RELOCATE) && relocate_ok;

  // Own array S4
  // The O level check is the last input of the own-array commit, and the own
  // array takes it straight from the level path
  logic own_commit_early;

  assign own_commit_early = early_commit && s4_own && !(s4_n_used && (n_single || n_double));
  assign own_s4_commit_early = own_commit_early;
  assign own_s4_found = s4_hit;
  assign own_s4_new_tick = s4_new_tick;
  assign own_s4_new_level = s4_new_inwin;
  assign own_s4_order_gone = s4_full;
  assign own_s4_rejoin = s4_modify_same || s4_modify_move;
  assign own_s4_removed = s4_removed;
  assign own_s4_order_qty = word_qty(s4_word);

  // Level path S4
  assign o_used = s4_valid && s4_o_used;
  assign o_update = s4_o_update;
  assign o_sub = s4_o_sub;
  assign o_add = s4_o_add;
  assign o_count_sub = s4_o_count_sub;
  assign o_count_add = s4_o_count_add;
  assign o_side = s4_o_side;
  assign n_used = s4_valid && s4_n_used;
  assign n_add = s4_op.qty;
  assign n_side = s4_word[ORD_SIDE];
  assign join_on_n = s4_join_on_n;
  assign level_commit = commit;
  assign o_commit = s4_valid && s4_o_used && own_commit_early;
  assign level_cancel = cancel;

  // New order word
  assign s4_left_qty = word_qty(s4_word) - s4_removed;

  logic [WORD_W-1:0] new_word;
  logic              word_write;
  logic [6:0]        new_word_tick;
  logic              new_word_inwin;

  always_comb begin
    new_word = s4_word;
    new_word_tick = s4_old_tick;
    new_word_inwin = s4_old_inwin;
    word_write = 1'b0;
    if (s4_add_way || s4_add_displace) begin
      new_word = '0;
      new_word[ORD_VALID] = 1'b1;
      new_word[ORD_EPOCH_LSB +: 2] = s4_epoch;
      new_word[ORD_INST_LSB +: 3] = s4_op.inst;
      new_word[ORD_SIDE] = s4_op.side;
      new_word[ORD_ID_LSB +: 40] = s4_op.id;
      new_word[ORD_PRICE_LSB +: 32] = s4_op.price;
      new_word[ORD_QTY_LSB +: 32] = s4_op.qty;
      new_word[ORD_GEN_LSB +: 6] = 6'd0;
      new_word_tick = s4_new_tick;
      new_word_inwin = s4_new_inwin;
      word_write = 1'b1;
    end else if (s4_full) begin
      new_word = '0;
      word_write = 1'b1;
    end else if (s4_reduce || s4_modify_down) begin
      new_word[ORD_QTY_LSB +: 32] = s4_left_qty;
      word_write = 1'b1;
    end else if (s4_modify_same) begin
      new_word[ORD_QTY_LSB +: 32] = s4_op.qty;
      new_word[ORD_GEN_LSB +: 6] = 6'd0;
      word_write = 1'b1;
    end else if (s4_modify_move) begin
      new_word[ORD_PRICE_LSB +: 32] = s4_op.price;
      new_word[ORD_QTY_LSB +: 32] = s4_op.qty;
      new_word[ORD_GEN_LSB +: 6] = 6'd0;
      new_word_tick = s4_new_tick;
      new_word_inwin = s4_new_inwin;
      word_write = 1'b1;
    end else if (s4_op.kind == KIND_RELOCATE) begin
      new_word = relocate_word;
      word_write = 1'b1;
    end else if (s4_op.kind == KIND_SCRUB) begin
      new_word = '0;
      word_write = |s4_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      z_less <= s2_op.qty < word_qty(new_word);
      z_equal <= s2_op.qty == word_qty(new_word);
      z_same_price <= s2_op.price == word_price(new_word);
    end
  end

  // Order-word writeback of a cancelled op, in the write cycle of its S4: the lowest
  // way in error only, and only where the older op does not write that way at the same edge.
  // A further bad way is caught again by the replay.
  logic [3:0]        error_way;
  logic [3:0]        writeback_pick;
  logic              writeback_double;
  logic [CODE_W-1:0] writeback_raw;
  logic [6:0]        writeback_syndrome;
  logic [CODE_W-1:0] writeback_corrected;

  assign error_way = s4_valid ? (s4_single | s4_double) : 4'd0;
  assign writeback_pick = error_way & (~error_way + 4'd1);
  assign writeback_way = (s6_valid && |(writeback_pick & s6_write)) ? 4'd0 : writeback_pick;

  always_comb begin
    writeback_raw = s3_raw[0];
    writeback_syndrome = s3_syndrome[0];
    writeback_double = s4_double[0];
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (writeback_pick[w]) begin
        writeback_raw = s3_raw[w];
        writeback_syndrome = s3_syndrome[w];
        writeback_double = s4_double[w];
      end
    end
  end

  slice_secded_correct #(.DATA_W(ORD_DATA_W), .CHECK_W(ORD_CHECK_W)) writeback_fix (
    .code      (writeback_raw),
    .syndrome  (writeback_syndrome),
    .corrected (writeback_corrected)
  );

  assign writeback_code = writeback_double ? '0 : writeback_corrected;

  // S4 to S5
  logic [3:0] way_write;
  logic [1:0] s4_target_index;

  assign s4_target_index = {s4_target_way[3] || s4_target_way[2], s4_target_way[3] || s4_target_way[1]};

  always_comb begin
    if (s4_op.kind == KIND_SCRUB) begin
      way_write = s4_retire;
    end else if (word_write) begin
      way_write = s4_target_way;
    end else begin
      way_write = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_write <= 4'd0;
      s5_stash_write <= 1'b0;
      s5_displace <= 1'b0;
      s5_reserve <= 2'd0;
    end else begin
      s5_valid <= commit;
      s5_write <= commit ? way_write : 4'd0;
      s5_stash_write <= commit && word_write && s4_target_stash && (s4_op.kind == KIND_EVENT);
      s5_displace <= commit && s4_add_displace;
      s5_reserve <= commit ? s4_op.reserve : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_event <= s4_op.kind == KIND_EVENT;
      s5_idx <= s4_idx;
      s5_stash_entry <= s4_target_entry;
      s5_held <= new_word;
      s5_victim <= s4_word;
      s5_victim_from <= s4_target_index;
      s5_gen_level <= ((s4_add_way || s4_add_displace || s4_modify_move) && s4_new_inwin) || (s4_modify_same && s4_old_inwin);
      s5_word_tick <= new_word_tick;
      s5_word_inwin <= new_word_inwin;
    end
  end

  // S5: encode, stash write

  // The level generation of a joining order comes from the level path's own
  // S5 register, so the level check and generation logic stay off the long
  // route to this word.
  always_comb begin
    s5_word = s5_held;
    if (s5_gen_level) begin
      s5_word[ORD_GEN_LSB +: 6] = s5_order_gen;
    end
  end

  logic [CODE_W-1:0] s5_code;
  logic              inject_now;

  slice_secded_encode #(.DATA_W(ORD_DATA_W), .CHECK_W(ORD_CHECK_W)) word_encode (
    .data (s5_word),
    .code (s5_code)
  );

  assign inject_now = inject_arm && s5_valid && s5_event && (s5_write != 4'd0);
  assign inject_done = inject_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
      s6_write <= 4'd0;
      s6_reserve <= 2'd0;
    end else begin
      s6_valid <= s5_valid;
      s6_write <= s5_write;
      s6_reserve <= s5_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_idx <= s5_idx;
      s6_code <= s5_code ^ (inject_now ? inject_mask[CODE_W-1:0] : '0);
    end
  end

  // Stash: the relocator writes in S4, events in S5, and entries of a retired epoch are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      stash_valid <= 16'd0;
    end else begin
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        if (relocate_commit && (s4_op.slot[3:0] == 4'(e))) begin
          stash_valid[e] <= s4_displace;
        end else if (s5_stash_write && (s5_stash_entry == 4'(e))) begin
          stash_valid[e] <= s5_word[ORD_VALID];
        end else if (s5_displace && (s5_stash_entry == 4'(e))) begin
          stash_valid[e] <= 1'b1;
        end else if (!stash_occupied[e]) begin
          stash_valid[e] <= 1'b0;
        end
      end
    end
  end

  // An event in S5 and a relocation in S4 never meet, because operations
  // issue every two cycles. So the word is chosen by the S5 flop and the late
  // relocation commit only reaches the entry enables.
  logic [15:0] stash_load;

  always_comb begin
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      stash_load[e] = (relocate_commit && (s4_op.slot[3:0] == 4'(e)))
                   || ((s5_stash_write || s5_displace) && (s5_stash_entry == 4'(e)));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      if (stash_load[e]) begin
        stash_word[e] <= s5_displace ? s5_victim : (s5_stash_write ? s5_word : s4_word);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      if (rst) begin
        stash_from[e] <= 3'd0;
      end else if (stash_load[e]) begin
        stash_from[e] <= s5_displace ? {1'b1, s5_victim_from} : (s5_stash_write ? 3'd0 : {1'b1, s4_target_index});
      end
    end
  end

  // Replay queue

  logic younger_replays;

  assign younger_replays = s2_valid && ((s2_op.kind == KIND_EVENT) || (s2_op.kind == KIND_REGISTER) || (s2_op.kind == KIND_RELEASE) || (s2_op.kind == KIND_ENABLE));

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_count <= 2'd0;
    end else if (cancel) begin
      replay_count <= (younger_replays || (replay_count != 2'd0)) ? 2'd2 : 2'd1;
    end else if (take_replay) begin
      replay_count <= replay_count - 2'd1;
    end
  end

  // The cancel comes late, behind the level word's check, so we keep it off
  // the queue's data bits. The candidate pair loads what a cancel would load
  // on every edge, the held pair shifts or holds, and the cancel one edge
  // later picks between them.
  op_t                  replay_cand_op [2];
  logic [WAYS-1:0][7:0] replay_cand_idx [2];
  op_t                  replay_held_op [2];
  logic [WAYS-1:0][7:0] replay_held_idx [2];
  logic                 replay_cancel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_cancel_q <= 1'b0;
    end else begin
      replay_cancel_q <= cancel;
    end
  end

  always_ff @(posedge clk) begin
    replay_cand_op[0] <= s4_op;
    replay_cand_op[1] <= younger_replays ? s2_op : replay_op[0];
    replay_cand_idx[0] <= s4_idx;
    replay_cand_idx[1] <= younger_replays ? s2_idx : replay_idx[0];
  end

  always_ff @(posedge clk) begin
    if (replay_cancel_q || take_replay) begin
      replay_held_op[0] <= take_replay ? replay_op[1] : replay_op[0];
      replay_held_op[1] <= replay_op[1];
      replay_held_idx[0] <= take_replay ? replay_idx[1] : replay_idx[0];
      replay_held_idx[1] <= replay_idx[1];
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      replay_op[e] = replay_cancel_q ? replay_cand_op[e] : replay_held_op[e];
      replay_idx[e] = replay_cancel_q ? replay_cand_idx[e] : replay_held_idx[e];
    end
  end

  // Enable, epochs and the scrubber

  logic enable_now;

  assign enable_now = early_commit && (s4_op.kind == KIND_ENABLE);
  assign enable_commit = enable_now;

  always_comb begin
    zero_start = '0;
    if (enable_now) begin
      zero_start[s4_op.inst] = 1'b1;
    end
  end

  logic scrub_last;
  logic scrub_rewind;

  // A scrub cancelled in S2 is rewound one edge late, so the late cancel
  // loads a single flop. The replay takes the next issue slot, so no scrub
  // issues in between, and S2 still holds the cancelled scrub then.
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_rewind <= 1'b0;
    end else begin
      scrub_rewind <= flush && s2_valid && (s2_op.kind == KIND_SCRUB) && !scrub_last && (scrub_active || (retire_pending == '0));
    end
  end

  assign scrub_last = early_commit && (s4_op.kind == KIND_SCRUB) && (s4_op.slot == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < INSTRUMENTS; i++) begin
        epoch[i] <= 2'd0;
      end
      retire_pending <= '0;
      scrub_active <= 1'b0;
      scrub_issued_all <= 1'b0;
      scrub_next <= 8'd0;
      scrub_mask <= '0;
    end else begin
      if (enable_now) begin
        epoch[s4_op.inst] <= epoch[s4_op.inst] + 2'd1;
      end
      retire_pending <= (retire_pending & ~(scrub_last ? scrub_mask : '0)) | zero_start;
      if (!scrub_active && (retire_pending != '0)) begin
        scrub_active <= 1'b1;
        scrub_issued_all <= 1'b0;
        scrub_next <= 8'd0;
        scrub_mask <= retire_pending;
      end else if (scrub_last) begin
        scrub_active <= 1'b0;
      end else if (scrub_rewind) begin
        scrub_next <= s2_op.slot;
        scrub_issued_all <= 1'b0;
      end else if (take_scrub) begin
        scrub_next <= scrub_next + 8'd1;
        if (scrub_next == 8'd255) begin
          scrub_issued_all <= 1'b1;
        end
      end
    end
  end

  // Credits

  // A modify sends its old level's update from S6 and its new level's one
  // cycle later, so the second unit of its reservation is held a cycle longer.
  logic lvl_release_late;
  logic [3:0] lvl_release;

  assign lvl_release = {3'd0, s6_valid && (s6_reserve != 2'd0)} + {3'd0, lvl_release_late};

  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_credits <= 4'(LEVEL_QUEUE_DEPTH);
      lvl_reserved <= 4'd0;
      lvl_release_late <= 1'b0;
      qpos_credits <= 4'(QPOS_QUEUE_DEPTH);
    end else begin
      lvl_credits <= lvl_credits + {3'd0, lvl_credit} - {3'd0, lvl_sent};
      lvl_reserved <= lvl_reserved + ((take_event && !ev_discard) ? {2'd0, ev_reserve} : 4'd0) - lvl_release;
      lvl_release_late <= s6_valid && (s6_reserve == 2'd2);
      qpos_credits <= qpos_credits + {3'd0, qpos_credit} - {3'd0, qpos_sent};
    end
  end

  assign qpos_ready = qpos_credits != 4'd0;

  // Stale marks, counters and occupancy

  // Stale marks and error counts are formed one edge after S4 from registered
  // terms, because the level check arrives late in S4 and a mark or a count
  // loses nothing by waiting a cycle.
  logic [3:0]             double_word;
  logic                   writeback_done;
  logic [INSTRUMENTS-1:0] stale_word_q;
  logic [INSTRUMENTS-1:0] stale_event_q;
  logic [INSTRUMENTS-1:0] stale_miss_q;
  logic                   miss_kept_q;
  logic                   level_double_q;
  logic                   overflow_q;
  logic                   not_found_q;
  logic                   level_cancel_q;
  logic                   o_single_q;
  logic                   o_double_q;
  logic                   n_single_q;
  logic                   n_double_q;
  logic                   writeback_single_q;
  // A double-error writeback, one edge later: counted in ECC_DOUBLE and as a
  // word lost to the slice (the occupancy count below)
  logic                   lost_inc_q;

  assign writeback_done = |writeback_way;
  assign double_word = s4_valid ? s4_double : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_word_q <= '0;
      stale_miss_q <= '0;
      overflow_q <= 1'b0;
      not_found_q <= 1'b0;
      level_cancel_q <= 1'b0;
      o_single_q <= 1'b0;
      o_double_q <= 1'b0;
      n_single_q <= 1'b0;
      n_double_q <= 1'b0;
      writeback_single_q <= 1'b0;
    end else begin
      for (int i = 0; i < INSTRUMENTS; i++) begin
        logic bad_word;
        bad_word = 1'b0;
        for (int w = 0; w < WAYS; w++) begin
          bad_word = bad_word || (double_word[w] && (word_inst(s3_raw[w][WORD_W-1:0]) == 3'(i)));
        end
        stale_word_q[i] <= bad_word || ((|double_word) && (s4_op.inst == 3'(i)));
        stale_miss_q[i] <= early_commit && (s4_not_found || s4_duplicate || s4_overflow) && (s4_op.inst == 3'(i));
      end
      overflow_q <= early_commit && s4_overflow;
      not_found_q <= early_commit && (s4_not_found || s4_duplicate);
      level_cancel_q <= replayable && level_error;
      o_single_q <= s4_valid && o_single;
      o_double_q <= s4_valid && o_double;
      n_single_q <= s4_valid && s4_n_used && n_single;
      n_double_q <= s4_valid && s4_n_used && n_double;
      writeback_single_q <= writeback_done && !writeback_double;
    end
  end

  always_ff @(posedge clk) begin
    stale_event_q <= INSTRUMENTS'(1) << s4_op.inst;
  end

  // A level error cancels the operation, so its miss is not marked
  assign miss_kept_q = !level_cancel_q;
  assign level_double_q = o_double_q || n_double_q;
  assign stale_pulse = stale_word_q | (miss_kept_q ? stale_miss_q : '0) | (level_double_q ? stale_event_q : '0);

  assign add_overflow_inc = overflow_q && miss_kept_q;
  assign not_found_inc = not_found_q && miss_kept_q;
  assign corrected_inc = {1'b0, writeback_single_q} + {1'b0, o_single_q} + {1'b0, n_single_q};
  assign double_inc = {1'b0, lost_inc_q} + {1'b0, o_double_q} + {1'b0, n_double_q};

  // Resident orders per instrument in the ways; the stash is counted directly
  logic [10:0] table_count [INSTRUMENTS];
  logic [INSTRUMENTS-1:0] count_up;
  logic [INSTRUMENTS-1:0] count_down;
  logic                   displaced_current;
  assign add_step = commit && (s4_add_way || s4_add_displace);

  // The op behind an enable reads its ways against the old epoch, so it can
  // displace a word of the cleared instrument. Only words of the current
  // epoch are taken off a count, to keep that count from wrapping.
  assign displaced_current = word_epoch(s4_word) == epoch[word_inst(s4_word)];

  always_comb begin
    count_up = '0;
    count_down = '0;
    if ((commit && (s4_add_way || s4_add_displace)) || (early_commit && (s4_op.kind == KIND_RELOCATE))) begin
      count_up[s4_op.inst] = 1'b1;
    end
    if (commit && s4_full && s4_hit_way) begin
      count_down[s4_op.inst] = 1'b1;
    end
    if (((s4_op.kind == KIND_RELOCATE) ? early_commit : commit) && s4_displace && displaced_current) begin
      count_down[word_inst(s4_word)] = 1'b1;
    end
  end

  // A double error may have hit the dropped word's instrument, valid or epoch
  // bits, so the word is counted as lost to the slice rather than taken off an
  // instrument. An enable takes back losses up to the count it clears.
  logic [10:0] lost_count;
  logic [10:0] enable_count;
  logic [10:0] lost_back;

  assign enable_count = table_count[s4_op.inst];
  assign lost_back = (lost_count < enable_count) ? lost_count : enable_count;

  // The counts move one edge after the commit, so the commit's late decision
  // only loads two flops per instrument. An enable of the same instrument
  // commits two edges later at the earliest.
  logic [INSTRUMENTS-1:0] count_up_q;
  logic [INSTRUMENTS-1:0] count_down_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_up_q <= '0;
      count_down_q <= '0;
      lost_inc_q <= 1'b0;
    end else begin
      count_up_q <= count_up;
      count_down_q <= count_down;
      lost_inc_q <= writeback_done && writeback_double;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_count <= 11'd0;
    end else begin
      lost_count <= lost_count + {10'd0, lost_inc_q} - (enable_now ? lost_back : 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < INSTRUMENTS; i++) begin
        table_count[i] <= 11'd0;
      end
    end else begin
      for (int i = 0; i < INSTRUMENTS; i++) begin
        if (zero_start[i]) begin
          table_count[i] <= 11'd0;
        end else if (count_up_q[i] && !count_down_q[i]) begin
          table_count[i] <= table_count[i] + 11'd1;
        end else if (count_down_q[i] && !count_up_q[i]) begin
          table_count[i] <= table_count[i] - 11'd1;
        end
      end
    end
  end

  logic [10:0] table_sum;
  logic [4:0]  stash_sum;
  logic [11:0] resident;
  logic [11:0] resident_q;

  always_comb begin
    table_sum = 11'd0;
    for (int i = 0; i < INSTRUMENTS; i++) begin
      table_sum = table_sum + table_count[i];
    end
    stash_sum = 5'd0;
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      stash_sum = stash_sum + {4'd0, stash_occupied[e]};
    end
    resident = {1'b0, table_sum} + {7'd0, stash_count};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resident_q <= 12'd0;
      occupancy <= 11'd0;
      stash_count <= 5'd0;
    end else begin
      resident_q <= resident;
      occupancy <= (resident_q > {1'b0, lost_count}) ? 11'(resident_q - {1'b0, lost_count}) : 11'd0;
      stash_count <= stash_sum;
    end
  end

  // Pipeline checks
  // The relocator's entry check in S3 and the stash write select need
  // neighbouring stages never to hold operations together, which follows from
  // the issue every two cycles. The stash enables take relocate_commit, which
  // needs a relocation never to be replayable. The checks start after the
  // first reset, since registers power up at random.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(s3_valid && s4_valid));
      assert (!(s4_valid && s5_valid));
      assert (!(s4_valid && s4_own && (s4_op.kind == KIND_RELOCATE)));
    end
  end

endmodule
