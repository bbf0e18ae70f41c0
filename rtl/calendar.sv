// ----------------------------------------------------------------------
// calendar.sv  Calendar copies, slot read, conflicts and swap
// ----------------------------------------------------------------------
module calendar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          running,
  input  logic [3:0]    phase,
  input  logic [7:0]    next_slot_index,
  input  logic          init_busy,
  input  logic [7:0]    init_addr,
  input  logic          commit,
  input  logic [7:0]    commit_index,
  input  logic [191:0]  commit_data,
  input  logic          swap_request,
  input  logic          swap_copy,
  output logic          swap_pending,
  output logic          active_copy,
  output logic [31:0]   reserved_output,
  output logic [159:0]  reserved_input_of,
  output logic [31:0]   reserved_input,
  output logic [5:0]    conflict_increment
);

  logic                slot_read;
  logic                swap;
  logic                read_copy;
  logic                data_copy;
  logic                entry_load;
  logic [1:0][191:0]   copy_data;
  logic [191:0]        entry;
  logic [31:0]         valid;
  logic [31:0][4:0]    input_field;
  logic [31:0][31:0]   claim;
  logic [31:0][31:0]   claimed_before;
  logic [31:0]         stands;
  logic [31:0]         entry_valid;
  logic                count_load;

  // ----------------------------------------------------------------------
  // Active copy and swap
  // ----------------------------------------------------------------------
  // The entry of the next slot is read in phase 8, so that it is resolved
  // and registered by edge 0. The flip happens at the edge that issues the
  // slot 0 read, in slot 255, and that read and any commit in the same
  // cycle already use the new roles. A request names the copy that is to
  // become active; it is pending only while that copy is not the one being
  // read, so a request for the active or already pending copy changes
  // nothing, and one that arrives in the cycle of the flip is judged
  // against the new roles and waits for the next wrap if it still differs.
  assign slot_read = running && (phase == 4'd8);
  assign swap      = slot_read && (next_slot_index == 8'd0) && swap_pending;
  assign read_copy = active_copy ^ swap;

  always_ff @(posedge clk)
    if (!rst_n) begin
      active_copy  <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      active_copy  <= read_copy;
      swap_pending <= (swap_request && swap_copy != read_copy) || (swap_pending && !swap);
    end

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------
  for (genvar c = 0; c < 2; c++) begin : copy
    logic       commit_here;
    logic       read_here;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign commit_here = commit && (read_copy != 1'(c));
    assign read_here   = slot_read && (read_copy == 1'(c));
    assign enable      = init_busy || commit_here || read_here;
    assign write       = init_busy || commit_here;
    assign address     = init_busy ? init_addr : (commit_here ? commit_index : next_slot_index);

    // Initialization writes zero
    for (genvar m = 0; m < 3; m++) begin : part
      cal_ram u_cal_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (commit_data[64*m +: 64] & {64{!init_busy}}),
        .read_data  (copy_data[c][64*m +: 64])
      );
    end
  end

  // ----------------------------------------------------------------------
  // Conflict resolution
  // ----------------------------------------------------------------------
  // The copy that was read is kept in a second flop beside active_copy,
  // so that the 192 data multiplexers do not load the macro enables.
  always_ff @(posedge clk)
    if (!rst_n)
      data_copy <= 1'b0;
    else if (slot_read)
      data_copy <= read_copy;

  assign entry = copy_data[data_copy];

  // claim[j] is the one-hot input of output j, and claimed_before[j] the
  // inputs claimed by lower outputs (Sklansky prefix OR).
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      valid[j]       = entry[6*j + 5];
      input_field[j] = entry[6*j +: 5];
      claim[j]       = valid[j] ? (32'd1 << input_field[j]) : 32'd0;
    end

    claimed_before[0] = '0;
    for (int j = 1; j < 32; j++)
      claimed_before[j] = claim[j - 1];
    for (int stage = 0; stage < 5; stage++)
      for (int j = 0; j < 32; j++)
        if (((j >> stage) & 1) != 0)
          claimed_before[j] = claimed_before[j] | claimed_before[((j >> stage) << stage) - 1];

    for (int j = 0; j < 32; j++)
      stands[j] = valid[j] && !(|(claim[j] & claimed_before[j]));
  end

  // ----------------------------------------------------------------------
  // Entry register
  // ----------------------------------------------------------------------
  // Slot 0 after initialization has no read in phase 8 before it. Both
  // copies are zero then, so the register keeps its reset value.
  always_ff @(posedge clk)
    if (!rst_n)
      entry_load <= 1'b0;
    else
      entry_load <= slot_read;

  logic entry_clock;

  clock_gate u_entry_clock_gate (
    .clock       (clk),
    .enable      (entry_load || !rst_n),
    .test_enable (scan_en),
    .gated_clock (entry_clock)
  );

  // The lowest reservation of an input always stands, so every claimed
  // input is held.
  always_ff @(posedge entry_clock)
    if (!rst_n) begin
      reserved_output   <= '0;
      reserved_input_of <= '0;
      reserved_input    <= '0;
      entry_valid       <= '0;
    end else begin
      reserved_output   <= stands;
      reserved_input_of <= input_field;
      reserved_input    <= claimed_before[31] | claim[31];
      entry_valid       <= valid;
    end

  // Dropped reservations
  // They are counted in cycle 1, to keep the count out of the cycle that
  // follows the macro read.
  assign count_load = running && (phase == 4'd1);

  always_ff @(posedge clk)
    if (!rst_n)
      conflict_increment <= '0;
    else
      conflict_increment <= count_load ? 6'($countones(entry_valid & ~reserved_output)) : 6'd0;

endmodule
