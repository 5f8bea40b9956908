// Registered isolation enables for the strip and spine clamps of each partition.
module staysail_top_iso_ctrl
  import staysail_pkg::*;
(
  input  logic             clk,
  input  logic             pc_iso_en,
  input  logic             scan_mode,
  output logic [PARTS-1:0] iso_strip,
  output logic [PARTS-1:0] iso_spine
);

  logic iso_request;

  // Scan shift must see the partition chains, so isolation is held off in scan mode
  assign iso_request = pc_iso_en & ~scan_mode;

  // These flops have no reset and stay out of scan, so the clamps never depend on a reset or a shift value.
  always_ff @(posedge clk) begin
    iso_strip <= {PARTS{iso_request}};
    iso_spine <= {PARTS{iso_request}};
  end

endmodule
