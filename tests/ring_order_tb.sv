// ----------------------------------------------------------------------
// ring_order_tb.sv  Ring read outcome across a core reset
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module ring_order_tb;

  localparam real CORE_HALF   = 0.588;
  localparam real RING_HALF   = 5.0;
  localparam real RING_OFFSET = 3.3;
  localparam real PULSE_NS    = 6.0;
  localparam real LATE_NS     = 0.6;
  localparam int  SHOWN       = 20;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;

  localparam logic [9:0]  GLOBAL_XOFF       = 10'h002;
  localparam logic [31:0] GLOBAL_XOFF_RESET = 32'h0000_4000;

  localparam int LATE_NONE        = 0;
  localparam int LATE_CORE_BUSY   = 1;
  localparam int LATE_ACKNOWLEDGE = 2;

  localparam int NOT_TAKEN = 0;
  localparam int OPEN      = 1;
  localparam int DONE      = 2;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         slot_sync;
  logic [31:0]  arr_valid;
  logic [767:0] arr_data;
  logic [31:0]  gnt_valid;
  logic [671:0] gnt_data;
  logic [31:0]  xoff_valid;
  logic [255:0] xoff_data;
  logic [31:0]  egr_valid;
  logic [671:0] egr_data;
  logic         ring_in_valid;
  logic         ring_in_sof;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  inkberry_arb dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .slot_sync      (slot_sync),
    .arr_valid      (arr_valid),
    .arr_data       (arr_data),
    .gnt_valid      (gnt_valid),
    .gnt_data       (gnt_data),
    .xoff_valid     (xoff_valid),
    .xoff_data      (xoff_data),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks and idle inputs
  // ----------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    arr_valid = '0;
    arr_data  = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // ----------------------------------------------------------------------
  // Late synchronizer input
  // ----------------------------------------------------------------------
  // One crossing path is made 0.6 ns longer than the other, within the one
  // core period that the constraints allow, so that the two synchronizers
  // can show one core edge's changes a ring cycle apart. Forcing the d input
  // would also force the register that drives it, because the simulators
  // merge a port with its net, so the first stage is written 1 ps after each
  // ring edge with the value that its path had at the edge.
  int   late_path;
  logic core_busy_late;
  logic acknowledge_late;
  logic core_busy_path;
  logic acknowledge_path;
  logic core_busy_first;
  logic acknowledge_first;

  assign #(LATE_NS) core_busy_late   = dut.core_busy;
  assign #(LATE_NS) acknowledge_late = dut.u_reg_file.acknowledge;
  assign core_busy_path   = late_path == LATE_CORE_BUSY ? core_busy_late : dut.core_busy;
  assign acknowledge_path = late_path == LATE_ACKNOWLEDGE ? acknowledge_late : dut.u_reg_file.acknowledge;

  always @(posedge ring_clk) begin
    core_busy_first   = dut.ring_reset_n && core_busy_path;
    acknowledge_first = dut.ring_reset_n && acknowledge_path;
    #(0.001);
    dut.u_ring_node.u_sync_core_busy.first_stage   = core_busy_first;
    dut.u_ring_node.u_sync_acknowledge.first_stage = acknowledge_first;
  end

  // ----------------------------------------------------------------------
  // Core and ring side at the reset
  // ----------------------------------------------------------------------
  // The core enters reset at the first edge whose registers take their
  // reset values, and the state of its acknowledge just before that edge
  // decides the outcome. The ring side's view is the time at which each
  // synchronizer output changes after it.
  bit      watching;
  bit      reset_hit;
  bit      taken;
  bit      withdrawn;
  bit      open_at_reset;
  realtime acknowledge_fall_time;
  realtime core_busy_rise_time;

  always @(posedge core_clk) begin
    if (watching && !reset_hit) begin
      if (dut.u_reg_file.acknowledge)
        taken = 1'b1;
      else if (taken)
        withdrawn = 1'b1;
      if (!dut.core_reset_n) begin
        reset_hit     = 1'b1;
        open_at_reset = dut.u_reg_file.acknowledge;
      end
    end
  end

  always @(negedge dut.u_ring_node.acknowledge_seen)
    if (reset_hit && acknowledge_fall_time < 0.0)
      acknowledge_fall_time = $realtime;

  always @(posedge dut.u_ring_node.core_busy_seen)
    if (reset_hit && core_busy_rise_time < 0.0)
      core_busy_rise_time = $realtime;

  // ----------------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------------
  // Words change 2.5 ns after a ring edge. A word put after edge k leaves
  // the node after edge k + 2.

  task automatic ring_put(input logic valid, input logic sof, input logic [31:0] data);
    @(posedge ring_clk);
    #(2.5);
    ring_in_valid = valid;
    ring_in_sof   = sof;
    ring_in_data  = data;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles)
      ring_put(1'b0, 1'b0, 32'h0);
  endtask

  // Sends one frame to this node and returns the header and data word
  // that leave it, in four ring cycles.
  task automatic ring_frame(input logic [1:0] op, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] header_out, output logic [31:0] data_out);
    ring_put(1'b1, 1'b1, {8'd0, op, 12'd0, address});
    ring_put(1'b1, 1'b0, data);
    @(posedge ring_clk);
    #(1.0);
    header_out = ring_out_data;
    #(1.5);
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = 32'h0;
    @(posedge ring_clk);
    #(1.0);
    data_out = ring_out_data;
  endtask

  task automatic wait_ready();
    while (dut.core_busy || dut.u_ring_node.core_busy_seen || dut.u_ring_node.state != 2'd0)
      @(posedge ring_clk);
    ring_idle(2);
  endtask

  // ----------------------------------------------------------------------
  // One case
  // ----------------------------------------------------------------------
  // Write GLOBAL_XOFF, read it 15 ring cycles later, pull core_rst_n low
  // for 6 ns from offset after the node raises the read's request, and
  // fetch 20 ring cycles after the read.
  bit verbose;
  int cases;
  int wrong;
  int never_held;
  int counts [3];
  int apart;
  int late_count [3];

  function automatic string path_name(int path);
    if (path == LATE_CORE_BUSY)
      return "core_busy late";
    if (path == LATE_ACKNOWLEDGE)
      return "acknowledge late";
    return "no path late";
  endfunction

  function automatic string outcome_name(int outcome);
    if (outcome == OPEN)
      return "open";
    if (outcome == DONE)
      return "done";
    return "not taken";
  endfunction

  task automatic run_case(input real offset, input int path);
    logic [31:0] value;
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] fetch_header;
    logic [31:0] fetch_data;
    bit          refused;
    int          outcome;
    bit          ok;
    string       why;

    late_path = path;
    wait_ready();
    value = {8'd0, 24'h100000 + 24'(cases)};

    // write, then the read 15 ring cycles after its header
    ring_frame(OP_WRITE, GLOBAL_XOFF, value, header, data);
    refused = header[21];
    ring_idle(11);

    watching              = 1'b1;
    reset_hit             = 1'b0;
    taken                 = 1'b0;
    withdrawn             = 1'b0;
    open_at_reset         = 1'b0;
    acknowledge_fall_time = -1.0;
    core_busy_rise_time   = -1.0;
    fork
      begin
        @(posedge dut.u_ring_node.request);
        #(offset);
        core_rst_n = 1'b0;
        #(PULSE_NS);
        core_rst_n = 1'b1;
      end
    join_none
    ring_frame(OP_READ, GLOBAL_XOFF, 32'h0, header, data);
    refused = refused || header[21];

    ring_idle(16);
    ring_frame(OP_FETCH, 10'd0, 32'h0, fetch_header, fetch_data);
    watching = 1'b0;

    // outcome by the core's acknowledge at the reset
    if (open_at_reset)
      outcome = OPEN;
    else if (taken && withdrawn)
      outcome = DONE;
    else
      outcome = NOT_TAKEN;
    counts[outcome]++;
    late_count[path]++;
    cases++;
    if (outcome == OPEN && acknowledge_fall_time >= 0.0 && core_busy_rise_time >= 0.0
        && acknowledge_fall_time != core_busy_rise_time)
      apart++;

    ok  = 1'b1;
    why = "";
    if (refused) begin
      ok  = 1'b0;
      why = "the write or the read came back not taken";
    end else if (fetch_header[19]) begin
      ok  = 1'b0;
      why = "still busy";
    end else if (outcome == DONE) begin
      if (fetch_header[20] || fetch_data != value) begin
        ok  = 1'b0;
        why = $sformatf("expected error 0 and %h, the acknowledge fell before the reset", value);
      end
    end else if (!fetch_header[20]) begin
      ok  = 1'b0;
      why = "expected error 1, the core had not taken the read";
      if (outcome == OPEN)
        why = "expected error 1, the acknowledge was high at the reset";
    end
    if (verbose)
      $display("ring_order: offset %0.1f ns, %s: %s at the reset, error %0d busy %0d data %h, acknowledge seen low at %0.3f ns, core busy seen at %0.3f ns",
               offset, path_name(path), outcome_name(outcome), fetch_header[20], fetch_header[19], fetch_data,
               acknowledge_fall_time, core_busy_rise_time);
    if (!fetch_header[20] && !fetch_header[19] && fetch_data != value && fetch_data != GLOBAL_XOFF_RESET)
      never_held++;
    if (!ok) begin
      if (wrong < SHOWN)
        $display("ring_order: offset %0.1f ns, %s: error %0d busy %0d data %h, %s", offset, path_name(path),
                 fetch_header[20], fetch_header[19], fetch_data, why);
      wrong++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Sweeps
  // ----------------------------------------------------------------------

  initial begin
    verbose       = $test$plusargs("verbose");
    late_path     = LATE_NONE;
    cases         = 0;
    wrong         = 0;
    never_held    = 0;
    apart         = 0;
    watching      = 1'b0;
    reset_hit     = 1'b0;
    for (int k = 0; k < 3; k++) begin
      counts[k]     = 0;
      late_count[k] = 0;
    end
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = 32'h0;
    #(40.0);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;

    for (int path = 0; path < 3; path++) begin
      for (int step = 0; step <= 51; step++)
        run_case(14.0 + 0.1 * step, path);
      for (int step = 0; step <= 80; step++)
        run_case(0.5 * step, path);
    end

    $display("ring_order: %0d cases (%0d with no path late, %0d core_busy late, %0d acknowledge late): %0d not taken, %0d open, %0d done at the reset; %0d open with the synchronizers a ring cycle apart; %0d wrong, %0d of them error 0 with data the register never held",
             cases, late_count[LATE_NONE], late_count[LATE_CORE_BUSY], late_count[LATE_ACKNOWLEDGE],
             counts[NOT_TAKEN], counts[OPEN], counts[DONE], apart, wrong, never_held);
    if (wrong == 0)
      $display("RING_ORDER PASS");
    else
      $display("RING_ORDER FAIL: %0d wrong fetch replies", wrong);
    $finish;
  end

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  initial begin
    #(2000000.0);
    $display("RING_ORDER FAIL: watchdog after %0.0f ns, %0d cases done", $realtime, cases);
    $finish;
  end

endmodule
