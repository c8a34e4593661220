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
  output logic        result_held,
  output logic        result_taken
);

  // A word waits in out_data until it is taken, and a result that arrives
  // meanwhile waits in the skid entry. out_data loads only while out_valid
  // is clear, so m_axis_tready reaches out_valid alone and a result leaves
  // one cycle after the one before it was taken. The credit count upstream
  // keeps a third result from arriving while both are full.
  logic        out_valid;
  logic [48:0] out_data;
  logic        skid_valid;
  logic [48:0] skid_data;
  logic        ready_q;
  logic        shown_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      shown_q    <= 1'b0;
    end else begin
      out_valid  <= out_valid ? !m_axis_tready : (skid_valid | result_valid);
      skid_valid <= out_valid ? (skid_valid | result_valid) : (skid_valid & result_valid);
      shown_q    <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid) begin
      out_data <= skid_valid ? skid_data : result_data;
    end
    if (result_valid) begin
      skid_data <= result_data;
    end
  end

  // Port register of m_axis_tready. A word shown and taken in one cycle is
  // counted in the next, as a register of both would count it.
  always_ff @(posedge clk) begin
    ready_q <= m_axis_tready;
  end

  assign result_taken  = shown_q & ready_q;
  assign result_held   = out_valid | skid_valid;
  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata  = {15'd0, out_data};
  assign m_axis_tlast  = 1'b1;

endmodule
