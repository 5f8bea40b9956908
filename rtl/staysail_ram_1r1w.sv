// One-read one-write 64-bit register file built from one kit macro.
module staysail_ram_1r1w
  import staysail_pkg::*;
#(
  localparam int ADDR_BITS = SLOT_BITS + 2
) (
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [63:0]          read_data,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [63:0]          write_data,
  input  logic [63:0]          write_mask
);

  if (HOT_LINES > 16) begin : g_macro_128
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rdata_out (read_data)
    );
  end else begin : g_macro_64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rdata_out (read_data)
    );
  end

endmodule
