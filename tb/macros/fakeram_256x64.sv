// ----------------------------------------------------------------------
// fakeram_256x64.sv  Simulation model of the 256x64 single-port SRAM
// ----------------------------------------------------------------------
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import clock_check_pkg::*;

  logic [63:0] memory [256];

  // Write replaces the word
  always_ff @(posedge clk)
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

  // Read data holds until the next read
  always_ff @(posedge clk)
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];

  // A clock edge with the port idle (clock_check_pkg)
  always @(posedge clk)
    if (ce_in !== 1'b1)
      count_idle_edge();

endmodule
