// ==========================================================================
// gbdt_stream_output.sv  Result register slice onto m_axis_
// ==========================================================================

module gbdt_stream_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [48:0] result_data,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        result_taken
);

  // m_axis_tready only selects the load of the port register, so a word is
  // never shown again after it was taken. The credit count upstream keeps a
  // third result from arriving while both are full. The skid entry takes
  // every result, because it is read only while skid_valid is set, and this
  // keeps m_axis_tready off its 49 enables.
  logic        out_valid;
  logic [48:0] out_data;
  logic        skid_valid;
  logic [48:0] skid_data;
  logic        advance;

  assign advance = !out_valid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      skid_valid   <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      out_valid    <= advance ? (skid_valid | result_valid) : out_valid;
      skid_valid   <= advance ? (skid_valid & result_valid) : (skid_valid | result_valid);
      result_taken <= out_valid & m_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : result_data;
    end
    if (result_valid) begin
      skid_data <= result_data;
    end
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata  = {15'd0, out_data};
  assign m_axis_tlast  = 1'b1;

endmodule
