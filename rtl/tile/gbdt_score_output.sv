// ==========================================================================
// gbdt_score_output.sv  Partial scores in document order
// ==========================================================================

module gbdt_score_output (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0][1:0]       score_ready,
  input  logic [1:0][1:0][31:0] score_value,
  output logic [1:0]            release_valid,
  output logic                  release_slot,

  output logic                  score_valid,
  output logic [31:0]           score_data
);

  // Documents go lane A slot 0, lane B slot 0, lane A slot 1, lane B slot 1
  logic       order_lane;
  logic       order_slot;
  logic       leaving;

  assign leaving = score_ready[order_lane][order_slot];
  assign release_valid[0] = leaving & ~order_lane;
  assign release_valid[1] = leaving & order_lane;
  assign release_slot = order_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_lane <= 1'b0;
      order_slot <= 1'b0;
      score_valid <= 1'b0;
    end
    else begin
      score_valid <= leaving;
      if (leaving) begin
        order_lane <= ~order_lane;
        order_slot <= order_slot ^ order_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leaving) begin
      score_data <= score_value[order_lane][order_slot];
    end
  end

endmodule
