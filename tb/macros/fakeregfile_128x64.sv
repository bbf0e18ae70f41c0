// ----------------------------------------------------------------------
// fakeregfile_128x64.sv  simulation model of the 128x64 register file
// ----------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import clock_check_pkg::*;

  logic [63:0] memory [128];

  // A read of the word written at the same edge returns the old word,
  // because both processes sample the array before the write updates it.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Clock edges with the port idle (clock_check_pkg)
  always @(posedge rclk)
    if (ren_in !== 1'b1)
      count_idle_edge();

  always @(posedge wclk)
    if (wen_in !== 1'b1)
      count_idle_edge();

endmodule
