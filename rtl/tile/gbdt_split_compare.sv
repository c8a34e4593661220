// ==========================================================================
// gbdt_split_compare.sv  Split decision of one node
// ==========================================================================

module gbdt_split_compare (
  input  logic [7:0] value,
  input  logic [7:0] threshold,
  input  logic       missing_right,
  output logic       go_right
);

  assign go_right = (value == gbdt_pkg::MISSING) ? missing_right : (value >= threshold);

endmodule
