// Reset synchronizer with asynchronous assertion and synchronous release.
module staysail_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The raw pin drives the reset in scan mode so that test controls it directly.
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
