// Level-update or queue-position queue next to a slice's output pins.
// Every update from the slice lands first in the arrival register, with only the
// valid gating between the pins and its flops, so the pin-to-flop path fits the
// slice's output budget. An arrival that finds the storage empty is the head in the
// next cycle. Otherwise it moves into the storage behind the older entries. The
// arrival register and the storage hold DEPTH updates together, which is the number
// of credits the slice starts with.
module spine_output_queue #(
  parameter int WIDTH = 79,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic slice_live,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic slice_credit,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic take
);

  // Assertions start after the first reset, since registers power up at
  // random. Nothing but the assertions reads this flag, so synthesis drops it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int PTR_W = $clog2(STORE_DEPTH);
  localparam int COUNT_W = $clog2(STORE_DEPTH + 1);

  logic arrival_valid;
  logic captured_valid;
  logic held_valid;
  logic [WIDTH-1:0] arrival_data;
  logic [WIDTH-1:0] entry_data [STORE_DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [COUNT_W-1:0] count;

  // Queue control
  wire stored = count != '0;
  wire full = count == COUNT_W'(STORE_DEPTH);
  wire pull = take && head_valid;
  wire pull_stored = pull && stored;
  wire pass = pull && !stored;
  wire push = arrival_valid && !pass && (!full || pull_stored);

  // An arrival waits in its register only while the storage is full. All DEPTH
  // credits are then in the spine, so the slice cannot send the next update yet.
  wire hold = arrival_valid && !pass && !push;

  // Arrival register
  // A new arrival and a held one have a flop each, so that the pin sees one gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      captured_valid <= in_valid && slice_live;
      held_valid <= hold;
    end
  end

  assign arrival_valid = captured_valid || held_valid;

  always_ff @(posedge clk) begin
    if (!hold) arrival_data <= in_data;
  end

  // Storage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      slice_credit <= 1'b0;
    end else begin
      if (push) write_ptr <= write_ptr == PTR_W'(STORE_DEPTH - 1) ? '0 : write_ptr + 1'b1;
      if (pull_stored) read_ptr <= read_ptr == PTR_W'(STORE_DEPTH - 1) ? '0 : read_ptr + 1'b1;
      count <= count + COUNT_W'(push) - COUNT_W'(pull_stored);
      slice_credit <= pull;
    end
  end

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr == PTR_W'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) data_q <= arrival_data;

    assign entry_data[i] = data_q;
  end

  // Head
  assign head_valid = stored || arrival_valid;
  assign head_data = stored ? entry_data[read_ptr] : arrival_data;

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(hold && in_valid && slice_live));
    end
  end

endmodule
