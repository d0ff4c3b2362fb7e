// Reset distribution stage: one register of the core reset's tree
// Every stage takes the synchronized reset on the same edge, so all units leave
// reset together one cycle after the synchronizer. In test mode the port drives
// the reset directly, so scan controls it.
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // Kept apart from the other stages, which synthesis would otherwise merge
  (* keep *) logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
