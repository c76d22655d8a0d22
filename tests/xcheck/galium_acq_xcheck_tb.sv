`timescale 1ns/1ps

module galium_acq_xcheck_tb;

  import acq_pkg::HEADER;
  import acq_pkg::NODE_ID;
  import acq_pkg::ID_VALUE;

  localparam real CORE_HALF_PERIOD = 3.65;
  localparam real RING_HALF_PERIOD = 20.0;
  localparam real RESET_LENGTH = 160.0;
  localparam real WATCHDOG = 400000.0;

  localparam int FRAME = 2048;
  localparam int FIRST_HEADER = 1024;
  localparam int RECORD_DELAY = 400;
  localparam int AMPLITUDE = 64;
  localparam int REPORT_LIMIT = 20;

  // one header, one search, look-back 63, timeout 3 frames
  localparam logic [31:0] SEARCH_VALUE = 32'h0003_3F10;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_FRAME_LEN = 16'h0001;
  localparam logic [15:0] ADDR_SEARCH = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_PEAK = 16'h0011;
  localparam logic [15:0] ADDR_PEAK_ENERGY = 16'h0012;
  localparam logic [15:0] ADDR_X_P = 16'h0013;
  localparam logic [15:0] ADDR_ENERGY = 16'h1000;

  // pins, unknown until the resets are driven
  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic [7:0]   sample_i;
  logic [7:0]   sample_q;
  logic         sample_valid;
  logic [95:0]  meas_data;
  logic         meas_valid;
  wire          meas_ready;
  wire  [15:0]  replay_tdata;
  wire          replay_tvalid;
  wire          replay_tlast;
  logic         replay_tready;
  wire  [127:0] handoff_data;
  wire          handoff_valid;
  wire  [3:0]   status;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;

  galium_acq dut (.*);

  // failure log
  bit    checking;
  int    failures;
  string first_failure;

  function automatic void fail(string reason);
    if (failures == 0) begin
      first_failure = reason;
    end
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("%t: %s", $time, reason);
    end
  endfunction

  // clocks
  initial begin
    #1;
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF_PERIOD) core_clk = ~core_clk;
    end
  end

  initial begin
    #1;
    ring_clk = 1'b0;
    forever begin
      #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
    end
  end

  // outputs sampled mid-cycle, away from the driving edge
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(meas_ready)) begin
        fail("meas_ready is unknown");
      end
      if ($isunknown(replay_tvalid)) begin
        fail("replay_tvalid is unknown");
      end
      if ($isunknown(replay_tlast)) begin
        fail("replay_tlast is unknown");
      end
      if ($isunknown(handoff_valid)) begin
        fail("handoff_valid is unknown");
      end
      if ($isunknown(status)) begin
        fail($sformatf("status is unknown (%b)", status));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is unknown (%b)", scan_out));
      end
      if (replay_tvalid === 1'b1 && $isunknown(replay_tdata)) begin
        fail($sformatf("replay_tdata is unknown in a valid beat (%h)", replay_tdata));
      end

      // cleared by reset and held between handoffs, so never unknown
      if ($isunknown(handoff_data)) begin
        fail($sformatf("handoff_data is unknown (valid %b)", handoff_valid));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data is unknown in a valid byte (%h)", ring_out_data));
      end
    end
  end

  // scenario coverage
  bit seen_track;
  bit seen_coast;
  bit seen_window;
  bit seen_handoff;
  bit seen_lost;
  int replay_beats;
  int replay_packets;

  always @(negedge core_clk) begin
    if (checking) begin
      seen_track |= status[0] === 1'b1;
      seen_coast |= status[1] === 1'b1;
      seen_window |= status[2] === 1'b1;
      seen_lost |= status[3] === 1'b1;
      seen_handoff |= handoff_valid === 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (checking && replay_tvalid === 1'b1 && replay_tready === 1'b1) begin
      replay_beats++;
      if (replay_tlast === 1'b1) begin
        replay_packets++;
      end
    end
  end

  // samples: the header at the start of every frame, small noise elsewhere
  bit          samples_on;
  int unsigned next_index;
  int unsigned core_cycle;

  function automatic int header_start(int frame);
    return FIRST_HEADER + frame * FRAME;
  endfunction

  function automatic void sample_value(int unsigned index, output logic [7:0] value_i, output logic [7:0] value_q);
    int offset;
    int symbol;
    int in_phase;
    int quadrature;

    in_phase = int'((index * 32'h9E37_79B1) >> 28) - 8;
    quadrature = int'((index * 32'h85EB_CA6B) >> 28) - 8;

    if (index >= FIRST_HEADER) begin
      offset = (index - FIRST_HEADER) % FRAME;
      if (offset < 128 && offset % 2 == 0) begin
        symbol = HEADER[offset +: 2];
        case (symbol)
          0: begin in_phase = AMPLITUDE; quadrature = 0; end
          1: begin in_phase = 0; quadrature = AMPLITUDE; end
          2: begin in_phase = -AMPLITUDE; quadrature = 0; end
          default: begin in_phase = 0; quadrature = -AMPLITUDE; end
        endcase
      end
    end

    value_i = 8'(in_phase);
    value_q = 8'(quadrature);
  endfunction

  // one cycle in 32 carries no sample, and its data is unknown
  always @(posedge core_clk) begin
    logic [7:0] value_i;
    logic [7:0] value_q;

    core_cycle++;
    if (samples_on && core_cycle % 32 != 0) begin
      sample_value(next_index, value_i, value_q);
      sample_valid <= 1'b1;
      sample_i <= value_i;
      sample_q <= value_q;
      next_index++;
    end else begin
      sample_valid <= 1'b0;
      sample_i <= 'x;
      sample_q <= 'x;
    end
  end

  // replay sink stalls one cycle in four
  always @(posedge core_clk) begin
    if (samples_on) begin
      replay_tready <= core_cycle % 4 != 1;
    end
  end

  // measurement records
  task automatic send_record(int frame, bit locked);
    logic [95:0] record;

    record = '0;
    record[95:64] = {24'(header_start(frame)), 8'd0};
    record[0] = locked;

    wait (next_index >= header_start(frame) + RECORD_DELAY);
    @(posedge core_clk);
    meas_valid <= 1'b1;
    meas_data <= record;
    do begin
      @(posedge core_clk);
    end while (meas_ready !== 1'b1);
    meas_valid <= 1'b0;
    meas_data <= 'x;
  endtask

  // ring responses
  logic [7:0] response_bytes[$];
  logic [7:0] response[$];
  int         responses;

  always @(posedge ring_clk) begin
    if (checking) begin
      if (ring_out_valid === 1'b1) begin
        response_bytes.push_back(ring_out_data);
      end else if (response_bytes.size() > 0) begin
        response = response_bytes;
        response_bytes.delete();
        responses++;
      end
    end
  end

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data, output logic [7:0] result, output logic [31:0] value);
    logic [7:0] request[$];
    int         count;

    request = {NODE_ID, write ? 8'h02 : 8'h01, address[15:8], address[7:0]};
    if (write) begin
      request = {request, data[31:24], data[23:16], data[15:8], data[7:0]};
    end
    count = responses;

    foreach (request[i]) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= request[i];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 'x;

    for (int wait_cycles = 0; responses == count; wait_cycles++) begin
      if (wait_cycles == 400) begin
        fail($sformatf("no ring response to the access of %h", address));
        result = 8'hff;
        value = 'x;
        return;
      end
      @(posedge ring_clk);
    end

    if (response.size() != 8 || response[0] !== 8'h00 || response[2] !== address[15:8] || response[3] !== address[7:0]) begin
      fail($sformatf("malformed ring response to the access of %h (%p)", address, response));
    end
    result = response[1];
    value = {response[4], response[5], response[6], response[7]};
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [7:0]  result;
    logic [31:0] value;

    ring_access(1'b1, address, data, result, value);
    if (result !== 8'h00) begin
      fail($sformatf("ring write of %h answered %h", address, result));
    end
  endtask

  task automatic ring_read(logic [15:0] address, string name, output logic [31:0] value);
    logic [7:0] result;

    ring_access(1'b0, address, '0, result, value);
    if (result !== 8'h00) begin
      fail($sformatf("ring read of %s answered %h", name, result));
    end else if ($isunknown(value)) begin
      fail($sformatf("%s reads unknown bits (%h)", name, value));
    end
    $display("%t: %s %h", $time, name, value);
  endtask

  // engine state over the ring
  task automatic read_state(string when);
    string       names[5] = '{"STATUS", "X_P", "X_F", "X_R", "X_T"};
    logic [15:0] addresses[5] = '{ADDR_STATUS, ADDR_X_P, ADDR_X_P + 16'd1, ADDR_X_P + 16'd2, ADDR_X_P + 16'd3};
    logic [31:0] value;

    $display("%t: state %s", $time, when);
    foreach (names[i]) begin
      ring_read(addresses[i], names[i], value);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_status(int bit_index, logic level, int limit, string what);
    for (int cycles = 0; status[bit_index] !== level; cycles++) begin
      if (cycles == limit) begin
        fail($sformatf("%s not seen within %0d cycles", what, limit));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // resets from an unknown start, both held for their minimum length
  initial begin
    logic [31:0] value;
    logic [7:0]  result;
    int          frame;

    #1;
    $timeformat(-9, 0, " ns", 0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sample_valid = 1'b0;
    meas_valid = 1'b0;
    replay_tready = 1'b0;
    ring_in_valid = 1'b0;

    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    wait_core(8);
    samples_on = 1'b1;
    repeat (4) begin
      @(posedge ring_clk);
    end

    // settings for the run
    ring_read(ADDR_ID, "ID", value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    ring_write(ADDR_FRAME_LEN, FRAME);
    ring_write(ADDR_SEARCH, SEARCH_VALUE);
    ring_read(ADDR_FRAME_LEN, "FRAME_LEN", value);
    ring_read(ADDR_SEARCH, "SEARCH", value);

    // two tracked frames, then a fade at frame 2
    send_record(0, 1'b1);
    wait_status(0, 1'b1, 200, "track after the first locked record");
    send_record(1, 1'b1);
    send_record(2, 1'b0);
    wait_status(1, 1'b1, 200, "coast after the loss-of-lock record");
    wait_core(300);
    read_state("after the restore");

    // energy reads fail while the window is open
    wait_status(2, 1'b1, 3 * FRAME, "the search window");
    ring_access(1'b0, ADDR_ENERGY, '0, result, value);
    if (result !== 8'h01) begin
      fail($sformatf("energy read during the window answered %h", result));
    end
    wait_status(2, 1'b0, FRAME, "the end of the search window");
    read_state("after the window");

    // the search either hands off or gives up, and the demodulator locks
    // again on the next header to come, which is the frame the engine expects
    wait (seen_handoff || status[3] === 1'b1);
    frame = 0;
    while (header_start(frame) <= next_index) begin
      frame++;
    end
    fork
      begin
        send_record(frame, 1'b1);
        send_record(frame + 1, 1'b1);
      end
      begin
        ring_read(ADDR_PEAK, "PEAK", value);
        ring_read(ADDR_PEAK_ENERGY, "PEAK_ENERGY", value);
        read_state("after the search");
        if (seen_handoff) begin
          wait (replay_packets > 0);
        end
      end
    join
    wait_core(200);
    read_state("at the end");

    if (!seen_track || !seen_coast || !seen_window) begin
      fail($sformatf("run incomplete: track %0d coast %0d window %0d", seen_track, seen_coast, seen_window));
    end
    conclude();
  end

  initial begin
    #(WATCHDOG);
    fail($sformatf("run did not end within %0.0f ns", WATCHDOG));
    conclude();
  end

  function automatic void conclude();
    $display("samples %0d, handoff %0d, lost %0d, replay beats %0d in %0d packets", next_index, seen_handoff, seen_lost, replay_beats, replay_packets);
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL %s (%0d failures)", first_failure, failures);
      $fatal(1, "x-check failed");
    end
  endfunction

endmodule
