// Faulty model of fakeregfile_128x64 with a mask leak in word 0
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  logic [63:0] mask;

  // Write bit 13 of word 0 whatever its mask bit holds. Only a masked write
  // shows the fault, and only the read of word 0 after the even-bit mask
  // pass can find it, which is the first read of that pass.
  assign mask = waddr_in == 7'd0 ? wmask_in | 64'h0000_0000_0000_2000 : wmask_in;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~mask) | (wdata_in & mask);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
