// ==========================================================================
// gbdt_bank_arbiter.sv  Arbiter and address mux of one bank
// ==========================================================================

module gbdt_bank_arbiter #(
  parameter int ROW_W  = 8,
  parameter int DATA_W = 32
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              request_a,
  input  logic [ROW_W-1:0]  row_a,
  input  logic              request_b,
  input  logic [ROW_W-1:0]  row_b,
  input  logic              request_load,
  input  logic              write_load,
  input  logic [ROW_W-1:0]  row_load,
  input  logic [DATA_W-1:0] write_data_load,

  output logic              grant_a,
  output logic              grant_b,
  output logic              granted_a,
  output logic              granted_b,
  output logic              granted_load,

  output logic              chip_enable,
  output logic              write_enable,
  output logic [ROW_W-1:0]  address,
  output logic [DATA_W-1:0] write_data
);

  // Lane that lost the last conflict, 1 for lane B. It starts at lane A,
  // so lane A wins the first conflict after reset.
  logic last_loser;
  logic conflict;

  // The load port wins over both lanes
  assign conflict = request_a & request_b & ~request_load;
  assign grant_a = ~request_load & request_a & (~request_b | ~last_loser);
  assign grant_b = ~request_load & request_b & (~request_a | last_loser);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_loser <= 1'b0;
      granted_a <= 1'b0;
      granted_b <= 1'b0;
      granted_load <= 1'b0;
    end
    else begin
      if (conflict) begin
        last_loser <= ~last_loser;
      end
      granted_a <= grant_a;
      granted_b <= grant_b;
      granted_load <= request_load;
    end
  end

  // Macro port
  assign chip_enable = request_load | request_a | request_b;
  assign write_enable = request_load & write_load;
  assign address = request_load ? row_load : (grant_a ? row_a : row_b);
  assign write_data = write_data_load;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS

  // Checked once a reset has been seen, because the reset stations ahead of
  // a tile start from any state in gate-level runs.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // One grant a cycle, and a requesting lane is granted unless it meets a
  // winner
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(grant_a && grant_b));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (request_a || request_b) && !request_load |-> grant_a || grant_b);
`endif

endmodule
