// Slice configuration registers, counters and the enable sequence. An enable
// write issues one enable operation per instrument that it turns on, lowest
// first, each once the older epoch of that instrument has been retired, and is
// acknowledged when the last of them has been committed.
module slice_registers
  import vauxite_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  output logic [31:0] base [INSTRUMENTS],
  output logic [INSTRUMENTS-1:0] enabled,
  output logic [INSTRUMENTS-1:0] hold,

  output logic        enable_request,
  output logic        enable_waiting,
  output logic [2:0]  enable_inst,
  input  logic        enable_issued,
  input  logic        enable_commit,
  input  logic [INSTRUMENTS-1:0] retire_pending,
  input  logic [INSTRUMENTS-1:0] zero_busy,

  output logic        inject_arm,
  output logic        inject_level,
  output logic        inject_double,
  output logic [6:0]  inject_bit_a,
  output logic [6:0]  inject_bit_b,
  input  logic        inject_done,

  input  logic        add_overflow_inc,
  input  logic        not_found_inc,
  input  logic [1:0]  corrected_inc,
  input  logic [1:0]  double_inc,
  input  logic        own_full_inc,
  input  logic        events_inc,
  input  logic [10:0] occupancy,
  input  logic [4:0]  stash_count
);

  // Counter indices
  localparam int CNT_OVERFLOW = 0;
  localparam int CNT_NOT_FOUND = 1;
  localparam int CNT_CORRECTED = 2;
  localparam int CNT_DOUBLE = 3;
  localparam int CNT_OWN_FULL = 4;
  localparam int CNT_EVENTS = 5;
  localparam int COUNTERS = 6;

  // Access decode
  logic [5:0] word;
  logic       is_base;
  logic       is_enable;
  logic       is_busy;
  logic       is_inject;
  logic       is_counter;
  logic       is_occupancy;
  logic       is_stash;
  logic [2:0] counter_index;
  logic [2:0] base_index;

  assign word = cfg_addr[7:2];
  assign base_index = word[2:0];
  assign is_base = word < 6'd8;
  assign is_enable = word == 6'd8;
  assign is_busy = word == 6'd9;
  assign is_inject = word == 6'd10;
  assign is_counter = (word >= 6'd12) && (word <= 6'd17);
  assign is_occupancy = word == 6'd18;
  assign is_stash = word == 6'd19;
  assign counter_index = 3'(word - 6'd12);

  // Enable sequence
  logic [INSTRUMENTS-1:0] to_enable;
  logic [INSTRUMENTS-1:0] in_flight;
  logic                   enable_wait;
  logic [INSTRUMENTS-1:0] next_bit;

  assign next_bit = to_enable & (~to_enable + 1'b1);
  assign enable_request = (|to_enable) && !(|(next_bit & retire_pending)) && !(|in_flight);
  assign enable_waiting = |(next_bit & retire_pending);

  always_comb begin
    enable_inst = 3'd0;
    for (int i = INSTRUMENTS - 1; i >= 0; i--) begin
      if (next_bit[i]) begin
        enable_inst = 3'(i);
      end
    end
  end

  assign hold = to_enable | in_flight | zero_busy;

  // Registers
  logic [31:0] counter [COUNTERS];
  logic [31:0] counter_inc [COUNTERS];
  logic        inject_armed;
  logic [22:0] inject_reg;

  // Increments are registered first, because they are decided late in the
  // pipeline's commit cycle and a counter adds them one edge later.
  logic [1:0] increment [COUNTERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < COUNTERS; c++) begin
        increment[c] <= 2'd0;
      end
    end else begin
      increment[CNT_OVERFLOW] <= {1'b0, add_overflow_inc};
      increment[CNT_NOT_FOUND] <= {1'b0, not_found_inc};
      increment[CNT_CORRECTED] <= corrected_inc;
      increment[CNT_DOUBLE] <= double_inc;
      increment[CNT_OWN_FULL] <= {1'b0, own_full_inc};
      increment[CNT_EVENTS] <= {1'b0, events_inc};
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_increment
    assign counter_inc[c] = {30'd0, increment[c]};
  end

  assign inject_arm = inject_armed;
  assign inject_level = inject_reg[1];
  assign inject_double = inject_reg[4];
  assign inject_bit_a = inject_reg[14:8];
  assign inject_bit_b = inject_reg[22:16];

  logic write_now;

  assign write_now = cfg_valid && cfg_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < INSTRUMENTS; i++) begin
        base[i] <= 32'd0;
      end
      enabled <= '0;
      to_enable <= '0;
      in_flight <= '0;
      enable_wait <= 1'b0;
      inject_armed <= 1'b0;
      inject_reg <= 23'd0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;

      // Enable progress
      if (enable_issued) begin
        to_enable <= to_enable & ~next_bit;
        in_flight <= next_bit;
      end
      if (enable_commit) begin
        in_flight <= '0;
      end
      if (enable_wait && !(|to_enable) && !(|in_flight)) begin
        enable_wait <= 1'b0;
        cfg_ack <= 1'b1;
      end

      if (inject_done) begin
        inject_armed <= 1'b0;
      end

      // One access
      if (cfg_valid) begin
        if (write_now && is_base) begin
          cfg_ack <= 1'b1;
          if (enabled[base_index]) begin
            cfg_err <= 1'b1;
          end else begin
            base[base_index] <= cfg_wdata;
          end
        end else if (write_now && is_enable) begin
          enabled <= cfg_wdata[INSTRUMENTS-1:0];
          to_enable <= cfg_wdata[INSTRUMENTS-1:0] & ~enabled;
          if ((cfg_wdata[INSTRUMENTS-1:0] & ~enabled) != '0) begin
            enable_wait <= 1'b1;
          end else begin
            cfg_ack <= 1'b1;
          end
        end else if (write_now && is_inject) begin
          cfg_ack <= 1'b1;
          inject_armed <= cfg_wdata[0];
          inject_reg <= cfg_wdata[22:0] & 23'h7F7F13;
        end else if (write_now && (is_counter || is_busy || is_occupancy || is_stash)) begin
          cfg_ack <= 1'b1;
        end else if (!cfg_write && is_base) begin
          cfg_ack <= 1'b1;
          cfg_rdata <= base[base_index];
        end else if (!cfg_write && is_enable) begin
          cfg_ack <= 1'b1;
          cfg_rdata <= {24'd0, enabled};
        end else if (!cfg_write && is_busy) begin
          cfg_ack <= 1'b1;
          cfg_rdata <= {24'd0, to_enable | in_flight | zero_busy | retire_pending};
        end else if (!cfg_write && is_inject) begin
          cfg_ack <= 1'b1;
          cfg_rdata <= {9'd0, inject_reg[22:1], inject_armed};
        end else if (!cfg_write && is_counter) begin
          cfg_ack <= 1'b1;
          cfg_rdata <= counter[counter_index];
        end else if (!cfg_write && is_occupancy) begin
          cfg_ack <= 1'b1;
          cfg_rdata <= {21'd0, occupancy};
        end else if (!cfg_write && is_stash) begin
          cfg_ack <= 1'b1;
          cfg_rdata <= {27'd0, stash_count};
        end else begin
          cfg_ack <= 1'b1;
          cfg_err <= 1'b1;
        end
      end
    end
  end

  // Saturating counters, cleared by any write
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [32:0] sum;

    assign sum = {1'b0, counter[c]} + {1'b0, counter_inc[c]};

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[c] <= 32'd0;
      end else if (write_now && is_counter && (counter_index == 3'(c))) begin
        counter[c] <= 32'd0;
      end else begin
        counter[c] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      end
    end
  end

endmodule
