// Shared constants and field positions of Vauxite-OB
package vauxite_pkg;

  // Event opcodes
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_MODIFY = 3'd1;
  localparam logic [2:0] OP_CANCEL = 3'd2;
  localparam logic [2:0] OP_PCANCEL = 3'd3;
  localparam logic [2:0] OP_EXECUTE = 3'd4;

  // Notify opcodes
  localparam logic NT_REGISTER = 1'b0;
  localparam logic NT_RELEASE = 1'b1;

  // Own-order states as reported
  localparam logic [1:0] OWN_WAITING = 2'd0;
  localparam logic [1:0] OWN_ACTIVE = 2'd1;
  localparam logic [1:0] OWN_ESTIMATED = 2'd2;
  localparam logic [1:0] OWN_CLOSED = 2'd3;

  // Widths
  localparam int ID_W = 40;
  localparam int PRICE_W = 32;
  localparam int QTY_W = 32;
  localparam int HANDLE_W = 16;
  localparam int GEN_W = 6;
  localparam int COUNT_W = 11;
  localparam int TICK_W = 7;
  localparam int LINST_W = 3;
  localparam int EPOCH_W = 2;

  // Spine queues next to each slice's outputs, and the slice's credits
  // for them. Eleven level entries let a slice take a price-changing modify
  // every two cycles while its first updates' credits are on their way back.
  localparam int LEVEL_QUEUE_DEPTH = 11;
  localparam int QPOS_QUEUE_DEPTH = 8;

  // Top-level event layout
  localparam int EV_W = 144;
  localparam int EV_OP_LSB = 0;
  localparam int EV_INST_LSB = 3;
  localparam int EV_SIDE = 8;
  localparam int EV_ID_LSB = 9;
  localparam int EV_PRICE_LSB = 49;
  localparam int EV_QTY_LSB = 81;

  // Slice event layout: top layout without instrument bits [4:3]
  localparam int SEV_W = 111;
  localparam int SEV_OP_LSB = 0;
  localparam int SEV_INST_LSB = 3;
  localparam int SEV_SIDE = 6;
  localparam int SEV_ID_LSB = 7;
  localparam int SEV_PRICE_LSB = 47;
  localparam int SEV_QTY_LSB = 79;

  // Top-level notify layout
  localparam int NT_W = 112;
  localparam int NT_OP = 0;
  localparam int NT_INST_LSB = 1;
  localparam int NT_SIDE = 6;
  localparam int NT_ID_LSB = 7;
  localparam int NT_HANDLE_LSB = 47;

  // Slice notify layout
  localparam int SNT_W = 61;
  localparam int SNT_OP = 0;
  localparam int SNT_INST_LSB = 1;
  localparam int SNT_SIDE = 4;
  localparam int SNT_ID_LSB = 5;
  localparam int SNT_HANDLE_LSB = 45;

  // Level update layout
  localparam int LVL_W = 96;
  localparam int LVL_INST_LSB = 0;
  localparam int LVL_SIDE = 5;
  localparam int LVL_PRICE_LSB = 6;
  localparam int LVL_TOTAL_LSB = 38;
  localparam int LVL_COUNT_LSB = 70;
  localparam int LVL_STALE = 81;

  // Queue-position update layout
  localparam int QPOS_W = 64;
  localparam int QPOS_HANDLE_LSB = 0;
  localparam int QPOS_AHEAD_LSB = 16;
  localparam int QPOS_STATE_LSB = 48;

  // Order word: 117 data bits, 7 check bits, overall parity
  localparam int ORD_DATA_W = 117;
  localparam int ORD_CHECK_W = 7;
  localparam int ORD_VALID = 0;
  localparam int ORD_EPOCH_LSB = 1;
  localparam int ORD_INST_LSB = 3;
  localparam int ORD_SIDE = 6;
  localparam int ORD_ID_LSB = 7;
  localparam int ORD_PRICE_LSB = 47;
  localparam int ORD_QTY_LSB = 79;
  localparam int ORD_GEN_LSB = 111;
  localparam int ORD_PARITY = 124;

  // Level word: 50 data bits, 6 check bits, overall parity
  localparam int LEV_DATA_W = 50;
  localparam int LEV_CHECK_W = 6;
  localparam int LEV_TOTAL_LSB = 0;
  localparam int LEV_COUNT_LSB = 32;
  localparam int LEV_SIDE = 43;
  localparam int LEV_GEN_LSB = 44;
  localparam int LEV_PARITY = 56;

  // Order table geometry
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int STASH_ENTRIES = 16;
  localparam int INSTRUMENTS = 8;
  localparam int TICKS = 128;

  // Hash masks: bit b of way w's index is the parity of id & hash_mask(w, b)
  // Kept as one flat vector, since Icarus and Verilator both reject array parameters here
  localparam logic [WAYS*8*ID_W-1:0] HASH_MASKS = {
    40'h213498f7f5,
    40'h1e6ced8137,
    40'h2c987d857d,
    40'h7f6993082d,
    40'hc269e7693f,
    40'hd3cdbdf613,
    40'he8c1fa7be4,
    40'h02ed7c0cbd,
    40'h20826571de,
    40'hd59c0aa21a,
    40'h7e9a319aef,
    40'hc76d00616d,
    40'hcfc8ae9a19,
    40'hb16b714b4f,
    40'hbf5585bd75,
    40'h387dfae6b8,
    40'h79fc5d43ff,
    40'he83f5a101f,
    40'h9bd63b809e,
    40'hf8ada711fd,
    40'h4756d71f03,
    40'hffb8e8ab15,
    40'hd349428d8e,
    40'h85b0d6e28b,
    40'h2e1af470ea,
    40'h44d6e8f2cf,
    40'hce4e7bfb79,
    40'he0a1c54aec,
    40'h0c368dcc74,
    40'h91e5906136,
    40'hb9026e6076,
    40'hae0bf34dad
  };

  function automatic logic [ID_W-1:0] hash_mask(input int way, input int bit_index);
    return HASH_MASKS[(way*8+bit_index)*ID_W +: ID_W];
  endfunction

endpackage
