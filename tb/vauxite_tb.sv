// Self-checking top-level testbench of Vauxite-OB
`timescale 1ns / 1ps

module vauxite_tb;

  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 32768;
  localparam int LATENCY_LIMIT = 16;
  localparam int QUIET_WINDOW = 48;
  localparam int WALK_CYCLES = 256;
  localparam int APB_TIMEOUT = 1000;

  // Stimulus commands, as written by the case generator
  localparam logic [7:0] CMD_HEADER = 8'h01;
  localparam logic [7:0] CMD_EVENT = 8'h02;
  localparam logic [7:0] CMD_NOTIFY = 8'h03;
  localparam logic [7:0] CMD_APB_WRITE = 8'h04;
  localparam logic [7:0] CMD_APB_READ = 8'h05;
  localparam logic [7:0] CMD_APB_POLL = 8'h06;
  localparam logic [7:0] CMD_WAIT_IDLE = 8'h07;
  localparam logic [7:0] CMD_DELAY = 8'h08;
  localparam logic [7:0] CMD_CORE_RESET = 8'h09;
  localparam logic [7:0] CMD_APB_RESET = 8'h0A;
  localparam logic [7:0] CMD_MEASURE_START = 8'h0B;
  localparam logic [7:0] CMD_MEASURE_END = 8'h0C;
  localparam logic [7:0] CMD_LATENCY_FIGURES = 8'h0D;
  localparam logic [7:0] CMD_READY_CHECK = 8'h0E;
  localparam logic [7:0] CMD_READY_MARK = 8'h0F;
  localparam logic [7:0] CMD_APB_JOIN = 8'h10;
  localparam logic [7:0] CMD_WAIT_READY = 8'h11;
  localparam logic [7:0] CMD_APB_RANGE = 8'h12;
  localparam logic [7:0] CMD_APB_TIMED_WRITE = 8'h13;
  localparam logic [7:0] CMD_END = 8'hFF;

  localparam logic [31:0] STIM_MAGIC = 32'h56415558;
  localparam logic [31:0] EXPECT_MAGIC = 32'h45585043;
  localparam logic [31:0] ID_VALUE = 32'h564F4230;

  // Ports
  logic clk;
  logic rst_n;
  logic ev_valid;
  logic [143:0] ev_data;
  logic ev_ready;
  logic own_valid;
  logic [111:0] own_data;
  logic lvl_valid;
  logic [95:0] lvl_data;
  logic qpos_valid;
  logic [63:0] qpos_data;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  vauxite_ob dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(ev_ready),
    .own_valid(own_valid),
    .own_data(own_data),
    .lvl_valid(lvl_valid),
    .lvl_data(lvl_data),
    .qpos_valid(qpos_valid),
    .qpos_data(qpos_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // Case files
  logic [191:0] stim [STIM_DEPTH];
  logic [127:0] expect_mem [EXPECT_DEPTH];
  string test_name;
  int stim_count;
  longint watchdog_cycles;

  // Expected updates, one queue per slice and output (index 2 * slice + output)
  logic [127:0] pending [8][$];
  int expected_count [2][STIM_DEPTH];
  int accept_cycle [STIM_DEPTH];
  bit started_free [2][STIM_DEPTH];
  bit emitted [2][STIM_DEPTH];
  int cause_slice [STIM_DEPTH];

  // Monitor state
  longint cycle;
  int reset_edges;
  bit judging;
  longint release_cycle;
  int issued [2];
  int delivered [2];
  longint last_output_cycle [2];
  longint last_activity [4];
  int worst_latency [4];
  int accepted_count;
  int last_accepted_command;
  bit ready_fell;
  bit finished;

  // Event and notify drivers
  int event_command;
  bit event_taken;
  longint notify_stamp;

  // APB state
  bit apb_lock;
  bit apb_thread_done;
  int preset_edges;

  // Measurement
  longint measure_cycle;
  int measure_count;

  int pc;
  bit trace;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  function automatic logic [7:0] command_kind(input logic [191:0] word);
    return word[191:184];
  endfunction

  function automatic int command_gap(input logic [191:0] word);
    return int'(word[183:168]);
  endfunction

  function automatic logic [23:0] command_arg(input logic [191:0] word);
    return word[167:144];
  endfunction

  function automatic int entry_cause(input logic [127:0] entry);
    return int'(entry[121:96]);
  endfunction

  function automatic int outstanding(input int output_index);
    return issued[output_index] - delivered[output_index];
  endfunction

  // Load the case and the expected updates
  task automatic load_case();
    string stim_file;
    string expect_file;
    int total;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    stim_file = {"tests/cases/", test_name, "_stim.hex"};
    expect_file = {"tests/cases/", test_name, "_expect.hex"};
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_mem[i] = '0;
    end
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_mem);

    if (command_kind(stim[0]) != CMD_HEADER || stim[0][31:0] != STIM_MAGIC) begin
      fail({"cannot read ", stim_file});
    end
    if (!expect_mem[0][127] || expect_mem[0][31:0] != EXPECT_MAGIC) begin
      fail({"cannot read ", expect_file});
    end
    stim_count = int'(command_arg(stim[0]));
    watchdog_cycles = longint'(stim[0][63:32]);
    total = int'(expect_mem[0][63:32]);
    if (stim_count < 2 || stim_count > STIM_DEPTH || command_kind(stim[stim_count - 1]) != CMD_END) begin
      fail({"truncated stimulus in ", stim_file});
    end

    for (int i = 0; i < STIM_DEPTH; i++) begin
      expected_count[0][i] = 0;
      expected_count[1][i] = 0;
      accept_cycle[i] = -1;
      started_free[0][i] = 1'b0;
      started_free[1][i] = 1'b0;
      emitted[0][i] = 1'b0;
      emitted[1][i] = 1'b0;
      cause_slice[i] = -1;
    end
    for (int i = 1; i <= total; i++) begin
      logic [127:0] entry;
      int output_index;
      int slice_index;
      entry = expect_mem[i];
      if (entry[127] || entry_cause(entry) >= stim_count) begin
        fail({"bad entry in ", expect_file});
      end
      output_index = int'(entry[124]);
      slice_index = int'(entry[123:122]);
      pending[2 * slice_index + output_index].push_back(entry);
      expected_count[output_index][entry_cause(entry)]++;
    end
    $display("case %s: %0d commands, %0d expected updates", test_name, stim_count, total);
  endtask

  // Monitor of the core ports, sampled at every rising edge
  task automatic check_level();
    int index;
    logic [127:0] head;
    logic [95:0] mask;

    index = 2 * int'(lvl_data[4:3]);
    if (pending[index].size() == 0 || entry_cause(pending[index][0]) >= pc + 1) begin
      fail($sformatf("extra level update %h at cycle %0d", lvl_data, cycle));
      return;
    end
    head = pending[index][0];
    mask = '1;
    if (head[125]) begin
      mask[81] = 1'b0;
    end
    if ((lvl_data & mask) != (head[95:0] & mask)) begin
      fail($sformatf("level update of slice %0d at cycle %0d: got %h, expected %h (command %0d)",
                     index / 2, cycle, lvl_data, head[95:0], entry_cause(head)));
      return;
    end
    void'(pending[index].pop_front());
    account(0, index / 2, entry_cause(head));
  endtask

  task automatic check_qpos();
    for (int slice_index = 0; slice_index < 4; slice_index++) begin
      int index;
      int group;
      index = 2 * slice_index + 1;
      group = -1;
      for (int i = 0; i < pending[index].size() && i < 24; i++) begin
        logic [127:0] entry;
        bit candidate;
        entry = pending[index][i];
        if (entry_cause(entry) > pc) begin
          break;
        end
        candidate = 1'b0;
        if (entry[126]) begin
          candidate = 1'b1;
        end else if (group < 0) begin
          group = entry_cause(entry);
          candidate = 1'b1;
        end else if (entry_cause(entry) == group) begin
          candidate = 1'b1;
        end else begin
          break;
        end
        if (candidate && entry[63:0] == qpos_data) begin
          pending[index].delete(i);
          account(1, slice_index, entry_cause(entry));
          return;
        end
      end
    end
    begin
      string heads;
      heads = "";
      for (int slice_index = 0; slice_index < 4; slice_index++) begin
        if (pending[2 * slice_index + 1].size() > 0) begin
          heads = {heads, $sformatf(" slice %0d: %h (command %0d)", slice_index,
                                    pending[2 * slice_index + 1][0][63:0],
                                    entry_cause(pending[2 * slice_index + 1][0]))};
        end
      end
      fail($sformatf("queue-position update %h at cycle %0d matches no expected one;%s",
                     qpos_data, cycle, heads));
    end
  endtask

  // Latency of an update that met no contention on its way
  task automatic account(input int output_index, input int slice_index, input int cause);
    delivered[output_index]++;
    if (accept_cycle[cause] >= 0) begin
      int latency;
      bit free;
      latency = int'(cycle - 1 - longint'(accept_cycle[cause]));
      free = started_free[output_index][cause] && !emitted[output_index][cause]
             && last_output_cycle[output_index] <= longint'(accept_cycle[cause]);
      if (free) begin
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("%s update of command %0d in slice %0d took %0d cycles without contention",
                         output_index == 0 ? "level" : "queue-position", cause, slice_index, latency));
        end
        if (latency > worst_latency[slice_index]) begin
          worst_latency[slice_index] = latency;
        end
      end
    end
    emitted[output_index][cause] = 1'b1;
    last_output_cycle[output_index] = cycle;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!finished) begin
      if (!rst_n) begin
        reset_edges = reset_edges + 1;
      end else if (reset_edges > 0) begin
        reset_edges = 0;
        release_cycle = cycle;
      end

      // Reset has acted from E4 on: nothing leaves and nothing is taken
      if (reset_edges == 4) begin
        judging = 1'b1;
        for (int index = 0; index < 8; index++) begin
          while (pending[index].size() > 0 && entry_cause(pending[index][0]) < pc) begin
            void'(pending[index].pop_front());
          end
        end
        issued[0] = delivered[0];
        issued[1] = delivered[1];
      end
      if (judging && reset_edges >= 4) begin
        if (ev_ready) begin
          fail($sformatf("ev_ready high in reset at cycle %0d", cycle));
        end
        if (lvl_valid || qpos_valid) begin
          fail($sformatf("update strobe in reset at cycle %0d", cycle));
        end
      end
      if (judging && reset_edges == 0 && cycle - release_cycle < longint'(WALK_CYCLES) && ev_ready) begin
        fail($sformatf("ev_ready high %0d cycles after reset, before the table walk", cycle - release_cycle));
      end
      if (judging && watchdog_cycles > 0 && cycle > watchdog_cycles) begin
        fail($sformatf("watchdog at cycle %0d, command %0d", cycle, pc));
      end

      if (judging && reset_edges == 0) begin
        // Accepted event
        if (ev_valid && ev_ready) begin
          event_taken = 1'b1;
          if (event_command >= 0) begin
            int slice_index;
            slice_index = int'(ev_data[7:6]);
            accept_cycle[event_command] = int'(cycle);
            cause_slice[event_command] = slice_index;
            for (int output_index = 0; output_index < 2; output_index++) begin
              started_free[output_index][event_command] =
                outstanding(output_index) == 0 && cycle - last_activity[slice_index] >= longint'(QUIET_WINDOW);
              issued[output_index] += expected_count[output_index][event_command];
            end
            last_activity[slice_index] = cycle;
            accepted_count++;
            last_accepted_command = event_command;
          end
        end
        if (ev_valid && !ev_ready) begin
          ready_fell = 1'b1;
        end
      end

      if (trace && lvl_valid) begin
        $display("cycle %0d level %h", cycle, lvl_data);
      end
      if (trace && qpos_valid) begin
        $display("cycle %0d qpos %h", cycle, qpos_data);
      end

      // Updates, including those that leave in the edges before reset acts
      if (judging && reset_edges < 4) begin
        if (lvl_valid) begin
          check_level();
        end
        if (qpos_valid) begin
          check_qpos();
        end
      end
    end
  end

  // Event valid falls after the edge that took the event
  always @(negedge clk) begin
    if (event_taken) begin
      event_taken = 1'b0;
      ev_valid = 1'b0;
      event_command = -1;
    end
    if (own_valid && notify_stamp != cycle) begin
      own_valid = 1'b0;
    end
  end

  // APB reset: apb_pready is low from the third pclk edge of presetn low
  always @(posedge pclk) begin
    if (!presetn) begin
      preset_edges = preset_edges + 1;
      if (preset_edges >= 3 && apb_pready && judging) begin
        fail("apb_pready high while presetn is low");
      end
    end else begin
      preset_edges = 0;
    end
  end

  // APB transfer on pclk. With now set, the setup phase starts at once.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit now, output logic [31:0] rdata, output bit error);
    int waited;
    if (!now) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", address));
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_claim();
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1'b1;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input bit error_expected, input bit now);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b0, address, '0, now, rdata, error);
    if (error != error_expected) begin
      fail($sformatf("APB read of %h: error %0d, expected %0d", address, error, error_expected));
    end
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("APB read of %h: got %h, expected %h under mask %h", address, rdata, value, mask));
    end
  endtask

  task automatic apb_write_checked(input logic [11:0] address, input logic [31:0] value,
                                   input bit error_expected, input bit now);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b1, address, value, now, rdata, error);
    if (error != error_expected) begin
      fail($sformatf("APB write of %h to %h: error %0d, expected %0d", value, address, error, error_expected));
    end
  endtask

  // APB reset in mid-traffic, on its own thread
  task automatic apb_reset_scenario(input logic [31:0] enable_value, input int low_cycles);
    apb_claim();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = 12'h004;
    apb_pwdata = 32'h1;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    repeat (low_cycles) @(negedge pclk);
    presetn = 1'b1;
    apb_expect(12'h000, ID_VALUE, '1, 1'b0, 1'b1);
    apb_write_checked(12'h008, enable_value, 1'b0, 1'b0);
    apb_expect(12'h008, enable_value, '1, 1'b0, 1'b0);
    apb_expect(12'h004, 32'h1, '1, 1'b0, 1'b0);
    apb_lock = 1'b0;
    apb_thread_done = 1'b1;
  endtask

  // APB write on its own thread that must complete within a number of clk cycles
  task automatic apb_timed_write(input logic [11:0] address, input logic [31:0] value, input bit error_expected,
                                 input int deadline);
    longint start;
    apb_claim();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    start = cycle;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
      if (cycle - start > longint'(deadline)) begin
        fail($sformatf("APB write of %h to %h not complete %0d cycles after its setup phase (limit %0d)",
                       value, address, cycle - start, deadline));
      end
    end
    if (apb_pslverr != error_expected) begin
      fail($sformatf("APB write of %h to %h: error %0d, expected %0d", value, address, apb_pslverr,
                     error_expected));
    end
    $display("APB write of %h to %h completed %0d cycles after its setup phase", value, address, cycle - start);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_lock = 1'b0;
    for (int slice_index = 0; slice_index < 4; slice_index++) begin
      last_activity[slice_index] = cycle;
    end
    apb_thread_done = 1'b1;
  endtask

  // Waits until every issued update has left and the outputs stay quiet
  task automatic wait_idle(input int quiet, input int timeout);
    int calm;
    int waited;
    calm = 0;
    waited = 0;
    while (calm < quiet) begin
      @(negedge clk);
      waited++;
      if (outstanding(0) == 0 && outstanding(1) == 0 && !ev_valid && !lvl_valid && !qpos_valid) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (waited > timeout) begin
        string missing;
        missing = "";
        for (int index = 0; index < 8; index++) begin
          if (pending[index].size() > 0 && entry_cause(pending[index][0]) <= pc) begin
            missing = {missing, $sformatf(" slice %0d %s: %h (command %0d)", index / 2,
                                          index % 2 == 0 ? "level" : "qpos",
                                          pending[index][0][95:0], entry_cause(pending[index][0]))};
          end
        end
        fail($sformatf("expected updates never arrived by cycle %0d (command %0d):%s", cycle, pc, missing));
      end
    end
  endtask

  task automatic core_reset(input int low_cycles, input logic [143:0] junk);
    @(negedge clk);
    rst_n = 1'b0;

    // Offer events until the reset takes effect; they must be discarded
    for (int i = 0; i < 5; i++) begin
      if (!ev_valid || event_taken) begin
        event_taken = 1'b0;
        ev_valid = 1'b1;
        ev_data = junk;
        event_command = -1;
      end
      @(negedge clk);
    end
    ev_valid = 1'b0;

    if (low_cycles >= 120) begin
      repeat (40) @(negedge clk);
      apb_claim();
      apb_expect(12'h000, '0, '1, 1'b1, 1'b0);
      apb_write_checked(12'h004, 32'h0, 1'b1, 1'b0);
      apb_lock = 1'b0;
      @(negedge clk);
    end
    while (reset_edges < low_cycles) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  task automatic run_command(input logic [191:0] word);
    logic [7:0] kind;
    int gap;
    logic [23:0] arg;
    logic [143:0] data;
    kind = command_kind(word);
    gap = command_gap(word);
    arg = command_arg(word);
    data = word[143:0];

    case (kind)
      CMD_EVENT: begin
        repeat (gap) @(negedge clk);
        while (ev_valid && !event_taken) begin
          @(negedge clk);
        end
        event_taken = 1'b0;
        ev_data = data;
        event_command = pc;
        ev_valid = 1'b1;
        if (!arg[0]) begin
          while (last_accepted_command != pc) begin
            @(negedge clk);
          end
        end
      end

      CMD_NOTIFY: begin
        int slice_index;
        repeat (gap) @(negedge clk);
        slice_index = int'(data[5:4]);
        own_data = data[111:0];
        own_valid = 1'b1;
        notify_stamp = cycle;
        if (trace) begin
          $display("cycle %0d notify %h (command %0d)", cycle, data[111:0], pc);
        end
        last_activity[slice_index] = cycle;
        issued[1] += expected_count[1][pc];
        if (!arg[0]) begin
          @(negedge clk);
        end
      end

      CMD_APB_WRITE: begin
        apb_claim();
        issued[0] += expected_count[0][pc];
        issued[1] += expected_count[1][pc];
        apb_write_checked(arg[11:0], data[31:0], data[32], 1'b0);
        apb_lock = 1'b0;
        for (int slice_index = 0; slice_index < 4; slice_index++) begin
          last_activity[slice_index] = cycle;
        end
        @(negedge clk);
      end

      CMD_APB_READ: begin
        apb_claim();
        apb_expect(arg[11:0], data[31:0], data[63:32], data[64], 1'b0);
        apb_lock = 1'b0;
        @(negedge clk);
      end

      CMD_APB_RANGE: begin
        logic [31:0] rdata;
        bit error;
        apb_claim();
        apb_transfer(1'b0, arg[11:0], '0, 1'b0, rdata, error);
        apb_lock = 1'b0;
        if (error || rdata < data[31:0] || rdata > data[63:32]) begin
          fail($sformatf("APB read of %h: got %h with error %0d, expected %h to %h", arg[11:0], rdata, error,
                         data[31:0], data[63:32]));
        end
        @(negedge clk);
      end

      CMD_APB_POLL: begin
        logic [31:0] rdata;
        bit error;
        int tries;
        apb_claim();
        tries = 0;
        forever begin
          apb_transfer(1'b0, arg[11:0], '0, 1'b0, rdata, error);
          if (error) begin
            fail($sformatf("APB poll of %h returned an error", arg[11:0]));
          end
          if ((rdata & data[63:32]) == data[31:0]) begin
            break;
          end
          tries++;
          if (tries > int'(data[95:80])) begin
            fail($sformatf("APB poll of %h still reads %h after %0d reads", arg[11:0], rdata, tries));
          end
          repeat (4) @(negedge pclk);
        end
        apb_lock = 1'b0;
        @(negedge clk);
      end

      CMD_WAIT_IDLE: begin
        wait_idle(gap, int'(data[31:0]));
      end

      CMD_DELAY: begin
        repeat (gap) @(negedge clk);
      end

      CMD_CORE_RESET: begin
        core_reset(int'(arg), data);
      end

      CMD_APB_RESET: begin
        apb_thread_done = 1'b0;
        fork
          apb_reset_scenario(data[31:0], int'(arg));
        join_none
        @(negedge clk);
      end

      CMD_APB_TIMED_WRITE: begin
        issued[0] += expected_count[0][pc];
        issued[1] += expected_count[1][pc];
        apb_thread_done = 1'b0;
        fork
          apb_timed_write(arg[11:0], data[31:0], data[32], int'(data[95:64]));
        join_none
        @(negedge clk);
      end

      CMD_APB_JOIN: begin
        while (!apb_thread_done) begin
          @(negedge clk);
        end
      end

      CMD_MEASURE_START: begin
        measure_cycle = cycle;
        measure_count = accepted_count;
      end

      CMD_MEASURE_END: begin
        real ratio;
        if (accepted_count - measure_count < 100) begin
          fail("too few events in the measured window");
        end
        ratio = real'(cycle - measure_cycle) / real'(accepted_count - measure_count);
        $display("FIGURE slice_cycles_per_event %0.2f", ratio);
        if (arg != 0 && ratio > real'(arg) / 100.0) begin
          fail($sformatf("%0.3f cycles per event in the measured window, above %0.2f", ratio, real'(arg) / 100.0));
        end
      end

      CMD_LATENCY_FIGURES: begin
        for (int slice_index = 0; slice_index < 4; slice_index++) begin
          if (worst_latency[slice_index] < 0) begin
            fail($sformatf("no update of slice %0d was measured without contention", slice_index));
          end
          $display("FIGURE latency_slice%0d %0d", slice_index, worst_latency[slice_index]);
        end
      end

      CMD_READY_CHECK: begin
        repeat (gap) @(negedge clk);
        if (arg[1]) begin
          if (!ready_fell) begin
            fail("ev_ready never fell under saturation");
          end
        end else if (ev_ready != arg[0]) begin
          fail($sformatf("ev_ready is %0d, expected %0d", ev_ready, arg[0]));
        end
      end

      CMD_READY_MARK: begin
        ready_fell = 1'b0;
      end

      CMD_WAIT_READY: begin
        int waited;
        waited = 0;
        while (!(ev_ready && !ev_valid)) begin
          @(negedge clk);
          waited++;
          if (waited > 4000) begin
            fail("ev_ready did not rise after reset");
          end
        end
      end

      CMD_END: begin
        wait_idle(16, 4000);
        for (int index = 0; index < 8; index++) begin
          if (pending[index].size() > 0) begin
            fail($sformatf("%0d expected updates of slice %0d never came, first of command %0d",
                           pending[index].size(), index / 2, entry_cause(pending[index][0])));
          end
        end
      end

      default: begin
        fail($sformatf("unknown command %h at %0d", kind, pc));
      end
    endcase
  endtask

  initial begin
    // Every variable is set here, before any edge, so that a random start is harmless
    finished = 1'b0;
    cycle = 0;
    reset_edges = 0;
    judging = 1'b0;
    release_cycle = 0;
    accepted_count = 0;
    last_accepted_command = -1;
    ready_fell = 1'b0;
    event_command = -1;
    event_taken = 1'b0;
    notify_stamp = -1;
    apb_lock = 1'b0;
    apb_thread_done = 1'b0;
    preset_edges = 0;
    measure_cycle = 0;
    measure_count = 0;
    pc = 0;
    for (int i = 0; i < 2; i++) begin
      issued[i] = 0;
      delivered[i] = 0;
      last_output_cycle[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      last_activity[i] = 0;
      worst_latency[i] = -1;
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    ev_valid = 1'b0;
    ev_data = '0;
    own_valid = 1'b0;
    own_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    watchdog_cycles = 0;
    trace = $test$plusargs("trace");

    load_case();

    // Power-on reset of both domains
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    while (reset_edges < 20) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    for (pc = 1; pc < stim_count && !finished; pc++) begin
      run_command(stim[pc]);
    end
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
