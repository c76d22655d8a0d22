module acq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        raw_valid,
  input  logic [7:0]  raw_i,
  input  logic [7:0]  raw_q,
  input  logic [23:0] raw_index,
  input  logic        restart,
  input  logic        freeze_arm,
  input  logic [23:0] freeze_index,
  input  logic        replay_start,
  input  logic        truncate,
  input  logic        replay_tready,
  output logic [15:0] replay_tdata,
  output logic        replay_tvalid,
  output logic        replay_tlast,
  output logic        frozen,
  output logic        replay_active
);

  localparam int DEPTH = 4;

  // freeze point
  logic        armed;
  logic [23:0] freeze_target;
  logic [23:0] freeze_distance;
  logic        freeze_hit;

  assign freeze_distance = raw_index - freeze_target;
  assign freeze_hit = raw_valid & armed & (freeze_distance < 24'h80_0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      freeze_target <= '0;
    end else begin
      if (freeze_arm) begin
        armed <= 1'b1;
        freeze_target <= freeze_index;
      end else if (freeze_hit) begin
        armed <= 1'b0;
      end
    end
  end

  // capture stage
  logic        capture_valid;
  logic [15:0] capture_sample;
  logic        capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_sample <= '0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= raw_valid;
      capture_sample <= {raw_i, raw_q};
      capture_last <= freeze_hit;
    end
  end

  // a restart counts from the sample that was at the pins in the restart
  // cycle, which reaches the capture stage two cycles later
  logic natural_end;
  logic restart_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_delayed <= 1'b0;
    end else begin
      restart_delayed <= restart | natural_end;
    end
  end

  // ring position and count
  logic        capture_enable;
  logic        capture_write;
  logic [10:0] position;
  logic [10:0] last_position;
  logic [11:0] count;
  logic [15:0] pair_low;

  assign capture_enable = capture_valid & ~frozen;
  assign capture_write = capture_enable & position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
      position <= '0;
      last_position <= '0;
      count <= '0;
      pair_low <= '0;
    end else begin
      if (capture_enable) begin
        position <= position + 11'd1;
        last_position <= position;
        if (!position[0]) begin
          pair_low <= capture_sample;
        end
      end

      if (restart_delayed) begin
        frozen <= 1'b0;
        count <= '0;
      end else if (capture_enable) begin
        frozen <= capture_last;
        if (!count[11]) begin
          count <= count + 12'd1;
        end
      end
    end
  end

  // partial word at a freeze on an even position, read first so that the
  // later half, the oldest sample of a full ring, survives the write
  logic       merge_read;
  logic       merge_wait;
  logic       merge_write;
  logic [1:0] merge_bank;
  logic [7:0] merge_address;
  logic       merge_busy;

  assign merge_read = capture_enable & capture_last & ~position[0] & ~restart_delayed;
  assign merge_busy = merge_wait | merge_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_wait <= 1'b0;
      merge_write <= 1'b0;
      merge_bank <= '0;
      merge_address <= '0;
    end else begin
      merge_wait <= merge_read;
      merge_write <= merge_wait & ~restart_delayed;
      if (merge_read) begin
        merge_bank <= position[2:1];
        merge_address <= position[10:3];
      end
    end
  end

  // replay control
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [3:0]  bank_read;
  logic        truncate_request;
  logic        truncating;
  logic [11:0] reads_left;
  logic [11:0] beats_left;
  logic [10:0] read_position;
  logic        read_issue;
  logic        fetch_valid;
  logic [1:0]  fetch_bank;
  logic        fetch_half;
  logic        return_valid;
  logic [1:0]  return_bank;
  logic        return_half;
  logic [2:0]  fill;
  logic        output_load;
  logic        output_accept;
  logic        starved;
  logic        replay_end;
  logic        replay_begin;

  assign truncate_request = replay_active & (truncate | restart);
  assign replay_begin = replay_start & frozen & ~replay_active & (count != 12'd0);
  assign read_issue = replay_active & ~truncating & ~truncate_request & ~merge_busy & (reads_left != 12'd0)
                      & ({1'b0, fill} + {3'd0, fetch_valid} + {3'd0, return_valid} < 4'(DEPTH));
  assign output_accept = replay_tvalid & replay_tready;
  assign output_load = replay_active & (fill != 3'd0) & (~replay_tvalid | replay_tready) & ~(replay_tvalid & replay_tlast);
  assign starved = truncating & ~replay_tvalid & (fill == 3'd0) & ~fetch_valid & ~return_valid;
  assign replay_end = (output_accept & replay_tlast) | starved;
  assign natural_end = (output_accept & replay_tlast & ~truncating & ~truncate_request)
                       | (replay_start & frozen & ~replay_active & (count == 12'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      truncating <= 1'b0;
      reads_left <= '0;
      beats_left <= '0;
      read_position <= '0;
      fetch_valid <= 1'b0;
      fetch_bank <= '0;
      fetch_half <= 1'b0;
      return_valid <= 1'b0;
      return_bank <= '0;
      return_half <= 1'b0;
    end else begin
      // one access per bank and cycle, replay only from a frozen ring
      assert ((bank_write & bank_read) == 4'd0);
      assert (!(replay_start && !frozen && !replay_active));

      if (replay_begin) begin
        replay_active <= 1'b1;
        truncating <= 1'b0;
        reads_left <= count;
        beats_left <= count;
        read_position <= last_position + 11'd1 - count[10:0];
      end else if (replay_end) begin
        replay_active <= 1'b0;
        truncating <= 1'b0;
      end else if (truncate_request) begin
        truncating <= 1'b1;
      end

      if (read_issue) begin
        reads_left <= reads_left - 12'd1;
        read_position <= read_position + 11'd1;
      end

      if (output_load) begin
        beats_left <= beats_left - 12'd1;
      end

      fetch_valid <= read_issue;
      fetch_bank <= read_position[2:1];
      fetch_half <= read_position[0];
      return_valid <= fetch_valid & ~replay_end;
      return_bank <= fetch_bank;
      return_half <= fetch_half;
      if (replay_end) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  // sample banks
  logic [7:0]  bank_address [4];
  logic [31:0] bank_write_data [4];
  logic [31:0] bank_read_data [4];
  logic [31:0] bank_read_held [4];
  logic        merge_write_enable;

  assign merge_write_enable = merge_write & ~capture_write;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic capture_here;
      logic merge_write_here;
      logic merge_read_here;
      logic replay_here;

      capture_here = capture_write & (position[2:1] == 2'(bank));
      merge_write_here = merge_write_enable & (merge_bank == 2'(bank));
      merge_read_here = merge_read & (position[2:1] == 2'(bank));
      replay_here = read_issue & (read_position[2:1] == 2'(bank));

      bank_write[bank] = capture_here | merge_write_here;
      bank_read[bank] = merge_read_here | replay_here;
      bank_enable[bank] = bank_write[bank] | bank_read[bank];

      if (capture_here | merge_read_here) begin
        bank_address[bank] = position[10:3];
      end else if (merge_write_here) begin
        bank_address[bank] = merge_address;
      end else begin
        bank_address[bank] = read_position[10:3];
      end

      if (capture_here) begin
        bank_write_data[bank] = {capture_sample, pair_low};
      end else begin
        bank_write_data[bank] = {bank_read_held[bank][31:16], pair_low};
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    acq_ram_1p_256x32 ram (
      .clk(clk),
      .en(bank_enable[bank]),
      .we(bank_write[bank]),
      .addr(bank_address[bank]),
      .wr_data(bank_write_data[bank]),
      .rd_data(bank_read_data[bank])
    );

    // read data registered straight at the macro pins
    always_ff @(posedge clk) begin
      bank_read_held[bank] <= bank_read_data[bank];
    end
  end

  // beat buffer
  logic [15:0] buffer [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        push;
  logic [15:0] returned_beat;
  logic [31:0] returned_word;

  assign returned_word = bank_read_held[return_bank];
  assign returned_beat = return_half ? returned_word[31:16] : returned_word[15:0];
  assign push = return_valid & replay_active & ~replay_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else if (replay_end | replay_begin) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (output_load) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + {2'd0, push} - {2'd0, output_load};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= returned_beat;
    end
  end

  // stream output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_tvalid <= 1'b0;
      replay_tlast <= 1'b0;
      replay_tdata <= '0;
    end else begin
      if (output_load) begin
        replay_tvalid <= 1'b1;
        replay_tlast <= (beats_left == 12'd1) | truncating | truncate_request;
        replay_tdata <= buffer[read_pointer];
      end else if (output_accept) begin
        replay_tvalid <= 1'b0;
        replay_tlast <= 1'b0;
      end
    end
  end

endmodule
