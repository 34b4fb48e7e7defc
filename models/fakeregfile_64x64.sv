// Behavioural model of the kit macro fakeregfile_64x64

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read. The kit's Liberty leaves the output unknown in a cycle with ren_in 0, so the
  // model drives a fixed pattern then, which no block may take as data.
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 64'hBAD0_BAD0_BAD0_BAD0;
  end

endmodule
