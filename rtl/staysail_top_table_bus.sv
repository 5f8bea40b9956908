// Table bus and fence release registers broadcast to all eight partitions.
module staysail_top_table_bus
  import staysail_pkg::*;
(
  input  logic                 clk,
  input  logic                 clear,
  input  logic [2:0]           command,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic                 line_load,
  input  logic [LINE_BITS-1:0] line,
  input  logic [PARTS-1:0]     fence_done,
  output logic [2:0]           tbl_cmd,
  output logic [SLOT_BITS-1:0] tbl_slot,
  output logic [LINE_BITS-1:0] tbl_line,
  output logic                 tbl_clear,
  output logic [PARTS-1:0]     fnc_release,
  output logic                 clock_enable
);

  // The clear register takes the reset itself as its input, so it is asserted from the first
  // reset edge and stays so one edge past the release.
  always_ff @(posedge clk) begin
    tbl_clear <= clear;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tbl_cmd <= TBL_NONE;
      tbl_slot <= '0;
      tbl_line <= '0;
      fnc_release <= '0;
    end else begin
      tbl_cmd <= command;
      fnc_release <= fence_done;
      if (command != TBL_NONE) begin
        tbl_slot <= slot;
      end
      if (line_load) begin
        tbl_line <= line;
      end
    end
  end

  // CLOCK ENABLE
  assign clock_enable = clear | tbl_clear | (command != TBL_NONE) | (tbl_cmd != TBL_NONE)
                      | (|fence_done) | (|fnc_release);

endmodule
