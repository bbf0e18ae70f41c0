// ----------------------------------------------------------------------
// inkberry_arb.sv  cell-slot arbiter top level
// ----------------------------------------------------------------------
module inkberry_arb #(
  parameter int ITERATIONS = 5
) (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,
  output logic          slot_sync,

  // arrivals
  input  logic [31:0]   arr_valid,
  input  logic [767:0]  arr_data,

  // grants
  output logic [31:0]   gnt_valid,
  output logic [671:0]  gnt_data,

  // XOFF messages
  output logic [31:0]   xoff_valid,
  output logic [255:0]  xoff_data,

  // egress notices
  output logic [31:0]   egr_valid,
  output logic [671:0]  egr_data,

  // register ring
  input  logic          ring_in_valid,
  input  logic          ring_in_sof,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_sof,
  output logic [31:0]   ring_out_data,

  // scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ----------------------------------------------------------------------
  // Resets and slot timing
  // ----------------------------------------------------------------------

  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .test_enable (scan_en),
    .rst_n_out   (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .test_enable (scan_en),
    .rst_n_out   (ring_reset_n)
  );

  logic       running;
  logic [3:0] phase;
  logic [7:0] slot_index;
  logic [7:0] next_slot_index;
  logic       init_busy;
  logic [7:0] init_addr;
  logic       unused_clear_cycle;

  slot_timer u_slot_timer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .running         (running),
    .phase           (phase),
    .slot_index      (slot_index),
    .next_slot_index (next_slot_index),
    .init_busy       (init_busy),
    .init_addr       (init_addr),
    .clear_cycle     (unused_clear_cycle),
    .slot_sync       (slot_sync)
  );

  // Arrival port registers load at edge 1 and the request matrix takes
  // the arrival update at edge 2.
  logic arrival_load;
  logic arrival_update;

  assign arrival_load   = running && phase == 4'd0;
  assign arrival_update = running && phase == 4'd1;

  // The ring side must see the core busy from reset until init ends.
  logic core_busy;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= init_busy;
    end
  end

  // ----------------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------------

  logic          request;
  logic          request_write;
  logic [9:0]    request_address;
  logic [31:0]   request_data;
  logic          acknowledge;
  logic [31:0]   acknowledge_data;
  logic          acknowledge_error;

  logic          match_enable;
  logic [23:0]   global_xoff_level;
  logic [23:0]   global_xon_level;
  logic [223:0]  queue_xoff_level;
  logic [223:0]  queue_xon_level;
  logic          cal_commit;
  logic [7:0]    cal_index;
  logic [191:0]  cal_data;
  logic          cal_swap_request;
  logic          cal_swap_copy;
  logic          swap_pending;
  logic          active_copy;
  logic          global_xoff;
  logic [23:0]   total_occupancy;
  logic [5:0]    conflict_increment;
  logic [3:0]    drop_increment;
  logic [3:0]    mix_increment;
  logic [5:0]    grant_increment;

  ring_node u_ring_node (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_sof       (ring_in_sof),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_sof      (ring_out_sof),
    .ring_out_data     (ring_out_data),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .core_busy         (core_busy)
  );

  reg_file u_reg_file (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .acknowledge_data   (acknowledge_data),
    .acknowledge_error  (acknowledge_error),
    .init_busy          (init_busy),
    .match_enable       (match_enable),
    .global_xoff_level  (global_xoff_level),
    .global_xon_level   (global_xon_level),
    .queue_xoff_level   (queue_xoff_level),
    .queue_xon_level    (queue_xon_level),
    .cal_commit         (cal_commit),
    .cal_index          (cal_index),
    .cal_data           (cal_data),
    .cal_swap_request   (cal_swap_request),
    .cal_swap_copy      (cal_swap_copy),
    .init_done          (running),
    .swap_pending       (swap_pending),
    .active_copy        (active_copy),
    .global_xoff        (global_xoff),
    .slot_index         (slot_index),
    .total_occupancy    (total_occupancy),
    .conflict_increment (conflict_increment),
    .drop_increment     (drop_increment),
    .mix_increment      (mix_increment),
    .grant_increment    (grant_increment)
  );

  // ----------------------------------------------------------------------
  // Calendar and matcher
  // ----------------------------------------------------------------------

  logic [31:0]   reserved_output;
  logic [159:0]  reserved_input_of;
  logic [31:0]   reserved_input;
  logic [1023:0] nonempty;
  logic [31:0]   final_valid;
  logic [159:0]  final_output;
  logic [31:0]   final_kind;

  calendar u_calendar (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .running            (running),
    .phase              (phase),
    .next_slot_index    (next_slot_index),
    .init_busy          (init_busy),
    .init_addr          (init_addr),
    .commit             (cal_commit),
    .commit_index       (cal_index),
    .commit_data        (cal_data),
    .swap_request       (cal_swap_request),
    .swap_copy          (cal_swap_copy),
    .swap_pending       (swap_pending),
    .active_copy        (active_copy),
    .reserved_output    (reserved_output),
    .reserved_input_of  (reserved_input_of),
    .reserved_input     (reserved_input),
    .conflict_increment (conflict_increment)
  );

  matcher #(
    .ITERATIONS (ITERATIONS)
  ) u_matcher (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .running           (running),
    .phase             (phase),
    .match_enable      (match_enable),
    .nonempty          (nonempty),
    .reserved_output   (reserved_output),
    .reserved_input_of (reserved_input_of),
    .reserved_input    (reserved_input),
    .final_valid       (final_valid),
    .final_output      (final_output),
    .final_kind        (final_kind)
  );

  // ----------------------------------------------------------------------
  // Queue banks and request matrix
  // ----------------------------------------------------------------------

  logic [31:0]  arrival_valid;
  logic [479:0] arrival_seq;
  logic [127:0] arrival_profile;
  logic [159:0] arrival_dest;
  logic [31:0]  grant_input_select;
  logic [31:0]  grant_output_select [8];
  logic [15:0]  grant_input;
  logic [39:0]  grant_output;
  logic [7:0]   grant_kind;
  logic [119:0] grant_seq;
  logic [7:0]   exact_valid;
  logic [55:0]  exact_address;
  logic [7:0]   exact_nonempty;
  logic [7:0]   exact_more;
  logic [7:0]   event_xon;
  logic [7:0]   event_xoff;
  logic [15:0]  event_input;
  logic [39:0]  event_queue;
  logic [7:0]   occupancy_increment;
  logic [7:0]   occupancy_decrement;
  logic [7:0]   drop;
  logic [7:0]   mix;

  for (genvar b = 0; b < 8; b++) begin : bank
    voq_bank u_voq_bank (
      .clk                 (core_clk),
      .rst_n               (core_reset_n),
      .scan_en             (scan_en),
      .init_busy           (init_busy),
      .init_addr           (init_addr[6:0]),
      .arrival_load        (arrival_load),
      .arrival_valid       (arrival_valid[4*b +: 4]),
      .arrival_dest        (arrival_dest[20*b +: 20]),
      .arrival_seq         (arrival_seq[60*b +: 60]),
      .arrival_profile     (arrival_profile[16*b +: 16]),
      .final_valid         (final_valid[4*b +: 4]),
      .final_output        (final_output[20*b +: 20]),
      .final_kind          (final_kind[4*b +: 4]),
      .queue_xoff_level    (queue_xoff_level),
      .queue_xon_level     (queue_xon_level),
      .grant_input_select  (grant_input_select[4*b +: 4]),
      .grant_output_select (grant_output_select[b]),
      .grant_input         (grant_input[2*b +: 2]),
      .grant_output        (grant_output[5*b +: 5]),
      .grant_kind          (grant_kind[b]),
      .grant_seq           (grant_seq[15*b +: 15]),
      .exact_valid         (exact_valid[b]),
      .exact_address       (exact_address[7*b +: 7]),
      .exact_nonempty      (exact_nonempty[b]),
      .exact_more          (exact_more[b]),
      .event_xon           (event_xon[b]),
      .event_xoff          (event_xoff[b]),
      .event_input         (event_input[2*b +: 2]),
      .event_queue         (event_queue[5*b +: 5]),
      .occupancy_increment (occupancy_increment[b]),
      .occupancy_decrement (occupancy_decrement[b]),
      .drop                (drop[b]),
      .mix                 (mix[b])
    );
  end

  request_matrix u_request_matrix (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .arrival_update (arrival_update),
    .arrival_valid  (arrival_valid),
    .arrival_dest   (arrival_dest),
    .final_valid    (final_valid),
    .final_output   (final_output),
    .exact_valid    (exact_valid),
    .exact_address  (exact_address),
    .exact_nonempty (exact_nonempty),
    .exact_more     (exact_more),
    .nonempty       (nonempty)
  );

  // ----------------------------------------------------------------------
  // Arrival and grant ports
  // ----------------------------------------------------------------------

  for (genvar i = 0; i < 32; i++) begin : port
    localparam int BANK = i / 4;

    arrival_port u_arrival_port (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .load      (arrival_load),
      .arr_valid (arr_valid[i]),
      .arr_data  (arr_data[24*i +: 24]),
      .valid     (arrival_valid[i]),
      .seq       (arrival_seq[15*i +: 15]),
      .profile   (arrival_profile[4*i +: 4]),
      .dest      (arrival_dest[5*i +: 5])
    );

    grant_port u_grant_port (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .load      (grant_input_select[i]),
      .word      ({grant_kind[BANK], grant_output[5*BANK +: 5], grant_seq[15*BANK +: 15]}),
      .gnt_valid (gnt_valid[i]),
      .gnt_data  (gnt_data[21*i +: 21])
    );
  end

  // ----------------------------------------------------------------------
  // Egress ports
  // ----------------------------------------------------------------------

  // notice word {kind, input, seq} of each bank's grant read
  logic [167:0] notice_word;

  for (genvar b = 0; b < 8; b++) begin : notice
    assign notice_word[21*b +: 21] = {grant_kind[b], 3'(b), grant_input[2*b +: 2], grant_seq[15*b +: 15]};
  end

  for (genvar j = 0; j < 32; j++) begin : egress
    logic [7:0] bank_select;

    for (genvar b = 0; b < 8; b++) begin : select
      assign bank_select[b] = grant_output_select[b][j];
    end

    egress_port u_egress_port (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .bank_select (bank_select),
      .bank_word   (notice_word),
      .egr_valid   (egr_valid[j]),
      .egr_data    (egr_data[21*j +: 21])
    );
  end

  // ----------------------------------------------------------------------
  // Backpressure
  // ----------------------------------------------------------------------

  backpressure u_backpressure (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .init_busy         (init_busy),
    .init_addr         (init_addr),
    .global_xoff_level (global_xoff_level),
    .global_xon_level  (global_xon_level),
    .bank_xon          (event_xon),
    .bank_xoff         (event_xoff),
    .bank_input        (event_input),
    .bank_queue        (event_queue),
    .bank_increment    (occupancy_increment),
    .bank_decrement    (occupancy_decrement),
    .xoff_valid        (xoff_valid),
    .xoff_data         (xoff_data),
    .global_xoff       (global_xoff),
    .total_occupancy   (total_occupancy)
  );

  // ----------------------------------------------------------------------
  // Event counts
  // ----------------------------------------------------------------------

  logic [3:0] grant_count;
  logic [3:0] drop_count;
  logic [3:0] mix_count;

  always_comb begin
    grant_count = '0;
    drop_count  = '0;
    mix_count   = '0;
    for (int b = 0; b < 8; b++) begin
      grant_count = grant_count + 4'(|grant_input_select[4*b +: 4]);
      drop_count  = drop_count + 4'(drop[b]);
      mix_count   = mix_count + 4'(mix[b]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      grant_increment <= '0;
      drop_increment  <= '0;
      mix_increment   <= '0;
    end else begin
      grant_increment <= 6'(grant_count);
      drop_increment  <= drop_count;
      mix_increment   <= mix_count;
    end
  end

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Chains are stitched in the netlist, so the RTL scan outputs stay 0.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

endmodule
