// ==========================================================================
// fakeregfile_64x64.sv  Simulation model of the 64x64 1R1W register file
// ==========================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Write port, a mask bit at 1 writes its data bit
  always_ff @(posedge wclk) begin
    if (wen_in && $isunknown(waddr_in)) begin
      for (int i = 0; i < 64; i++) begin
        memory[i] <= 'x;
      end
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port. A read of the word that is written in the same cycle
  // returns unknown data, and so does the output after an idle cycle.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end
    else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
    else begin
      rdata_out <= 'x;
    end
  end

endmodule
