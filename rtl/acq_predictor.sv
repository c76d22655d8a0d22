module acq_predictor
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0] now_index,
  input  logic [3:0]  signed_bin,
  input  logic [7:0]  peak_offset,
  input  logic [23:0] last_index,
  input  logic [11:0] frame_len,
  input  logic [23:0] p_init,
  input  logic [95:0] q_all,
  input  logic [95:0] r_all,
  input  logic [3:0]  rate_shift,
  input  logic [5:0]  lookback,
  input  logic [15:0] window_shift,
  output logic        busy,
  output logic        done,
  output logic [23:0] centre,
  output logic        seed_load,
  output logic [31:0] seed_phase,
  output logic [31:0] seed_freq,
  output logic [31:0] seed_rate,
  output logic [23:0] seed_sample,
  output logic [31:0] x_p,
  output logic [31:0] x_f,
  output logic [31:0] x_r,
  output logic [31:0] x_t
);

  // micro-operations
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_ALU = 4'd1;
  localparam logic [3:0] OP_MAC = 4'd2;
  localparam logic [3:0] OP_DIVIDE = 4'd3;
  localparam logic [3:0] OP_LOAD = 4'd4;
  localparam logic [3:0] OP_STORE = 4'd5;
  localparam logic [3:0] OP_SEED = 4'd6;
  localparam logic [3:0] OP_JUMP = 4'd7;
  localparam logic [3:0] OP_CALL = 4'd8;
  localparam logic [3:0] OP_RET = 4'd9;
  localparam logic [3:0] OP_END = 4'd10;

  // alu functions
  localparam logic [2:0] FN_ADD = 3'd0;
  localparam logic [2:0] FN_SUB = 3'd1;
  localparam logic [2:0] FN_RSUB = 3'd2;
  localparam logic [2:0] FN_TINT = 3'd3;
  localparam logic [2:0] FN_SHL8ADD = 3'd4;
  localparam logic [2:0] FN_SUBSHR = 3'd5;

  // jump conditions
  localparam logic [1:0] CC_ALWAYS = 2'd0;
  localparam logic [1:0] CC_FLAG = 2'd1;
  localparam logic [1:0] CC_NOFLAG = 2'd2;
  localparam logic [1:0] CC_NONE = 2'd3;

  // product windows
  localparam logic [2:0] SH_0 = 3'd0;
  localparam logic [2:0] SH_1 = 3'd1;
  localparam logic [2:0] SH_16 = 3'd2;
  localparam logic [2:0] SH_24 = 3'd3;
  localparam logic [2:0] SH_25 = 3'd4;
  localparam logic [2:0] SH_LEFT8 = 3'd5;
  localparam logic [2:0] SH_RATE = 3'd6;

  // register file
  localparam int REGISTERS = 27;
  localparam logic [4:0] R_XP = 5'd0;
  localparam logic [4:0] R_XF = 5'd1;
  localparam logic [4:0] R_XR = 5'd2;
  localparam logic [4:0] R_XT = 5'd3;
  localparam logic [4:0] R_PP = 5'd4;
  localparam logic [4:0] R_PF = 5'd5;
  localparam logic [4:0] R_PR = 5'd6;
  localparam logic [4:0] R_PT = 5'd7;
  localparam logic [4:0] R_FR = 5'd8;
  localparam logic [4:0] R_KP = 5'd9;
  localparam logic [4:0] R_KF = 5'd10;
  localparam logic [4:0] R_KR = 5'd11;
  localparam logic [4:0] R_KT = 5'd12;
  localparam logic [4:0] R_D = 5'd13;
  localparam logic [4:0] R_DM1 = 5'd14;
  localparam logic [4:0] R_D2L = 5'd15;
  localparam logic [4:0] R_D2H = 5'd16;
  localparam logic [4:0] R_SP = 5'd17;
  localparam logic [4:0] R_SF = 5'd18;
  localparam logic [4:0] R_SS = 5'd19;
  localparam logic [4:0] R_CEN = 5'd20;
  localparam logic [4:0] R_TI = 5'd21;
  localparam logic [4:0] R_EF = 5'd22;
  localparam logic [4:0] R_ET = 5'd23;
  localparam logic [4:0] R_DIFF = 5'd24;
  localparam logic [4:0] R_N = 5'd25;
  localparam logic [4:0] R_H0 = 5'd26;
  localparam logic [4:0] R_ONE = 5'd30;
  localparam logic [4:0] R_ZERO = 5'd31;

  // registers that only ever hold 24 bits
  localparam logic [REGISTERS-1:0] NARROW = 27'h399ef0;

  // special operands, port b only
  localparam logic [5:0] S_RPHASE = 6'd32;
  localparam logic [5:0] S_RFREQ = 6'd33;
  localparam logic [5:0] S_RTIME = 6'd34;
  localparam logic [5:0] S_PINIT = 6'd35;
  localparam logic [5:0] S_QP = 6'd36;
  localparam logic [5:0] S_QF = 6'd37;
  localparam logic [5:0] S_QR = 6'd38;
  localparam logic [5:0] S_QT = 6'd39;
  localparam logic [5:0] S_RP = 6'd40;
  localparam logic [5:0] S_RF = 6'd41;
  localparam logic [5:0] S_RR = 6'd42;
  localparam logic [5:0] S_RT = 6'd43;
  localparam logic [5:0] S_L = 6'd44;
  localparam logic [5:0] S_L8 = 6'd45;
  localparam logic [5:0] S_WS = 6'd46;
  localparam logic [5:0] S_NOW = 6'd47;
  localparam logic [5:0] S_LAST = 6'd48;
  localparam logic [5:0] S_O8 = 6'd49;
  localparam logic [5:0] S_SBIN25 = 6'd50;
  localparam logic [5:0] S_QUOT = 6'd51;
  localparam logic [5:0] S_CAP0 = 6'd52;
  localparam logic [5:0] S_CAP1 = 6'd53;
  localparam logic [5:0] S_CAP2 = 6'd54;
  localparam logic [5:0] S_CAP3 = 6'd55;
  localparam logic [5:0] S_C128 = 6'd56;
  localparam logic [5:0] S_C256 = 6'd57;
  localparam logic [5:0] S_DELAY = 6'd58;
  localparam logic [5:0] S_DELAY_ROUNDED = 6'd59;
  localparam logic [5:0] S_DELAY_ROUNDED_LESS = 6'd60;
  localparam logic [5:0] S_KM32768 = 6'd61;

  // program entries
  localparam logic [7:0] A_INIT = 8'd0;
  localparam logic [7:0] A_UPDATE = 8'd15;
  localparam logic [7:0] A_PREDICT = 8'd40;
  localparam logic [7:0] A_GAINS = 8'd41;
  localparam logic [7:0] A_COAST = 8'd49;
  localparam logic [7:0] A_TARGET = 8'd63;
  localparam logic [7:0] A_LOOP = 8'd73;
  localparam logic [7:0] A_REACHED = 8'd81;
  localparam logic [7:0] A_HANDOFF = 8'd90;
  localparam logic [7:0] A_FINISH = 8'd109;
  localparam logic [7:0] A_STOP = 8'd114;
  localparam logic [7:0] A_ADVANCE = 8'd115;
  localparam logic [7:0] A_SEED = 8'd133;

  typedef struct packed {
    logic [3:0] op;
    logic [2:0] fn;
    logic       flag;
    logic [4:0] dst;
    logic [4:0] acc;
    logic [4:0] a;
    logic [5:0] b;
    logic [2:0] shift;
    logic       b_signed;
    logic       subtract;
    logic       saturate;
    logic [1:0] cond;
    logic [7:0] target;
  } micro_t;

  function automatic micro_t alu(input logic [2:0] fn, input logic [4:0] dst, input logic [4:0] a, input logic [5:0] b);
    micro_t word;
    word = '0;
    word.op = OP_ALU;
    word.fn = fn;
    word.dst = dst;
    word.a = a;
    word.b = b;
    return word;
  endfunction

  function automatic micro_t alu_flag(input logic [2:0] fn, input logic [4:0] dst, input logic [4:0] a, input logic [5:0] b);
    micro_t word;
    word = alu(fn, dst, a, b);
    word.flag = 1'b1;
    return word;
  endfunction

  function automatic micro_t mac(input logic [4:0] dst, input logic [4:0] acc, input logic [4:0] a, input logic [5:0] b,
                                 input logic [2:0] shift, input logic b_signed, input logic subtract, input logic saturate);
    micro_t word;
    word = '0;
    word.op = OP_MAC;
    word.dst = dst;
    word.acc = acc;
    word.a = a;
    word.b = b;
    word.shift = shift;
    word.b_signed = b_signed;
    word.subtract = subtract;
    word.saturate = saturate;
    return word;
  endfunction

  function automatic micro_t divide(input logic [4:0] a, input logic [5:0] b);
    micro_t word;
    word = '0;
    word.op = OP_DIVIDE;
    word.a = a;
    word.b = b;
    return word;
  endfunction

  function automatic micro_t memory(input logic [3:0] op, input logic [1:0] slot_word);
    micro_t word;
    word = '0;
    word.op = op;
    word.target = {6'd0, slot_word};
    return word;
  endfunction

  function automatic micro_t control(input logic [3:0] op, input logic [1:0] cond, input logic [7:0] target);
    micro_t word;
    word = '0;
    word.op = op;
    word.cond = cond;
    word.target = target;
    return word;
  endfunction

  // sequencer
  logic [7:0]  pc;
  logic [7:0]  return_pc;
  logic [7:0]  entry;
  logic [7:0]  rom_address;
  micro_t      rom_word;
  micro_t      uop;
  logic        branch;
  logic        issue;
  logic        flag;

  // execute stage
  logic        e_alu;
  logic        e_mac;
  logic        e_divide;
  logic        e_flag;
  logic [2:0]  e_fn;
  logic [4:0]  e_dst;
  logic [4:0]  e_acc;
  logic [2:0]  e_shift;
  logic        e_b_signed;
  logic        e_subtract;
  logic        e_saturate;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  // multiplier and accumulate stages
  logic        m2_valid;
  logic [4:0]  m2_dst;
  logic [4:0]  m2_acc;
  logic [2:0]  m2_shift;
  logic        m2_subtract;
  logic        m2_saturate;
  logic        m3_valid;
  logic [4:0]  m3_dst;
  logic [4:0]  m3_acc;
  logic [2:0]  m3_shift;
  logic        m3_subtract;
  logic        m3_saturate;
  logic        w1_valid;
  logic [4:0]  w1_dst;
  logic [4:0]  w1_acc;
  logic [2:0]  w1_shift;
  logic        w1_subtract;
  logic        w1_saturate;
  logic        w2_valid;
  logic [4:0]  w2_dst;
  logic        w2_subtract;
  logic        w2_saturate;
  logic        w2_forward;
  logic [31:0] w2_window;
  logic [31:0] w2_acc_value;
  logic [31:0] last_result;

  logic [55:0] product;
  logic [5:0]  window_shift_amount;
  logic [31:0] window;
  logic [31:0] accumulate_in;
  logic [32:0] accumulate_sum;
  logic [31:0] mac_result;

  logic [31:0] left;
  logic [31:0] right;
  logic        carry_in;
  logic [31:0] sum;
  logic [31:0] alu_result;

  logic        divider_busy;
  logic [23:0] divider_gain;

  logic [31:0] registers [REGISTERS];
  logic        register_write;
  logic        register_clk;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_acc;
  logic [31:0] special;

  // snapshots
  logic [5:0]  write_slot;
  logic [5:0]  count;
  logic [5:0]  restore_slot;
  logic        restore_none;
  logic        post_handoff;
  logic [5:0]  lookback_count;
  logic        load_pending;
  logic        snapshot_read;
  logic        snapshot_write;
  logic        snapshot_enable;
  logic [7:0]  snapshot_address;
  logic [63:0] snapshot_high_in;
  logic [63:0] snapshot_low_in;
  logic [63:0] snapshot_high_out;
  logic [63:0] snapshot_low_out;
  logic [63:0] capture_high;
  logic [63:0] capture_low;

  logic        uses_a;
  logic        uses_b_register;
  logic        drained;
  logic        hazard;

  // command entries
  always_comb begin
    case (cmd)
      CMD_INIT: entry = A_INIT;
      CMD_UPDATE: entry = A_UPDATE;
      CMD_COAST: entry = A_COAST;
      CMD_PREDICT: entry = A_PREDICT;
      CMD_HANDOFF: entry = A_HANDOFF;
      CMD_FINISH: entry = A_FINISH;
      default: entry = A_STOP;
    endcase
  end

  // program
  always_comb begin
    micro_t word;
    word = '0;
    case (rom_address)
      // init
      8'd0: word = alu(FN_ADD, R_XP, R_ZERO, S_RPHASE);
      8'd1: word = alu(FN_ADD, R_XF, R_ZERO, S_RFREQ);
      8'd2: word = alu(FN_ADD, R_XT, R_ZERO, S_RTIME);
      8'd3: word = alu(FN_ADD, R_XR, R_ZERO, {1'b0, R_ZERO});
      8'd4: word = alu(FN_ADD, R_PP, R_ZERO, S_PINIT);
      8'd5: word = alu(FN_ADD, R_PF, R_ZERO, S_PINIT);
      8'd6: word = alu(FN_ADD, R_PR, R_ZERO, S_PINIT);
      8'd7: word = alu(FN_ADD, R_PT, R_ZERO, S_PINIT);
      8'd8: word = alu(FN_ADD, R_FR, R_ZERO, {1'b0, R_ZERO});
      8'd9: word = memory(OP_STORE, 2'd0);
      8'd10: word = memory(OP_STORE, 2'd1);
      8'd11: word = memory(OP_STORE, 2'd2);
      8'd12: word = control(OP_CALL, CC_ALWAYS, A_ADVANCE);
      8'd13: word = control(OP_CALL, CC_ALWAYS, A_SEED);
      8'd14: word = control(OP_END, CC_ALWAYS, 8'd0);

      // update
      8'd15: word = alu(FN_RSUB, R_D, R_XP, S_RPHASE);
      8'd16: word = alu(FN_RSUB, R_EF, R_XF, S_RFREQ);
      8'd17: word = alu(FN_RSUB, R_ET, R_XT, S_RTIME);
      8'd18: word = divide(R_PP, S_RP);
      8'd19: word = alu(FN_ADD, R_KP, R_ZERO, S_QUOT);
      8'd20: word = divide(R_PF, S_RF);
      8'd21: word = mac(R_XP, R_XP, R_D, {1'b0, R_KP}, SH_24, 1'b0, 1'b0, 1'b0);
      8'd22: word = mac(R_PP, R_PP, R_PP, {1'b0, R_KP}, SH_24, 1'b0, 1'b1, 1'b0);
      8'd23: word = alu(FN_ADD, R_KF, R_ZERO, S_QUOT);
      8'd24: word = divide(R_PR, S_RR);
      8'd25: word = mac(R_XF, R_XF, R_EF, {1'b0, R_KF}, SH_24, 1'b0, 1'b0, 1'b0);
      8'd26: word = mac(R_PF, R_PF, R_PF, {1'b0, R_KF}, SH_24, 1'b0, 1'b1, 1'b0);
      8'd27: word = alu(FN_ADD, R_KR, R_ZERO, S_QUOT);
      8'd28: word = divide(R_PT, S_RT);
      8'd29: word = mac(R_XR, R_XR, R_EF, {1'b0, R_KR}, SH_RATE, 1'b0, 1'b0, 1'b0);
      8'd30: word = mac(R_PR, R_PR, R_PR, {1'b0, R_KR}, SH_24, 1'b0, 1'b1, 1'b0);
      8'd31: word = alu(FN_ADD, R_KT, R_ZERO, S_QUOT);
      8'd32: word = mac(R_XT, R_XT, R_ET, {1'b0, R_KT}, SH_24, 1'b0, 1'b0, 1'b0);
      8'd33: word = mac(R_PT, R_PT, R_PT, {1'b0, R_KT}, SH_24, 1'b0, 1'b1, 1'b0);
      8'd34: word = memory(OP_STORE, 2'd0);
      8'd35: word = memory(OP_STORE, 2'd1);
      8'd36: word = memory(OP_STORE, 2'd2);
      8'd37: word = control(OP_CALL, CC_ALWAYS, A_ADVANCE);
      8'd38: word = control(OP_CALL, CC_ALWAYS, A_SEED);
      8'd39: word = control(OP_END, CC_ALWAYS, 8'd0);

      // predict
      8'd40: word = control(OP_CALL, CC_ALWAYS, A_ADVANCE);
      8'd41: word = divide(R_PF, S_RF);
      8'd42: word = control(OP_CALL, CC_ALWAYS, A_SEED);
      8'd43: word = alu(FN_ADD, R_KF, R_ZERO, S_QUOT);
      8'd44: word = divide(R_PR, S_RR);
      8'd45: word = alu(FN_ADD, R_KR, R_ZERO, S_QUOT);
      8'd46: word = divide(R_PT, S_RT);
      8'd47: word = alu(FN_ADD, R_KT, R_ZERO, S_QUOT);
      8'd48: word = control(OP_END, CC_ALWAYS, 8'd0);

      // coast, restore
      8'd49: word = alu(FN_ADD, R_DIFF, R_ZERO, S_NOW);
      8'd50: word = control(OP_JUMP, CC_NONE, A_TARGET);
      8'd51: word = memory(OP_LOAD, 2'd0);
      8'd52: word = alu(FN_ADD, R_XP, R_ZERO, S_CAP0);
      8'd53: word = alu(FN_ADD, R_XF, R_ZERO, S_CAP1);
      8'd54: word = alu(FN_ADD, R_XR, R_ZERO, S_CAP2);
      8'd55: word = alu(FN_ADD, R_XT, R_ZERO, S_CAP3);
      8'd56: word = memory(OP_LOAD, 2'd1);
      8'd57: word = alu(FN_ADD, R_PP, R_ZERO, S_CAP0);
      8'd58: word = alu(FN_ADD, R_PF, R_ZERO, S_CAP1);
      8'd59: word = alu(FN_ADD, R_PR, R_ZERO, S_CAP2);
      8'd60: word = alu(FN_ADD, R_PT, R_ZERO, S_CAP3);
      8'd61: word = memory(OP_LOAD, 2'd2);
      8'd62: word = alu(FN_ADD, R_FR, R_ZERO, S_CAP0);

      // coast, first check of the target
      8'd63: word = alu(FN_ADD, R_D, R_ZERO, S_L);
      8'd64: word = alu(FN_TINT, R_TI, R_XT, S_C128);
      8'd65: word = alu(FN_ADD, R_N, R_ZERO, {1'b0, R_ZERO});
      8'd66: word = alu(FN_SUB, R_DM1, R_D, {1'b0, R_ONE});
      8'd67: word = alu(FN_ADD, R_CEN, R_TI, S_WS);
      8'd68: word = mac(R_D2L, R_ZERO, R_DM1, {1'b0, R_D}, SH_1, 1'b1, 1'b0, 1'b0);
      8'd69: word = alu(FN_SUB, R_SS, R_CEN, S_C256);
      8'd70: word = mac(R_D2H, R_ZERO, R_DM1, {1'b0, R_D}, SH_25, 1'b1, 1'b0, 1'b0);
      8'd71: word = alu_flag(FN_SUB, R_DIFF, R_SS, {1'b0, R_DIFF});
      8'd72: word = control(OP_JUMP, CC_FLAG, A_REACHED);

      // coast, one frame per pass
      8'd73: word = mac(R_XP, R_XP, R_XF, {1'b0, R_D}, SH_0, 1'b1, 1'b0, 1'b0);
      8'd74: word = mac(R_XF, R_XF, R_XR, {1'b0, R_D}, SH_16, 1'b1, 1'b0, 1'b0);
      8'd75: word = alu(FN_ADD, R_XT, R_XT, S_L8);
      8'd76: word = mac(R_XP, R_XP, R_XR, {1'b0, R_D2L}, SH_16, 1'b0, 1'b0, 1'b0);
      8'd77: word = alu_flag(FN_ADD, R_DIFF, R_DIFF, S_L);
      8'd78: word = mac(R_XP, R_XP, R_XR, {1'b0, R_D2H}, SH_LEFT8, 1'b0, 1'b0, 1'b0);
      8'd79: word = alu(FN_ADD, R_N, R_N, {1'b0, R_ONE});
      8'd80: word = control(OP_JUMP, CC_NOFLAG, A_LOOP);

      // coast, covariance and frame count of all passes
      // n saturating additions of Q equal one saturating addition of n * Q, and
      // the window saturates n * Q at 2^32 so the sum cannot wrap
      8'd81: word = alu(FN_ADD, R_FR, R_FR, {1'b0, R_N});
      8'd82: word = alu(FN_TINT, R_TI, R_XT, S_C128);
      8'd83: word = mac(R_PP, R_PP, R_N, S_QP, SH_0, 1'b0, 1'b0, 1'b1);
      8'd84: word = mac(R_PF, R_PF, R_N, S_QF, SH_0, 1'b0, 1'b0, 1'b1);
      8'd85: word = alu(FN_ADD, R_CEN, R_TI, S_WS);
      8'd86: word = mac(R_PR, R_PR, R_N, S_QR, SH_0, 1'b0, 1'b0, 1'b1);
      8'd87: word = mac(R_PT, R_PT, R_N, S_QT, SH_0, 1'b0, 1'b0, 1'b1);
      8'd88: word = alu(FN_SUB, R_SS, R_CEN, S_C256);
      8'd89: word = control(OP_JUMP, CC_ALWAYS, A_GAINS);

      // handoff
      // bits 31:8 of (seed_sample << 8) + 127 - x_t are seed_sample - T_int, so the
      // offset to the seed follows the corrected x_t in one alu step
      8'd90: word = alu(FN_ADD, R_ET, R_H0, S_O8);
      8'd91: word = alu(FN_ADD, R_SS, R_ZERO, S_LAST);
      8'd92: word = mac(R_XT, R_XT, R_ET, {1'b0, R_KT}, SH_24, 1'b0, 1'b0, 1'b0);
      8'd93: word = alu(FN_SHL8ADD, R_DIFF, R_SS, S_DELAY_ROUNDED);
      8'd94: word = alu(FN_SHL8ADD, R_N, R_SS, S_DELAY_ROUNDED_LESS);
      8'd95: word = alu(FN_ADD, R_EF, R_ZERO, S_SBIN25);
      8'd96: word = alu(FN_ADD, R_SS, R_SS, S_DELAY);
      8'd97: word = mac(R_XF, R_XF, R_EF, {1'b0, R_KF}, SH_24, 1'b0, 1'b0, 1'b0);
      8'd98: word = alu(FN_SUBSHR, R_D, R_DIFF, {1'b0, R_XT});
      8'd99: word = alu(FN_SUBSHR, R_DM1, R_N, {1'b0, R_XT});
      8'd100: word = mac(R_XR, R_XR, R_EF, {1'b0, R_KR}, SH_RATE, 1'b0, 1'b0, 1'b0);
      8'd101: word = mac(R_D2L, R_ZERO, R_DM1, {1'b0, R_D}, SH_1, 1'b1, 1'b0, 1'b0);
      8'd102: word = mac(R_D2H, R_ZERO, R_DM1, {1'b0, R_D}, SH_25, 1'b1, 1'b0, 1'b0);
      8'd103: word = mac(R_SP, R_XP, R_XF, {1'b0, R_D}, SH_0, 1'b1, 1'b0, 1'b0);
      8'd104: word = mac(R_SF, R_XF, R_XR, {1'b0, R_D}, SH_16, 1'b1, 1'b0, 1'b0);
      8'd105: word = mac(R_SP, R_SP, R_XR, {1'b0, R_D2L}, SH_16, 1'b0, 1'b0, 1'b0);
      8'd106: word = mac(R_SP, R_SP, R_XR, {1'b0, R_D2H}, SH_LEFT8, 1'b0, 1'b0, 1'b0);
      8'd107: word = control(OP_SEED, CC_ALWAYS, 8'd0);
      8'd108: word = control(OP_END, CC_ALWAYS, 8'd0);

      // finish
      8'd109: word = mac(R_PF, R_PF, R_PF, {1'b0, R_KF}, SH_24, 1'b0, 1'b1, 1'b0);
      8'd110: word = mac(R_PR, R_PR, R_PR, {1'b0, R_KR}, SH_24, 1'b0, 1'b1, 1'b0);
      8'd111: word = mac(R_PT, R_PT, R_PT, {1'b0, R_KT}, SH_24, 1'b0, 1'b1, 1'b0);
      8'd112: word = control(OP_CALL, CC_ALWAYS, A_ADVANCE);
      8'd113: word = control(OP_CALL, CC_ALWAYS, A_SEED);
      8'd114: word = control(OP_END, CC_ALWAYS, 8'd0);

      // one frame ahead
      8'd115: word = alu(FN_ADD, R_D, R_ZERO, S_L);
      8'd116: word = alu(FN_ADD, R_XT, R_XT, S_L8);
      8'd117: word = alu(FN_SUB, R_DM1, R_D, {1'b0, R_ONE});
      8'd118: word = alu(FN_TINT, R_TI, R_XT, S_C128);
      8'd119: word = mac(R_D2L, R_ZERO, R_DM1, {1'b0, R_D}, SH_1, 1'b1, 1'b0, 1'b0);
      8'd120: word = mac(R_D2H, R_ZERO, R_DM1, {1'b0, R_D}, SH_25, 1'b1, 1'b0, 1'b0);
      8'd121: word = mac(R_XP, R_XP, R_XF, {1'b0, R_D}, SH_0, 1'b1, 1'b0, 1'b0);
      8'd122: word = mac(R_XF, R_XF, R_XR, {1'b0, R_D}, SH_16, 1'b1, 1'b0, 1'b0);
      8'd123: word = alu(FN_ADD, R_CEN, R_TI, S_WS);
      8'd124: word = alu(FN_ADD, R_FR, R_FR, {1'b0, R_ONE});
      8'd125: word = mac(R_XP, R_XP, R_XR, {1'b0, R_D2L}, SH_16, 1'b0, 1'b0, 1'b0);
      8'd126: word = mac(R_XP, R_XP, R_XR, {1'b0, R_D2H}, SH_LEFT8, 1'b0, 1'b0, 1'b0);
      8'd127: word = alu(FN_SUB, R_SS, R_CEN, S_C256);
      8'd128: word = mac(R_PP, R_PP, R_ONE, S_QP, SH_0, 1'b0, 1'b0, 1'b1);
      8'd129: word = mac(R_PF, R_PF, R_ONE, S_QF, SH_0, 1'b0, 1'b0, 1'b1);
      8'd130: word = mac(R_PR, R_PR, R_ONE, S_QR, SH_0, 1'b0, 1'b0, 1'b1);
      8'd131: word = mac(R_PT, R_PT, R_ONE, S_QT, SH_0, 1'b0, 1'b0, 1'b1);
      8'd132: word = control(OP_RET, CC_ALWAYS, 8'd0);

      // seed at the seed point
      8'd133: word = alu(FN_ADD, R_D, R_ZERO, S_WS);
      8'd134: word = alu(FN_SHL8ADD, R_H0, R_CEN, S_KM32768);
      8'd135: word = alu(FN_SUB, R_D, R_D, S_C256);
      8'd136: word = alu(FN_SUB, R_H0, R_H0, {1'b0, R_XT});
      8'd137: word = alu(FN_SUB, R_DM1, R_D, {1'b0, R_ONE});
      8'd138: word = mac(R_SP, R_XP, R_XF, {1'b0, R_D}, SH_0, 1'b1, 1'b0, 1'b0);
      8'd139: word = mac(R_D2L, R_ZERO, R_DM1, {1'b0, R_D}, SH_1, 1'b1, 1'b0, 1'b0);
      8'd140: word = mac(R_D2H, R_ZERO, R_DM1, {1'b0, R_D}, SH_25, 1'b1, 1'b0, 1'b0);
      8'd141: word = mac(R_SF, R_XF, R_XR, {1'b0, R_D}, SH_16, 1'b1, 1'b0, 1'b0);
      8'd142: word = mac(R_SP, R_SP, R_XR, {1'b0, R_D2L}, SH_16, 1'b0, 1'b0, 1'b0);
      8'd143: word = mac(R_SP, R_SP, R_XR, {1'b0, R_D2H}, SH_LEFT8, 1'b0, 1'b0, 1'b0);
      8'd144: word = control(OP_SEED, CC_ALWAYS, 8'd0);
      8'd145: word = control(OP_RET, CC_ALWAYS, 8'd0);

      default: word = control(OP_NOP, CC_ALWAYS, 8'd0);
    endcase
    rom_word = word;
  end

  // next address
  always_comb begin
    case (uop.cond)
      CC_FLAG: branch = flag;
      CC_NOFLAG: branch = !flag;
      CC_NONE: branch = restore_none;
      default: branch = 1'b1;
    endcase
    if (!busy) begin
      rom_address = entry;
    end else if (uop.op == OP_RET) begin
      rom_address = return_pc;
    end else if (((uop.op == OP_JUMP) && branch) || (uop.op == OP_CALL)) begin
      rom_address = uop.target;
    end else begin
      rom_address = pc;
    end
  end

  // hazards
  function automatic logic written_later(input logic [4:0] index);
    return ((e_alu || e_mac) && (e_dst == index))
        || (m2_valid && (m2_dst == index))
        || (m3_valid && (m3_dst == index))
        || (w1_valid && (w1_dst == index))
        || (w2_valid && (w2_dst == index));
  endfunction

  // the program orders these itself, so they are checked rather than interlocked:
  // an alu result must not overtake an older accumulate that reads or writes the
  // same register, and a divide must not start or end a command while one runs
  function automatic logic accumulate_pending(input logic [4:0] index);
    return (e_mac && ((e_dst == index) || (e_acc == index)))
        || (m2_valid && ((m2_dst == index) || (m2_acc == index)))
        || (m3_valid && ((m3_dst == index) || (m3_acc == index)))
        || (w1_valid && (w1_dst == index))
        || (w2_valid && (w2_dst == index));
  endfunction

  assign drained = !(e_alu || e_mac || m2_valid || m3_valid || w1_valid || w2_valid);
  assign uses_a = (uop.op == OP_ALU) || (uop.op == OP_MAC) || (uop.op == OP_DIVIDE);
  assign uses_b_register = uses_a && !uop.b[5];

  always_comb begin
    hazard = 1'b0;
    if (uses_a && written_later(uop.a)) begin
      hazard = 1'b1;
    end
    if (uses_b_register && written_later(uop.b[4:0])) begin
      hazard = 1'b1;
    end
    if (uses_a && (uop.b == S_QUOT) && (divider_busy || e_divide)) begin
      hazard = 1'b1;
    end
    if (uses_a && (uop.b >= S_CAP0) && (uop.b <= S_CAP3) && load_pending) begin
      hazard = 1'b1;
    end
    if (((uop.op == OP_STORE) || (uop.op == OP_SEED)) && !drained) begin
      hazard = 1'b1;
    end
    if ((uop.op == OP_END) && !drained) begin
      hazard = 1'b1;
    end
    if ((uop.op == OP_JUMP) && (uop.cond != CC_ALWAYS) && (uop.cond != CC_NONE) && e_alu && e_flag) begin
      hazard = 1'b1;
    end
  end

  assign issue = busy && !hazard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pc <= '0;
      return_pc <= '0;
      uop <= '0;
    end else begin
      assert (!(issue && (uop.op == OP_ALU) && accumulate_pending(uop.dst)));
      assert (!(issue && ((uop.op == OP_DIVIDE) || (uop.op == OP_END)) && (divider_busy || e_divide)));

      done <= 1'b0;
      if (!busy) begin
        if (cmd_valid) begin
          busy <= 1'b1;
          uop <= rom_word;
          pc <= rom_address + 8'd1;
        end
      end else if (issue) begin
        if (uop.op == OP_END) begin
          busy <= 1'b0;
          done <= 1'b1;
          uop <= '0;
        end else begin
          uop <= rom_word;
          pc <= rom_address + 8'd1;
        end
        if (uop.op == OP_CALL) begin
          return_pc <= pc;
        end
      end
    end
  end

  // operand read
  always_comb begin
    read_a = '0;
    read_b = '0;
    if (uop.a == R_ONE) begin
      read_a = 32'd1;
    end else if (uop.a < 5'(REGISTERS)) begin
      read_a = registers[uop.a];
    end
    if (uop.b[4:0] == R_ONE) begin
      read_b = 32'd1;
    end else if (uop.b[4:0] < 5'(REGISTERS)) begin
      read_b = registers[uop.b[4:0]];
    end
  end

  always_comb begin
    case (uop.b)
      S_RPHASE: special = {record[31:8], 8'd0};
      S_RFREQ: special = record[63:32];
      S_RTIME: special = record[95:64];
      S_PINIT: special = {8'd0, p_init};
      S_QP: special = {8'd0, q_all[95:72]};
      S_QF: special = {8'd0, q_all[71:48]};
      S_QR: special = {8'd0, q_all[47:24]};
      S_QT: special = {8'd0, q_all[23:0]};
      S_RP: special = {8'd0, r_all[95:72]};
      S_RF: special = {8'd0, r_all[71:48]};
      S_RR: special = {8'd0, r_all[47:24]};
      S_RT: special = {8'd0, r_all[23:0]};
      S_L: special = {20'd0, frame_len};
      S_L8: special = {12'd0, frame_len, 8'd0};
      S_WS: special = {{16{window_shift[15]}}, window_shift};
      S_NOW: special = {8'd0, now_index};
      S_LAST: special = {8'd0, last_index};
      S_O8: special = {16'd0, peak_offset, 8'd0};
      S_SBIN25: special = {{3{signed_bin[3]}}, signed_bin, 25'd0};
      S_QUOT: special = {8'd0, divider_gain};
      S_CAP0: special = capture_high[63:32];
      S_CAP1: special = capture_high[31:0];
      S_CAP2: special = capture_low[63:32];
      S_CAP3: special = capture_low[31:0];
      S_C128: special = 32'd128;
      S_C256: special = 32'd256;
      S_DELAY: special = 32'(HANDOFF_SEED_DELAY);
      S_DELAY_ROUNDED: special = 32'((HANDOFF_SEED_DELAY << 8) + 127);
      S_DELAY_ROUNDED_LESS: special = 32'((HANDOFF_SEED_DELAY << 8) - 129);
      S_KM32768: special = 32'hffff_8000;
      default: special = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_alu <= 1'b0;
      e_mac <= 1'b0;
      e_divide <= 1'b0;
      e_flag <= 1'b0;
      e_fn <= '0;
      e_dst <= '0;
      e_acc <= '0;
      e_shift <= '0;
      e_b_signed <= 1'b0;
      e_subtract <= 1'b0;
      e_saturate <= 1'b0;
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      e_alu <= issue && (uop.op == OP_ALU);
      e_mac <= issue && (uop.op == OP_MAC);
      e_divide <= issue && (uop.op == OP_DIVIDE);
      if (issue && uses_a) begin
        e_flag <= uop.flag;
        e_fn <= uop.fn;
        e_dst <= uop.dst;
        e_acc <= uop.acc;
        e_shift <= uop.shift;
        e_b_signed <= uop.b_signed;
        e_subtract <= uop.subtract;
        e_saturate <= uop.saturate;
        operand_a <= read_a;
        operand_b <= uop.b[5] ? special : read_b;
      end
    end
  end

  // alu
  always_comb begin
    left = operand_a;
    right = operand_b;
    carry_in = 1'b0;
    case (e_fn)
      FN_SUB, FN_SUBSHR: begin
        right = ~operand_b;
        carry_in = 1'b1;
      end
      FN_RSUB: begin
        left = ~operand_a;
        carry_in = 1'b1;
      end
      FN_SHL8ADD: begin
        left = {operand_a[23:0], 8'd0};
      end
      default: begin
      end
    endcase
    sum = left + right + {31'd0, carry_in};
    case (e_fn)
      FN_TINT: alu_result = {8'd0, sum[31:8]};
      FN_SUBSHR: alu_result = {{8{sum[31]}}, sum[31:8]};
      default: alu_result = sum;
    endcase
  end

  // the coast target test: signed24(result) >= 2048
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else if (e_alu && e_flag) begin
      flag <= !alu_result[23] && (alu_result[22:11] != 12'd0);
    end
  end

  acq_divider divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (e_divide),
    .covariance (operand_a[23:0]),
    .noise      (operand_b[23:0]),
    .busy       (divider_busy),
    .gain       (divider_gain)
  );

  acq_multiplier multiplier (
    .clk      (clk),
    .a        (operand_a),
    .b        (operand_b[23:0]),
    .b_signed (e_b_signed),
    .product  (product)
  );

  // accumulate control follows the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      m2_valid <= e_mac;
      m3_valid <= m2_valid;
      w1_valid <= m3_valid;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2_dst <= e_dst;
    m2_acc <= e_acc;
    m2_shift <= e_shift;
    m2_subtract <= e_subtract;
    m2_saturate <= e_saturate;
    m3_dst <= m2_dst;
    m3_acc <= m2_acc;
    m3_shift <= m2_shift;
    m3_subtract <= m2_subtract;
    m3_saturate <= m2_saturate;
    w1_dst <= m3_dst;
    w1_acc <= m3_acc;
    w1_shift <= m3_shift;
    w1_subtract <= m3_subtract;
    w1_saturate <= m3_saturate;
  end

  // window of the product
  always_comb begin
    case (w1_shift)
      SH_0: window_shift_amount = 6'd8;
      SH_1: window_shift_amount = 6'd9;
      SH_16: window_shift_amount = 6'd24;
      SH_24: window_shift_amount = 6'd32;
      SH_25: window_shift_amount = 6'd33;
      SH_LEFT8: window_shift_amount = 6'd0;
      default: window_shift_amount = 6'd16 + {2'd0, rate_shift};
    endcase
  end

  always_comb begin
    logic signed [63:0] extended;
    logic [31:0] shifted;
    extended = {product, 8'd0};
    shifted = 32'(extended >>> window_shift_amount);
    if (w1_saturate && (product[55:32] != 24'd0)) begin
      window = 32'hffff_ffff;
    end else begin
      window = shifted;
    end
  end

  always_comb begin
    read_acc = '0;
    if (w1_acc < 5'(REGISTERS)) begin
      read_acc = registers[w1_acc];
    end
  end

  always_ff @(posedge clk) begin
    w2_dst <= w1_dst;
    w2_subtract <= w1_subtract;
    w2_saturate <= w1_saturate;
    w2_window <= window;
    w2_acc_value <= read_acc;
    w2_forward <= w2_valid && (w2_dst == w1_acc);
    last_result <= mac_result;
  end

  // accumulate
  always_comb begin
    accumulate_in = w2_forward ? last_result : w2_acc_value;
    if (w2_subtract) begin
      accumulate_sum = {1'b0, accumulate_in} - {1'b0, w2_window};
    end else begin
      accumulate_sum = {1'b0, accumulate_in} + {1'b0, w2_window};
    end
    if (w2_saturate && (accumulate_sum[32:24] != 9'd0)) begin
      mac_result = 32'h00ff_ffff;
    end else begin
      mac_result = accumulate_sum[31:0];
    end
  end

  // register file
  assign register_write = e_alu || w2_valid;

  acq_clock_gate register_gate (
    .clk         (clk),
    .enable      (register_write),
    .test_enable (scan_en),
    .gclk        (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < REGISTERS; i++) begin
        registers[i] <= '0;
      end
    end else begin
      for (int i = 0; i < REGISTERS; i++) begin
        if (e_alu && (e_dst == 5'(i))) begin
          registers[i] <= NARROW[i] ? {8'd0, alu_result[23:0]} : alu_result;
        end else if (w2_valid && (w2_dst == 5'(i))) begin
          registers[i] <= NARROW[i] ? {8'd0, mac_result[23:0]} : mac_result;
        end
      end
    end
  end

  // snapshot bookkeeping
  assign lookback_count = (lookback < count) ? lookback : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      count <= '0;
      restore_slot <= '0;
      restore_none <= 1'b1;
      post_handoff <= 1'b0;
    end else if (!busy && cmd_valid) begin
      case (cmd)
        CMD_INIT: begin
          count <= '0;
          post_handoff <= 1'b0;
        end
        CMD_UPDATE: begin
          if (post_handoff) begin
            count <= '0;
          end
          post_handoff <= 1'b0;
        end
        CMD_COAST: begin
          if (!post_handoff) begin
            restore_none <= lookback_count == 6'd0;
            restore_slot <= write_slot - lookback_count;
          end
          post_handoff <= 1'b0;
        end
        CMD_FINISH: begin
          post_handoff <= 1'b1;
        end
        default: begin
        end
      endcase
    end else if (snapshot_write && (uop.target[1:0] == 2'd2)) begin
      write_slot <= write_slot + 6'd1;
      count <= (count == 6'd63) ? count : count + 6'd1;
    end
  end

  // snapshot memory
  assign snapshot_read = busy && (uop.op == OP_LOAD);
  assign snapshot_write = busy && (uop.op == OP_STORE) && drained;
  assign snapshot_enable = snapshot_read || snapshot_write;
  assign snapshot_address = {snapshot_write ? write_slot : restore_slot, uop.target[1:0]};

  always_comb begin
    case (uop.target[1:0])
      2'd0: begin
        snapshot_high_in = {registers[R_XP], registers[R_XF]};
        snapshot_low_in = {registers[R_XR], registers[R_XT]};
      end
      2'd1: begin
        snapshot_high_in = {registers[R_PP], registers[R_PF]};
        snapshot_low_in = {registers[R_PR], registers[R_PT]};
      end
      default: begin
        snapshot_high_in = {registers[R_FR], 32'd0};
        snapshot_low_in = '0;
      end
    endcase
  end

  acq_ram_1p_256x64 snapshot_low (
    .clk     (clk),
    .en      (snapshot_enable),
    .we      (snapshot_write),
    .addr    (snapshot_address),
    .wr_data (snapshot_low_in),
    .rd_data (snapshot_low_out)
  );

  acq_ram_1p_256x64 snapshot_high (
    .clk     (clk),
    .en      (snapshot_enable),
    .we      (snapshot_write),
    .addr    (snapshot_address),
    .wr_data (snapshot_high_in),
    .rd_data (snapshot_high_out)
  );

  // the macro access leaves no time for logic, so the outputs go straight
  // into these registers and a load waits one cycle before they are read
  always_ff @(posedge clk) begin
    capture_high <= snapshot_high_out;
    capture_low <= snapshot_low_out;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= snapshot_read;
    end
  end

  // seed strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_load <= 1'b0;
    end else begin
      seed_load <= issue && (uop.op == OP_SEED);
    end
  end

  // outputs
  assign centre = registers[R_CEN][23:0];
  assign seed_phase = registers[R_SP];
  assign seed_freq = registers[R_SF];
  assign seed_rate = registers[R_XR];
  assign seed_sample = registers[R_SS][23:0];
  assign x_p = registers[R_XP];
  assign x_f = registers[R_XF];
  assign x_r = registers[R_XR];
  assign x_t = registers[R_XT];

endmodule
