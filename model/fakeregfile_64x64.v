// Behavioural model of the kit's 64x64 one-read one-write register file macro.
module fakeregfile_64x64 (
  input  wire              rclk,
  input  wire              wclk,
  input  wire              ren_in,
  input  wire              wen_in,
  input  wire [5:0]        raddr_in,
  input  wire [5:0]        waddr_in,
  input  wire [63:0]       wdata_in,
  input  wire [63:0]       wmask_in,
  output reg  [63:0]       rdata_out
);

  reg [63:0] mem [0:63];

  // Both ports update with nonblocking assignments, so a read and a write of one address at the same edge
  // return the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
