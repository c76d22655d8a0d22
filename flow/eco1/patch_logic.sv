// logic that ECO 1 adds to the final revision's routed database, written against the nets that it
// joins: the old D inputs of the flag, lost and state registers come in, their new D inputs go out
module eco1_patch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        raw_valid,
  input  logic        enter_coast,
  input  logic        busy,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd,
  input  logic        e_alu,
  input  logic        e_flag,
  input  logic        flag_next,
  input  logic [23:0] distance,
  input  logic [10:0] frame_len,
  input  logic [2:0]  state,
  input  logic        command_wanted,
  input  logic        command_pending,
  input  logic        lost_next,
  input  logic [2:0]  state_next,
  output logic        flag_d,
  output logic        lost_d,
  output logic [2:0]  state_d,
  output logic [10:0] frame_len_q
);

  localparam logic [2:0] CMD_COAST = 3'd2;
  localparam logic [2:0] COAST_WAIT = 3'd2;
  localparam int COAST_MARGIN = 256;

  logic [23:0] coast_count;
  logic        flag_check;
  logic        first_test;
  logic        coast_lost;
  logic [23:0] coast_lead;
  logic        coast_ahead;
  logic [23:0] coast_far;
  logic        lost_exit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coast_count <= '0;
    end else if (enter_coast) begin
      coast_count <= '0;
    end else if (raw_valid) begin
      coast_count <= coast_count + 24'd1;
    end
  end

  assign coast_lead = distance - coast_count;
  assign coast_ahead = !coast_lead[23] && (coast_lead[22:0] >= 23'(COAST_MARGIN));
  assign coast_far = distance - {12'd1, frame_len_q} - 24'd2049;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_check <= 1'b0;
      first_test <= 1'b0;
      coast_lost <= 1'b0;
      frame_len_q <= '0;
    end else begin
      flag_check <= e_alu && e_flag;
      if (!busy && cmd_valid) begin
        first_test <= cmd == CMD_COAST;
        coast_lost <= 1'b0;
        frame_len_q <= frame_len;
      end else if (flag_check) begin
        first_test <= 1'b0;
        if (first_test && !distance[23] && !coast_far[23]) begin
          coast_lost <= 1'b1;
        end
      end
    end
  end

  // the flag keeps its old next state, cleared in the cycle after a test whose seed point is too close
  assign flag_d = flag_next && !(flag_check && !(e_alu && e_flag) && !coast_ahead);

  // a lost coast leaves for idle with the lost flag set
  assign lost_exit = (state == COAST_WAIT) && !command_wanted && !command_pending && !busy && coast_lost;
  assign lost_d = lost_next || lost_exit;
  assign state_d = lost_exit ? 3'd0 : state_next;

endmodule
