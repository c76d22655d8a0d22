`timescale 1ns/1ps

module galium_acq_scan_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int MARGIN = 200;
  localparam int MINIMUM_COMPARED = 64;
  localparam real HALF_PERIOD = 20.0;
  localparam real RING_OFFSET = 10.0;

  // pins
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

  // chain lengths from the stitching report
  int    length [CHAINS];
  string clock_name [CHAINS];
  int    cycles;

  function automatic void read_report(string path);
    int file;
    int fields;
    int chain;
    int chain_length;
    string line;
    string clock;
    string first;
    string last;
    int found;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot read the chain report %s", path);
      $fatal(1);
    end
    found = 0;
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%d %s %d %s %s", chain, clock, chain_length, first, last);
      if (fields == 5 && chain >= 0 && chain < CHAINS && chain_length > 0) begin
        length[chain] = chain_length;
        clock_name[chain] = clock;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("SCAN FAIL the chain report lists %0d of %0d chains", found, CHAINS);
      $fatal(1);
    end
  endfunction

  // streams, one xorshift generator a chain
  bit   [31:0] state [CHAINS];
  bit          sent [CHAINS][$];
  logic        seen [CHAINS][$];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][31];
  endfunction

  // the output is sampled before the next bit is driven, so a chain of N flops returns bit k at step k + N
  function automatic void step(int chain);
    bit value;
    seen[chain].push_back(scan_out[chain]);
    value = next_bit(chain);
    sent[chain].push_back(value);
    scan_in[chain] = value;
  endfunction

  // smallest delay at which one output reproduces one input over the rest of the run
  function automatic int delay_of(int output_chain, int input_chain);
    int total;
    bit matched;
    total = seen[output_chain].size();
    if (sent[input_chain].size() < total) begin
      total = sent[input_chain].size();
    end
    for (int delay = 1; delay <= total - MINIMUM_COMPARED; delay++) begin
      matched = 1'b1;
      for (int index = delay; index < total && matched; index++) begin
        matched = seen[output_chain][index] === sent[input_chain][index - delay];
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // clocks, asynchronous in function, both at 25 MHz in shift
  initial begin
    core_clk = 1'b0;
    forever #(HALF_PERIOD) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // stimulus on the falling edges
  int core_steps;
  int ring_steps;

  always @(negedge core_clk) begin
    if (core_steps < cycles) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        step(chain);
      end
      core_steps++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_steps < cycles) begin
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
        step(chain);
      end
      ring_steps++;
    end
  end

  initial begin
    string report;
    string failure;
    int registers;
    int chained;
    int longest;
    int delay;
    int source;
    int unknown;
    int first_unknown;

    if (!$value$plusargs("chains=%s", report)) begin
      $display("SCAN FAIL no chain report given (+chains=FILE)");
      $fatal(1);
    end
    if (!$value$plusargs("registers=%d", registers)) begin
      $display("SCAN FAIL no register count given (+registers=N)");
      $fatal(1);
    end
    read_report(report);
    longest = 0;
    chained = 0;
    foreach (length[chain]) begin
      chained += length[chain];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + MARGIN;

    // shift mode from the first edge, resets held off, registers start unknown
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;
    sample_i = '0;
    sample_q = '0;
    sample_valid = 1'b0;
    meas_data = '0;
    meas_valid = 1'b0;
    replay_tready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    foreach (state[chain]) begin
      state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    end

    wait (core_steps == cycles && ring_steps == cycles);

    failure = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;

      // flushed outputs must be known
      unknown = 0;
      first_unknown = -1;
      for (int index = length[chain]; index < cycles; index++) begin
        if ($isunknown(seen[chain][index])) begin
          if (unknown == 0) begin
            first_unknown = index;
          end
          unknown++;
        end
      end

      // own input first, then the others to name a crossed chain
      source = chain;
      delay = delay_of(chain, chain);
      for (int other = 0; other < CHAINS && delay < 0; other++) begin
        if (other != chain) begin
          delay = delay_of(chain, other);
          source = delay < 0 ? chain : other;
        end
      end

      if (unknown > 0) begin
        result = $sformatf("unknown in %0d of %0d flushed cycles, first at cycle %0d", unknown, cycles - length[chain], first_unknown);
      end else if (delay < 0) begin
        result = "scan_out never follows a scan_in";
      end else if (source != chain) begin
        result = $sformatf("scan_out[%0d] follows scan_in[%0d]", chain, source);
      end else if (delay != length[chain]) begin
        result = $sformatf("length %0d against %0d in the report", delay, length[chain]);
      end else begin
        result = "ok";
      end
      $display("chain %0d  %s  length %0d  measured %0d  compared %0d bits  %s", chain, clock_name[chain], length[chain], delay, delay < 0 ? 0 : cycles - delay, result);
      if (result != "ok" && failure == "") begin
        failure = $sformatf("chain %0d %s", chain, result);
      end
    end

    // a register left off the chains is never shifted
    $display("registers %0d  on chains %0d", registers, chained);
    if (chained != registers && failure == "") begin
      failure = $sformatf("%0d registers, %0d on chains", registers, chained);
    end

    // every register is loaded now, so no output may be unknown
    if ($isunknown({handoff_data, handoff_valid, meas_ready, replay_tdata, replay_tvalid, replay_tlast, status, ring_out_data, ring_out_valid, scan_out})) begin
      $display("outputs unknown after the flush");
      if (failure == "") begin
        failure = "outputs unknown after the flush";
      end
    end else begin
      $display("outputs known after the flush");
    end

    if (failure == "") begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL %s", failure);
    $fatal(1);
  end

endmodule
