// Top merge of the two pair buses.
// Each pair bus lands in a small buffer that the pair fills against credits, since
// the bottom bus is too long for a stall to travel back in one cycle. An arrival
// that finds its buffer empty can be picked at once. The pick is round robin
// between the pairs and goes to the output register in the parent.
module spine_merge_top #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic [1:0] credit_return,

  output logic pick_valid,
  output logic pick_pair,
  output logic [WIDTH-1:0] pick_data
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

  logic [1:0] candidate_valid;
  logic [1:0][WIDTH-1:0] candidate_data;
  logic [1:0] take;
  logic last_pair;

  // Pair buffers
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [WIDTH-1:0] entry_data [DEPTH];
    logic [PTR_W-1:0] read_ptr;
    logic [PTR_W-1:0] write_ptr;
    logic [COUNT_W-1:0] count;

    wire stored = count != '0;
    wire push = in_valid[p] && !(take[p] && !stored);
    wire pull = take[p] && stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_ptr <= '0;
        write_ptr <= '0;
        count <= '0;
        credit_return[p] <= 1'b0;
      end else begin
        if (push) write_ptr <= write_ptr == PTR_W'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
        if (pull) read_ptr <= read_ptr == PTR_W'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
        count <= count + COUNT_W'(push) - COUNT_W'(pull);
        credit_return[p] <= take[p];
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_clk;
      logic [WIDTH-1:0] data_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(push && write_ptr == PTR_W'(i)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) data_q <= in_data[p];

      assign entry_data[i] = data_q;
    end

    assign candidate_valid[p] = stored || in_valid[p];
    assign candidate_data[p] = stored ? entry_data[read_ptr] : in_data[p];

    always @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(push && !pull && count == COUNT_W'(DEPTH)));
      end
    end
  end

  // Round robin between the pairs
  assign pick_valid = candidate_valid != 2'b00;
  assign pick_pair = candidate_valid[1] && (!candidate_valid[0] || !last_pair);
  assign pick_data = candidate_data[pick_pair];
  assign take[0] = candidate_valid[0] && !pick_pair;
  assign take[1] = candidate_valid[1] && pick_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) last_pair <= 1'b1;
    else if (pick_valid) last_pair <= pick_pair;
  end

endmodule
