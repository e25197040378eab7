module mqe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic port_reset_n,
  output logic logic_reset_n
);

  logic synced_n;
  logic delayed_n;

  mqe_sync u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (synced_n)
  );

  // the logic leaves and enters reset one cycle after the port flops
  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
  end

  // The port flops take the synchronized reset in every mode, so that the raw reset reaches no flop but the
  // synchronizer's. Only the logic reset has the test-mode bypass.
  assign port_reset_n = synced_n;
  assign logic_reset_n = test_mode ? reset_in_n : delayed_n;

endmodule
