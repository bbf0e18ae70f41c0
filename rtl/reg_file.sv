// ----------------------------------------------------------------------
// reg_file.sv  Configuration and status registers, core handshake
// ----------------------------------------------------------------------

module reg_file (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          request,
  input  logic          request_write,
  input  logic [9:0]    request_address,
  input  logic [31:0]   request_data,
  output logic          acknowledge,
  output logic [31:0]   acknowledge_data,
  output logic          acknowledge_error,
  input  logic          init_busy,
  output logic          match_enable,
  output logic [23:0]   global_xoff_level,
  output logic [23:0]   global_xon_level,
  output logic [223:0]  queue_xoff_level,
  output logic [223:0]  queue_xon_level,
  output logic          cal_commit,
  output logic [7:0]    cal_index,
  output logic [191:0]  cal_data,
  output logic          cal_swap_request,
  output logic          cal_swap_copy,
  input  logic          init_done,
  input  logic          swap_pending,
  input  logic          active_copy,
  input  logic          global_xoff,
  input  logic [7:0]    slot_index,
  input  logic [23:0]   total_occupancy,
  input  logic [5:0]    conflict_increment,
  input  logic [3:0]    drop_increment,
  input  logic [3:0]    mix_increment,
  input  logic [5:0]    grant_increment
);

  // Register map
  localparam logic [9:0] ADDRESS_CTRL            = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS          = 10'h001;
  localparam logic [9:0] ADDRESS_GLOBAL_XOFF     = 10'h002;
  localparam logic [9:0] ADDRESS_GLOBAL_XON      = 10'h003;
  localparam logic [9:0] ADDRESS_TOTAL_OCCUPANCY = 10'h004;
  localparam logic [5:0] BLOCK_QUEUE_XOFF        = 6'h01;
  localparam logic [5:0] BLOCK_QUEUE_XON         = 6'h02;
  localparam logic [9:0] ADDRESS_CAL_INDEX       = 10'h030;
  localparam logic [9:0] ADDRESS_CAL_DATA_FIRST  = 10'h031;
  localparam logic [9:0] ADDRESS_CAL_DATA_LAST   = 10'h036;
  localparam logic [9:0] ADDRESS_CAL_COMMIT      = 10'h037;
  localparam logic [9:0] ADDRESS_CAL_SWAP        = 10'h038;
  localparam logic [9:0] ADDRESS_CONFLICT_COUNT  = 10'h040;
  localparam logic [9:0] ADDRESS_DROP_COUNT      = 10'h041;
  localparam logic [9:0] ADDRESS_GRANT_COUNT     = 10'h042;
  localparam logic [9:0] ADDRESS_MIX_COUNT       = 10'h043;

  // Reset values
  localparam logic [23:0] RESET_GLOBAL_XOFF = 24'h004000;
  localparam logic [23:0] RESET_GLOBAL_XON  = 24'h002000;
  localparam logic [13:0] RESET_QUEUE_XOFF  = 14'h0040;
  localparam logic [13:0] RESET_QUEUE_XON   = 14'h0020;

  // Request synchronizer
  logic request_seen;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Request arming
  // The synchronizer reads 0 while it fills after reset, so a low request is only
  // trusted once initialization is over. A request left high across a core reset is
  // therefore never carried out again.
  logic armed;
  logic take;

  assign take = armed && request_seen && !init_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (take) begin
      armed <= 1'b0;
    end else if (!init_busy && !request_seen) begin
      armed <= 1'b1;
    end
  end

  // Registers
  logic [13:0] queue_xoff [16];
  logic [13:0] queue_xon  [16];
  logic [31:0] cal_word   [6];
  logic [31:0] conflict_count;
  logic [31:0] drop_count;
  logic [31:0] grant_count;
  logic [31:0] mix_count;

  for (genvar p = 0; p < 16; p++) begin : profile
    assign queue_xoff_level[14*p +: 14] = queue_xoff[p];
    assign queue_xon_level[14*p +: 14]  = queue_xon[p];
  end

  for (genvar w = 0; w < 6; w++) begin : word
    assign cal_data[32*w +: 32] = cal_word[w];
  end

  // Address decode
  logic [9:0] address;
  logic [3:0] profile_select;
  logic [2:0] word_select;
  logic       queue_xoff_hit;
  logic       queue_xon_hit;
  logic       cal_data_hit;
  logic       mapped;
  logic       read_only;
  logic [31:0] read_value;

  assign address        = request_address;
  assign profile_select = address[3:0];
  assign word_select    = 3'(address - ADDRESS_CAL_DATA_FIRST);
  assign queue_xoff_hit = address[9:4] == BLOCK_QUEUE_XOFF;
  assign queue_xon_hit  = address[9:4] == BLOCK_QUEUE_XON;
  assign cal_data_hit   = address >= ADDRESS_CAL_DATA_FIRST && address <= ADDRESS_CAL_DATA_LAST;

  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    read_value = 32'd0;

    if (queue_xoff_hit) begin
      read_value[13:0] = queue_xoff[profile_select];
    end else if (queue_xon_hit) begin
      read_value[13:0] = queue_xon[profile_select];
    end else if (cal_data_hit) begin
      read_value = cal_word[word_select];
    end else begin
      case (address)
        ADDRESS_CTRL: begin
          read_value[0] = match_enable;
        end
        ADDRESS_STATUS: begin
          read_only        = 1'b1;
          read_value[0]    = init_done;
          read_value[1]    = swap_pending;
          read_value[2]    = active_copy;
          read_value[3]    = global_xoff;
          read_value[15:8] = slot_index;
        end
        ADDRESS_GLOBAL_XOFF: begin
          read_value[23:0] = global_xoff_level;
        end
        ADDRESS_GLOBAL_XON: begin
          read_value[23:0] = global_xon_level;
        end
        ADDRESS_TOTAL_OCCUPANCY: begin
          read_only        = 1'b1;
          read_value[23:0] = total_occupancy;
        end
        ADDRESS_CAL_INDEX: begin
          read_value[7:0] = cal_index;
        end
        // Write-only, reads 0 without error
        ADDRESS_CAL_COMMIT: begin
          read_value = 32'd0;
        end
        ADDRESS_CAL_SWAP: begin
          read_value[0] = swap_pending;
          read_value[1] = active_copy;
        end
        ADDRESS_CONFLICT_COUNT: begin
          read_value = conflict_count;
        end
        ADDRESS_DROP_COUNT: begin
          read_value = drop_count;
        end
        ADDRESS_GRANT_COUNT: begin
          read_value = grant_count;
        end
        ADDRESS_MIX_COUNT: begin
          read_value = mix_count;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  // Access strobes
  logic refused;
  logic write_enable;

  assign refused      = !mapped || (request_write && read_only);
  assign write_enable = take && request_write && !refused;

  // Acknowledge
  // The ring node sees the acknowledge through a synchronizer and reads the
  // data word and the error flag beside it without one, so neither may
  // change while it could be reading them:
  // - the data word is loaded when an access is taken, with the
  //   acknowledge's rise, and nothing else changes it, a core reset included;
  // - the error flag is loaded when an access is taken, and set by a core
  //   reset that finds the acknowledge high, in the edge that drops it.
  // The ring node reads both once it has seen the acknowledge fall again,
  // so an access that a core reset ends before its acknowledge has fallen
  // ends in error whatever else the ring node has seen by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      if (acknowledge) begin
        acknowledge_error <= 1'b1;
      end
    end else if (take) begin
      acknowledge       <= 1'b1;
      acknowledge_error <= refused;
      if (request_write || refused) begin
        acknowledge_data <= 32'd0;
      end else begin
        acknowledge_data <= read_value;
      end
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_enable      <= 1'b1;
      global_xoff_level <= RESET_GLOBAL_XOFF;
      global_xon_level  <= RESET_GLOBAL_XON;
      cal_index         <= 8'd0;
    end else if (write_enable) begin
      case (address)
        ADDRESS_CTRL:        match_enable      <= request_data[0];
        ADDRESS_GLOBAL_XOFF: global_xoff_level <= request_data[23:0];
        ADDRESS_GLOBAL_XON:  global_xon_level  <= request_data[23:0];
        ADDRESS_CAL_INDEX:   cal_index         <= request_data[7:0];
        default: ;
      endcase
    end
  end

  // Queue threshold profiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 16; p++) begin
        queue_xoff[p] <= RESET_QUEUE_XOFF;
        queue_xon[p]  <= RESET_QUEUE_XON;
      end
    end else if (write_enable && queue_xoff_hit) begin
      queue_xoff[profile_select] <= request_data[13:0];
    end else if (write_enable && queue_xon_hit) begin
      queue_xon[profile_select] <= request_data[13:0];
    end
  end

  // Calendar staging, one gate a word
  for (genvar w = 0; w < 6; w++) begin : staging
    logic        word_write;
    logic        word_clock;
    logic [31:0] staged_word;

    assign word_write = write_enable && cal_data_hit && word_select == 3'(w);

    clock_gate u_clock_gate (
      .clock       (clk),
      .enable      (word_write || !rst_n),
      .test_enable (scan_en),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        staged_word <= 32'd0;
      end else begin
        staged_word <= request_data;
      end
    end

    assign cal_word[w] = staged_word;
  end

  // Calendar pulses
  // A swap request names the copy that is to become active, so a request
  // delivered twice acts as once: the calendar ignores one for the copy that
  // is active or already pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_commit       <= 1'b0;
      cal_swap_request <= 1'b0;
      cal_swap_copy    <= 1'b0;
    end else begin
      cal_commit       <= write_enable && address == ADDRESS_CAL_COMMIT;
      cal_swap_request <= write_enable && address == ADDRESS_CAL_SWAP && request_data[0];
      if (write_enable && address == ADDRESS_CAL_SWAP) begin
        cal_swap_copy <= request_data[1];
      end
    end
  end

  // Event counters
  // A write in the cycle of an event clears the counter and the event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_count <= 32'd0;
      drop_count     <= 32'd0;
      grant_count    <= 32'd0;
      mix_count      <= 32'd0;
    end else begin
      if (write_enable && address == ADDRESS_CONFLICT_COUNT) begin
        conflict_count <= 32'd0;
      end else begin
        conflict_count <= conflict_count + 32'(conflict_increment);
      end

      if (write_enable && address == ADDRESS_DROP_COUNT) begin
        drop_count <= 32'd0;
      end else begin
        drop_count <= drop_count + 32'(drop_increment);
      end

      if (write_enable && address == ADDRESS_GRANT_COUNT) begin
        grant_count <= 32'd0;
      end else begin
        grant_count <= grant_count + 32'(grant_increment);
      end

      if (write_enable && address == ADDRESS_MIX_COUNT) begin
        mix_count <= 32'd0;
      end else begin
        mix_count <= mix_count + 32'(mix_increment);
      end
    end
  end

endmodule
