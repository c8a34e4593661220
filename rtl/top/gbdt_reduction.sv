// ==========================================================================
// gbdt_reduction.sv  Pipelined sum of eight partial scores
// ==========================================================================

module gbdt_reduction (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pop,
  input  logic [7:0][31:0] pop_score,
  input  logic [15:0]      pop_tag,
  input  logic             pop_error,
  output logic             result_valid,
  output logic [48:0]      result_data,
  output logic             busy
);

  // One adder level a stage, sums wrap modulo 2^32

  typedef struct packed {
    logic        error;
    logic [15:0] tag;
  } label_t;

  // --------------------------------------------------------------------------
  // Stage 1, pairs
  // --------------------------------------------------------------------------

  logic             pair_valid;
  logic [3:0][31:0] pair_sum;
  label_t           pair_label;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_sum[i] <= pop_score[2*i] + pop_score[2*i+1];
    end
    pair_label <= {pop_error, pop_tag};
  end

  // --------------------------------------------------------------------------
  // Stage 2, quads
  // --------------------------------------------------------------------------

  logic             quad_valid;
  logic [1:0][31:0] quad_sum;
  label_t           quad_label;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      quad_sum[i] <= pair_sum[2*i] + pair_sum[2*i+1];
    end
    quad_label <= pair_label;
  end

  // --------------------------------------------------------------------------
  // Stage 3, total
  // --------------------------------------------------------------------------

  logic [31:0] total;
  label_t      total_label;

  always_ff @(posedge clk) begin
    total       <= quad_sum[0] + quad_sum[1];
    total_label <= quad_label;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid   <= 1'b0;
      quad_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      pair_valid   <= pop;
      quad_valid   <= pair_valid;
      result_valid <= quad_valid;
    end
  end

  assign result_data = {total_label.error, total_label.tag, total};
  assign busy        = pair_valid | quad_valid | result_valid;

endmodule
