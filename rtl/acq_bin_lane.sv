module acq_bin_lane #(
  parameter int BIN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [23:0] in_index,
  input  logic [14:0] in_re,
  input  logic [14:0] in_im,
  input  logic        arm,
  input  logic [23:0] base,
  input  logic        first_header,
  input  logic        last_header,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic        busy,
  output logic        done,
  output logic [31:0] max_energy,
  output logic [7:0]  max_offset,
  output logic        rd_ack,
  output logic [31:0] rd_data,
  output logic        rd_fail
);

  logic                gate_enable;
  logic                lane_clk;
  logic                input_valid;
  logic                magnitude_valid;
  logic                square_valid;
  logic                energy_valid;
  logic                carry_valid;
  logic                write_valid;
  logic                last_write;
  logic                read_accept;
  logic                read_served;
  logic                read_issue;
  logic                read_wait;
  logic [23:0]         window_base;
  logic                window_first;
  logic                window_last;
  logic signed [14:0]  sample_re;
  logic signed [14:0]  sample_im;
  logic [23:0]         sample_index;
  logic [23:0]         offset;
  logic                in_window;
  logic [7:0]          magnitude_offset;
  logic [7:0]          square_offset;
  logic [7:0]          energy_offset;
  logic [7:0]          carry_offset;
  logic [7:0]          write_offset;
  logic [7:0]          read_address;
  logic [13:0]         magnitude_re;
  logic [13:0]         magnitude_im;
  logic [27:0]         row_re [14];
  logic [27:0]         row_im [14];
  logic [21:0]         lower_re;
  logic [21:0]         lower_im;
  logic [13:0]         upper_re;
  logic [13:0]         upper_im;
  logic [27:0]         energy;
  logic [31:0]         old_sum;
  logic [31:0]         new_sum;
  logic [16:0]         lower_sum;
  logic [15:0]         upper_old;
  logic [11:0]         upper_energy;
  logic                ram_rd_en;
  logic [7:0]          ram_rd_addr;
  logic [31:0]         ram_rd_data;
  logic [31:0]         pin_data;

  // clock gate
  assign gate_enable = arm | busy | rd_req | read_issue | read_wait;

  acq_clock_gate lane_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(lane_clk)
  );

  // window control and valid pipeline
  assign last_write = write_valid & (write_offset == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      input_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
      carry_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (arm) begin
        busy <= 1'b1;
      end else if (last_write) begin
        busy <= 1'b0;
      end
      done <= last_write & ~arm;
      input_valid <= in_valid & busy & ~arm;
      magnitude_valid <= input_valid & in_window;
      square_valid <= magnitude_valid;
      energy_valid <= square_valid;
      carry_valid <= energy_valid;
      write_valid <= carry_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (arm) begin
      window_base <= base;
      window_first <= first_header;
      window_last <= last_header;
    end
  end

  // input register
  always_ff @(posedge lane_clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
    sample_index <= in_index;
  end

  // offset
  assign offset = sample_index - window_base;
  assign in_window = (offset[23:8] == 16'd0);

  // magnitudes, 14 bits hold every bin value the transform can produce
  always_ff @(posedge lane_clk) begin
    magnitude_offset <= offset[7:0];
    magnitude_re <= 14'(sample_re[14] ? -sample_re : sample_re);
    magnitude_im <= 14'(sample_im[14] ? -sample_im : sample_im);
  end

  // squares, each cross product m[i] m[j] with i < j taken once at weight 2^(i+j+1)
  for (genvar i = 0; i < 14; i++) begin : g_row
    assign row_re[i] = magnitude_re[i] ? ((28'(magnitude_re >> (i + 1)) << (2 * i + 2)) | (28'd1 << (2 * i))) : 28'd0;
    assign row_im[i] = magnitude_im[i] ? ((28'(magnitude_im >> (i + 1)) << (2 * i + 2)) | (28'd1 << (2 * i))) : 28'd0;
  end

  // rows 0 to 6 stay below 2^22, rows 7 to 13 are multiples of 2^14
  always_ff @(posedge lane_clk) begin
    square_offset <= magnitude_offset;
    lower_re <= 22'(row_re[0] + row_re[1] + row_re[2] + row_re[3] + row_re[4] + row_re[5] + row_re[6]);
    lower_im <= 22'(row_im[0] + row_im[1] + row_im[2] + row_im[3] + row_im[4] + row_im[5] + row_im[6]);
    upper_re <= 14'((row_re[7] + row_re[8] + row_re[9] + row_re[10] + row_re[11] + row_re[12] + row_re[13]) >> 14);
    upper_im <= 14'((row_im[7] + row_im[8] + row_im[9] + row_im[10] + row_im[11] + row_im[12] + row_im[13]) >> 14);
  end

  // the energy is below 2^28, so the upper sum is kept modulo 2^14
  always_ff @(posedge lane_clk) begin
    energy_offset <= square_offset;
    energy <= 28'(lower_re) + 28'(lower_im) + {upper_re + upper_im, 14'd0};
  end

  // accumulate in two halves, the lower half first
  assign old_sum = window_first ? 32'd0 : pin_data;

  always_ff @(posedge lane_clk) begin
    carry_offset <= energy_offset;
    lower_sum <= {1'b0, old_sum[15:0]} + {1'b0, energy[15:0]};
    upper_old <= old_sum[31:16];
    upper_energy <= energy[27:16];
  end

  always_ff @(posedge lane_clk) begin
    write_offset <= carry_offset;
    new_sum <= {upper_old + 16'(upper_energy) + 16'(lower_sum[16]), lower_sum[15:0]};
  end

  // running maximum of the last header, lowest offset wins a tie
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_energy <= '0;
      max_offset <= '0;
    end else if (arm) begin
      max_energy <= '0;
      max_offset <= '0;
    end else if (write_valid && window_last && new_sum > max_energy) begin
      max_energy <= new_sum;
      max_offset <= write_offset;
    end
  end

  // register reads share port b with the prefetch and fail while a window is open
  assign read_accept = rd_req & ~read_served;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_served <= 1'b0;
      read_issue <= 1'b0;
      read_wait <= 1'b0;
      rd_ack <= 1'b0;
      rd_fail <= 1'b0;
    end else begin
      if (read_accept) begin
        read_served <= 1'b1;
      end else if (!rd_req) begin
        read_served <= 1'b0;
      end
      read_issue <= read_accept & ~busy;
      read_wait <= read_issue;
      rd_ack <= read_wait | (read_accept & busy);
      rd_fail <= read_accept & busy;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (read_accept) begin
      read_address <= rd_addr;
    end
  end

  // energy memory, prefetch one offset ahead of the accumulate
  assign ram_rd_en = read_issue | (magnitude_valid & ~window_first);
  assign ram_rd_addr = read_issue ? read_address : magnitude_offset;

  acq_ram_2p_256x32 energy_ram (
    .clk(lane_clk),
    .wr_en(write_valid),
    .wr_addr(write_offset),
    .wr_data(new_sum),
    .rd_en(ram_rd_en),
    .rd_addr(ram_rd_addr),
    .rd_data(ram_rd_data)
  );

  always_ff @(posedge lane_clk) begin
    pin_data <= ram_rd_data;
  end

  assign rd_data = pin_data;

endmodule
