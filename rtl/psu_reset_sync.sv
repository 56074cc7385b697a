module psu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;

  // both edges of the reset are synchronized, because every register in the core resets synchronously
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    rst_n_out <= first_stage;
  end

endmodule
