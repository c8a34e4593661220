// ==========================================================================
// fakeram_256x64.sv  Simulation model of the 256x64 single-port SRAM
// ==========================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Read data follows the rising edge of a read cycle. The output is
  // unknown after a write cycle or an idle cycle, so that logic which
  // samples it outside the cycle after a read shows up in simulation.
  always_ff @(posedge clk) begin
    if (ce_in && $isunknown({we_in, addr_in})) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
