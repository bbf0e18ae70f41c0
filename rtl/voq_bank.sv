// ----------------------------------------------------------------------
// voq_bank.sv  queue state of four inputs with read-modify-write
// ----------------------------------------------------------------------
module voq_bank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // initialization
  input  logic          init_busy,
  input  logic [6:0]    init_addr,

  // arrival port registers of the four inputs
  input  logic          arrival_load,
  input  logic [3:0]    arrival_valid,
  input  logic [19:0]   arrival_dest,
  input  logic [59:0]   arrival_seq,
  input  logic [15:0]   arrival_profile,

  // final pairs from the matcher
  input  logic [3:0]    final_valid,
  input  logic [19:0]   final_output,
  input  logic [3:0]    final_kind,

  // profile levels
  input  logic [223:0]  queue_xoff_level,
  input  logic [223:0]  queue_xon_level,

  // grant read, one cycle after the read edge
  output logic [3:0]    grant_input_select,
  output logic [31:0]   grant_output_select,
  output logic [1:0]    grant_input,
  output logic [4:0]    grant_output,
  output logic          grant_kind,
  output logic [14:0]   grant_seq,

  // exact write to the request matrix
  output logic          exact_valid,
  output logic [6:0]    exact_address,
  output logic          exact_nonempty,
  output logic          exact_more,

  // queue events
  output logic          event_xon,
  output logic          event_xoff,
  output logic [1:0]    event_input,
  output logic [4:0]    event_queue,
  output logic          occupancy_increment,
  output logic          occupancy_decrement,
  output logic          drop,
  output logic          mix
);

  typedef struct packed {
    logic [3:0]  profile;
    logic        xoff;
    logic [14:0] tail_seq;
    logic [14:0] head_seq;
    logic [13:0] occupancy;
  } entry_t;

  localparam logic [13:0] OCCUPANCY_FULL = 14'h3fff;

  // ----------------------------------------------------------------------
  // Operation select
  // ----------------------------------------------------------------------

  logic [3:0]  grant_waiting;
  logic [4:0]  waiting_output [4];
  logic [3:0]  waiting_kind;
  logic [3:0]  arrival_taken;

  logic [3:0]  grant_candidate;
  logic [3:0]  arrival_pending;
  logic        issue_grant;
  logic        issue_arrival;
  logic        issue_valid;
  logic        issue_merge;
  logic [1:0]  issue_input;
  logic [4:0]  issue_output;
  logic        issue_kind;
  logic [4:0]  issue_dest;
  logic [6:0]  issue_address;

  assign grant_candidate = grant_waiting | final_valid;
  assign arrival_pending = arrival_valid & ~arrival_taken;

  // grants first, lowest input first
  always_comb begin
    issue_grant   = |grant_candidate;
    issue_arrival = !issue_grant && |arrival_pending;
    issue_input   = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (issue_grant ? grant_candidate[k] : arrival_pending[k]) begin
        issue_input = 2'(k);
      end
    end
  end

  always_comb begin
    issue_output = waiting_output[issue_input];
    issue_kind   = waiting_kind[issue_input];
    if (final_valid[issue_input]) begin
      issue_output = final_output[5*issue_input +: 5];
      issue_kind   = final_kind[issue_input];
    end
  end

  assign issue_valid   = issue_grant || issue_arrival;
  assign issue_dest    = arrival_dest[5*issue_input +: 5];
  assign issue_merge   = issue_grant && arrival_pending[issue_input] && issue_dest == issue_output;
  assign issue_address = {issue_input, issue_grant ? issue_output : issue_dest};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_waiting <= '0;
      arrival_taken <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (issue_grant && issue_input == 2'(k)) begin
          grant_waiting[k] <= 1'b0;
        end else if (final_valid[k]) begin
          grant_waiting[k] <= 1'b1;
        end

        if (arrival_load) begin
          arrival_taken[k] <= 1'b0;
        end else if ((issue_arrival || issue_merge) && issue_input == 2'(k)) begin
          arrival_taken[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (final_valid[k]) begin
        waiting_output[k] <= final_output[5*k +: 5];
        waiting_kind[k]   <= final_kind[k];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------------

  logic        read_valid;
  logic        read_grant;
  logic        read_arrival;
  logic [6:0]  read_address;
  logic        read_kind;
  logic [14:0] read_seq;
  logic [3:0]  read_profile;
  logic        read_forward;
  logic        read_from_update;
  logic        read_from_write;
  logic [63:0] read_data;
  entry_t      read_entry;
  entry_t      forward_entry;

  logic        update_valid;
  logic [6:0]  update_address;
  entry_t      update_result;
  logic        write_valid;
  logic [6:0]  write_address;
  entry_t      write_entry;
  entry_t      written_entry;

  // Every write still in flight is compared here, one cycle ahead, so that
  // the read data only passes one registered-select mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid          <= 1'b0;
      read_grant          <= 1'b0;
      read_arrival        <= 1'b0;
      read_forward        <= 1'b0;
      read_from_update    <= 1'b0;
      read_from_write     <= 1'b0;
      grant_input_select  <= '0;
      grant_output_select <= '0;
    end else begin
      read_valid          <= issue_valid;
      read_grant          <= issue_grant;
      read_arrival        <= issue_arrival || issue_merge;
      read_from_update    <= issue_valid && read_valid && read_address == issue_address;
      read_from_write     <= issue_valid && update_valid && update_address == issue_address;
      read_forward        <= issue_valid && ((read_valid && read_address == issue_address)
                                          || (update_valid && update_address == issue_address)
                                          || (write_valid && write_address == issue_address));
      grant_input_select  <= issue_grant ? 4'(1) << issue_input : '0;
      grant_output_select <= issue_grant ? 32'(1) << issue_output : '0;
    end
  end

  // Stage data loads in every cycle and is qualified by the stage valid,
  // which saves an enable mux on each bit.
  always_ff @(posedge clk) begin
    read_address <= issue_address;
    read_kind    <= issue_kind;
    read_seq     <= arrival_seq[15*issue_input +: 15];
    read_profile <= arrival_profile[4*issue_input +: 4];
  end

  voq_ram u_voq_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (issue_valid),
    .read_address  (issue_address),
    .read_data     (read_data),
    .write         (init_busy || write_valid),
    .write_address (init_busy ? init_addr : write_address),
    .write_data    (init_busy ? 64'd0 : {15'd0, write_entry})
  );

  // youngest write wins
  always_comb begin
    forward_entry = written_entry;
    if (read_from_write) begin
      forward_entry = write_entry;
    end
    if (read_from_update) begin
      forward_entry = update_result;
    end
  end

  assign read_entry = read_forward ? forward_entry : entry_t'(read_data[48:0]);

  logic [14:0] unused_read_data;

  assign unused_read_data = read_data[63:49];

  assign grant_input  = read_address[6:5];
  assign grant_output = read_address[4:0];
  assign grant_kind   = read_kind;
  assign grant_seq    = read_entry.head_seq;

  // ----------------------------------------------------------------------
  // Update stage
  // ----------------------------------------------------------------------

  logic        update_grant;
  logic        update_arrival;
  logic [14:0] update_seq;
  logic [3:0]  update_profile;
  entry_t      update_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid   <= 1'b0;
      update_grant   <= 1'b0;
      update_arrival <= 1'b0;
    end else begin
      update_valid   <= read_valid;
      update_grant   <= read_grant;
      update_arrival <= read_arrival;
    end
  end

  always_ff @(posedge clk) begin
    update_address <= read_address;
    update_seq     <= read_seq;
    update_profile <= read_profile;
    update_entry   <= read_entry;
  end

  logic [13:0] occupancy;
  logic [13:0] granted_occupancy;
  logic [13:0] new_occupancy;
  logic [13:0] xon_level;
  logic [13:0] xoff_level;
  logic        found_empty;
  logic [3:0]  queue_profile;
  logic        release_xoff;
  logic        granted_xoff;
  logic        dropped;
  logic        accepted;
  logic        assert_xoff;

  assign occupancy         = update_entry.occupancy;
  assign granted_occupancy = update_grant ? occupancy - 14'd1 : occupancy;
  assign xon_level         = queue_xon_level[14*update_entry.profile +: 14];
  assign xoff_level        = queue_xoff_level[14*queue_profile +: 14];

  // Only an arrival that finds the queue empty sets its profile. The test is
  // made on the old occupancy, beside the decrement, to keep it off the
  // occupancy adders.
  assign found_empty   = update_grant ? occupancy == 14'd1 : occupancy == 14'd0;
  assign queue_profile = found_empty ? update_profile : update_entry.profile;

  // Grant, then arrival. The full test reads the occupancy before the grant,
  // so an arrival at a full queue is dropped whether the bank reads it before
  // the grant or merged with it.
  assign release_xoff  = update_grant && update_entry.xoff && granted_occupancy <= xon_level;
  assign granted_xoff  = update_entry.xoff && !release_xoff;
  assign dropped       = update_arrival && occupancy == OCCUPANCY_FULL;
  assign accepted      = update_arrival && !dropped;
  assign new_occupancy = accepted ? granted_occupancy + 14'd1 : granted_occupancy;
  assign assert_xoff   = accepted && !granted_xoff && new_occupancy >= xoff_level;

  always_comb begin
    update_result           = update_entry;
    update_result.occupancy = new_occupancy;
    update_result.xoff      = granted_xoff || assert_xoff;
    if (update_grant) begin
      update_result.head_seq = update_entry.head_seq + 15'd1;
    end
    if (accepted) begin
      update_result.tail_seq = update_seq;
      update_result.profile  = queue_profile;
      if (found_empty) begin
        update_result.head_seq = update_seq;
      end
    end
  end

  // The request matrix bits are taken from the old occupancy to keep the
  // path to the matrix short. The matrix registers them two edges after
  // the read.
  logic occupancy_at_least_1;
  logic occupancy_at_least_2;
  logic occupancy_at_least_3;

  assign occupancy_at_least_1 = |occupancy;
  assign occupancy_at_least_2 = |occupancy[13:1];
  assign occupancy_at_least_3 = |occupancy[13:2] || &occupancy[1:0];

  assign exact_valid   = update_valid;
  assign exact_address = update_address;

  always_comb begin
    if (update_arrival && update_grant) begin
      exact_nonempty = occupancy_at_least_1;
      exact_more     = occupancy_at_least_2;
    end else if (update_arrival) begin
      exact_nonempty = 1'b1;
      exact_more     = occupancy_at_least_1;
    end else begin
      exact_nonempty = occupancy_at_least_2;
      exact_more     = occupancy_at_least_3;
    end
  end

  // ----------------------------------------------------------------------
  // Write stage
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid         <= 1'b0;
      event_xon           <= 1'b0;
      event_xoff          <= 1'b0;
      occupancy_increment <= 1'b0;
      occupancy_decrement <= 1'b0;
      drop                <= 1'b0;
      mix                 <= 1'b0;
    end else begin
      write_valid         <= update_valid;
      event_xon           <= update_valid && release_xoff;
      event_xoff          <= update_valid && assert_xoff;
      occupancy_increment <= update_valid && accepted && !update_grant;
      occupancy_decrement <= update_valid && update_grant && !accepted;
      drop                <= update_valid && dropped;
      mix                 <= update_valid && update_arrival && !found_empty && update_profile != update_entry.profile;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= update_address;
    write_entry   <= update_result;
    written_entry <= write_entry;
  end

  assign event_input = write_address[6:5];
  assign event_queue = write_address[4:0];

endmodule
