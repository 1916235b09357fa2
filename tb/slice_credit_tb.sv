// Level-update credits of book_slice, driven and checked at its own ports
`timescale 1ns / 1ps

module slice_credit_tb;

  // Entries of the spine's level queue, which is the slice's credit count
  parameter int LEVEL_CREDITS = 11;

  localparam real PERIOD_NS = 1.111;
  localparam int EVENT_BUFFER = 2;
  localparam int RESET_CYCLES = 8;
  localparam int INIT_TIMEOUT = 2000;
  localparam int CFG_TIMEOUT = 200;
  localparam int BUSY_POLLS = 100;
  localparam int HOLD_CYCLES = 200;
  localparam int DRAIN_TIMEOUT = 2000;
  localparam int QUIET_CYCLES = 50;
  localparam int MAX_ORDERS = 64;
  localparam longint WATCHDOG_CYCLES = 100000;

  // Opcodes
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_MODIFY = 3'd1;
  localparam logic [2:0] OP_CANCEL = 3'd2;
  localparam logic [2:0] OP_PARTIAL_CANCEL = 3'd3;
  localparam logic [2:0] OP_EXECUTE = 3'd4;
  localparam logic [2:0] OP_RESERVED = 3'd6;

  // Slice registers
  localparam logic [7:0] REG_ENABLE = 8'h20;
  localparam logic [7:0] REG_BUSY = 8'h24;

  // Local instruments of the cases
  localparam logic [2:0] INST_ORDERS = 3'd1;
  localparam logic [2:0] INST_FILL = 3'd2;
  localparam logic [2:0] INST_OTHER = 3'd3;
  localparam logic [2:0] INST_LAST = 3'd4;
  localparam logic [2:0] INST_REFILL = 3'd5;
  localparam logic [7:0] ENABLED = 8'b0011_1110;

  // Orders A and B of instrument 1
  localparam logic [39:0] ID_A = 40'h00_0A00_0001;
  localparam logic [39:0] ID_B = 40'h00_0B00_0002;
  localparam logic [39:0] ID_UNKNOWN = 40'h7F_DEAD_0003;
  localparam logic [31:0] QUANTITY_A = 32'd300;
  localparam logic [31:0] QUANTITY_B = 32'd500;

  // Cases: what is sent, with credits held, behind the adds of instrument 2
  localparam int CASE_PLAIN = 0;
  localparam int CASE_RESERVED = 1;
  localparam int CASE_OTHER_INSTRUMENT = 2;
  localparam int CASE_ADD_OUTSIDE = 3;
  localparam int CASE_CANCEL_UNKNOWN = 4;
  localparam int CASE_MODIFY_OUTSIDE = 5;
  localparam int CASE_PARTIAL_OUTSIDE = 6;
  localparam int CASE_MODIFY_WAITS = 7;
  localparam int CASES = 8;

  // Ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic ev_valid;
  logic [110:0] ev_data;
  logic ev_credit;
  logic nt_valid;
  logic [60:0] nt_data;
  logic nt_credit;
  logic lvl_valid;
  logic [95:0] lvl_data;
  logic lvl_credit;
  logic qpos_valid;
  logic [63:0] qpos_data;
  logic qpos_credit;
  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic [7:0] stale_set;
  logic init_done;

  book_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_credit(ev_credit),
    .nt_valid(nt_valid),
    .nt_data(nt_data),
    .nt_credit(nt_credit),
    .lvl_valid(lvl_valid),
    .lvl_data(lvl_data),
    .lvl_credit(lvl_credit),
    .qpos_valid(qpos_valid),
    .qpos_data(qpos_data),
    .qpos_credit(qpos_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .stale_set(stale_set),
    .init_done(init_done)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Bench state
  longint cycle;
  bit live;
  string case_name;
  bit case_failed;
  int failures;

  // Level credits: sent counts lvl_valid pulses, returned counts lvl_credit pulses
  int level_sent;
  int level_returned;
  int level_owed;
  int credit_allowance;
  int most_waiting;

  // Event credits, taken one edge late as the spine's queue does
  logic [110:0] event_queue [$];
  int event_credits;
  bit event_credit_seen;

  // Configuration response
  bit cfg_done;
  bit cfg_error_seen;
  logic [31:0] cfg_rdata_seen;

  // Reference book
  logic [95:0] expected_updates [$];
  logic [31:0] base_price [8];
  logic [31:0] level_total [8][128];
  logic [10:0] level_count [8][128];
  bit order_live [MAX_ORDERS];
  logic [39:0] order_id [MAX_ORDERS];
  logic [2:0] order_instrument [MAX_ORDERS];
  logic order_side [MAX_ORDERS];
  logic [31:0] order_price [MAX_ORDERS];
  logic [31:0] order_quantity [MAX_ORDERS];

  task automatic note_failure(input string reason);
    if (!case_failed) begin
      case_failed = 1'b1;
      $display("BENCH FAIL %s, cycle %0d: %s", case_name, cycle, reason);
    end
  endtask

  function automatic int waiting_updates();
    return level_sent - level_returned;
  endfunction

  // Reference book
  function automatic logic [31:0] tick_of(input logic [2:0] instrument, input logic [31:0] price);
    return price - base_price[instrument];
  endfunction

  function automatic bit in_window(input logic [2:0] instrument, input logic [31:0] price);
    return tick_of(instrument, price) < 32'd128;
  endfunction

  function automatic int find_order(input logic [2:0] instrument, input logic [39:0] id);
    for (int i = 0; i < MAX_ORDERS; i++) begin
      if (order_live[i] && order_id[i] == id && order_instrument[i] == instrument) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int free_order();
    for (int i = 0; i < MAX_ORDERS; i++) begin
      if (!order_live[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Quantity added to or removed from the level of an order, and its update
  task automatic touch_level(input int slot, input logic [31:0] added, input logic [31:0] removed,
                             input int joined);
    logic [2:0] instrument;
    logic [31:0] tick;
    longint total;
    int count;
    logic [95:0] update;

    instrument = order_instrument[slot];
    if (!in_window(instrument, order_price[slot])) begin
      return;
    end
    tick = tick_of(instrument, order_price[slot]);

    total = longint'(level_total[instrument][tick[6:0]]) + longint'(added) - longint'(removed);
    total = total < 0 ? 0 : total > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : total;
    count = int'(level_count[instrument][tick[6:0]]) + joined;
    count = count < 0 ? 0 : count > 2047 ? 2047 : count;
    level_total[instrument][tick[6:0]] = total[31:0];
    level_count[instrument][tick[6:0]] = count[10:0];

    update = '0;
    update[2:0] = instrument;
    update[5] = order_side[slot];
    update[37:6] = order_price[slot];
    update[69:38] = level_total[instrument][tick[6:0]];
    update[80:70] = level_count[instrument][tick[6:0]];
    expected_updates.push_back(update);
  endtask

  task automatic book_event(input logic [2:0] op, input logic [2:0] instrument, input logic side,
                            input logic [39:0] id, input logic [31:0] price, input logic [31:0] quantity);
    int slot;

    slot = find_order(instrument, id);
    if (op > OP_EXECUTE || (op != OP_CANCEL && quantity == 0)) begin
      return;
    end

    case (op)
      OP_ADD: begin
        if (slot >= 0) begin
          return;
        end
        slot = free_order();
        if (slot < 0) begin
          $fatal(1, "reference book full");
        end
        order_live[slot] = 1'b1;
        order_id[slot] = id;
        order_instrument[slot] = instrument;
        order_side[slot] = side;
        order_price[slot] = price;
        order_quantity[slot] = quantity;
        touch_level(slot, quantity, 0, 1);
      end

      OP_MODIFY: begin
        if (slot < 0) begin
          return;
        end
        if (price == order_price[slot] && quantity <= order_quantity[slot]) begin
          touch_level(slot, 0, order_quantity[slot] - quantity, 0);
          order_quantity[slot] = quantity;
        end else begin
          touch_level(slot, 0, order_quantity[slot], -1);
          order_price[slot] = price;
          order_quantity[slot] = quantity;
          touch_level(slot, quantity, 0, 1);
        end
      end

      OP_CANCEL, OP_PARTIAL_CANCEL, OP_EXECUTE: begin
        if (slot < 0) begin
          return;
        end
        if (op == OP_CANCEL || quantity >= order_quantity[slot]) begin
          touch_level(slot, 0, order_quantity[slot], -1);
          order_live[slot] = 1'b0;
        end else begin
          touch_level(slot, 0, quantity, 0);
          order_quantity[slot] = order_quantity[slot] - quantity;
        end
      end
    endcase
  endtask

  // Event into the slice: the reference book first, then the queue behind the credits
  task automatic send_event(input logic [2:0] op, input logic [2:0] instrument, input logic side,
                            input logic [39:0] id, input logic [31:0] price, input logic [31:0] quantity);
    logic [110:0] data;

    book_event(op, instrument, side, id, price, quantity);
    data = '0;
    data[2:0] = op;
    data[5:3] = instrument;
    data[6] = side;
    data[46:7] = id;
    data[78:47] = price;
    data[110:79] = quantity;
    event_queue.push_back(data);
  endtask

  task automatic send_add(input logic [2:0] instrument, input logic [39:0] id, input int tick,
                          input logic [31:0] quantity);
    send_event(OP_ADD, instrument, 1'b0, id, base_price[instrument] + tick, quantity);
  endtask

  // Port monitor
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d in %s", cycle, case_name);
      $finish;
    end

    if (live && rst_n) begin
      // Icarus misreads $isunknown in a condition, so the reduction is tested instead
      if ((^{lvl_valid, qpos_valid, ev_credit, nt_credit, cfg_ack, init_done}) === 1'bx) begin
        note_failure($sformatf("unknown control output: lvl_valid %b, qpos_valid %b, ev_credit %b, nt_credit %b, cfg_ack %b, init_done %b",
                               lvl_valid, qpos_valid, ev_credit, nt_credit, cfg_ack, init_done));
      end

      // Level updates against the reference book, and the credit bound
      if (lvl_credit === 1'b1) begin
        level_returned++;
      end
      if (lvl_valid === 1'b1) begin
        level_sent++;
        level_owed++;
        if (expected_updates.size() == 0) begin
          note_failure($sformatf("level update %h with none expected", lvl_data));
        end else begin
          if (lvl_data !== expected_updates[0]) begin
            note_failure($sformatf("level update %h, expected %h", lvl_data, expected_updates[0]));
          end
          void'(expected_updates.pop_front());
        end
      end
      if (waiting_updates() > most_waiting) begin
        most_waiting = waiting_updates();
      end
      if (waiting_updates() > LEVEL_CREDITS) begin
        note_failure($sformatf("%0d level updates sent and not answered by lvl_credit, with %0d credits",
                               waiting_updates(), LEVEL_CREDITS));
      end

      if (qpos_valid === 1'b1) begin
        note_failure($sformatf("queue-position update %h with no own order registered", qpos_data));
      end

      // Event credits
      if (event_credit_seen) begin
        event_credits++;
      end
      event_credit_seen = ev_credit === 1'b1;
      if (event_credits + int'(event_credit_seen) > EVENT_BUFFER) begin
        note_failure("ev_credit with no event in the input buffer");
      end

      // Configuration responses
      if (cfg_ack === 1'b1) begin
        cfg_done = 1'b1;
        cfg_error_seen = cfg_err;
        cfg_rdata_seen = cfg_rdata;
      end
    end
  end

  // Event and credit drivers, between edges
  always @(negedge clk) begin
    ev_valid = 1'b0;
    lvl_credit = 1'b0;
    if (live && rst_n) begin
      if (event_credits > 0 && event_queue.size() > 0) begin
        ev_valid = 1'b1;
        ev_data = event_queue.pop_front();
        event_credits--;
      end
      if (level_owed > 0 && credit_allowance != 0) begin
        lvl_credit = 1'b1;
        level_owed--;
        if (credit_allowance > 0) begin
          credit_allowance--;
        end
      end
    end
  end

  // Queue-position credits go straight back
  always @(negedge clk) begin
    qpos_credit = live && rst_n && qpos_valid === 1'b1;
  end

  // Register access over the configuration port
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;

    @(negedge clk);
    cfg_done = 1'b0;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;

    waited = 0;
    while (!cfg_done && waited < CFG_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    rdata = cfg_rdata_seen;
    if (!cfg_done) begin
      note_failure($sformatf("register access to %h never acknowledged", address));
    end else if (cfg_error_seen) begin
      note_failure($sformatf("register access to %h completed with an error", address));
    end
  endtask

  // Reset, table walk, base prices and enables
  task automatic start_slice();
    logic [31:0] rdata;
    int waited;

    @(negedge clk);
    live = 1'b0;
    rst_n = 1'b0;
    event_queue.delete();
    expected_updates.delete();
    event_credits = EVENT_BUFFER;
    event_credit_seen = 1'b0;
    level_sent = 0;
    level_returned = 0;
    level_owed = 0;
    credit_allowance = -1;
    most_waiting = 0;
    for (int i = 0; i < MAX_ORDERS; i++) begin
      order_live[i] = 1'b0;
    end
    for (int instrument = 0; instrument < 8; instrument++) begin
      base_price[instrument] = 32'd1000 * (instrument + 1) + 32'd70000;
      for (int tick = 0; tick < 128; tick++) begin
        level_total[instrument][tick] = '0;
        level_count[instrument][tick] = '0;
      end
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    live = 1'b1;

    waited = 0;
    while (init_done !== 1'b1 && waited < INIT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (init_done !== 1'b1) begin
      note_failure("init_done never rose after reset");
      return;
    end

    for (int instrument = 0; instrument < 8; instrument++) begin
      if (ENABLED[instrument]) begin
        cfg_access(1'b1, 8'(4 * instrument), base_price[instrument], rdata);
      end
    end
    cfg_access(1'b1, REG_ENABLE, {24'd0, ENABLED}, rdata);
    for (int poll = 0; poll < BUSY_POLLS; poll++) begin
      cfg_access(1'b0, REG_BUSY, '0, rdata);
      if ((rdata[7:0] & ENABLED) == 8'd0) begin
        break;
      end
      repeat (8) @(negedge clk);
    end
    if ((rdata[7:0] & ENABLED) != 8'd0) begin
      note_failure($sformatf("BUSY still %h after the enables", rdata[7:0]));
    end
  endtask

  // Every event taken, every expected update out and every credit back
  task automatic drain();
    int waited;
    int quiet;

    credit_allowance = -1;
    waited = 0;
    quiet = 0;
    while (quiet < QUIET_CYCLES && waited < DRAIN_TIMEOUT && !case_failed) begin
      @(negedge clk);
      waited++;
      if (event_queue.size() == 0 && event_credits == EVENT_BUFFER && expected_updates.size() == 0
          && waiting_updates() == 0 && !ev_valid && !lvl_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < QUIET_CYCLES) begin
      note_failure($sformatf("no progress after credits returned: %0d events not sent, %0d in the slice, %0d updates missing, %0d unanswered",
                             event_queue.size(), EVENT_BUFFER - event_credits, expected_updates.size(),
                             waiting_updates()));
    end
  endtask

  // With credits held, the slice must send exactly what the free credits allow
  task automatic hold_and_check(input int expected_waiting);
    repeat (HOLD_CYCLES) @(negedge clk);
    if (!case_failed && waiting_updates() != expected_waiting) begin
      note_failure($sformatf("%0d level updates waiting after %0d cycles with credits held, expected %0d",
                             waiting_updates(), HOLD_CYCLES, expected_waiting));
    end
  endtask

  task automatic run_case(input int kind, input string name);
    int fill_adds;

    live = 1'b0;
    case_name = name;
    case_failed = 1'b0;
    start_slice();

    // A in the window and B outside it, then drained so that every credit is back
    if (!case_failed) begin
      send_add(INST_ORDERS, ID_A, 10, QUANTITY_A);
      send_event(OP_ADD, INST_ORDERS, 1'b1, ID_B, base_price[INST_ORDERS] + 200, QUANTITY_B);
      drain();
    end

    // Credits held: adds until two credits are left, the case's own event, then the modify and an add
    if (!case_failed) begin
      credit_allowance = 0;
      fill_adds = kind == CASE_MODIFY_WAITS ? LEVEL_CREDITS - 1 : LEVEL_CREDITS - 2;
      if (kind == CASE_OTHER_INSTRUMENT) begin
        fill_adds--;
      end
      for (int k = 0; k < fill_adds; k++) begin
        send_add(INST_FILL, 40'h20_0000_0100 + 40'(k), 20 + k, 32'd100 + k);
      end

      case (kind)
        CASE_RESERVED: begin
          send_event(OP_RESERVED, INST_FILL, 1'b0, 40'h20_0000_0F00, base_price[INST_FILL] + 5, 32'd1);
        end
        CASE_OTHER_INSTRUMENT: begin
          send_add(INST_OTHER, 40'h30_0000_0100, 30, 32'd70);
        end
        CASE_ADD_OUTSIDE: begin
          send_add(INST_FILL, 40'h20_0000_0E00, 300, 32'd40);
        end
        CASE_CANCEL_UNKNOWN: begin
          send_event(OP_CANCEL, INST_FILL, 1'b0, ID_UNKNOWN, '0, '0);
        end
        CASE_MODIFY_OUTSIDE: begin
          send_event(OP_MODIFY, INST_ORDERS, 1'b1, ID_B, base_price[INST_ORDERS] + 400, QUANTITY_B);
        end
        CASE_PARTIAL_OUTSIDE: begin
          send_event(OP_PARTIAL_CANCEL, INST_ORDERS, 1'b1, ID_B, '0, 32'd120);
        end
        default: begin
        end
      endcase

      send_event(OP_MODIFY, INST_ORDERS, 1'b0, ID_A, base_price[INST_ORDERS] + 11, QUANTITY_A);
      send_add(INST_LAST, 40'h40_0000_0100, 40, 32'd60);

      // A modify needs two credits, so with one left it waits, and goes once one more returns
      if (kind == CASE_MODIFY_WAITS) begin
        hold_and_check(LEVEL_CREDITS - 1);
        credit_allowance = 1;
      end
      hold_and_check(LEVEL_CREDITS);
      drain();
    end

    // The full count again after the recovery, and not one more
    if (!case_failed) begin
      credit_allowance = 0;
      for (int k = 0; k <= LEVEL_CREDITS; k++) begin
        send_add(INST_REFILL, 40'h50_0000_0100 + 40'(k), 50 + k, 32'd10 + k);
      end
      hold_and_check(LEVEL_CREDITS);
      drain();
    end

    if (case_failed) begin
      failures++;
    end else begin
      $display("case %s: pass, at most %0d updates waiting", name, most_waiting);
    end
  endtask

  initial begin
    cycle = 0;
    live = 1'b0;
    failures = 0;
    case_name = "reset";
    case_failed = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ev_valid = 1'b0;
    ev_data = '0;
    nt_valid = 1'b0;
    nt_data = '0;
    lvl_credit = 1'b0;
    qpos_credit = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_done = 1'b0;
    cfg_error_seen = 1'b0;
    cfg_rdata_seen = '0;
    $display("level credits: %0d", LEVEL_CREDITS);

    run_case(CASE_PLAIN, "adds then modify");
    run_case(CASE_RESERVED, "reserved opcode before modify");
    run_case(CASE_OTHER_INSTRUMENT, "add of instrument 3 before modify");
    run_case(CASE_ADD_OUTSIDE, "add outside window before modify");
    run_case(CASE_CANCEL_UNKNOWN, "cancel of unknown order before modify");
    run_case(CASE_MODIFY_OUTSIDE, "modify outside window before modify");
    run_case(CASE_PARTIAL_OUTSIDE, "partial cancel outside window before modify");
    run_case(CASE_MODIFY_WAITS, "modify with one credit left");

    if (failures > 0) begin
      $display("BENCH FAIL %0d of %0d cases", failures, CASES);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
