// ---------------------------------------------------------------------------
// fdmt_reset_release.sv
// Local release stage of the synchronized core reset
// ---------------------------------------------------------------------------

module fdmt_reset_release (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rst_sync_n,
  output logic rst_local_n
);

  logic stage;

  // The stage is cleared by the synchronized reset, not by the raw port, so
  // it asserts without a clock and the raw port still reaches only the
  // synchronizer. The stages of all regions are equal, and keep stops
  // synthesis from merging them into one flop that would fan out across the
  // die.
  (* keep *)
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage <= 1'b0;
    end
    else begin
      stage <= 1'b1;
    end
  end

  // Scan takes the raw port so that the reset is controllable during shift
  assign rst_local_n = test_mode ? rst_n : stage;

endmodule
