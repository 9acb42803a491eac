// Two-stage reset synchronizer. The reset is both asserted and released on a
// clock edge, so no register clears in mid-cycle; test_mode bypasses it.
module trig_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
  end

  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
