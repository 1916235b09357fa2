// Event or notify queue next to a slice's input pins.
// Entries leave through the send register, which drives the slice's valid and data
// pins for one cycle per entry, and only while we hold a credit for the slice's
// two-entry input buffer. An arrival that finds the queue empty and a credit held
// goes straight to the send register, so it reaches the slice one edge after it
// arrives. An arrival that finds the queue full is dropped and reported.
module spine_input_queue #(
  parameter int WIDTH = 111,
  parameter int DEPTH = 4,
  parameter int SLICE_BUFFER = 2,
  parameter bit REPORT_POP = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic slice_live,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic send_valid,
  output logic [WIDTH-1:0] send_data,
  input  logic slice_credit,

  output logic pop,
  output logic drop
);

  // Assertions start after the first reset, since registers power up at
  // random. Nothing but the assertions reads this flag, so synthesis drops it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(SLICE_BUFFER + 1);

  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [COUNT_W-1:0] count;
  logic [CREDIT_W-1:0] credits;
  logic credit_seen;

  // Queue control
  wire stored = count != '0;
  wire full = count == COUNT_W'(DEPTH);
  wire can_send = credits != '0 || credit_seen;
  wire send = can_send && (stored || in_valid);
  wire bypass = send && !stored;
  wire push = in_valid && !bypass && (!full || send);
  wire pull = send && stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (pull) read_ptr <= read_ptr + 1'b1;
      count <= count + COUNT_W'(push) - COUNT_W'(pull);
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr == PTR_W'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) data_q <= in_data;

    assign entry_data[i] = data_q;
  end

  // Send register
  // send_valid and pop have the same input, and both are kept so that the flop on
  // the slice pin is not shared with the report to the dispatcher.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) send_valid <= 1'b0;
    else send_valid <= send;
  end

  always_ff @(posedge clk) send_data <= stored ? entry_data[read_ptr] : in_data;

  // Slice buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(SLICE_BUFFER);
      credit_seen <= 1'b0;
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_seen);
      credit_seen <= slice_credit && slice_live;
    end
  end

  // Reports to the dispatcher and the register block
  if (REPORT_POP) begin : g_pop
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) pop <= 1'b0;
      else pop <= send;
    end
  end else begin : g_no_pop
    assign pop = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) drop <= 1'b0;
    else drop <= in_valid && full && !send;
  end

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (credits <= CREDIT_W'(SLICE_BUFFER));
    end
  end

endmodule
