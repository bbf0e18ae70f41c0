// ----------------------------------------------------------------------
// ring_node.sv  Ring pass-through, frame decode, request handshake
// ----------------------------------------------------------------------

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [31:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error,
  input  logic        core_busy
);

  // Header fields
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;

  localparam int BIT_NOT_TAKEN = 21;
  localparam int BIT_ERROR     = 20;
  localparam int BIT_BUSY      = 19;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_RELEASE
  } access_state_t;

  // Synchronizers
  logic acknowledge_seen;
  logic core_busy_seen;

  sync_2ff u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff u_sync_core_busy (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (core_busy_seen)
  );

  // Synchronizer settling
  // Both synchronizers read 0 for two cycles after a ring reset whatever their inputs,
  // so no access starts until they hold real samples.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Frame alignment
  // After a ring reset the node drops words until a header, so a data word whose
  // header was lost is never taken for a header here or downstream.
  logic aligned;
  logic input_accepted;

  assign input_accepted = aligned || (ring_in_valid && ring_in_sof);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (input_accepted) begin
      aligned <= 1'b1;
    end
  end

  // First stage
  logic        pass_valid;
  logic        pass_sof;
  logic [31:0] pass_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_sof   <= 1'b0;
      pass_data  <= 32'd0;
    end else if (input_accepted) begin
      pass_valid <= ring_in_valid;
      pass_sof   <= ring_in_sof;
      pass_data  <= ring_in_data;
    end else begin
      pass_valid <= 1'b0;
      pass_sof   <= 1'b0;
      pass_data  <= 32'd0;
    end
  end

  // Frame decode
  access_state_t state;
  logic          status_error;
  logic [31:0]   read_data;
  logic          replace_data;

  logic       header_passing;
  logic       frame_for_node;
  logic [1:0] header_op;
  logic       access_op;
  logic       access_start;
  logic       access_refused;
  logic       fetch_reply;

  assign header_passing = pass_valid && pass_sof;
  assign header_op      = pass_data[23:22];
  assign frame_for_node = header_passing && pass_data[31:24] == 8'd0 && ring_in_valid && !ring_in_sof;
  assign access_op      = header_op == OP_WRITE || header_op == OP_READ;
  assign access_start   = frame_for_node && access_op && state == ACCESS_IDLE && !core_busy_seen
                          && !acknowledge_seen && settle[1];
  assign access_refused = frame_for_node && access_op && !access_start;
  assign fetch_reply    = frame_for_node && header_op == OP_FETCH;

  // Outgoing word
  logic [31:0] word_out;

  always_comb begin
    word_out = pass_data;
    if (header_passing) begin
      word_out[31:24] = pass_data[31:24] - 8'd1;
    end
    if (access_refused) begin
      word_out[BIT_NOT_TAKEN] = 1'b1;
    end
    if (fetch_reply) begin
      word_out[BIT_ERROR] = status_error;
      word_out[BIT_BUSY]  = state != ACCESS_IDLE;
    end
    if (replace_data) begin
      word_out = read_data;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
      ring_out_data  <= 32'd0;
    end else begin
      ring_out_valid <= pass_valid;
      ring_out_sof   <= pass_sof;
      ring_out_data  <= word_out;
    end
  end

  // Request handshake
  // Address, data and direction are loaded with the request and held until the
  // acknowledge is seen, so the core may sample them at any time while it is high.
  // The outcome of an access is taken from the synchronized acknowledge alone,
  // and the core busy level only ends an access that the core never took.
  logic access_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= ACCESS_IDLE;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= 10'd0;
      request_data    <= 32'd0;
      access_error    <= 1'b0;
      status_error    <= 1'b0;
      read_data       <= 32'd0;
      replace_data    <= 1'b0;
    end else begin
      replace_data <= fetch_reply;

      case (state)
        ACCESS_IDLE: begin
          if (access_start) begin
            state           <= ACCESS_REQUEST;
            request         <= 1'b1;
            request_write   <= header_op == OP_WRITE;
            request_address <= pass_data[9:0];
            request_data    <= ring_in_data;
            access_error    <= 1'b0;
          end
        end

        // A core that enters reset before taking the request never
        // acknowledges it, so the core busy level ends the access in error.
        // A core reset after the request was taken drops the acknowledge and
        // sets its error flag, so whichever of the two levels is seen first,
        // the access ends in error.
        ACCESS_REQUEST: begin
          if (core_busy_seen) begin
            state        <= ACCESS_RELEASE;
            request      <= 1'b0;
            access_error <= 1'b1;
          end else if (acknowledge_seen) begin
            state   <= ACCESS_RELEASE;
            request <= 1'b0;
          end
        end

        // The outcome is read once the acknowledge is seen low: the register
        // file changes its error flag only with an edge of the acknowledge
        // and its data word only when it takes an access, which needs a new
        // request, so both are steady here.
        ACCESS_RELEASE: begin
          if (!acknowledge_seen) begin
            state        <= ACCESS_IDLE;
            status_error <= access_error || acknowledge_error;
            if (!request_write && !access_error && !acknowledge_error) begin
              read_data <= acknowledge_data;
            end
          end
        end

        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

endmodule
