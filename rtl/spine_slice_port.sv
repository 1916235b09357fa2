// Spine logic next to one slice's pins: its input and output queues, the registers
// of its configuration bus and status pins, and the registered copies of the reset.
// Every slice output is taken only while the slice's reset copy is high, so that a
// pin the slice drove before it saw the reset is not read as new after ours. Each
// flop on a slice pin has at most one gate between it and the pin.
module spine_slice_port
  import vauxite_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // From the dispatch buses
  input  logic event_valid,
  input  logic [SEV_W-1:0] event_data,
  output logic event_pop,
  input  logic notify_valid,
  input  logic [SNT_W-1:0] notify_data,
  output logic notify_drop,

  // To the pair merges
  output logic level_head_valid,
  output logic [LVL_STALE-3:0] level_head_data,
  input  logic level_take,
  output logic qpos_head_valid,
  output logic [QPOS_STATE_LSB+1:0] qpos_head_data,
  input  logic qpos_take,

  // Configuration bus and status
  input  logic cfg_request_valid,
  input  logic cfg_request_spread,
  input  logic cfg_request_write,
  input  logic [7:0] cfg_request_addr,
  input  logic [31:0] cfg_request_wdata,
  output logic cfg_response_ack,
  output logic cfg_response_error,
  output logic [31:0] cfg_response_rdata,
  output logic [INSTRUMENTS-1:0] stale_pulse,
  output logic init_done,

  // Slice pins
  output logic slice_rst_n,
  output logic slice_ev_valid,
  output logic [SEV_W-1:0] slice_ev_data,
  input  logic slice_ev_credit,
  output logic slice_nt_valid,
  output logic [SNT_W-1:0] slice_nt_data,
  input  logic slice_nt_credit,
  input  logic slice_lvl_valid,
  input  logic [LVL_W-1:0] slice_lvl_data,
  output logic slice_lvl_credit,
  input  logic slice_qpos_valid,
  input  logic [QPOS_W-1:0] slice_qpos_data,
  output logic slice_qpos_credit,
  output logic slice_cfg_valid,
  output logic slice_cfg_write,
  output logic [7:0] slice_cfg_addr,
  output logic [31:0] slice_cfg_wdata,
  input  logic slice_cfg_ack,
  input  logic slice_cfg_err,
  input  logic [31:0] slice_cfg_rdata,
  input  logic [INSTRUMENTS-1:0] slice_stale_set,
  input  logic slice_init_done
);

  // Assertions start after the first reset, since registers power up at
  // random. Nothing but the assertions reads this flag, so synthesis drops it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Slice reset copies, one edge behind the spine reset
  // The copy on the pin drives nothing else, and slice_live gates our use of the
  // slice's outputs. Both are kept, because synthesis would otherwise merge the
  // eight copies of the four ports into one flop that reaches every slice.
  logic slice_live;

  (* keep *)
  always_ff @(posedge clk) slice_rst_n <= rst_n;

  (* keep *)
  always_ff @(posedge clk) slice_live <= rst_n;

  // Input queues
  logic event_drop;

  spine_input_queue #(
    .WIDTH(SEV_W),
    .DEPTH(4)
  ) u_event_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_live(slice_live),
    .in_valid(event_valid),
    .in_data(event_data),
    .send_valid(slice_ev_valid),
    .send_data(slice_ev_data),
    .slice_credit(slice_ev_credit),
    .pop(event_pop),
    .drop(event_drop)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  spine_input_queue #(
    .WIDTH(SNT_W),
    .DEPTH(8),
    .REPORT_POP(1'b0)
  ) u_notify_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_live(slice_live),
    .in_valid(notify_valid),
    .in_data(notify_data),
    .send_valid(slice_nt_valid),
    .send_data(slice_nt_data),
    .slice_credit(slice_nt_credit),
    .pop(),
    .drop(notify_drop)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The dispatcher never sends an event without room for it
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!event_drop);
    end
  end

  // Output queues; instrument bits [4:3], the stale bit and reserved bits are not stored
  logic unused_level_bits;

  assign unused_level_bits = ^{slice_lvl_data[LVL_W-1:LVL_STALE], slice_lvl_data[4:3]};

  spine_output_queue #(
    .WIDTH(LVL_STALE - 2),
    .DEPTH(LEVEL_QUEUE_DEPTH)
  ) u_level_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_live(slice_live),
    .in_valid(slice_lvl_valid),
    .in_data({slice_lvl_data[LVL_STALE-1:LVL_SIDE], slice_lvl_data[2:0]}),
    .slice_credit(slice_lvl_credit),
    .head_valid(level_head_valid),
    .head_data(level_head_data),
    .take(level_take)
  );

  logic unused_qpos_bits;

  assign unused_qpos_bits = ^slice_qpos_data[QPOS_W-1:QPOS_STATE_LSB+2];

  spine_output_queue #(
    .WIDTH(QPOS_STATE_LSB + 2),
    .DEPTH(QPOS_QUEUE_DEPTH)
  ) u_qpos_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_live(slice_live),
    .in_valid(slice_qpos_valid),
    .in_data(slice_qpos_data[QPOS_STATE_LSB+1:0]),
    .slice_credit(slice_qpos_credit),
    .head_valid(qpos_head_valid),
    .head_data(qpos_head_data),
    .take(qpos_take)
  );

  // Configuration bus registers
  // Write, address and most data bits have the same input in all four ports, so
  // they are kept, to stop synthesis from sharing one register between the slices.
  always_ff @(posedge clk) begin
    if (!rst_n) slice_cfg_valid <= 1'b0;
    else slice_cfg_valid <= cfg_request_valid;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    slice_cfg_write <= cfg_request_write;
    slice_cfg_addr <= cfg_request_addr;
    if (cfg_request_spread) slice_cfg_wdata <= {24'b0, cfg_request_wdata[8*SLICE+:8]};
    else slice_cfg_wdata <= cfg_request_wdata;
  end

  // Responses and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_response_ack <= 1'b0;
      stale_pulse <= '0;
      init_done <= 1'b0;
    end else begin
      cfg_response_ack <= slice_cfg_ack && slice_live;
      stale_pulse <= slice_live ? slice_stale_set : '0;
      init_done <= slice_init_done && slice_live;
    end
  end

  always_ff @(posedge clk) begin
    cfg_response_error <= slice_cfg_err;
    cfg_response_rdata <= slice_cfg_rdata;
  end

endmodule
