// the bench's seed_check switches every concurrent assertion; this turns the design's on again in the same time
// step and keeps seed_on_time alone off, where the simulator reads the list of an assertion control
module acq_seed_check_probe;

  always @(galium_acq_tb.seed_check_on) begin
    if (!galium_acq_tb.seed_check_on) begin
      $asserton(0, galium_acq_tb.dut);
      $assertoff(0, galium_acq_tb.dut.seed_on_time);
    end
  end

endmodule

bind galium_acq_tb acq_seed_check_probe seed_check_probe ();
