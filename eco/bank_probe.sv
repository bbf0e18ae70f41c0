// ----------------------------------------------------------------------
// bank_probe.sv  Arrival and grant collisions at one bank, all orders
// ----------------------------------------------------------------------
module bank_probe;
  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;

  logic init_busy = 0;
  logic [6:0] init_addr = 0;
  logic arrival_load = 0;
  logic [3:0] arrival_valid = 0;
  logic [19:0] arrival_dest = 0;
  logic [59:0] arrival_seq = 0;
  logic [15:0] arrival_profile = 0;
  logic [3:0] final_valid = 0;
  logic [19:0] final_output = 0;
  logic [3:0] final_kind = 0;
  logic [223:0] xoff_lv, xon_lv;
  logic [3:0] gis; logic [31:0] gos; logic [1:0] gi; logic [4:0] go; logic gk; logic [14:0] gseq;
  logic ev, en_, em; logic [6:0] ea;
  logic exon, exoff; logic [1:0] einp; logic [4:0] eq; logic inc, dec, drop, mix;

  voq_bank dut (.clk, .rst_n, .scan_en(1'b1), .init_busy, .init_addr, .arrival_load, .arrival_valid,
    .arrival_dest, .arrival_seq, .arrival_profile, .final_valid, .final_output, .final_kind,
    .queue_xoff_level(xoff_lv), .queue_xon_level(xon_lv),
    .grant_input_select(gis), .grant_output_select(gos), .grant_input(gi), .grant_output(go),
    .grant_kind(gk), .grant_seq(gseq), .exact_valid(ev), .exact_address(ea), .exact_nonempty(en_),
    .exact_more(em), .event_xon(exon), .event_xoff(exoff), .event_input(einp), .event_queue(eq),
    .occupancy_increment(inc), .occupancy_decrement(dec), .drop(drop), .mix(mix));

  // xon levels: profile 0 16381, 1 16382, 2 16383, 3 0
  localparam int XONL [4] = '{16381, 16382, 16383, 0};
  initial begin
    xoff_lv = '0; xon_lv = '0;
    for (int p = 0; p < 16; p++) begin
      xoff_lv[14*p +: 14] = 14'd100;
      xon_lv[14*p +: 14]  = (p < 4) ? 14'(XONL[p]) : 14'd0;
    end
  end

  int errors = 0;
  int cases = 0;
  int hist [4][0:9];   // [input][grant read edge - arrival read edge], 0 merged, full queue only
  int edge_n;
  int slot_drops, slot_inc, slot_dec, slot_xon [128], slot_xoff [128];
  int arr_read_edge [4], gnt_read_edge [4];
  bit merged [4];
  int max_grant_edge, max_arrival_edge;
  logic [14:0] seen_seq [4];
  bit seen_grant [4];

  // exact write invariant, and event log
  always @(negedge clk) if (rst_n) begin
    if (dut.update_valid) begin
      if (en_ !== (dut.update_result.occupancy >= 1) || em !== (dut.update_result.occupancy >= 2)) begin
        errors++;
        if (errors < 20) $display("EXACT mismatch addr %h occ %0d ne %b more %b", ea, dut.update_result.occupancy, en_, em);
      end
    end
    slot_drops += drop; slot_inc += inc; slot_dec += dec;
    if (exon) slot_xon[{einp, eq}]++;
    if (exoff) slot_xoff[{einp, eq}]++;
    if (dut.read_valid) begin
      if (dut.read_grant) begin
        gnt_read_edge[dut.read_address[6:5]] = edge_n;
        merged[dut.read_address[6:5]] = dut.read_arrival;
        seen_seq[dut.read_address[6:5]] = gseq;
        seen_grant[dut.read_address[6:5]] = 1;
        if (edge_n > max_grant_edge) max_grant_edge = edge_n;
      end
      if (dut.read_arrival) begin
        arr_read_edge[dut.read_address[6:5]] = edge_n;
        if (edge_n > max_arrival_edge) max_arrival_edge = edge_n;
      end
    end
  end

  function automatic logic [63:0] mk(int occ, int head, int tail, bit x, int prof);
    return {15'd0, 4'(prof), x, 15'(tail), 15'(head), 14'(occ)};
  endfunction

  // g[k]: 0 none, else final edge; a[k]: 0 none, 1 arrival to granted queue, 2 arrival to queue (k,31)
  task automatic run_case(int g [4], int a [4], int occ0, int rot, bit x0);
    int out [4];
    int exp_drops, exp_net;
    int dl;
    for (int k = 0; k < 4; k++) begin
      out[k] = k + 1;
      dut.u_voq_ram.u_macro.memory[{2'(k), 5'(out[k])}] = mk(occ0, 1000 + k, (1000 + k + occ0 - 1) % 32768, x0, (k + rot) % 4);
      dut.u_voq_ram.u_macro.memory[{2'(k), 5'd31}] = mk(16383, 2000 + k, (2000 + k + 16382) % 32768, 1'b1, (k + rot) % 4);
      arr_read_edge[k] = -1; gnt_read_edge[k] = -1; merged[k] = 0; seen_grant[k] = 0;
    end
    for (int q = 0; q < 128; q++) begin slot_xon[q] = 0; slot_xoff[q] = 0; end
    slot_drops = 0; slot_inc = 0; slot_dec = 0; max_grant_edge = 0; max_arrival_edge = 0;
    // cycle 0: arrival port registers load at edge 1
    edge_n = 0;
    arrival_load = 1;
    @(posedge clk); edge_n = 1;
    #1;
    arrival_load = 0;
    // port registers load at edge 1
    for (int k = 0; k < 4; k++) begin
      arrival_valid[k] = a[k] != 0;
      arrival_dest[5*k +: 5] = (a[k] == 2) ? 5'd31 : 5'(out[k]);
      arrival_seq[15*k +: 15] = (a[k] == 2) ? 15'((2000 + k + 16383) % 32768) : 15'((1000 + k + occ0) % 32768);
      arrival_profile[4*k +: 4] = 4'((k + rot) % 4);
    end
    for (int e = 2; e <= 16; e++) begin
      @(posedge clk); edge_n = e;
      #1;
      // final at edge e: final_valid high in cycle e
      for (int k = 0; k < 4; k++) begin
        final_valid[k] = (g[k] == e);
        final_output[5*k +: 5] = 5'(out[k]);
        final_kind[k] = 0;
      end
    end
    for (int e = 0; e < 4; e++) @(posedge clk);
    #1;
    // a case whose reads overrun the schedule is not a legal slot
    if (max_grant_edge > 9 || max_arrival_edge > 10) return;
    cases++;
    exp_drops = 0; exp_net = 0;
    for (int k = 0; k < 4; k++) begin
      logic [63:0] w;
      int occ_e, head_e, xon_exp, xoff_exp;
      bit x_e;
      bit full;
      full = occ0 == 16383;
      if (a[k] == 2) exp_drops++;
      if (a[k] == 1 && full) exp_drops++;
      occ_e = occ0 - (g[k] != 0) + ((a[k] == 1 && !full) ? 1 : 0);
      exp_net += occ_e - occ0;
      w = dut.u_voq_ram.u_macro.memory[{2'(k), 5'(out[k])}];
      if (w[13:0] != 14'(occ_e)) begin errors++; if (errors < 40) $display("OCC k%0d g%0d a%0d occ0 %0d: got %0d exp %0d", k, g[k], a[k], occ0, w[13:0], occ_e); end
      if (g[k] != 0 && (!seen_grant[k] || seen_seq[k] != 15'(1000 + k))) begin errors++; if (errors < 40) $display("SEQ k%0d", k); end
      if (full) begin
        head_e = 1000 + k + (g[k] != 0);
        if (w[28:14] != 15'(head_e) || w[43:29] != 15'((1000 + k + occ0 - 1) % 32768)) begin errors++; if (errors < 40) $display("HEAD/TAIL k%0d", k); end
        xon_exp = (g[k] != 0 && x0 && 16382 <= XONL[(k + rot) % 4]) ? 1 : 0;
        if (slot_xon[{2'(k), 5'(out[k])}] != xon_exp || slot_xoff[{2'(k), 5'(out[k])}] != 0) begin
          errors++; if (errors < 40) $display("EVENTS full k%0d g%0d a%0d x0 %0d prof %0d: xon %0d xoff %0d exp xon %0d", k, g[k], a[k], x0, (k+rot)%4, slot_xon[{2'(k), 5'(out[k])}], slot_xoff[{2'(k), 5'(out[k])}], xon_exp);
        end
        if (w[44] != (x0 && !xon_exp)) begin errors++; if (errors < 40) $display("XOFF bit k%0d", k); end
        if (g[k] != 0 && a[k] == 1) begin
          int d;
          d = merged[k] ? 0 : gnt_read_edge[k] - arr_read_edge[k];
          if (d < 0) d = 9;  // arrival after grant
          hist[k][d]++;
        end
      end
      if (slot_xon[{2'(k), 5'd31}] != 0 || slot_xoff[{2'(k), 5'd31}] != 0) begin errors++; end
      if (dut.u_voq_ram.u_macro.memory[{2'(k), 5'd31}][13:0] != 14'd16383) begin errors++; end
    end
    if (slot_drops != exp_drops) begin errors++; if (errors < 40) $display("DROPS got %0d exp %0d occ0 %0d g %p a %p", slot_drops, exp_drops, occ0, g, a); end
    if (slot_inc - slot_dec != exp_net) begin errors++; if (errors < 40) $display("NET got %0d exp %0d occ0 %0d g %p a %p", slot_inc - slot_dec, exp_net, occ0, g, a); end
  endtask

  localparam int GE [5] = '{0, 2, 3, 4, 6};
  initial begin
    int g [4]; int a [4];
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    repeat (2) @(posedge clk);
    #1;
    for (int occsel = 0; occsel < 2; occsel++)
    for (int x0 = 0; x0 < 2; x0++)
    for (int rot = 0; rot < 4; rot++)
    for (int c = 0; c < 15*15*15*15; c++) begin
      int r;
      r = c;
      for (int k = 0; k < 4; k++) begin
        g[k] = GE[(r % 15) / 3];
        a[k] = (r % 15) % 3;
        r = r / 15;
      end
      run_case(g, a, occsel == 0 ? 16383 : 16382, rot, 1'(x0));
    end
    $display("cases %0d errors %0d", cases, errors);
    for (int k = 0; k < 4; k++)
      $display("input %0d full-queue arrival+grant: merged %0d, d1 %0d, d2 %0d, d3 %0d, d4 %0d, d5 %0d, d6 %0d, d7 %0d, after-grant %0d",
               k, hist[k][0], hist[k][1], hist[k][2], hist[k][3], hist[k][4], hist[k][5], hist[k][6], hist[k][7], hist[k][9]);
    $finish;
  end
endmodule
