// ==========================================================================
// gbdt_apb_bridge.sv  APB registers in clk behind the handshake
// ==========================================================================

module gbdt_apb_bridge #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,
  input  logic        request,
  input  logic [9:0]  request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        enable_next,
  input  logic        input_idle,
  input  logic        reduction_busy,
  input  logic        frame_error,
  input  logic        result_taken,
  input  logic        result_waiting,   // a result in the output slice
  input  logic        loader_ready,
  output logic        loader_start,
  output logic        loader_write,
  output logic [2:0]  loader_tile,
  output logic [1:0]  loader_space,
  output logic [9:0]  loader_address,
  output logic [63:0] loader_wdata,
  input  logic        loader_read_done,
  input  logic [63:0] loader_read_data
);

  // Word addresses
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_FRAME_ERRORS = 10'h003;
  localparam logic [9:0] ADDR_DOC_COUNT    = 10'h004;
  localparam logic [9:0] ADDR_TREES        = 10'h005;
  localparam logic [9:0] ADDR_LOAD_ADDR    = 10'h008;
  localparam logic [9:0] ADDR_LOAD_DATA_HI = 10'h009;
  localparam logic [9:0] ADDR_LOAD_DATA    = 10'h00A;

  localparam logic [1:0] SPACE_RESERVED = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    MODEL,
    READ
  } state_t;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  // The request fields are held stable by the pclk side from before the
  // request rises until the acknowledge has been seen, and the response
  // fields are held here from before the acknowledge rises until the
  // request falls.
  logic request_seen;
  logic active;
  logic bridge_rst_n;

  gbdt_sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign active       = request_seen & !acknowledge;
  assign bridge_rst_n = core_rst_n & apb_rst_n;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  state_t      state_q;
  logic        enable;
  logic        drained_q;
  logic [9:0]  load_address_q;
  logic [1:0]  load_space_q;
  logic [2:0]  load_tile_q;
  logic [31:0] load_data_high_q;
  logic [31:0] frame_errors_q;
  logic [31:0] doc_count_q;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  // While the core is in reset every request is answered with an error, so
  // the pclk side never waits on a reset core.
  state_t      state_d;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;
  logic        write_ctrl;
  logic        write_load_addr;
  logic        write_load_high;
  logic        read_load_high;
  logic        advance_address;

  always_comb begin
    state_d         = state_q;
    finish          = 1'b0;
    finish_error    = 1'b0;
    finish_rdata    = 32'd0;
    write_ctrl      = 1'b0;
    write_load_addr = 1'b0;
    write_load_high = 1'b0;
    read_load_high  = 1'b0;
    advance_address = 1'b0;
    loader_start    = 1'b0;
    if (active & !core_rst_n) begin
      finish       = 1'b1;
      finish_error = 1'b1;
    end else if (active & (state_q == IDLE)) begin
      finish = 1'b1;
      case (request_addr)
        ADDR_CTRL: begin
          write_ctrl   = request_write;
          finish_rdata = {31'd0, enable};
        end
        ADDR_STATUS: begin
          // empty: drained, and no result left on m_axis_ (release 1.2)
          finish_error = request_write;
          finish_rdata = {30'd0, drained_q & !result_waiting, drained_q};
        end
        ADDR_FRAME_ERRORS: begin
          finish_error = request_write;
          finish_rdata = frame_errors_q;
        end
        ADDR_DOC_COUNT: begin
          finish_error = request_write;
          finish_rdata = doc_count_q;
        end
        ADDR_TREES: begin
          finish_error = request_write;
          finish_rdata = TREES;
        end
        ADDR_LOAD_ADDR: begin
          write_load_addr = request_write;
          finish_rdata    = {13'd0, load_tile_q, 2'd0, load_space_q, 2'd0, load_address_q};
        end
        ADDR_LOAD_DATA_HI: begin
          write_load_high = request_write;
          finish_rdata    = load_data_high_q;
        end
        ADDR_LOAD_DATA: begin
          // Accepted on the drained value of this cycle
          if (drained_q & (load_space_q != SPACE_RESERVED)) begin
            finish  = 1'b0;
            state_d = MODEL;
          end else begin
            finish_error = 1'b1;
          end
        end
        default: begin
          finish_error = 1'b1;
        end
      endcase
      if (finish_error) begin
        finish_rdata = 32'd0;
      end
    end else if (active & (state_q == MODEL) & loader_ready) begin
      loader_start    = 1'b1;
      finish          = request_write;
      advance_address = request_write;
      state_d         = request_write ? IDLE : READ;
    end else if (active & (state_q == READ) & loader_read_done) begin
      finish          = 1'b1;
      finish_rdata    = loader_read_data[31:0];
      read_load_high  = 1'b1;
      advance_address = 1'b1;
      state_d         = IDLE;
    end
  end

  assign loader_write   = request_write;
  assign loader_tile    = load_tile_q;
  assign loader_space   = load_space_q;
  assign loader_address = load_address_q;
  assign loader_wdata   = {load_data_high_q, request_wdata};

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      acknowledge <= 1'b0;
    end else if (acknowledge) begin
      acknowledge <= request_seen;
    end else begin
      acknowledge <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      response_error <= finish_error;
      response_rdata <= finish_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Control and load registers
  // --------------------------------------------------------------------------

  // The new enable is given to the stream input in the cycle it is
  // written, so admission follows the register exactly.
  assign enable_next = bridge_rst_n & (write_ctrl ? request_wdata[0] : enable);

  always_ff @(posedge clk) begin
    enable <= enable_next;
  end

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      state_q          <= IDLE;
      load_address_q   <= 10'd0;
      load_space_q     <= 2'd0;
      load_tile_q      <= 3'd0;
      load_data_high_q <= 32'd0;
    end else begin
      state_q <= state_d;
      if (write_load_addr) begin
        load_address_q <= request_wdata[9:0];
        load_space_q   <= request_wdata[13:12];
        load_tile_q    <= request_wdata[18:16];
      end else if (advance_address) begin
        load_address_q <= load_address_q + 10'd1;
      end
      if (write_load_high) begin
        load_data_high_q <= request_wdata;
      end else if (read_load_high) begin
        load_data_high_q <= loader_read_data[63:32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drained_q      <= 1'b1;
      frame_errors_q <= 32'd0;
      doc_count_q    <= 32'd0;
    end else begin
      drained_q      <= !enable & input_idle & !reduction_busy;
      frame_errors_q <= frame_errors_q + {31'd0, frame_error};
      doc_count_q    <= doc_count_q + {31'd0, result_taken};
    end
  end

endmodule
