module acq_registers (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           req_sync,
  input  logic [15:0]    req_addr,
  input  logic [31:0]    req_wdata,
  input  logic           req_write,
  input  logic [1:0]     state,
  input  logic           window,
  input  logic           lost,
  input  logic [7:0]     searches,
  input  logic [7:0]     peak_offset,
  input  logic [3:0]     peak_bin,
  input  logic           peak_detected,
  input  logic [31:0]    peak_energy,
  input  logic [31:0]    x_p,
  input  logic [31:0]    x_f,
  input  logic [31:0]    x_r,
  input  logic [31:0]    x_t,
  output logic [7:0]     lane_rd_req,
  output logic [7:0]     lane_rd_addr,
  input  logic [7:0]     lane_rd_ack,
  input  logic [8*32-1:0] lane_rd_data,
  input  logic [7:0]     lane_rd_fail,
  output logic           ack,
  output logic [31:0]    rsp_data,
  output logic [7:0]     rsp_status,
  output logic [11:0]    frame_len,
  output logic [1:0]     headers_m1,
  output logic [3:0]     search_limit,
  output logic [5:0]     lookback,
  output logic [3:0]     timeout_frames,
  output logic [3:0]     rate_shift,
  output logic [31:0]    threshold,
  output logic [15:0]    window_shift,
  output logic [23:0]    p_init,
  output logic [95:0]    q_all,
  output logic [95:0]    r_all
);

  import acq_pkg::ID_VALUE;

  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_FAILED = 8'h01;
  localparam logic [7:0] STATUS_BAD = 8'h02;

  // request from the ring
  logic request;

  acq_sync request_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_sync),
    .q(request)
  );

  // settings
  logic [11:0] frame_len_value;
  logic [3:0]  search_limit_value;
  logic [3:0]  timeout_value;
  logic [23:0] q_value [4];
  logic [23:0] r_value [4];

  assign frame_len = frame_len_value[11] ? frame_len_value : 12'd2048;
  assign search_limit = (search_limit_value == 4'd0) ? 4'd1 : search_limit_value;
  assign timeout_frames = (timeout_value == 4'd0) ? 4'd1 : timeout_value;
  assign q_all = {q_value[0], q_value[1], q_value[2], q_value[3]};
  assign r_all = {r_value[0], r_value[1], r_value[2], r_value[3]};

  // address decode
  logic [15:0] address;
  logic        energy_address;
  logic        writable;
  logic        readable;
  logic [31:0] read_value;
  logic [2:0]  bin;

  assign address = req_addr;
  assign energy_address = address[15:11] == 5'b00010;
  assign writable = (address >= 16'h0001) & (address <= 16'h000D);
  assign bin = address[10:8];

  always_comb begin
    readable = 1'b1;
    read_value = '0;
    case (address)
      16'h0000: read_value = ID_VALUE;
      16'h0001: read_value = {20'd0, frame_len_value};
      16'h0002: read_value = {8'd0, rate_shift, timeout_value, 2'd0, lookback, search_limit_value, 2'd0, headers_m1};
      16'h0003: read_value = threshold;
      16'h0004: read_value = {16'd0, window_shift};
      16'h0005: read_value = {8'd0, p_init};
      16'h0006: read_value = {8'd0, q_value[0]};
      16'h0007: read_value = {8'd0, q_value[1]};
      16'h0008: read_value = {8'd0, q_value[2]};
      16'h0009: read_value = {8'd0, q_value[3]};
      16'h000A: read_value = {8'd0, r_value[0]};
      16'h000B: read_value = {8'd0, r_value[1]};
      16'h000C: read_value = {8'd0, r_value[2]};
      16'h000D: read_value = {8'd0, r_value[3]};
      16'h0010: read_value = {16'd0, searches, 4'd0, lost, window, state};
      16'h0011: read_value = {15'd0, peak_detected, 4'd0, peak_bin, peak_offset};
      16'h0012: read_value = peak_energy;
      16'h0013: read_value = x_p;
      16'h0014: read_value = x_f;
      16'h0015: read_value = x_r;
      16'h0016: read_value = x_t;
      default: readable = 1'b0;
    endcase
  end

  // access sequence
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_LANE,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic [2:0]    lane_bin;
  logic          lane_answer;
  logic          write_strobe;

  assign lane_answer = lane_rd_ack[lane_bin];
  assign write_strobe = (access_state == ACCESS_IDLE) & request & req_write & writable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      ack <= 1'b0;
      lane_rd_req <= '0;
      lane_rd_addr <= '0;
      lane_bin <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request) begin
            if (!req_write & energy_address) begin
              lane_rd_req[bin] <= 1'b1;
              lane_rd_addr <= address[7:0];
              lane_bin <= bin;
              access_state <= ACCESS_LANE;
            end else begin
              ack <= 1'b1;
              access_state <= ACCESS_DONE;
            end
          end
        end

        // the lane handshake completes even when the ring has given up
        ACCESS_LANE: begin
          if (lane_answer) begin
            lane_rd_req <= '0;
            if (request) begin
              ack <= 1'b1;
              access_state <= ACCESS_DONE;
            end else begin
              access_state <= ACCESS_IDLE;
            end
          end
        end

        ACCESS_DONE: begin
          if (!request) begin
            ack <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // response, held for the ring, no reset
  always_ff @(posedge clk) begin
    if ((access_state == ACCESS_IDLE) & request) begin
      rsp_data <= '0;
      if (req_write) begin
        rsp_status <= writable ? STATUS_OK : STATUS_BAD;
      end else if (readable) begin
        rsp_status <= STATUS_OK;
        rsp_data <= read_value;
      end else if (!energy_address) begin
        rsp_status <= STATUS_BAD;
      end
    end else if ((access_state == ACCESS_LANE) & lane_answer) begin
      if (lane_rd_fail[lane_bin]) begin
        rsp_status <= STATUS_FAILED;
        rsp_data <= '0;
      end else begin
        rsp_status <= STATUS_OK;
        rsp_data <= lane_rd_data[32*lane_bin +: 32];
      end
    end
  end

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len_value <= 12'd4000;
      headers_m1 <= 2'd0;
      search_limit_value <= 4'd1;
      lookback <= 6'd4;
      timeout_value <= 4'd3;
      rate_shift <= 4'd12;
      threshold <= 32'h0010_0000;
      window_shift <= '0;
      p_init <= 24'h10_0000;
      for (int i = 0; i < 4; i++) begin
        q_value[i] <= 24'h00_1000;
        r_value[i] <= 24'h10_0000;
      end
    end else if (write_strobe) begin
      case (address)
        16'h0001: frame_len_value <= req_wdata[11:0];
        16'h0002: begin
          headers_m1 <= req_wdata[1:0];
          search_limit_value <= req_wdata[7:4];
          lookback <= req_wdata[13:8];
          timeout_value <= req_wdata[19:16];
          rate_shift <= req_wdata[23:20];
        end
        16'h0003: threshold <= req_wdata;
        16'h0004: window_shift <= {{6{req_wdata[9]}}, req_wdata[9:0]};
        16'h0005: p_init <= req_wdata[23:0];
        16'h0006: q_value[0] <= req_wdata[23:0];
        16'h0007: q_value[1] <= req_wdata[23:0];
        16'h0008: q_value[2] <= req_wdata[23:0];
        16'h0009: q_value[3] <= req_wdata[23:0];
        16'h000A: r_value[0] <= req_wdata[23:0];
        16'h000B: r_value[1] <= req_wdata[23:0];
        16'h000C: r_value[2] <= req_wdata[23:0];
        16'h000D: r_value[3] <= req_wdata[23:0];
        default: ;
      endcase
    end
  end

endmodule
