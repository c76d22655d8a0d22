module acq_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ack_sync,
  input  logic [31:0] rsp_data,
  input  logic [7:0]  rsp_status,
  input  logic        core_in_reset_sync,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        req,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write
);

  import acq_pkg::NODE_ID;

  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] STATUS_FAILED = 8'h01;
  localparam logic [7:0] STATUS_BAD = 8'h02;

  // crossings from the core
  logic ack;
  logic core_in_reset;

  acq_sync ack_synchronizer (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack_sync),
    .q(ack)
  );

  acq_sync reset_synchronizer (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_in_reset_sync),
    .q(core_in_reset)
  );

  // frame boundaries
  // previous_valid samples the pin during reset as well, so a frame already
  // running when the reset ends is never taken for a new one
  logic previous_valid;
  logic frame_start;
  logic addressed;

  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  assign frame_start = ring_in_valid & ~previous_valid;
  assign addressed = ring_in_data == NODE_ID;

  // node states
  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_REQUEST,
    NODE_RESPOND,
    NODE_GAP
  } node_state_t;

  node_state_t node_state;
  logic        busy;
  logic        forwarding;
  logic        receiving;
  logic        forward_now;
  logic        frame_end;

  assign busy = node_state != NODE_IDLE;
  assign forward_now = ring_in_valid & (forwarding | (frame_start & ~addressed & ~busy));
  assign frame_end = receiving & ~ring_in_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      forwarding <= 1'b0;
      receiving <= 1'b0;
    end else begin
      forwarding <= forward_now;
      if (frame_start & addressed & ~busy) begin
        receiving <= 1'b1;
      end else if (!ring_in_valid) begin
        receiving <= 1'b0;
      end
    end
  end

  // request bytes
  logic [3:0] byte_count;
  logic [7:0] command;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= '0;
      command <= '0;
    end else if (frame_start & addressed & ~busy) begin
      byte_count <= 4'd1;
      command <= '0;
    end else if (receiving & ring_in_valid) begin
      if (byte_count != 4'd15) begin
        byte_count <= byte_count + 4'd1;
      end
      if (byte_count == 4'd1) begin
        command <= ring_in_data;
      end
    end
  end

  // held for the core, no reset
  always_ff @(posedge ring_clk) begin
    if (frame_start & addressed & ~busy) begin
      req_addr <= '0;
    end else if (receiving & ring_in_valid) begin
      case (byte_count)
        4'd1: req_write <= ring_in_data == COMMAND_WRITE;
        4'd2: req_addr[15:8] <= ring_in_data;
        4'd3: req_addr[7:0] <= ring_in_data;
        4'd4: req_wdata[31:24] <= ring_in_data;
        4'd5: req_wdata[23:16] <= ring_in_data;
        4'd6: req_wdata[15:8] <= ring_in_data;
        4'd7: req_wdata[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // request check at the end of the frame
  logic well_formed;

  assign well_formed = ((command == COMMAND_READ) & (byte_count == 4'd4))
                       | ((command == COMMAND_WRITE) & (byte_count == 4'd8));

  // handshake and response
  logic [2:0]  response_byte;
  logic [7:0]  response_status;
  logic [31:0] response_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      node_state <= NODE_IDLE;
      req <= 1'b0;
      response_byte <= '0;
      response_status <= '0;
      response_data <= '0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          response_byte <= '0;
          response_data <= '0;
          if (frame_end) begin
            if (!well_formed) begin
              response_status <= STATUS_BAD;
              node_state <= NODE_RESPOND;
            end else if (core_in_reset) begin
              response_status <= STATUS_FAILED;
              node_state <= NODE_RESPOND;
            end else begin
              node_state <= NODE_REQUEST;
            end
          end
        end

        // a new request waits until the core has dropped the previous ack
        NODE_REQUEST: begin
          if (core_in_reset) begin
            req <= 1'b0;
            response_status <= STATUS_FAILED;
            node_state <= NODE_RESPOND;
          end else if (req & ack) begin
            req <= 1'b0;
            response_status <= rsp_status;
            response_data <= rsp_data;
            node_state <= NODE_RESPOND;
          end else if (!ack) begin
            req <= 1'b1;
          end
        end

        NODE_RESPOND: begin
          response_byte <= response_byte + 3'd1;
          if (response_byte == 3'd7) begin
            node_state <= NODE_GAP;
          end
        end

        NODE_GAP: begin
          node_state <= NODE_IDLE;
        end

        default: begin
          node_state <= NODE_IDLE;
        end
      endcase
    end
  end

  // output port
  logic [7:0] response_value;

  always_comb begin
    case (response_byte)
      3'd0: response_value = 8'h00;
      3'd1: response_value = response_status;
      3'd2: response_value = req_addr[15:8];
      3'd3: response_value = req_addr[7:0];
      3'd4: response_value = response_data[31:24];
      3'd5: response_value = response_data[23:16];
      3'd6: response_value = response_data[15:8];
      default: response_value = response_data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (node_state == NODE_RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_value;
    end else begin
      ring_out_valid <= forward_now;
      ring_out_data <= ring_in_data;
    end
  end

endmodule
