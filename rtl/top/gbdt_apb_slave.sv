// ==========================================================================
// gbdt_apb_slave.sv  APB3 slave on pclk with handshake to clk
// ==========================================================================

module gbdt_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        core_rst_n,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE         = 32'h4742_4454;
  localparam logic [9:0]  ID_ADDRESS       = 10'h000;
  localparam logic [9:0]  REVISION_ADDRESS = 10'h006;

  // Major, minor and metal fix: release 1.3, new base layers
  localparam logic [23:0] REVISION_VALUE = {8'd2, 8'd0, 8'd0};

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        select_q;
  logic        access_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] wdata_q;
  logic [1:0]  unused_byte_address;

  assign unused_byte_address = apb_paddr[1:0];

  always_ff @(posedge pclk) begin
    select_q  <= apb_psel;
    access_q  <= apb_penable;
    write_q   <= apb_pwrite;
    address_q <= apb_paddr[11:2];
    wdata_q   <= apb_pwdata;
  end

  // --------------------------------------------------------------------------
  // Revision
  // --------------------------------------------------------------------------

  logic [23:0] revision;

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : gen_revision
    gbdt_revision_bit #(
      .VALUE (REVISION_VALUE[bit_index])
    ) u_revision_bit (
      .value (revision[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // response_rdata and response_error are held by the clk side while the
  // acknowledge is up, so they are sampled only after it has been seen.
  logic acknowledge_seen;
  logic core_running;

  gbdt_sync_bit u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  gbdt_sync_bit u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  // ID and REVISION are answered here in pclk, also while the core is in
  // reset. Any other access is refused here while the core is seen in
  // reset, and one waiting for its acknowledge is ended. The clk side
  // answers a request that reaches it in reset with an error as well, so no
  // access waits on the core. The port registers still show a finished
  // access for two cycles after pready, so DONE waits for penable to be
  // seen low.
  state_t state_q;
  logic   new_access;
  logic   local_register;
  logic   local_answer;
  logic   start_request;
  logic   abort;
  logic   complete;

  assign new_access     = (state_q == IDLE) & select_q & access_q;
  assign local_register = (address_q == ID_ADDRESS) | (address_q == REVISION_ADDRESS);
  assign local_answer   = new_access & (local_register | !core_running);
  assign start_request  = new_access & !local_register & core_running & !acknowledge_seen;
  assign abort          = (state_q == WAIT) & !core_running;
  assign complete       = (state_q == WAIT) & core_running & acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= local_answer | abort | complete;
      apb_pslverr <= (local_answer & (write_q | !local_register)) | abort | (complete & response_error);
      if (start_request) begin
        state_q <= WAIT;
        request <= 1'b1;
      end else if (local_answer | abort | complete) begin
        state_q <= DONE;
        request <= 1'b0;
      end else if ((state_q == DONE) & !access_q) begin
        state_q <= IDLE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held request and read data
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (start_request) begin
      request_addr  <= address_q;
      request_write <= write_q;
      request_wdata <= wdata_q;
    end
    if (local_answer) begin
      if (write_q | !local_register) begin
        apb_prdata <= 32'd0;
      end else if (address_q == ID_ADDRESS) begin
        apb_prdata <= ID_VALUE;
      end else begin
        apb_prdata <= {8'd0, revision};
      end
    end else if (abort) begin
      apb_prdata <= 32'd0;
    end else if (complete) begin
      apb_prdata <= response_rdata;
    end
  end

endmodule
