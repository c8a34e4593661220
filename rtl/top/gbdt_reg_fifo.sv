// ==========================================================================
// gbdt_reg_fifo.sv  Small register FIFO without overflow check
// ==========================================================================

module gbdt_reg_fifo #(
  parameter int WIDTH     = 32,
  parameter int POINTER_W = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty
);

  localparam int DEPTH = 1 << POINTER_W;

  // The writer never pushes into a full FIFO, because every entry stands
  // for one admitted document and the count of those is bounded.
  logic [WIDTH-1:0]   entry [DEPTH];
  logic [POINTER_W:0] write_pointer;
  logic [POINTER_W:0] read_pointer;

  // Entries load only on a push, on a clock of their own
  logic entry_clk;

  gbdt_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (push),
    .force_open (1'b0),
    .scan_en    (scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push) begin
      entry[write_pointer[POINTER_W-1:0]] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + {{POINTER_W{1'b0}}, push};
      read_pointer  <= read_pointer + {{POINTER_W{1'b0}}, pop};
    end
  end

  assign head      = entry[read_pointer[POINTER_W-1:0]];
  assign not_empty = write_pointer != read_pointer;

endmodule
