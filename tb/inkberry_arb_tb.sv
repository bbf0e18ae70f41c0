// ----------------------------------------------------------------------
// inkberry_arb_tb.sv  Self-checking top-level testbench of the arbiter
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module inkberry_arb_tb;

  // ----------------------------------------------------------------------
  // Sizes, opcodes and register map
  // ----------------------------------------------------------------------
  localparam int PORTS     = 32;
  localparam int QUEUES    = 1024;
  localparam int MAX_SLOTS = 8192;
  localparam int MAX_SETUP = 2048;
  localparam int MAX_XOFF  = 32768;
  localparam int SB_DEPTH  = 64;
  localparam int DEEP      = 16384;
  localparam int DEEP_QUEUES = 16;
  localparam int FRAMES    = 1024;
  localparam int WATCHED   = 256;
  localparam int HYPS      = 8;
  localparam int PEND      = 4;
  localparam int FULL      = 16383;
  localparam int FAR       = 32'h3fff_0000;

  // A reset input takes effect at the third edge of its clock after it falls,
  // and the logic runs again from the fifth edge after it rises.
  localparam int RESET_ASSERT_EDGE  = 3;
  localparam int RESET_RELEASE_EDGE = 5;

  localparam bit [1:0] OP_WRITE = 2'd0;
  localparam bit [1:0] OP_READ  = 2'd1;
  localparam bit [1:0] OP_FETCH = 2'd2;
  localparam bit [1:0] OP_NOP   = 2'd3;

  localparam bit [9:0] A_CTRL        = 10'h000;
  localparam bit [9:0] A_STATUS      = 10'h001;
  localparam bit [9:0] A_GLOBAL_XOFF = 10'h002;
  localparam bit [9:0] A_GLOBAL_XON  = 10'h003;
  localparam bit [9:0] A_TOTAL       = 10'h004;
  localparam bit [9:0] A_QUEUE_XOFF  = 10'h010;
  localparam bit [9:0] A_QUEUE_XON   = 10'h020;
  localparam bit [9:0] A_CAL_INDEX   = 10'h030;
  localparam bit [9:0] A_CAL_DATA    = 10'h031;
  localparam bit [9:0] A_CAL_COMMIT  = 10'h037;
  localparam bit [9:0] A_CAL_SWAP    = 10'h038;
  localparam bit [9:0] A_CONFLICTS   = 10'h040;
  localparam bit [9:0] A_DROPS       = 10'h041;
  localparam bit [9:0] A_GRANTS      = 10'h042;
  localparam bit [9:0] A_MIXED       = 10'h043;
  localparam bit [9:0] A_HOLD        = 10'h3fe;
  localparam bit [9:0] A_MARKER      = 10'h3ff;

  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_RW       = 1;
  localparam int KIND_RO       = 2;
  localparam int KIND_WO       = 3;

  localparam int MODE_NONE  = 0;
  localparam int MODE_EXACT = 1;
  localparam int MODE_LOOSE = 2;

  localparam int S_RESET = 0;
  localparam int S_INIT  = 1;
  localparam int S_RUN   = 2;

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
  // Run control
  // ----------------------------------------------------------------------
  string test_name;
  real   period_ns;
  real   watchdog_ns;
  int    errors;
  bit    finished;
  int    max_gap;
  bit    gbps_valid;
  real   gbps;
  int    junk_mode;
  bit    ring_trace;
  int    n_grants;
  int    n_lines;
  int    n_xoff;
  int    n_glob;
  int    n_frames;

  // ----------------------------------------------------------------------
  // Core monitor state
  // ----------------------------------------------------------------------
  int          ccyc;
  int          cstate;
  int          release_cyc;
  int          quiet_from;
  bit          after_clear;
  bit          init_late;
  int          phase;
  int          slot_abs;
  int          last_sync_cyc;
  int          core_fall_cyc;
  int          core_rise_cyc;
  bit          core_released;
  int unsigned idle_last;
  int          n_idle_edges;
  int          n_idle_bad;
  realtime     core_edge_t;
  realtime     ring_edge_t;
  bit          nd_run;
  int          nd_phase;
  int          nd_slot;
  bit          rec_v [2][PORTS];
  logic [20:0] rec_w [2][PORTS];
  bit          rec_o [2][PORTS];

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------
  bit           case_run;
  logic [31:0]  c_params [0:15];
  logic [799:0] c_arr [0:MAX_SLOTS-1];
  logic [703:0] c_gnt [0:MAX_SLOTS-1];
  logic [43:0]  c_setup [0:MAX_SETUP-1];
  logic [11:0]  c_xoff [0:MAX_XOFF-1];
  logic [1:0]   c_glob [0:MAX_SLOTS-1];
  int           c_start;
  int           c_slots;
  int           c_setups;
  int           c_xoffs;
  int           c_from;
  int           c_to;
  int           c_arrivals;
  int           c_hold;
  int           c_gap;
  int           c_held_slot;
  int           xm_next [MAX_XOFF];
  int           xm_ptr [QUEUES];
  int           xm_model [QUEUES];
  int           xm_seen [QUEUES];
  int           xm_free [QUEUES];
  bit           xm_state [QUEUES];
  int           xm_event [QUEUES];
  int           m_in [PORTS];
  int           m_out [PORTS];

  // ----------------------------------------------------------------------
  // Scoreboard of bench-made traffic
  // ----------------------------------------------------------------------
  int          sb_mode;
  int          sb_cnt [QUEUES];
  int          sb_head [QUEUES];
  logic [14:0] sb_seq [QUEUES][SB_DEPTH];
  int          deep_index [QUEUES];
  int          deep_n;
  logic [14:0] deep_seq [DEEP_QUEUES][DEEP];
  bit          sb_snap [QUEUES];
  logic [3:0]  sb_prof [QUEUES];
  bit          sb_granted [QUEUES];
  int          sb_total;
  int          sb_grants;
  int          sb_drops;
  int          sb_mixed;
  bit          pend_v [PORTS];
  logic [23:0] pend_w [PORTS];

  int          thr_xoff [16];
  int          thr_xon [16];
  int          gxoff;
  int          gxon;
  bit          g_state;
  int          g_change;
  bit          glob_check;

  int          hy_n [QUEUES];
  bit          hy_x [QUEUES][HYPS];
  int          hy_pn [QUEUES][HYPS];
  bit          hy_pv [QUEUES][HYPS][PEND];
  int          hy_pd [QUEUES][HYPS][PEND];
  int          hw_list [WATCHED];
  int          hw_n;
  bit          hw_in [QUEUES];
  bit          dfr_v [PORTS];
  logic [23:0] dfr_w [PORTS];
  int          dfr_t [PORTS];

  logic [191:0] cal_copy [2][256];
  bit           cal_active;
  int           cal_swap_at;
  int           cal_conflicts;
  int           cs_res [2][PORTS];
  int           cs_in [2][PORTS];
  bit           cs_any [2];
  int           link_msgs [PORTS];

  bit          tg_on;
  bit [31:0]   tg_mask;
  bit [31:0]   tg_alt;
  logic [2:0]  tg_class [PORTS];
  bit          tg_fixed;
  bit          tg_probe;
  int          tg_shift;
  int          tg_first;
  int          tg_last;
  logic [14:0] tg_seq [QUEUES];

  // Directed arrivals and the grant log
  localparam int DIRECTED = 256;
  localparam int LOGGED   = 512;
  int          dr_n;
  int          dr_slot [DIRECTED];
  int          dr_input [DIRECTED];
  logic [23:0] dr_word [DIRECTED];
  bit          gl_on;
  int          gl_n;
  int          gl_slot [LOGGED];
  int          gl_cycle [LOGGED];
  int          gl_input [LOGGED];
  logic [20:0] gl_word [LOGGED];
  bit          gl_sync [LOGGED];

  // ----------------------------------------------------------------------
  // Ring monitor and access tracking
  // ----------------------------------------------------------------------
  int          rcyc;
  int          rmon_done;
  bit          rin_v [256];
  bit          rin_s [256];
  logic [31:0] rin_d [256];
  bit          rres_lost [256];
  bit          rres_acted [256];
  logic [31:0] rres_out [256];
  bit          ring_fwd;
  bit          ring_rst_level;
  int          ring_rst_a;
  int          ring_rst_r;

  int          fr_wr;
  int          fr_rd;
  int          fr_h [FRAMES];
  logic [31:0] fr_hdr [FRAMES];
  logic [31:0] fr_dat [FRAMES];
  bit          fr_done [FRAMES];
  bit          fr_lost [FRAMES];
  bit          fr_acted [FRAMES];
  bit          fr_nt [FRAMES];
  bit          fr_busy [FRAMES];
  bit          fr_err [FRAMES];
  logic [31:0] fr_rdata [FRAMES];

  bit          rs_last_valid;
  int          rs_last;
  bit          rs_closed;
  bit          rs_acc_known;
  bit          rs_err_exp;
  bit          rs_read_known;
  logic [31:0] rs_read_val;
  logic [31:0] rs_read_mask;
  int          rs_unsure_until;
  int          rr_applied;
  logic [31:0] sh_val [128];
  bit          sh_known [128];
  int          cr_ev [64];
  int          cr_n;
  int          cr_done;
  int          core_rst_rc;
  int          core_ready_rc;

  // ----------------------------------------------------------------------
  // Output hash
  // ----------------------------------------------------------------------
  // Each domain folds its outputs in at every rising edge of its clock, from
  // the first edge after its reset input is first released. A read at the
  // edge gets the value held before it, because every output is a flop
  // written with a nonblocking assignment. scan_out is left out, because the
  // chains are stitched only in the netlist and the RTL ties it to 0.
  localparam int CORE_OUT_WORDS = 27;
  localparam longint unsigned HASH_START = 64'hcbf2_9ce4_8422_2325;

  longint unsigned core_hash;
  longint unsigned ring_hash;
  bit              core_hashing;
  bit              ring_hashing;

  function automatic longint unsigned hash_word(longint unsigned hash, logic [63:0] word);
    hash = (hash ^ word) * 64'h0000_0100_0000_01b3;
    return hash ^ (hash >> 29);
  endfunction

  always @(posedge core_clk) begin
    logic [64*CORE_OUT_WORDS-1:0] value;
    if (core_rst_n === 1'b1)
      core_hashing = 1'b1;
    if (core_hashing) begin
      value = 1728'({slot_sync, gnt_valid, gnt_data, xoff_valid, xoff_data, egr_valid, egr_data});
      for (int k = 0; k < CORE_OUT_WORDS; k++)
        core_hash = hash_word(core_hash, value[64*k +: 64]);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1)
      ring_hashing = 1'b1;
    if (ring_hashing)
      ring_hash = hash_word(ring_hash, 64'({ring_out_valid, ring_out_sof, ring_out_data}));
  end

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------
  function automatic void fail(string msg);
    if (finished)
      return;
    errors++;
    if (errors <= 25)
      $display("[%0.3f ns] ERROR %s", $realtime, msg);
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    $display("checked: %0d grants, %0d model slots, %0d XOFF messages, %0d global levels, %0d ring accesses",
             n_grants, n_lines, n_xoff, n_glob, n_frames);
    $display("checked: %0d idle SRAM port clock edges after the first reset, %0d of them outside reset",
             n_idle_edges, n_idle_bad);
    if (max_gap > 0)
      $display("FIGURE slot_cycles %0d", max_gap);
    if (gbps_valid)
      $display("FIGURE port_gbps %0.3f", gbps);
    $display("OUTPUT HASH %016h", hash_word(core_hash, ring_hash));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    finished = 1;
    $finish;
  endfunction

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------
  function automatic int reg_kind(bit [9:0] a);
    if (a == A_CTRL || a == A_GLOBAL_XOFF || a == A_GLOBAL_XON)
      return KIND_RW;
    if (a == A_STATUS || a == A_TOTAL)
      return KIND_RO;
    if (a >= 10'h010 && a <= 10'h036)
      return KIND_RW;
    if (a == A_CAL_COMMIT)
      return KIND_WO;
    if (a == A_CAL_SWAP)
      return KIND_RW;
    if (a >= A_CONFLICTS && a <= A_MIXED)
      return KIND_RW;
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] reg_mask(bit [9:0] a);
    if (a == A_CTRL)
      return 32'h1;
    if (a == A_GLOBAL_XOFF || a == A_GLOBAL_XON || a == A_TOTAL)
      return 32'hff_ffff;
    if (a >= 10'h010 && a <= 10'h02f)
      return 32'h3fff;
    if (a == A_CAL_INDEX)
      return 32'hff;
    if (a == A_CAL_SWAP)
      return 32'h3;
    return 32'hffff_ffff;
  endfunction

  function automatic logic [31:0] reg_default(bit [9:0] a);
    if (a == A_CTRL)
      return 32'h1;
    if (a == A_GLOBAL_XOFF)
      return 32'h4000;
    if (a == A_GLOBAL_XON)
      return 32'h2000;
    if (a >= 10'h010 && a <= 10'h01f)
      return 32'h40;
    if (a >= 10'h020 && a <= 10'h02f)
      return 32'h20;
    return 32'h0;
  endfunction

  function automatic void shadow_defaults();
    for (int a = 0; a < 128; a++) begin
      sh_val[a]   = reg_default(10'(a));
      sh_known[a] = 1'b1;
    end
  endfunction

  function automatic void shadow_write(bit [9:0] a, logic [31:0] data);
    if (a >= 128 || a == A_CAL_SWAP)
      return;
    if (a >= A_CONFLICTS && a <= A_MIXED) begin
      sh_val[a]   = 32'h0;
      sh_known[a] = 1'b0;
    end else if (reg_kind(a) == KIND_RW) begin
      sh_val[a]   = data & reg_mask(a);
      sh_known[a] = 1'b1;
    end
  endfunction

  // Counters and the total move with traffic, so the tests check them.
  // CAL_SWAP follows the calendar model, which case runs do not keep. The
  // core reads it a slot or two before the frame is resolved, so its bits
  // are left unchecked near a wrap.
  function automatic void shadow_expect(bit [9:0] a, output logic [31:0] value, output logic [31:0] mask);
    value = 32'h0;
    mask  = 32'h0;
    if (a == A_STATUS) begin
      value = 32'h1;
      mask  = 32'hffff_00f1;
    end else if (a == A_CAL_SWAP) begin
      value = {30'd0, cal_active, cal_swap_at >= 0};
      mask  = (sh_known[a] && !case_run && !swap_near()) ? 32'hffff_ffff : ~reg_mask(a);
    end else if (a == A_TOTAL) begin
      mask = 32'hff00_0000;
    end else if (a >= A_CONFLICTS && a <= A_MIXED) begin
      mask = 32'h0;
    end else if (a < 128) begin
      value = sh_val[a];
      mask  = sh_known[a] ? 32'hffff_ffff : ~reg_mask(a);
    end
  endfunction

  // Values that the core itself acts on
  function automatic void config_written(bit [9:0] a, logic [31:0] data);
    if (a >= A_QUEUE_XOFF && a < A_QUEUE_XOFF + 16)
      thr_xoff[a - A_QUEUE_XOFF] = int'(data[13:0]);
    else if (a >= A_QUEUE_XON && a < A_QUEUE_XON + 16)
      thr_xon[a - A_QUEUE_XON] = int'(data[13:0]);
    else if (a == A_GLOBAL_XOFF)
      gxoff = int'(data[23:0]);
    else if (a == A_GLOBAL_XON)
      gxon = int'(data[23:0]);
    else if (a == A_GRANTS)
      sb_grants = 0;
    else if (a == A_DROPS)
      sb_drops = 0;
    else if (a == A_MIXED)
      sb_mixed = 0;
  endfunction

  // ----------------------------------------------------------------------
  // State at core reset
  // ----------------------------------------------------------------------
  function automatic void clear_records();
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < PORTS; i++) begin
        rec_v[p][i] = 1'b0;
        rec_w[p][i] = '0;
        rec_o[p][i] = 1'b0;
      end
  endfunction

  function automatic void core_state_clear();
    clear_records();
    for (int q = 0; q < QUEUES; q++) begin
      sb_cnt[q]     = 0;
      sb_head[q]    = 0;
      sb_snap[q]    = 1'b0;
      sb_prof[q]    = 4'd0;
      hy_n[q]       = 1;
      hy_x[q][0]    = 1'b0;
      hy_pn[q][0]   = 0;
      hw_in[q]      = 1'b0;
      sb_granted[q] = 1'b0;
      tg_seq[q]     = 15'($urandom);
    end
    for (int i = 0; i < PORTS; i++) begin
      pend_v[i] = 1'b0;
      pend_w[i] = '0;
      dfr_v[i]  = 1'b0;
      dfr_w[i]  = '0;
      dfr_t[i]  = 0;
    end
    for (int p = 0; p < 16; p++) begin
      thr_xoff[p] = 64;
      thr_xon[p]  = 32;
    end
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 256; k++)
        cal_copy[c][k] = '0;
      for (int j = 0; j < PORTS; j++) begin
        cs_res[c][j] = -1;
        cs_in[c][j]  = -1;
      end
      cs_any[c] = 1'b0;
    end
    for (int i = 0; i < PORTS; i++)
      link_msgs[i] = 0;
    cal_active    = 1'b0;
    cal_swap_at   = -1;
    cal_conflicts = 0;
    gxoff     = 32'h4000;
    gxon      = 32'h2000;
    g_state   = 1'b1;
    g_change  = ccyc;
    sb_total  = 0;
    sb_grants = 0;
    sb_drops  = 0;
    sb_mixed  = 0;
    hw_n      = 0;
  endfunction

  function automatic void enter_reset();
    cstate      = S_RESET;
    quiet_from  = ccyc + 1;
    after_clear = 1'b0;
    init_late   = 1'b0;
    phase       = 0;
    slot_abs    = 0;
    core_state_clear();
    if (cr_n < 64) begin
      cr_ev[cr_n] = rcyc;
      cr_n++;
    end
    core_rst_rc = rcyc;
  endfunction

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        core_edge_t = $realtime;
    end
  endtask

  // The odd offset keeps ring edges away from core edges.
  task automatic run_ring_clock();
    #(3.137);
    forever begin
      ring_clk = ~ring_clk;
      if (ring_clk)
        ring_edge_t = $realtime;
      #(5.0);
    end
  endtask

  // ----------------------------------------------------------------------
  // Bench-made traffic
  // ----------------------------------------------------------------------
  // Each slot's arrivals form a partial permutation, so every cell is
  // granted in the next slot and the expected matching is exact.
  function automatic logic [191:0] entry_at(int n);
    return cal_copy[cal_active ^ (cal_swap_at >= 0 && n >= cal_swap_at)][n % 256];
  endfunction

  function automatic void traffic_make(int n, inout logic [31:0] valid, inout logic [767:0] data);
    logic [191:0] entry;
    bit [31:0]    claimed;
    bit [31:0]    stands;
    int           f;
    int           q;
    for (int k = 0; k < dr_n; k++)
      if (dr_slot[k] == n) begin
        valid[dr_input[k]] = 1'b1;
        data[24*dr_input[k] +: 24] = dr_word[k];
      end
    if (tg_on && tg_probe) begin
      entry   = entry_at(n + 1);
      claimed = '0;
      stands  = '0;
      for (int j = 0; j < PORTS; j++)
        if (entry[6*j + 5] && !claimed[entry[6*j +: 5]]) begin
          claimed[entry[6*j +: 5]] = 1'b1;
          stands[j] = 1'b1;
        end
      for (int j = 0; j < PORTS; j++) begin
        f = int'(entry[6*j +: 5]);
        if (!stands[j] && claimed[f] && !valid[f]) begin
          q = f * PORTS + j;
          valid[f] = 1'b1;
          data[24*f +: 24] = {tg_seq[q], 3'd0, 1'b0, 5'(j)};
          tg_seq[q] = tg_seq[q] + 15'd1;
        end
      end
      return;
    end
    for (int i = 0; i < PORTS; i++) begin
      int dest;
      int q;
      if (!tg_on || !tg_mask[i] || n < tg_first || n > tg_last)
        continue;
      if (tg_alt[i] && ((n + i) % 2) != 0)
        continue;
      dest = tg_fixed ? (i + tg_shift) % PORTS : (i + n + tg_shift) % PORTS;
      q = i * PORTS + dest;
      valid[i] = 1'b1;
      data[24*i +: 24] = {tg_seq[q], tg_class[i], 1'b0, 5'(dest)};
      tg_seq[q] = tg_seq[q] + 15'd1;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Case line of a slot
  // ----------------------------------------------------------------------
  // From the hold line on, the lines are shifted by the slots spent on the
  // held writes. Those slots, and every slot until the first grant after
  // the hold, have no line (-1).
  function automatic int case_line(int n);
    int line;
    line = n - c_start;
    if (c_hold < 0 || line < c_hold)
      return line;
    if (c_gap < 0 || line < c_hold + c_gap)
      return -1;
    return line - c_gap;
  endfunction

  // ----------------------------------------------------------------------
  // Core inputs, a quarter period after the edge
  // ----------------------------------------------------------------------
  function automatic void core_drive();
    logic [31:0]  valid;
    logic [767:0] data;
    int           line;
    valid = '0;
    data  = '0;
    for (int i = 0; i < PORTS; i++)
      pend_v[i] = 1'b0;
    if (nd_run && nd_phase == 0) begin
      if (case_run) begin
        line = case_line(nd_slot);
        if (line >= 0 && line < c_slots) begin
          for (int i = 0; i < PORTS; i++) begin
            valid[i] = c_arr[line][25*i + 24];
            data[24*i +: 24] = c_arr[line][25*i +: 24];
          end
        end
      end else begin
        traffic_make(nd_slot, valid, data);
      end
      for (int i = 0; i < PORTS; i++) begin
        pend_v[i] = valid[i];
        pend_w[i] = data[24*i +: 24];
        if (!valid[i] && junk_mode != 0)
          data[24*i +: 24] = 24'($urandom);
      end
    end else if (junk_mode != 0) begin
      // Arrivals outside cycle 0, and during reset and initialization, must be ignored.
      valid = (cstate == S_RUN) ? $urandom : 32'hffff_ffff;
      for (int i = 0; i < PORTS; i++)
        data[24*i +: 24] = 24'($urandom);
    end
    arr_valid = valid;
    arr_data  = data;
  endfunction

  // ----------------------------------------------------------------------
  // Scoreboard updates
  // ----------------------------------------------------------------------
  // Each queue keeps the XOFF states it may be in, each with the messages
  // still owed. An arrival and a grant on one queue in one slot may reach the
  // threshold checks in either order, so both outcomes are kept until the
  // messages on the link tell them apart.
  function automatic void hy_watch(int q);
    if (hw_in[q])
      return;
    if (hw_n >= WATCHED) begin
      fail("bench: too many queues with XOFF messages owed");
      return;
    end
    hw_list[hw_n] = q;
    hw_n++;
    hw_in[q] = 1'b1;
  endfunction

  function automatic void hy_add(int q, bit x, int pn, bit pv [PEND], int pd [PEND]);
    int h;
    bit same;
    for (h = 0; h < hy_n[q]; h++) begin
      same = (hy_x[q][h] == x && hy_pn[q][h] == pn);
      for (int m = 0; m < pn; m++)
        if (hy_pv[q][h][m] != pv[m])
          same = 1'b0;
      if (same) begin
        for (int m = 0; m < pn; m++)
          if (pd[m] > hy_pd[q][h][m])
            hy_pd[q][h][m] = pd[m];
        return;
      end
    end
    if (h >= HYPS) begin
      fail("bench: too many XOFF outcomes on one queue");
      return;
    end
    hy_x[q][h]  = x;
    hy_pn[q][h] = pn;
    for (int m = 0; m < PEND; m++) begin
      hy_pv[q][h][m] = pv[m];
      hy_pd[q][h][m] = pd[m];
    end
    hy_n[q] = h + 1;
    if (pn > 0)
      hy_watch(q);
  endfunction

  // Arrival and grant together take both orders. The queue keeps the
  // profile of the arrival that found it empty.
  function automatic void hy_event(int q, bit arrive, bit grant, int prof, int arrive_dl, int grant_dl);
    int n0;
    int p0;
    int first_prof;
    int last_prof;
    int count;
    bit drop;
    bit old_x [HYPS];
    int old_pn [HYPS];
    bit old_pv [HYPS][PEND];
    int old_pd [HYPS][PEND];
    bit x;
    int pn;
    bit pv [PEND];
    int pd [PEND];
    n0    = sb_cnt[q];
    p0    = int'(sb_prof[q]);
    drop  = arrive && n0 >= FULL;
    first_prof = (n0 == 0) ? prof : p0;
    last_prof  = (n0 <= 1) ? prof : p0;
    count = hy_n[q];
    for (int h = 0; h < count; h++) begin
      old_x[h]  = hy_x[q][h];
      old_pn[h] = hy_pn[q][h];
      for (int m = 0; m < PEND; m++) begin
        old_pv[h][m] = hy_pv[q][h][m];
        old_pd[h][m] = hy_pd[q][h][m];
      end
    end
    hy_n[q] = 0;
    for (int h = 0; h < count; h++)
      for (int order = 0; order < 2; order++) begin
        if (order == 1 && !(arrive && grant && !drop))
          continue;
        x  = old_x[h];
        pn = old_pn[h];
        pv = old_pv[h];
        pd = old_pd[h];
        if (pn > PEND - 2) begin
          fail("bench: too many XOFF messages owed on one queue");
          pn = 0;
        end
        if (order == 0) begin
          if (arrive && !drop && !x && n0 + 1 >= thr_xoff[first_prof]) begin
            x = 1'b1;
            pv[pn] = 1'b1;
            pd[pn] = grant ? grant_dl : arrive_dl;
            pn++;
          end
          if (grant && x && n0 - (drop || !arrive ? 1 : 0) <= thr_xon[arrive && !drop ? first_prof : p0]) begin
            x = 1'b0;
            pv[pn] = 1'b0;
            pd[pn] = grant_dl;
            pn++;
          end
        end else begin
          if (x && n0 - 1 <= thr_xon[p0]) begin
            x = 1'b0;
            pv[pn] = 1'b0;
            pd[pn] = grant_dl;
            pn++;
          end
          if (!x && n0 >= thr_xoff[last_prof]) begin
            x = 1'b1;
            pv[pn] = 1'b1;
            pd[pn] = grant_dl;
            pn++;
          end
        end
        hy_add(q, x, pn, pv, pd);
      end
    if (arrive && !drop) begin
      sb_cnt[q]++;
      sb_prof[q] = 4'(first_prof);
    end
    if (grant && sb_cnt[q] > 0)
      sb_cnt[q]--;
  endfunction

  function automatic void hy_message(int i, int queue, bit on);
    int q;
    int kept;
    q = i * PORTS + queue;
    kept = 0;
    for (int h = 0; h < hy_n[q]; h++)
      if (hy_pn[q][h] > 0 && hy_pv[q][h][0] == on) begin
        hy_x[q][kept]  = hy_x[q][h];
        hy_pn[q][kept] = hy_pn[q][h] - 1;
        for (int m = 0; m < PEND - 1; m++) begin
          hy_pv[q][kept][m] = hy_pv[q][h][m + 1];
          hy_pd[q][kept][m] = hy_pd[q][h][m + 1];
        end
        kept++;
      end
    if (kept == 0) begin
      fail($sformatf("XOFF link %0d queue %0d: unexpected message with on = %0d", i, queue, on));
      hy_x[q][0]  = on;
      hy_pn[q][0] = 0;
      kept = 1;
    end
    hy_n[q] = kept;
    n_xoff++;
  endfunction

  function automatic void hy_deadlines();
    int q;
    int kept;
    for (int k = hw_n - 1; k >= 0; k--) begin
      q = hw_list[k];
      kept = 0;
      for (int h = 0; h < hy_n[q]; h++)
        if (hy_pn[q][h] == 0 || hy_pd[q][h][0] >= ccyc) begin
          if (kept != h) begin
            hy_x[q][kept]  = hy_x[q][h];
            hy_pn[q][kept] = hy_pn[q][h];
            for (int m = 0; m < PEND; m++) begin
              hy_pv[q][kept][m] = hy_pv[q][h][m];
              hy_pd[q][kept][m] = hy_pd[q][h][m];
            end
          end
          kept++;
        end
      if (kept == 0) begin
        fail($sformatf("XOFF link %0d queue %0d: message on = %0d missing 20 cycles after its cause",
                       q / PORTS, q % PORTS, hy_pv[q][0][0]));
        hy_pn[q][0] = 0;
        kept = 1;
      end
      hy_n[q] = kept;
      kept = 0;
      for (int h = 0; h < hy_n[q]; h++)
        if (hy_pn[q][h] > 0)
          kept = 1;
      if (!kept) begin
        hw_in[q] = 1'b0;
        hw_list[k] = hw_list[hw_n - 1];
        hw_n--;
      end
    end
  endfunction

  // Queues that are filled to the full occupancy keep their cells in
  // stores of their own. A queue must be empty when it gets one.
  function automatic void deep_store(int q);
    if (deep_index[q] >= 0)
      return;
    if (deep_n >= DEEP_QUEUES) begin
      fail("bench: too many deep queues");
      return;
    end
    deep_index[q] = deep_n;
    deep_n++;
  endfunction

  function automatic int sb_depth(int q);
    return (deep_index[q] >= 0) ? DEEP : SB_DEPTH;
  endfunction

  function automatic logic [14:0] sb_cell(int q, int k);
    if (deep_index[q] >= 0)
      return deep_seq[deep_index[q]][(sb_head[q] + k) % DEEP];
    return sb_seq[q][(sb_head[q] + k) % SB_DEPTH];
  endfunction

  function automatic void sb_arrive(int i, logic [23:0] word);
    int q;
    q = i * PORTS + int'(word[4:0]);
    if (sb_cnt[q] > 0 && {word[5], word[8:6]} != sb_prof[q])
      sb_mixed++;
    if (sb_cnt[q] >= FULL) begin
      sb_drops++;
      return;
    end
    if (sb_cnt[q] >= sb_depth(q)) begin
      fail("bench: queue model overflow");
      return;
    end
    if (deep_index[q] >= 0)
      deep_seq[deep_index[q]][(sb_head[q] + sb_cnt[q]) % DEEP] = word[23:9];
    else
      sb_seq[q][(sb_head[q] + sb_cnt[q]) % SB_DEPTH] = word[23:9];
    hy_event(q, 1'b1, 1'b0, int'({word[5], word[8:6]}), ccyc + 21, 0);
    sb_total++;
    if (!g_state && sb_total >= gxoff) begin
      g_state  = 1'b1;
      g_change = ccyc + 1;
    end
  endfunction

  function automatic void sb_grant(int s, int i, logic [20:0] word, int cyc);
    int q;
    q = i * PORTS + int'(word[19:15]);
    if (!sb_snap[q] || sb_cnt[q] == 0) begin
      fail($sformatf("slot %0d input %0d: grant %h for queue to output %0d, empty in the snapshot",
                     s, i, word, word[19:15]));
      return;
    end
    if (word[20]) begin
      if (cs_res[s & 1][word[19:15]] != i)
        fail($sformatf("slot %0d input %0d: grant %h has kind 1 without a standing reservation", s, i, word));
    end else if (cs_in[s & 1][i] >= 0 || cs_res[s & 1][word[19:15]] >= 0) begin
      fail($sformatf("slot %0d input %0d: packet grant %h on an input or output that the calendar holds",
                     s, i, word));
    end
    if (word[14:0] != sb_cell(q, 0))
      fail($sformatf("slot %0d input %0d output %0d: grant seq %h, head cell is %h",
                     s, i, word[19:15], word[14:0], sb_cell(q, 0)));
    sb_granted[q] = 1'b1;
    sb_head[q] = (sb_head[q] + 1) % sb_depth(q);
    hy_event(q, 1'b0, 1'b1, 0, 0, cyc + 20);
    sb_total--;
    sb_grants++;
    if (g_state && sb_total <= gxon) begin
      g_state  = 1'b0;
      g_change = cyc;
    end
  endfunction

  // A queue's messages alternate from XON, so the model's list fixes every
  // value. Where an arrival and a grant meet on a queue in one slot the
  // threshold checks may see them in either order, and one XOFF and XON pair
  // more or less than the model sent is allowed for each such slot.
  function automatic void xm_message(int i, int queue, bit on);
    int q;
    int k;
    q = i * PORTS + queue;
    if (on == xm_state[q])
      fail($sformatf("XOFF link %0d queue %0d: on = %0d repeats the queue's state", i, queue, on));
    if (ccyc - xm_event[q] > 20)
      fail($sformatf("XOFF link %0d queue %0d: message %0d cycles after the queue's last arrival or grant",
                     i, queue, ccyc - xm_event[q]));
    xm_state[q] = on;
    xm_seen[q]++;
    k = xm_ptr[q];
    if (k >= 0) begin
      if (c_xoff[k][0] != on)
        fail($sformatf("XOFF link %0d queue %0d: on = %0d, model message %0d says %0d", i, queue, on, k,
                       c_xoff[k][0]));
      xm_ptr[q] = xm_next[k];
    end
  endfunction

  function automatic void xm_final();
    int d;
    for (int q = 0; q < QUEUES; q++) begin
      d = xm_seen[q] - xm_model[q];
      if (d % 2 != 0 || d > 2 * xm_free[q] || -d > 2 * xm_free[q])
        fail($sformatf("XOFF link %0d queue %0d: %0d messages, model %0d, %0d slots with arrival and grant",
                       q / PORTS, q % PORTS, xm_seen[q], xm_model[q], xm_free[q]));
    end
  endfunction

  // ----------------------------------------------------------------------
  // Slot bookkeeping
  // ----------------------------------------------------------------------
  function automatic void record_grant(int s, int i, logic [20:0] word);
    int p;
    int j;
    p = s & 1;
    j = int'(word[19:15]);
    if (case_run && c_hold >= 0 && c_gap < 0 && s >= c_start + c_hold)
      c_gap = s - c_start - c_hold;
    if (rec_v[p][i]) begin
      fail($sformatf("slot %0d: second grant %h to input %0d (first %h)", s, word, i, rec_w[p][i]));
      return;
    end
    if (rec_o[p][j])
      fail($sformatf("slot %0d: output %0d granted twice (input %0d)", s, j, i));
    n_grants++;
    xm_event[i * PORTS + j] = ccyc;
    rec_v[p][i] = 1'b1;
    rec_w[p][i] = word;
    rec_o[p][j] = 1'b1;
    if (!case_run && sb_mode != MODE_NONE) begin
      sb_grant(s, i, word, ccyc);
    end else if (case_run) begin
      if (dfr_v[i] && int'(dfr_w[i][4:0]) == j) begin
        hy_event(i * PORTS + j, 1'b1, 1'b1, int'({dfr_w[i][5], dfr_w[i][8:6]}), dfr_t[i], ccyc + 20);
        dfr_v[i] = 1'b0;
      end else begin
        hy_event(i * PORTS + j, 1'b0, 1'b1, 0, 0, ccyc + 20);
      end
    end
  endfunction

  function automatic void finalize(int s);
    int p;
    int line;
    logic [21:0] e;
    p = s & 1;
    if (case_run) begin
      line = case_line(s);
      if (line >= 0 && line < c_slots) begin
        n_lines++;
        for (int i = 0; i < PORTS; i++) begin
          e = c_gnt[line][22*i +: 22];
          if (e[21] != rec_v[p][i] || (e[21] && e[20:0] != rec_w[p][i]))
            fail($sformatf("slot %0d (line %0d) input %0d: grant %0s%h, model %0s%h", s, line, i,
                           rec_v[p][i] ? "" : "none ", rec_w[p][i], e[21] ? "" : "none ", e[20:0]));
          if (rec_v[p][i] && line >= c_from && line < c_to) begin
            m_in[i]++;
            m_out[rec_w[p][i][19:15]]++;
          end
        end
      end else begin
        for (int i = 0; i < PORTS; i++)
          if (rec_v[p][i])
            fail($sformatf("slot %0d input %0d: grant %h outside the case", s, i, rec_w[p][i]));
      end
      for (int i = 0; i < PORTS; i++)
        if (dfr_v[i]) begin
          hy_event(i * PORTS + int'(dfr_w[i][4:0]), 1'b1, 1'b0, int'({dfr_w[i][5], dfr_w[i][8:6]}), dfr_t[i], 0);
          dfr_v[i] = 1'b0;
        end
    end else if (sb_mode == MODE_NONE) begin
      for (int i = 0; i < PORTS; i++)
        if (rec_v[p][i])
          fail($sformatf("slot %0d input %0d: grant %h while none may be made", s, i, rec_w[p][i]));
    end else begin
      for (int j = 0; j < PORTS; j++)
        if (cs_res[p][j] >= 0 && sb_snap[cs_res[p][j] * PORTS + j] && !sb_granted[cs_res[p][j] * PORTS + j])
          fail($sformatf("slot %0d: reservation of output %0d for input %0d held a cell and was not granted",
                         s, j, cs_res[p][j]));
      if (sb_mode == MODE_EXACT && !cs_any[p])
        for (int q = 0; q < QUEUES; q++)
          if (sb_snap[q] && !sb_granted[q])
            fail($sformatf("slot %0d: queue of input %0d to output %0d held a cell and was not granted",
                           s, q / PORTS, q % PORTS));
    end
    for (int i = 0; i < PORTS; i++) begin
      rec_v[p][i] = 1'b0;
      rec_o[p][i] = 1'b0;
    end
  endfunction

  // Reservations of the slot, resolved in ascending output order
  function automatic void calendar_slot(int n);
    int           p;
    int           i;
    logic [191:0] entry;
    bit [31:0]    claimed;
    p = n & 1;
    if (cal_swap_at == n) begin
      cal_active  = !cal_active;
      cal_swap_at = -1;
    end
    entry     = cal_copy[cal_active][n % 256];
    claimed   = '0;
    cs_any[p] = 1'b0;
    for (int j = 0; j < PORTS; j++) begin
      cs_res[p][j] = -1;
      cs_in[p][j]  = -1;
    end
    for (int j = 0; j < PORTS; j++)
      if (entry[6*j + 5]) begin
        i = int'(entry[6*j +: 5]);
        if (claimed[i]) begin
          cal_conflicts++;
        end else begin
          claimed[i]   = 1'b1;
          cs_res[p][j] = i;
          cs_in[p][i]  = j;
          cs_any[p]    = 1'b1;
        end
      end
  endfunction

  function automatic void slot_start(int n, bit glob);
    int line;
    if (case_run) begin
      // An arrival that the model grants in its own slot waits for the grant.
      for (int i = 0; i < PORTS; i++)
        if (pend_v[i]) begin
          xm_event[i * PORTS + int'(pend_w[i][4:0])] = ccyc + 1;
          line = case_line(n);
          if (line >= 0 && line < c_slots && c_gnt[line][22*i + 21]
              && c_gnt[line][22*i + 15 +: 5] == pend_w[i][4:0]) begin
            dfr_v[i] = 1'b1;
            dfr_w[i] = pend_w[i];
            dfr_t[i] = ccyc + 21;
          end else begin
            hy_event(i * PORTS + int'(pend_w[i][4:0]), 1'b1, 1'b0, int'({pend_w[i][5], pend_w[i][8:6]}),
                     ccyc + 21, 0);
          end
        end
      line = case_line(n - 2);
      if (line >= 0 && line < c_slots && c_glob[line][1]) begin
        n_glob++;
        if (glob != c_glob[line][0])
          fail($sformatf("slot %0d: global XOFF bit %0d, model %0d (line %0d)", n, glob, c_glob[line][0], line));
      end
    end else begin
      calendar_slot(n);
      for (int q = 0; q < QUEUES; q++) begin
        sb_snap[q]    = (sb_cnt[q] > 0);
        sb_granted[q] = 1'b0;
      end
      for (int i = 0; i < PORTS; i++)
        if (pend_v[i])
          sb_arrive(i, pend_w[i]);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Core outputs, sampled just before the edge
  // ----------------------------------------------------------------------
  function automatic void check_words(logic [31:0] gv, logic [31:0] ev, logic [31:0] xv, bit glob);
    logic [20:0] w;
    int          j;
    for (int i = 0; i < PORTS; i++) begin
      if (!gv[i] && gnt_data[21*i +: 21] != '0)
        fail($sformatf("gnt_data of input %0d is %h while gnt_valid is low", i, gnt_data[21*i +: 21]));
      if (!ev[i] && egr_data[21*i +: 21] != '0)
        fail($sformatf("egr_data of output %0d is %h while egr_valid is low", i, egr_data[21*i +: 21]));
      if (!xv[i] && (xoff_data[8*i +: 8] & 8'hbf) != 8'h00)
        fail($sformatf("xoff_data of link %0d is %h while xoff_valid is low", i, xoff_data[8*i +: 8]));
      if (xoff_data[8*i + 6] != glob)
        fail($sformatf("global XOFF bit differs between link 0 and link %0d", i));
      if (gv[i]) begin
        w = gnt_data[21*i +: 21];
        j = int'(w[19:15]);
        if (!ev[j] || egr_data[21*j +: 21] != {w[20], 5'(i), w[14:0]})
          fail($sformatf("grant %h on input %0d has no matching egress notice on output %0d (%0d, %h)",
                         w, i, j, ev[j], egr_data[21*j +: 21]));
      end
    end
    if ($countones(gv) != $countones(ev))
      fail($sformatf("%0d grants but %0d egress notices in one cycle", $countones(gv), $countones(ev)));
  endfunction

  function automatic void run_cycle(logic [31:0] gv, logic [31:0] xv, bit glob, bit first);
    logic [20:0] w;
    logic [7:0]  b;
    int          s;
    if (!first) begin
      if (slot_sync) begin
        if (phase != 9)
          fail($sformatf("slot_sync %0d cycles after the previous one", phase + 1));
        if (ccyc - last_sync_cyc > max_gap)
          max_gap = ccyc - last_sync_cyc;
        last_sync_cyc = ccyc;
        phase = 0;
        slot_abs++;
      end else begin
        phase++;
        if (phase > 9) begin
          fail($sformatf("no slot_sync %0d cycles after slot %0d began", phase, slot_abs));
          if (ccyc - last_sync_cyc > max_gap)
            max_gap = ccyc - last_sync_cyc;
          last_sync_cyc = ccyc;
          phase = 0;
          slot_abs++;
        end
      end
    end

    // grants and egress notices
    for (int i = 0; i < PORTS; i++)
      if (gv[i]) begin
        w = gnt_data[21*i +: 21];
        if (phase >= 1 && phase <= 3) begin
          fail($sformatf("grant %h to input %0d in cycle %0d of slot %0d, after edge 10 of its slot",
                         w, i, phase, slot_abs));
          continue;
        end
        s = (phase == 0) ? slot_abs - 1 : slot_abs;
        if (s < 0) begin
          fail($sformatf("grant %h to input %0d before the first slot", w, i));
          continue;
        end
        record_grant(s, i, w);
        if (gl_on && gl_n < LOGGED) begin
          gl_slot[gl_n]  = s;
          gl_cycle[gl_n] = (phase == 0) ? 10 : phase;
          gl_input[gl_n] = i;
          gl_word[gl_n]  = w;
          gl_sync[gl_n]  = slot_sync;
          gl_n++;
        end
      end
    if (phase == 0) begin
      if (slot_abs > 0)
        finalize(slot_abs - 1);
      slot_start(slot_abs, glob);
    end

    // XOFF messages
    for (int i = 0; i < PORTS; i++)
      if (xv[i]) begin
        b = xoff_data[8*i +: 8];
        if (b[7]) begin
          fail($sformatf("clear message on link %0d outside the end of initialization", i));
        end else begin
          link_msgs[i]++;
          hy_message(i, int'(b[4:0]), b[5]);
          if (case_run)
            xm_message(i, int'(b[4:0]), b[5]);
        end
      end
    hy_deadlines();
    if (glob_check && ccyc > g_change + 20 && glob != g_state)
      fail($sformatf("global XOFF bit %0d, expected %0d for %0d cells in all queues", glob, g_state, sb_total));
  endfunction

  function automatic void quiet_cycle(logic [31:0] gv, logic [31:0] ev, logic [31:0] xv, bit glob);
    bit ok;
    if (gv != '0)
      fail($sformatf("gnt_valid %h during reset or initialization", gv));
    if (ev != '0)
      fail($sformatf("egr_valid %h during reset or initialization", ev));
    if (slot_sync)
      fail("slot_sync during reset or initialization");
    if (cstate == S_INIT && xv != '0) begin
      ok = (xv == 32'hffff_ffff);
      for (int i = 0; i < PORTS; i++)
        if (xoff_data[8*i +: 8] != 8'h80)
          ok = 1'b0;
      if (!ok) begin
        fail($sformatf("XOFF links during initialization: valid %h data %h", xv, xoff_data));
      end else begin
        after_clear   = 1'b1;
        core_ready_rc = rcyc;
        if (ccyc - release_cyc != 256)
          fail($sformatf("clear message in cycle %0d after the last reset cycle, expected 256", ccyc - release_cyc));
      end
    end else begin
      if (xv != '0)
        fail($sformatf("xoff_valid %h during reset or initialization", xv));
      if (!glob)
        fail("global XOFF bit low during reset or initialization");
      if (cstate == S_INIT && !init_late && ccyc - release_cyc > 300) begin
        init_late = 1'b1;
        fail("no clear message 300 cycles after the reset release");
      end
    end
  endfunction

  function automatic void core_sample();
    logic [31:0] gv;
    logic [31:0] ev;
    logic [31:0] xv;
    bit          glob;
    gv   = gnt_valid;
    ev   = egr_valid;
    xv   = xoff_valid;
    glob = xoff_data[6];
    if (ccyc > 3)
      check_words(gv, ev, xv, glob);

    if (core_held(ccyc + 1)) begin
      if (cstate != S_RESET)
        enter_reset();
    end else if (cstate == S_RESET) begin
      cstate = S_INIT;
      release_cyc = ccyc;
    end

    if (cstate == S_RUN) begin
      run_cycle(gv, xv, glob, 1'b0);
    end else if (after_clear) begin
      after_clear = 1'b0;
      if (!slot_sync)
        fail("slot_sync did not rise in the cycle after the clear message");
      cstate        = S_RUN;
      slot_abs      = 0;
      phase         = 0;
      last_sync_cyc = ccyc;
      g_state       = 1'b0;
      g_change      = ccyc;
      clear_records();
      run_cycle(gv, xv, glob, 1'b1);
    end else if (ccyc >= quiet_from) begin
      quiet_cycle(gv, ev, xv, glob);
    end

    nd_run = 1'b0;
    if (cstate == S_RUN) begin
      nd_run   = 1'b1;
      nd_phase = (phase + 1) % 10;
      nd_slot  = (phase == 9) ? slot_abs + 1 : slot_abs;
    end else if (after_clear) begin
      nd_run   = 1'b1;
      nd_phase = 0;
      nd_slot  = 0;
    end
  endfunction

  // Outputs hold their reset values from the assertion edge up to the
  // release edge, which is the first edge that updates them again.
  function automatic bit core_held(int c);
    if (core_rise_cyc > core_fall_cyc)
      return c >= core_fall_cyc + RESET_ASSERT_EDGE && c < core_rise_cyc + RESET_RELEASE_EDGE;
    return c >= core_fall_cyc + RESET_ASSERT_EDGE;
  endfunction

  task automatic core_reset_watch();
    forever begin
      @(core_rst_n);
      if (core_rst_n === 1'b0)
        core_fall_cyc = ccyc;
      else if (core_rst_n === 1'b1)
        core_rise_cyc = ccyc;
    end
  endtask

  // Every output is a register output, reset included, so it may change only
  // at a rising edge of its own clock.
  task automatic core_edge_watch();
    forever begin
      @(slot_sync or gnt_valid or gnt_data or egr_valid or egr_data or xoff_valid or xoff_data);
      if (ccyc > 3 && $realtime != core_edge_t)
        fail($sformatf("core output changed %0.3f ns after the last core_clk edge", $realtime - core_edge_t));
    end
  endtask

  task automatic ring_edge_watch();
    forever begin
      @(ring_out_valid or ring_out_sof or ring_out_data);
      if (rcyc > 3 && $realtime != ring_edge_t)
        fail($sformatf("ring output changed %0.3f ns after the last ring_clk edge", $realtime - ring_edge_t));
    end
  endtask

  // SRAM port clocks. The macro models count every port clock edge with the
  // port's enable low (clock_check_pkg). Specification section 2.1 lets a
  // gated port clock run without an access only while the core domain is in
  // reset: every gate enable is ORed with the synchronized reset, which
  // falls two edges after core_rst_n and rises four edges after it, so the
  // gate passes idle edges from the third edge after the fall to the fourth
  // after the rise, the window that core_held gives. Read a quarter period
  // after edge ccyc, when every model has counted that edge.
  function automatic void check_macro_clocks();
    int unsigned count;
    int unsigned delta;
    count     = clock_check_pkg::idle_edges;
    delta     = count - idle_last;
    idle_last = count;
    if (core_rst_n === 1'b1 && core_rise_cyc > core_fall_cyc && ccyc >= core_rise_cyc + RESET_RELEASE_EDGE)
      core_released = 1'b1;
    if (!core_released || delta == 0)
      return;
    n_idle_edges += int'(delta);
    if (!core_held(ccyc)) begin
      n_idle_bad += int'(delta);
      fail($sformatf("%0d SRAM port clock edges with no access at core edge %0d, outside reset",
                     delta, ccyc));
    end
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge core_clk);
      ccyc++;
      #(period_ns * 0.25);
      check_macro_clocks();
      core_drive();
      #(period_ns * 0.625);
      core_sample();
    end
  endtask

  task automatic core_reset_drive(bit level);
    @(posedge core_clk);
    #(period_ns * 0.25);
    core_rst_n = level;
  endtask

  task automatic wait_run();
    while (cstate != S_RUN)
      @(posedge core_clk);
  endtask

  task automatic wait_slots(int n);
    int target;
    target = slot_abs + n;
    while (cstate != S_RUN || slot_abs < target)
      @(posedge core_clk);
  endtask

  // ----------------------------------------------------------------------
  // Ring monitor
  // ----------------------------------------------------------------------
  // Input word k is registered by the node at edge k + 1 and leaves at edge
  // k + 2. A word that meets a reset edge at either is lost.
  function automatic bit ring_reset_edge(int e);
    return e >= ring_rst_a + RESET_ASSERT_EDGE && e < ring_rst_r + RESET_RELEASE_EDGE;
  endfunction

  // Output cycle c carries input word c - 2. The model below follows the
  // node's framing: words received during reset are lost, and after release
  // nothing passes until a header.
  function automatic void ring_check(int c);
    int          k;
    int          ki;
    int          ni;
    int          pi;
    bit          wv;
    bit          ws;
    logic [31:0] wd;
    bit          recv_k;
    bit          recv_n;
    bit          cut;
    bit          fwd_k;
    bit          target;
    bit          prev_fetch;
    logic [31:0] o;
    bit          ov;
    bit          os;
    bit [1:0]    op;
    k  = c - 2;
    ki = k & 255;
    ni = (k + 1) & 255;
    pi = (k - 1) & 255;
    wv = rin_v[ki];
    ws = rin_s[ki];
    wd = rin_d[ki];
    o  = ring_out_data;
    ov = ring_out_valid;
    os = ring_out_sof;
    recv_k = !ring_reset_edge(k + 1);
    recv_n = !ring_reset_edge(k + 2);
    cut    = ring_reset_edge(c);
    if (!recv_k)
      ring_fwd = 1'b0;
    else if (!ring_fwd && wv && ws)
      ring_fwd = 1'b1;
    fwd_k  = recv_k && ring_fwd;
    target = fwd_k && wv && ws && rin_v[ni] && !rin_s[ni] && recv_n && wd[31:24] == 8'd0;
    rres_acted[ki] = target;
    rres_out[ki]   = o;
    rres_lost[ki]  = cut || !fwd_k;
    if (c < 2)
      return;

    if (cut) begin
      if (ov || os || o != 32'h0)
        fail($sformatf("ring output %0d/%0d/%h during or just after ring reset", ov, os, o));
      return;
    end
    if (!fwd_k) begin
      if (ov || os || (o != 32'h0 && o != wd))
        fail($sformatf("ring word %h passed before the first header after ring reset (out %0d/%0d/%h)",
                       wd, ov, os, o));
      return;
    end
    if (ov != wv || os != ws) begin
      fail($sformatf("ring cycle %0d: valid/sof %0d/%0d leave as %0d/%0d two cycles later", k, wv, ws, ov, os));
      return;
    end
    if (!wv) begin
      if (o != wd)
        fail($sformatf("ring_out_data %h while not valid", o));
      return;
    end
    if (ws) begin
      op = wd[23:22];
      if (o[31:24] != wd[31:24] - 8'd1 || o[23:22] != op || o[18:0] != wd[18:0])
        fail($sformatf("ring header %h left as %h", wd, o));
      if (!target || op == OP_NOP) begin
        if (o[21:19] != wd[21:19])
          fail($sformatf("ring header %h left with flags changed: %h", wd, o));
      end else if (op == OP_FETCH) begin
        if (o[21] != wd[21])
          fail($sformatf("fetch header %h left with not_taken changed: %h", wd, o));
      end else begin
        if (o[20:19] != wd[20:19] || (wd[21] && !o[21]))
          fail($sformatf("access header %h left with error or busy changed: %h", wd, o));
      end
    end else begin
      prev_fetch = rres_acted[pi] && !rres_lost[pi] && rin_d[pi][23:22] == OP_FETCH;
      if (!prev_fetch && o != wd)
        fail($sformatf("ring data word %h left as %h", wd, o));
    end
  endfunction

  // ----------------------------------------------------------------------
  // Ring access tracking
  // ----------------------------------------------------------------------
  // 0: the core is in reset or initialization, 1: ready, 2: too close to a
  // change to judge across the synchronizers.
  function automatic int core_view(int k);
    if (k < core_rst_rc - 1)
      return 1;
    if (k < core_rst_rc + 3)
      return 2;
    if (core_ready_rc < core_rst_rc || k < core_ready_rc)
      return 0;
    if (k <= core_ready_rc + 5)
      return 2;
    return 1;
  endfunction

  function automatic void resolver_core_reset(int a);
    if (rs_last_valid && !rs_closed) begin
      if (a - rs_last <= 4) begin
        rs_err_exp   = 1'b1;
        rs_acc_known = 1'b1;
      end else begin
        rs_acc_known = 1'b0;
      end
    end
    rs_read_known = 1'b0;
    shadow_defaults();
  endfunction

  function automatic bit swap_near();
    return slot_abs % 256 >= 250 || slot_abs % 256 <= 1;
  endfunction

  // A swap request names the copy to make active. While a swap is pending
  // every request changes nothing, and otherwise only one for the standby
  // copy starts a swap. Near a wrap the request may land on either side of
  // the flip, so the bench stops there only where the two sides differ.
  function automatic void calendar_request(bit copy);
    if (cal_swap_at >= 0) begin
      if (copy == cal_active && swap_near())
        fail("bench: calendar swap requested too close to the wrap to predict");
    end else if (copy != cal_active) begin
      if (swap_near())
        fail("bench: calendar swap requested too close to the wrap to predict");
      cal_swap_at = (slot_abs / 256 + 1) * 256;
    end
  endfunction

  function automatic void calendar_write(bit [9:0] addr, logic [31:0] data);
    if (addr == A_CAL_COMMIT)
      cal_copy[!cal_active][sh_val[A_CAL_INDEX][7:0]] = {sh_val[A_CAL_DATA + 5], sh_val[A_CAL_DATA + 4],
                                                        sh_val[A_CAL_DATA + 3], sh_val[A_CAL_DATA + 2],
                                                        sh_val[A_CAL_DATA + 1], sh_val[A_CAL_DATA]};
    if (addr == A_CAL_SWAP && data[0] && !case_run)
      calendar_request(data[1]);
    if (addr == A_CONFLICTS)
      cal_conflicts = 0;
  endfunction

  function automatic void take_access(int k, bit [1:0] op, bit [9:0] addr, logic [31:0] data, int view);
    int kind;
    bit near_reset;
    kind = reg_kind(addr);
    near_reset = (k >= core_rst_rc - 1 && k < core_rst_rc + 3);
    rs_last       = k;
    rs_last_valid = 1'b1;
    rs_closed     = 1'b0;
    rs_acc_known  = (view == 1);
    if (op == OP_WRITE) begin
      rs_err_exp = (kind == KIND_UNMAPPED || kind == KIND_RO);
      if (!rs_err_exp && !near_reset) begin
        shadow_write(addr, data);
        calendar_write(addr, data);
      end
    end else begin
      rs_err_exp = (kind == KIND_UNMAPPED);
      if (kind == KIND_WO)
        rs_acc_known = 1'b0;
      rs_read_known = 1'b0;
      if (!rs_err_exp && kind != KIND_WO && !near_reset) begin
        shadow_expect(addr, rs_read_val, rs_read_mask);
        rs_read_known = 1'b1;
      end
    end
  endfunction

  function automatic void resolve(int idx);
    int          s;
    int          k;
    int          view;
    int          d;
    logic [31:0] hdr;
    logic [31:0] out;
    logic [31:0] data;
    bit [1:0]    op;
    bit [9:0]    addr;
    bit          nt;
    bit          busy;
    bit          err;
    s    = idx % FRAMES;
    k    = fr_h[s];
    hdr  = fr_hdr[s];
    op   = hdr[23:22];
    addr = hdr[9:0];

    while (cr_done < cr_n && cr_ev[cr_done] <= k + 1) begin
      resolver_core_reset(cr_ev[cr_done]);
      cr_done++;
    end
    if (ring_rst_a > rr_applied && ring_rst_a + RESET_ASSERT_EDGE <= k + 2) begin
      rr_applied    = ring_rst_a;
      rs_last_valid = 1'b0;
      rs_acc_known  = 1'b0;
      rs_read_known = 1'b0;
      rs_closed     = 1'b1;
    end

    fr_acted[s] = rres_acted[k & 255];
    fr_lost[s]  = rres_lost[k & 255];
    fr_nt[s]    = 1'b0;
    fr_busy[s]  = 1'b0;
    fr_err[s]   = 1'b0;
    fr_rdata[s] = 32'h0;
    if (hdr[31:24] != 8'd0 || !fr_acted[s]) begin
      fr_done[s] = 1'b1;
      return;
    end
    if (fr_lost[s]) begin
      if (op == OP_WRITE || op == OP_READ) begin
        rs_unsure_until = k + 10;
        rs_acc_known    = 1'b0;
        rs_read_known   = 1'b0;
        if (op == OP_WRITE && addr < 128)
          sh_known[addr] = 1'b0;
      end
      fr_done[s] = 1'b1;
      return;
    end

    view = core_view(k);
    out  = rres_out[k & 255];
    if (ring_trace)
      $display("ring %0d: %h -> %h data %h -> %h (view %0d, last %0d)", k, hdr, out, fr_dat[s],
               rres_out[(k + 1) & 255], view, rs_last_valid ? rs_last : -1);
    if (op == OP_WRITE || op == OP_READ) begin
      nt = out[21];
      fr_nt[s] = nt;
      n_frames++;
      if (k >= ring_rst_r && k < ring_rst_r + RESET_RELEASE_EDGE && !nt)
        fail($sformatf("ring access %h taken while the ring side refills its synchronizers", hdr));
      if (view == 0) begin
        if (!nt)
          fail($sformatf("ring access %h taken while the core is in reset or initialization", hdr));
      end else if (view == 1 && k > rs_unsure_until) begin
        // Open for at least two synchronizer round trips, closed by 10 cycles
        if (rs_last_valid && !rs_closed && k - rs_last <= 4) begin
          if (!nt)
            fail($sformatf("ring access %h taken %0d ring cycles after the previous one", hdr, k - rs_last));
        end else if (!rs_last_valid || rs_closed || k - rs_last >= 10) begin
          if (nt)
            fail($sformatf("ring access %h came back not_taken with no access open", hdr));
        end
      end
      if (!nt)
        take_access(k, op, addr, fr_dat[s], view);
    end else if (op == OP_FETCH) begin
      busy = out[19];
      err  = out[20];
      data = rres_out[(k + 1) & 255];
      d    = k - rs_last;
      fr_busy[s]  = busy;
      fr_err[s]   = err;
      fr_rdata[s] = data;
      if (rs_last_valid && view == 1 && d <= 2 && !busy)
        fail($sformatf("fetch %0d ring cycles after an access shows it closed", d));
      if (rs_last_valid && !rs_closed && d >= 10 && busy)
        fail($sformatf("access still open %0d ring cycles after its frame", d));
      if (!busy) begin
        if (rs_last_valid && !rs_closed && rs_acc_known && err != rs_err_exp)
          fail($sformatf("fetch: error %0d after access of ring cycle %0d, expected %0d", err, rs_last, rs_err_exp));
        if (rs_last_valid)
          rs_closed = 1'b1;
        if (rs_read_known && !rres_lost[(k + 1) & 255] && ((data ^ rs_read_val) & rs_read_mask) != 32'h0)
          fail($sformatf("fetch: read data %h, expected %h (mask %h)", data, rs_read_val, rs_read_mask));
      end
    end
    fr_done[s] = 1'b1;
  endfunction

  task automatic ring_loop();
    int idx;
    forever begin
      @(posedge ring_clk);
      rcyc++;
      #(6.0);
      idx = rcyc & 255;
      rin_v[idx] = ring_in_valid;
      rin_s[idx] = ring_in_sof;
      rin_d[idx] = ring_in_data;
      #(3.0);
      ring_check(rcyc);
      rmon_done = rcyc;
      while (fr_rd < fr_wr && rmon_done >= fr_h[fr_rd % FRAMES] + 3) begin
        resolve(fr_rd);
        fr_rd++;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------------
  task automatic ring_put(bit valid, bit sof, logic [31:0] data, output int cyc);
    @(posedge ring_clk);
    #(2.5);
    ring_in_valid = valid;
    ring_in_sof   = valid & sof;
    ring_in_data  = valid ? data : 32'h0;
    if (ring_rst_n != ring_rst_level)
      ring_reset_set(ring_rst_level);
    cyc = rcyc;
  endtask

  function automatic void ring_reset_set(bit level);
    ring_rst_n     = level;
    ring_rst_level = level;
    if (!level) begin
      ring_rst_a = rcyc;
      ring_rst_r = FAR;
    end else begin
      ring_rst_r = rcyc;
      if (rs_unsure_until < rcyc + RESET_RELEASE_EDGE - 1)
        rs_unsure_until = rcyc + RESET_RELEASE_EDGE - 1;
    end
  endfunction

  task automatic ring_idle(int n);
    int cyc;
    repeat (n)
      ring_put(1'b0, 1'b0, 32'h0, cyc);
  endtask

  function automatic logic [31:0] header(bit [7:0] hop, bit [1:0] op, bit [9:0] addr);
    return {hop, op, 3'b000, 9'h000, addr};
  endfunction

  task automatic ring_frame_raw(logic [31:0] hdr, logic [31:0] data, output int idx);
    int h;
    int d;
    ring_put(1'b1, 1'b1, hdr, h);
    ring_put(1'b1, 1'b0, data, d);
    idx = fr_wr;
    fr_h[idx % FRAMES]    = h;
    fr_hdr[idx % FRAMES]  = hdr;
    fr_dat[idx % FRAMES]  = data;
    fr_done[idx % FRAMES] = 1'b0;
    fr_wr++;
  endtask

  task automatic ring_frame(bit [7:0] hop, bit [1:0] op, bit [9:0] addr, logic [31:0] data, output int idx);
    ring_frame_raw(header(hop, op, addr), data, idx);
  endtask

  task automatic wait_frame(int idx);
    while (!fr_done[idx % FRAMES])
      #(0.5);
  endtask

  // Fetch back to back until the node reports no open access.
  task automatic poll_closed(int fetch, output bit err, output logic [31:0] data);
    int next;
    int polls;
    if (fetch < 0)
      ring_frame(8'd0, OP_FETCH, 10'd0, 32'h0, fetch);
    polls = 0;
    forever begin
      ring_frame(8'd0, OP_FETCH, 10'd0, 32'h0, next);
      wait_frame(fetch);
      if (fr_acted[fetch % FRAMES] && !fr_lost[fetch % FRAMES] && !fr_busy[fetch % FRAMES])
        break;
      fetch = next;
      polls++;
      if (polls > 12) begin
        fail("ring access did not close within 24 ring cycles");
        break;
      end
    end
    ring_idle(1);
    err  = fr_err[fetch % FRAMES];
    data = fr_rdata[fetch % FRAMES];
  endtask

  task automatic reg_access(bit write, bit [9:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int access;
    int fetch;
    int tries;
    tries = 0;
    forever begin
      ring_frame(8'd0, write ? OP_WRITE : OP_READ, addr, wdata, access);
      ring_frame(8'd0, OP_FETCH, 10'd0, 32'h0, fetch);
      wait_frame(access);
      if (fr_acted[access % FRAMES] && !fr_lost[access % FRAMES] && !fr_nt[access % FRAMES])
        break;
      tries++;
      if (tries > 60) begin
        fail($sformatf("ring access to %h never taken", addr));
        ring_idle(1);
        rdata = 32'h0;
        err   = 1'b1;
        return;
      end
    end
    poll_closed(fetch, err, rdata);
  endtask

  task automatic reg_write(bit [9:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    int          kind;
    kind = reg_kind(addr);
    reg_access(1'b1, addr, data, rdata, err);
    if (err != (kind == KIND_UNMAPPED || kind == KIND_RO))
      fail($sformatf("write of %h to %h ended with error %0d", data, addr, err));
    if (!err)
      config_written(addr, data);
  endtask

  task automatic reg_read(bit [9:0] addr, output logic [31:0] data);
    bit err;
    reg_access(1'b0, addr, 32'h0, data, err);
    if (err != (reg_kind(addr) == KIND_UNMAPPED))
      fail($sformatf("read of %h ended with error %0d", addr, err));
  endtask

  // Make the standby copy active at the next wrap
  task automatic request_swap();
    reg_write(A_CAL_SWAP, {30'd0, !cal_active, 1'b1});
  endtask

  task automatic expect_reg(bit [9:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != value)
      fail($sformatf("%0s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic check_status(bit global_bit, bit copy);
    logic [31:0] data;
    int          first_slot;
    int          last_slot;
    first_slot = slot_abs;
    reg_read(A_STATUS, data);
    last_slot = slot_abs;
    if (!data[0] || data[1] || data[2] != copy || data[3] != global_bit)
      fail($sformatf("STATUS reads %h, expected init_done 1, no swap pending, copy %0d, global_xoff %0d",
                     data, copy, global_bit));
    if (((int'(data[15:8]) - first_slot) & 255) > last_slot - first_slot)
      fail($sformatf("STATUS slot index %0d outside slots %0d to %0d", data[15:8], first_slot, last_slot));
  endtask

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------
  // Setup entries are ring writes made before the first traffic slot. An
  // entry to A_MARKER waits for the next calendar wrap. An entry to A_HOLD
  // stops the traffic at the line in its data, and the writes after it are
  // made there. The case resumes at that line in the first slot that grants,
  // because the slot in which the core takes a write is not fixed. Word 9 of
  // params.hex is TOTAL_OCCUPANCY while the traffic is held.
  function automatic bit file_ok(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string dir;
    int    q;
    dir = {"tests/cases/", name, "/"};
    if (!file_ok({dir, "params.hex"}) || !file_ok({dir, "arrivals.hex"}) || !file_ok({dir, "grants.hex"})
        || !file_ok({dir, "global.hex"})) begin
      fail($sformatf("case files missing in %0s", dir));
      finish_bench();
    end
    $readmemh({dir, "params.hex"}, c_params);
    c_start  = int'(c_params[0]);
    c_slots  = int'(c_params[1]);
    c_setups = int'(c_params[2]);
    c_xoffs  = int'(c_params[3]);
    c_from   = int'(c_params[7]);
    c_to     = int'(c_params[8]);
    if (c_slots < 1 || c_slots > MAX_SLOTS || c_setups > MAX_SETUP || c_xoffs > MAX_XOFF || c_start < 1) begin
      fail($sformatf("case %0s: sizes out of range (start %0d, slots %0d, setup %0d, xoff %0d)",
                     name, c_start, c_slots, c_setups, c_xoffs));
      finish_bench();
    end
    $readmemh({dir, "arrivals.hex"}, c_arr);
    $readmemh({dir, "grants.hex"}, c_gnt);
    $readmemh({dir, "global.hex"}, c_glob);
    if (c_setups > 0) begin
      if (!file_ok({dir, "setup.hex"})) begin
        fail($sformatf("case %0s: setup.hex missing", name));
        finish_bench();
      end
      $readmemh({dir, "setup.hex"}, c_setup);
    end
    c_hold = -1;
    c_gap  = -1;
    for (int k = 0; k < c_setups; k++)
      if (c_setup[k][41:32] == A_HOLD && c_hold < 0)
        c_hold = int'(c_setup[k][31:0]);
    if (c_hold >= c_slots) begin
      fail($sformatf("case %0s: hold line %0d after the last line", name, c_hold));
      finish_bench();
    end
    for (int k = 0; k < QUEUES; k++) begin
      xm_ptr[k]   = -1;
      xm_model[k] = 0;
      xm_free[k]  = 0;
    end
    if (c_xoffs > 0) begin
      if (!file_ok({dir, "xoff.hex"})) begin
        fail($sformatf("case %0s: xoff.hex missing", name));
        finish_bench();
      end
      $readmemh({dir, "xoff.hex"}, c_xoff);
      for (int k = c_xoffs - 1; k >= 0; k--) begin
        q = int'(c_xoff[k][10:1]);
        xm_next[k] = xm_ptr[q];
        xm_ptr[q]  = k;
        xm_model[q]++;
      end
    end
    c_arrivals = 0;
    for (int line = 0; line < c_slots; line++)
      for (int i = 0; i < PORTS; i++)
        if (c_arr[line][25*i + 24]) begin
          c_arrivals++;
          if (c_gnt[line][22*i + 21] && c_gnt[line][22*i + 15 +: 5] == c_arr[line][25*i +: 5])
            xm_free[i * PORTS + int'(c_arr[line][25*i +: 5])]++;
        end
    case_run   = 1'b1;
    glob_check = 1'b0;
    watchdog_ns = real'((c_start + c_slots + 400) * 10) * period_ns + 60000.0;
  endtask

  // ----------------------------------------------------------------------
  // Runs against the reference model
  // ----------------------------------------------------------------------
  task automatic test_case(string name);
    logic [31:0] data;
    bit [9:0]    addr;
    int          marker;
    int          lowest;
    int          wrap;
    bit          copy;
    bit          active;
    bit          pending;
    bit          unsure;
    bit          held;
    load_case(name);
    wait_run();

    marker = 0;
    wrap   = 0;
    copy   = 1'b0;
    unsure = 1'b0;
    held   = 1'b0;
    for (int k = 0; k < c_setups; k++) begin
      addr = c_setup[k][41:32];
      if (addr == A_HOLD && !held) begin
        if (slot_abs >= c_start)
          fail($sformatf("setup ended in slot %0d, not before the first traffic slot %0d", slot_abs, c_start));
        held = 1'b1;
        while (slot_abs < c_start + c_hold)
          @(posedge core_clk);
        expect_reg(A_TOTAL, c_params[9], "TOTAL_OCCUPANCY while the traffic is held");
        c_held_slot = slot_abs;
      end else if (addr == A_MARKER) begin
        marker++;
        if (slot_abs > 256 * marker - 6)
          fail($sformatf("setup marker %0d reached in slot %0d, later than slot %0d", marker, slot_abs,
                         256 * marker - 6));
        while (slot_abs < 256 * marker)
          @(posedge core_clk);
      end else begin
        reg_write(addr, c_setup[k][31:0]);
        // A request for the standby copy with no swap pending takes effect
        // at the first wrap after it, and any other request changes nothing.
        if (addr == A_CAL_SWAP && c_setup[k][0]) begin
          if (slot_abs % 256 >= 254)
            unsure = 1'b1;
          if (slot_abs >= wrap && c_setup[k][1] != copy) begin
            copy = c_setup[k][1];
            wrap = (slot_abs / 256 + 1) * 256;
          end
        end
      end
    end
    if (held) begin
      wait_slots(2);
      if (c_gap < 0)
        fail($sformatf("no grant two slots after the held writes (slot %0d)", slot_abs));
      else if (c_start + c_hold + c_gap < c_held_slot)
        fail($sformatf("grant in slot %0d, before the held writes began in slot %0d", c_start + c_hold + c_gap,
                       c_held_slot));
    end else if (slot_abs >= c_start) begin
      fail($sformatf("setup ended in slot %0d, not before the first traffic slot %0d", slot_abs, c_start));
    end

    while (slot_abs < c_start + c_slots + (c_gap > 0 ? c_gap : 0) + 4)
      @(posedge core_clk);
    expect_reg(A_CONFLICTS, c_params[4], "CONFLICT_COUNT at the end");
    expect_reg(A_DROPS, c_params[5], "DROP_COUNT at the end");
    expect_reg(A_GRANTS, c_params[6], "GRANT_COUNT at the end");
    expect_reg(A_TOTAL, 32'(c_arrivals - int'(c_params[5]) - int'(c_params[6])), "TOTAL_OCCUPANCY at the end");
    xm_final();
    if (!unsure) begin
      pending = (slot_abs < wrap);
      active  = copy ^ pending;
      reg_read(A_STATUS, data);
      if (!data[0] || data[1] != pending || data[2] != active || data[3] != xoff_data[6])
        fail($sformatf("STATUS reads %h at the end, expected swap_pending %0d, active_copy %0d, global_xoff %0d",
                       data, pending, active, xoff_data[6]));
      expect_reg(A_CAL_SWAP, {30'd0, active, pending}, "CAL_SWAP at the end");
    end

    if (c_to > c_from) begin
      lowest = c_to - c_from;
      for (int i = 0; i < PORTS; i++) begin
        if (m_in[i] < lowest)
          lowest = m_in[i];
        if (m_out[i] < lowest)
          lowest = m_out[i];
      end
      gbps = real'(lowest) / (real'((c_to - c_from) * 10) * period_ns) * 2560.0;
      gbps_valid = 1'b1;
    end else if (name == "workload") begin
      fail("workload case has no measure window");
    end
  endtask

  // ----------------------------------------------------------------------
  // Core reset alone
  // ----------------------------------------------------------------------
  function automatic bit messages_owed(int group);
    for (int i = group; i < 8; i += 2)
      if (link_msgs[i] % 2 == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic reset_during_write(logic [31:0] value, int hold, int group);
    int          write;
    int          fetch;
    int          idx;
    int          prev;
    int          first;
    int          tries;
    bit          err;
    logic [31:0] data;

    // Assert the reset while the write is open and, if it comes in time,
    // while one group of links still owes the XON of an XOFF and XON pair.
    ring_frame(8'd0, OP_WRITE, A_GLOBAL_XOFF, value, write);
    ring_frame(8'd0, OP_FETCH, 10'd0, 32'h0, fetch);
    fork
      ring_idle(2);
      begin
        while (!messages_owed(group) && rcyc < fr_h[write % FRAMES] + 5)
          @(posedge core_clk);
        core_reset_drive(1'b0);
      end
    join
    fork
      poll_closed(-1, err, data);
      begin
        repeat (hold)
          @(posedge core_clk);
        core_reset_drive(1'b1);
      end
    join
    if (fr_nt[write % FRAMES] || !fr_acted[write % FRAMES])
      fail("write before the core reset was not taken");
    if (!fr_busy[fetch % FRAMES])
      fail("fetch right after the write did not show it open");
    if (!err)
      fail("access open at the core reset did not end with error");

    // writes back to back until the core takes one
    first = -1;
    tries = 0;
    ring_frame(8'd0, OP_WRITE, A_GLOBAL_XON, 32'h100, prev);
    while (first < 0 && tries < 80) begin
      tries++;
      ring_frame(8'd0, OP_WRITE, A_GLOBAL_XON, 32'h100 + tries, idx);
      wait_frame(prev);
      if (fr_acted[prev % FRAMES] && !fr_nt[prev % FRAMES])
        first = prev;
      prev = idx;
    end
    ring_idle(1);
    if (first < 0) begin
      fail("no ring write taken after the core reset");
      return;
    end
    if (fr_h[first % FRAMES] - core_ready_rc > 5)
      fail($sformatf("first write taken %0d ring cycles after initialization ended",
                     fr_h[first % FRAMES] - core_ready_rc));
    poll_closed(-1, err, data);
    if (err)
      fail("first write after the core reset ended in error");
    config_written(A_GLOBAL_XON, fr_dat[first % FRAMES]);
    expect_reg(A_GLOBAL_XON, fr_dat[first % FRAMES], "first write after core reset");
    expect_reg(A_GLOBAL_XOFF, 32'h4000, "write open at the core reset");
  endtask

  // Inputs 0 to 7 pause while the levels change, so that no arrival meets
  // the write.
  task automatic low_thresholds();
    tg_mask = 32'hffff_ff00;
    wait_slots(2);
    reg_write(A_QUEUE_XOFF + 10'd1, 32'd1);
    reg_write(A_QUEUE_XON + 10'd1, 32'd0);
    tg_mask = 32'hffff_ffff;
  endtask

  task automatic test_core_reset();
    watchdog_ns = 200000.0;
    wait_run();
    for (int i = 0; i < PORTS; i++)
      tg_class[i] = (i < 8) ? 3'd1 : 3'd0;
    tg_alt   = 32'h0000_00ff;
    tg_first = 0;
    tg_on    = 1'b1;
    low_thresholds();
    wait_slots(14);

    reset_during_write(32'h0000_0123, 40, 0);
    low_thresholds();
    wait_slots(14);
    reset_during_write(32'h0000_0456, 2, 1);
    low_thresholds();
    wait_slots(14);

    tg_last = slot_abs;
    wait_slots(4);
    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT after the last core reset");
    expect_reg(A_TOTAL, 32'h0, "TOTAL_OCCUPANCY after traffic");
  endtask

  // ----------------------------------------------------------------------
  // Ring reset alone
  // ----------------------------------------------------------------------
  task automatic test_ring_reset();
    int          w1;
    int          cut;
    int          half;
    int          f8;
    int          g1;
    int          idx;
    int          cyc;
    bit          err;
    logic [31:0] data;
    watchdog_ns = 200000.0;
    wait_run();
    tg_mask  = 32'hffff_ffff;
    tg_first = 0;
    tg_on    = 1'b1;
    wait_slots(5);

    // The reset falls with a header, which leaves whole while its data word
    // meets the reset edge at the output. The node itself took both words.
    ring_frame(8'd0, OP_WRITE, A_CAL_DATA + 10'd3, 32'h5a5a_a5a5, w1);
    ring_idle(10);
    ring_rst_level = 1'b0;
    ring_frame(8'd0, OP_WRITE, A_CAL_DATA + 10'd1, 32'h1111_0001, cut);
    ring_frame(8'd7, OP_READ, 10'h012, 32'h1111_1111, idx);
    ring_frame(8'd0, OP_WRITE, A_CAL_DATA + 10'd2, 32'h2222_0000, idx);
    ring_rst_level = 1'b1;
    ring_idle(RESET_RELEASE_EDGE + 1);
    ring_frame(8'd0, OP_WRITE, A_CAL_DATA + 10'd4, 32'h4444_0000, idx);
    ring_idle(10);
    if (fr_nt[w1 % FRAMES] || !fr_acted[w1 % FRAMES])
      fail("write before the ring reset was not taken");
    if (fr_nt[cut % FRAMES] || !fr_acted[cut % FRAMES])
      fail("frame whose data word reached the node before the reset edge was not taken");
    if (fr_nt[idx % FRAMES] || !fr_acted[idx % FRAMES])
      fail("first frame after the refill window was not taken");

    // Half frame at the node: the header is registered and the data word
    // meets the reset edge, so nothing of the frame leaves.
    ring_rst_level = 1'b0;
    ring_idle(1);
    ring_frame(8'd0, OP_WRITE, A_CAL_DATA + 10'd5, 32'h5555_0000, half);
    ring_idle(2);
    wait_frame(half);
    if (fr_acted[half % FRAMES])
      fail("half frame at the ring reset was acted on");

    // After release a data word ahead of any header, then a header followed
    // directly by another header
    ring_rst_level = 1'b1;
    ring_put(1'b1, 1'b0, header(8'd0, OP_WRITE, A_GLOBAL_XOFF), cyc);
    ring_idle(RESET_RELEASE_EDGE - 2);
    ring_put(1'b1, 1'b0, header(8'd0, OP_WRITE, A_GLOBAL_XOFF), cyc);
    ring_put(1'b1, 1'b1, header(8'd0, OP_WRITE, A_GLOBAL_XOFF), cyc);
    ring_frame(8'd0, OP_WRITE, A_GLOBAL_XON, 32'h0abc, f8);
    ring_frame(8'd3, OP_WRITE, A_GLOBAL_XOFF, 32'h1, idx);
    ring_frame(8'd0, OP_READ, A_GLOBAL_XON, 32'h0, idx);
    ring_idle(1);
    poll_closed(-1, err, data);
    if (fr_nt[f8 % FRAMES] || !fr_acted[f8 % FRAMES])
      fail("whole frame after a lone header was not taken");
    if (!fr_nt[idx % FRAMES])
      fail("read 4 ring cycles after a write was taken");
    ring_idle(12);

    // reset again, a frame in the first ring cycle after the refill window
    ring_frame(8'd2, OP_READ, 10'h010, 32'h0, idx);
    ring_put(1'b1, 1'b1, header(8'd0, OP_NOP, A_CTRL), cyc);
    ring_rst_level = 1'b0;
    ring_put(1'b1, 1'b0, 32'h0, cyc);
    ring_frame(8'd0, OP_WRITE, A_CAL_DATA + 10'd5, 32'h7777_0000, idx);
    ring_rst_level = 1'b1;
    ring_frame(8'd0, OP_WRITE, A_QUEUE_XON + 10'd9, 32'h999, idx);
    ring_idle(RESET_RELEASE_EDGE - 3);
    ring_frame(8'd0, OP_WRITE, A_QUEUE_XON + 10'd2, 32'hdef, g1);
    ring_frame(8'd0, OP_READ, A_QUEUE_XON + 10'd2, 32'h0, idx);
    ring_idle(1);
    poll_closed(-1, err, data);
    if (!fr_acted[g1 % FRAMES] || !fr_nt[g1 % FRAMES])
      fail("frame in the last ring cycle of the refill window was not passed on as not_taken");

    // the ring master sends the refused write again
    ring_frame(8'd0, OP_WRITE, A_QUEUE_XON + 10'd2, 32'hdef, g1);
    ring_idle(1);
    poll_closed(-1, err, data);
    if (fr_nt[g1 % FRAMES] || !fr_acted[g1 % FRAMES])
      fail("write sent again after the ring reset was not taken");
    if (err)
      fail("write sent again after the ring reset ended in error");

    expect_reg(A_CAL_DATA + 10'd3, 32'h5a5a_a5a5, "write seen by the core before the ring reset");
    expect_reg(A_CAL_DATA + 10'd1, 32'h1111_0001, "frame whose output was cut by the ring reset");
    expect_reg(A_CAL_DATA + 10'd2, 32'h0, "frame during the ring reset");
    expect_reg(A_CAL_DATA + 10'd4, 32'h4444_0000, "first frame after the ring reset");
    expect_reg(A_CAL_DATA + 10'd5, 32'h0, "half frame at the ring reset");
    expect_reg(A_GLOBAL_XOFF, 32'h4000, "lone header or data word after the ring reset");
    expect_reg(A_GLOBAL_XON, 32'h0abc, "whole frame after a lone header");
    expect_reg(A_QUEUE_XON + 10'd9, 32'h20, "frame during the ring reset");
    expect_reg(A_QUEUE_XON + 10'd2, 32'hdef, "write sent again after the ring reset");

    tg_last = slot_abs;
    wait_slots(4);
    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT after ring resets");
    expect_reg(A_TOTAL, 32'h0, "TOTAL_OCCUPANCY after traffic");
  endtask

  // ----------------------------------------------------------------------
  // Reset edges
  // ----------------------------------------------------------------------
  task automatic core_reset_at(bit level, real offset);
    @(posedge core_clk);
    #(offset);
    core_rst_n = level;
  endtask

  task automatic ring_reset_at(bit level, real offset);
    @(posedge ring_clk);
    #(offset);
    ring_reset_set(level);
  endtask

  // Each reset input changes just after an edge of its clock, half a period
  // after one, or just before one, in mid-traffic and with a ring access
  // open. The monitors hold the outputs to the assertion and release edges
  // and to the edges of their own clock.
  task automatic test_reset_edges();
    real         core_offset [3];
    real         ring_offset [3];
    int          access;
    bit          err;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    bit [9:0]    addr;
    watchdog_ns = 200000.0;
    core_offset = '{0.001, period_ns * 0.5, period_ns - 0.001};
    ring_offset = '{0.001, 5.0, 9.999};
    wait_run();
    tg_mask  = 32'hffff_ffff;
    tg_first = 0;
    tg_on    = 1'b1;
    wait_slots(3);

    // core reset across a write, pulses of two and eleven cycles
    for (int n = 0; n < 6; n++) begin
      ring_frame(8'd0, OP_WRITE, A_GLOBAL_XON, 32'h100 + 32'(n), access);
      fork
        ring_idle(2);
        begin
          repeat (4 * n)
            @(posedge core_clk);
          core_reset_at(1'b0, core_offset[n % 3]);
          repeat (2 + 9 * (n % 2))
            @(posedge core_clk);
          core_reset_at(1'b1, core_offset[(n + 1) % 3]);
        end
      join
      poll_closed(-1, err, data);
      wait_run();
      wait_slots(2);
      expect_reg(A_GLOBAL_XON, 32'h2000, "write open at a core reset");
      expect_reg(A_CTRL, 32'h1, "CTRL after a core reset");
    end

    // Ring reset from the cycle before a write's header to well into the
    // access. The write lands whole or not at all.
    for (int n = 0; n < 10; n++) begin
      addr = A_CAL_DATA + 10'(n % 6);
      reg_read(addr, old_value);
      value = {8'(n + 1), 24'($urandom)};
      fork
        begin
          ring_idle(1);
          ring_frame(8'd0, OP_WRITE, addr, value, access);
          ring_idle(n + 10);
        end
        begin
          repeat (n)
            @(posedge ring_clk);
          ring_reset_at(1'b0, ring_offset[n % 3]);
          repeat (2 + n % 2)
            @(posedge ring_clk);
          ring_reset_at(1'b1, ring_offset[(n + 2) % 3]);
        end
      join
      poll_closed(-1, err, data);
      sh_known[addr] = 1'b0;
      reg_read(addr, data);
      if (data != old_value && data != value)
        fail($sformatf("register %h reads %h after a ring reset during its write, expected %h or %h",
                       addr, data, old_value, value));
      sh_val[addr]   = data;
      sh_known[addr] = 1'b1;
      expect_reg(A_CTRL, 32'h1, "CTRL after a ring reset during a write");
    end

    tg_last = slot_abs;
    wait_slots(4);
    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT after the resets");
    expect_reg(A_TOTAL, 32'h0, "TOTAL_OCCUPANCY after traffic");
  endtask

  // ----------------------------------------------------------------------
  // Directed cells
  // ----------------------------------------------------------------------
  // prof is {kind, class}
  function automatic void dr_add(int slot, int input_port, int dest, int prof);
    int q;
    q = input_port * PORTS + dest;
    if (dr_n >= DIRECTED) begin
      fail("bench: too many directed arrivals");
      return;
    end
    dr_slot[dr_n]  = slot;
    dr_input[dr_n] = input_port;
    dr_word[dr_n]  = {tg_seq[q], 3'(prof), 1'(prof >> 3), 5'(dest)};
    tg_seq[q] = tg_seq[q] + 15'd1;
    dr_n++;
  endfunction

  // Cycle 10 is cycle 0 of the next slot. A cycle of -1 expects no grant,
  // and -2 a grant in any cycle.
  function automatic void expect_grant(int s, int input_port, int cycle, int output_port, logic [14:0] seq);
    for (int k = 0; k < gl_n; k++)
      if (gl_slot[k] == s && gl_input[k] == input_port) begin
        if (cycle == -1)
          fail($sformatf("slot %0d: grant %h to input %0d, expected none", s, gl_word[k], input_port));
        else if ((cycle >= 0 && gl_cycle[k] != cycle) || gl_word[k] != {1'b0, 5'(output_port), seq})
          fail($sformatf("slot %0d: grant %h to input %0d in cycle %0d, expected %h in cycle %0d", s, gl_word[k],
                         input_port, gl_cycle[k] % 10, {1'b0, 5'(output_port), seq}, cycle % 10));
        else if (cycle == 10 && !gl_sync[k])
          fail($sformatf("slot %0d: grant to input %0d in cycle 0 of the next slot without slot_sync", s, input_port));
        return;
      end
    if (cycle != -1)
      fail($sformatf("slot %0d: no grant to input %0d", s, input_port));
  endfunction

  task automatic wait_drained(int slots, string what);
    for (int n = 0; n < slots && sb_total != 0; n++)
      wait_slots(1);
    if (sb_total != 0)
      fail($sformatf("%0d cells still queued %0d slots after %0s", sb_total, slots, what));
  endtask

  // ----------------------------------------------------------------------
  // Late grant
  // ----------------------------------------------------------------------
  // Input 31 holds one cell for output 22 and takes a second one in the
  // slot of its grant. Its bank reads both together at edge 8, so the queue's
  // exact write reaches the request matrix after the next snapshot, which
  // must still show the remaining cell. Blocker m (input m) holds cells for
  // outputs m to 3, 21 and 22, and blocker 0 one more for output 11, so
  // inputs 30 and 31 stay unmatched until iteration 5. Inputs 28 and 29 take
  // grant reads at edges 3 and 4, and their arrivals fill edges 2, 5 and 6.
  // Calendar reservations of empty queues hold all eight inputs while the
  // cells arrive, so the pattern meets the pointers at reset.
  task automatic late_merge();
    logic [191:0] entry;
    int           held [8];
    int           first;
    int           s;
    int           wrap;
    int           n;
    logic [14:0]  seq [5];
    held  = '{0, 1, 2, 3, 28, 29, 30, 31};
    entry = '0;
    for (int k = 0; k < 8; k++)
      entry[6*(24 + k) +: 6] = {1'b1, 5'(held[k])};
    for (int w = 0; w < 6; w++)
      reg_write(A_CAL_DATA + 10'(w), entry[32*w +: 32]);
    for (int x = 10; x < 18; x++) begin
      reg_write(A_CAL_INDEX, 32'(x));
      reg_write(A_CAL_COMMIT, 32'h0);
    end
    request_swap();
    wrap  = cal_swap_at;
    first = wrap + 10;
    s     = wrap + 18;

    for (int m = 0; m < 4; m++) begin
      n = 0;
      for (int j = m; j < 4; j++) begin
        dr_add(first + n, m, j, 0);
        n++;
      end
      dr_add(first + n, m, 21, 0);
      dr_add(first + n + 1, m, 22, 0);
      if (m == 0)
        dr_add(first + n + 2, m, 11, 0);
    end
    seq[0] = tg_seq[28 * PORTS + 10];
    seq[1] = tg_seq[29 * PORTS + 11];
    seq[2] = tg_seq[30 * PORTS + 21];
    seq[3] = tg_seq[31 * PORTS + 22];
    seq[4] = seq[3] + 15'd1;
    dr_add(first, 28, 10, 0);
    dr_add(first, 29, 11, 0);
    dr_add(first, 30, 21, 0);
    dr_add(first, 31, 22, 0);
    dr_add(s, 28, 12, 0);
    dr_add(s, 29, 13, 0);
    dr_add(s, 30, 14, 0);
    dr_add(s, 31, 22, 0);

    while (slot_abs < s - 1)
      @(posedge core_clk);
    gl_n  = 0;
    gl_on = 1'b1;
    while (slot_abs < s + 3)
      @(posedge core_clk);
    gl_on = 1'b0;
    expect_grant(s, 28, 4, 10, seq[0]);
    expect_grant(s, 29, 5, 11, seq[1]);
    expect_grant(s, 30, 8, 21, seq[2]);
    expect_grant(s, 31, 9, 22, seq[3]);
    expect_grant(s + 1, 31, -2, 22, seq[4]);
    wait_drained(12, "the merged grant");
  endtask

  task automatic test_late_grant();
    int          first;
    int          s;
    logic [14:0] seq [8];
    logic [14:0] second;
    watchdog_ns = 100000.0;
    wait_run();
    sb_mode = MODE_LOOSE;
    late_merge();

    // a core reset puts the pointers back to 0
    core_reset_drive(1'b0);
    repeat (20)
      @(posedge core_clk);
    core_reset_drive(1'b1);
    wait_run();
    dr_n = 0;
    gl_n = 0;

    // Blocker m (input m) holds cells for outputs m to 7, so every one of
    // them grants it in iteration m + 1 and it accepts output m. Inputs 4 to
    // 7 hold cells for outputs 4 to 7, which reach them only in iteration 5.
    // The read budget keeps inputs 4 to 6, whose reads fall at edges 7 to 9,
    // so the third grant leaves in cycle 0 of the next slot, and input 7
    // waits. Matching is off while the cells arrive, so the whole pattern
    // meets the pointers at reset in one snapshot.
    reg_write(A_CTRL, 32'h0);

    first = slot_abs + 2;
    for (int m = 0; m < 4; m++) begin
      seq[m] = tg_seq[m * PORTS + m];
      for (int j = m; j < 8; j++)
        dr_add(first + j - m, m, j, 0);
    end
    for (int t = 4; t < 8; t++) begin
      seq[t] = tg_seq[t * PORTS + t];
      dr_add(first + t - 4, t, t, 0);
    end
    second = tg_seq[6 * PORTS + 6];
    dr_add(first + 5, 6, 6, 0);
    while (slot_abs < first + 10)
      @(posedge core_clk);
    expect_reg(A_TOTAL, 32'd31, "TOTAL_OCCUPANCY with matching off");

    gl_on = 1'b1;
    reg_write(A_CTRL, 32'h1);
    wait_drained(16, "matching was enabled");
    wait_slots(2);
    gl_on = 1'b0;
    if (gl_n == 0) begin
      fail("no grant after matching was enabled");
      finish_bench();
    end

    // the first slot that grants
    s = gl_slot[0];
    for (int m = 0; m < 4; m++)
      expect_grant(s, m, 4 + m, m, seq[m]);
    expect_grant(s, 4, 8, 4, seq[4]);
    expect_grant(s, 5, 9, 5, seq[5]);
    expect_grant(s, 6, 10, 6, seq[6]);
    expect_grant(s, 7, -1, 7, '0);

    // Blockers 1 to 3 take outputs 2 to 4 in iterations 2 to 4, and inputs 6
    // and 7 meet outputs 6 and 7 in iteration 5.
    expect_grant(s + 1, 6, 8, 6, second);
    expect_grant(s + 1, 7, 9, 7, seq[7]);
    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT after the late grants");
    expect_reg(A_TOTAL, 32'h0, "TOTAL_OCCUPANCY after the late grants");
  endtask

  // ----------------------------------------------------------------------
  // Mixed profiles
  // ----------------------------------------------------------------------
  // Queue (9, 12) opens with profile 2 and then takes 5, 2 and 10, so it
  // enters XOFF at 3 cells and leaves it at 1, the levels of profile 2.
  // Queue (9, 13) takes profile 5 twice, and queue (10, 12) takes profile 10
  // twice and then 5. In every bank, input 4b + 3 opens a queue with
  // profile 3 and adds two cells of profile 6. Matching is off while they
  // arrive.
  task automatic test_mixed_profile();
    int base;
    watchdog_ns = 100000.0;
    wait_run();
    sb_mode = MODE_LOOSE;
    reg_write(A_QUEUE_XOFF + 10'd2, 32'd3);
    reg_write(A_QUEUE_XON + 10'd2, 32'd1);
    reg_write(A_QUEUE_XOFF + 10'd5, 32'd1);
    reg_write(A_QUEUE_XON + 10'd5, 32'd0);
    reg_write(A_QUEUE_XOFF + 10'd10, 32'd1);
    reg_write(A_QUEUE_XON + 10'd10, 32'd0);
    reg_write(A_CTRL, 32'h0);

    base = slot_abs + 2;
    dr_add(base, 9, 12, 2);
    dr_add(base + 1, 9, 12, 5);
    dr_add(base + 2, 9, 12, 2);
    dr_add(base + 3, 9, 12, 10);
    dr_add(base + 4, 9, 13, 5);
    dr_add(base + 5, 9, 13, 5);
    dr_add(base, 10, 12, 10);
    dr_add(base + 1, 10, 12, 10);
    dr_add(base + 2, 10, 12, 5);
    for (int b = 0; b < 8; b++) begin
      dr_add(base + b % 3, 4 * b + 3, 16 + b, 3);
      dr_add(base + b % 3 + 1, 4 * b + 3, 16 + b, 6);
      dr_add(base + b % 3 + 2, 4 * b + 3, 16 + b, 6);
    end
    while (slot_abs < base + 9)
      @(posedge core_clk);
    expect_reg(A_TOTAL, 32'd33, "TOTAL_OCCUPANCY with matching off");
    expect_reg(A_MIXED, 32'd19, "MIX_COUNT after arrivals of another profile");
    reg_write(A_MIXED, 32'h0000_1234);
    expect_reg(A_MIXED, 32'h0, "MIX_COUNT after a write");

    // drain, then reopen (9, 12) with profile 10
    reg_write(A_CTRL, 32'h1);
    wait_drained(12, "matching was enabled");
    base = slot_abs + 2;
    dr_add(base, 9, 12, 10);
    dr_add(base + 1, 9, 12, 10);
    dr_add(base + 1, 10, 12, 2);
    while (slot_abs < base + 3)
      @(posedge core_clk);
    wait_drained(8, "the queues were reopened");
    wait_slots(3);
    expect_reg(A_MIXED, 32'h0, "MIX_COUNT after arrivals to empty queues");
    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT after the mixed arrivals");
    expect_reg(A_TOTAL, 32'h0, "TOTAL_OCCUPANCY after draining");
  endtask

  // ----------------------------------------------------------------------
  // Full queue
  // ----------------------------------------------------------------------
  // Input 13 sends one cell of profile 1 a slot to output 6, with matching
  // off, until the queue holds 16383 cells. The next two arrivals, of
  // profile 1 and of profile 9 (which differs only in kind), are dropped,
  // and only the second counts in MIX_COUNT. Short spells of matching then
  // take head cells, and a refill meets the full queue once more.
  localparam int FULL_INPUT  = 13;
  localparam int FULL_OUTPUT = 6;

  task automatic fill_queue(int cells, int prof);
    tg_mask  = 32'(1) << FULL_INPUT;
    tg_alt   = '0;
    tg_fixed = 1'b1;
    tg_shift = (FULL_OUTPUT - FULL_INPUT + PORTS) % PORTS;
    tg_class[FULL_INPUT] = 3'(prof);
    tg_first = slot_abs + 2;
    tg_last  = tg_first + cells - 1;
    tg_on    = 1'b1;
    while (slot_abs < tg_last + 3)
      @(posedge core_clk);
    tg_on = 1'b0;
  endtask

  task automatic grant_spell(int slots);
    sb_mode = MODE_LOOSE;
    reg_write(A_CTRL, 32'h1);
    wait_slots(slots);
    reg_write(A_CTRL, 32'h0);
    wait_slots(2);
    sb_mode = MODE_NONE;
  endtask

  task automatic test_full_queue();
    int          q;
    logic [14:0] head;
    watchdog_ns = $realtime + 300000.0;
    wait_run();
    q = FULL_INPUT * PORTS + FULL_OUTPUT;
    if (sb_cnt[q] != 0)
      fail("bench: the queue to fill is not empty");
    deep_store(q);
    reg_write(A_CTRL, 32'h0);
    sb_mode = MODE_NONE;
    reg_write(A_DROPS, 32'h0);
    reg_write(A_MIXED, 32'h0);

    head = tg_seq[q];
    fill_queue(FULL, 1);
    expect_reg(A_TOTAL, 32'(FULL), "TOTAL_OCCUPANCY of the full queue");
    expect_reg(A_DROPS, 32'h0, "DROP_COUNT up to the full occupancy");

    // one arrival of the queue's profile, then one of the other kind
    dr_add(slot_abs + 2, FULL_INPUT, FULL_OUTPUT, 1);
    wait_slots(5);
    expect_reg(A_DROPS, 32'd1, "DROP_COUNT after an arrival at the full queue");
    expect_reg(A_MIXED, 32'd0, "MIX_COUNT after a dropped arrival of the queue's profile");
    dr_add(slot_abs + 2, FULL_INPUT, FULL_OUTPUT, 9);
    wait_slots(5);
    expect_reg(A_DROPS, 32'd2, "DROP_COUNT after a second arrival at the full queue");
    expect_reg(A_MIXED, 32'd1, "MIX_COUNT after a dropped arrival of another profile");
    expect_reg(A_TOTAL, 32'(FULL), "TOTAL_OCCUPANCY after the dropped arrivals");

    // head cells leave in order, the dropped ones never
    gl_n  = 0;
    gl_on = 1'b1;
    grant_spell(4);
    gl_on = 1'b0;
    if (gl_n == 0)
      fail("no grant from the full queue with matching on");
    else if (gl_input[0] != FULL_INPUT || gl_word[0] != {1'b0, 5'(FULL_OUTPUT), head})
      fail($sformatf("first grant from the full queue is %h to input %0d, expected %h to input %0d",
                     gl_word[0], gl_input[0], {1'b0, 5'(FULL_OUTPUT), head}, FULL_INPUT));

    // refill with one cell more than the grants took
    fill_queue(FULL - sb_cnt[q] + 1, 1);
    if (sb_cnt[q] != FULL || sb_drops != 3)
      fail($sformatf("bench: refill left %0d cells and %0d drops in the model", sb_cnt[q], sb_drops));
    expect_reg(A_DROPS, 32'd3, "DROP_COUNT after the refill");
    expect_reg(A_MIXED, 32'd1, "MIX_COUNT after the refill");
    expect_reg(A_TOTAL, 32'(FULL), "TOTAL_OCCUPANCY after the refill");

    grant_spell(2);
    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT from the full queue");
    expect_reg(A_TOTAL, 32'(sb_total), "TOTAL_OCCUPANCY at the end");
  endtask

  // ----------------------------------------------------------------------
  // Full-queue collisions
  // ----------------------------------------------------------------------
  // Inputs 16 to 31 (banks 4 to 7) fill queue (i, i) to 16383 cells, all in
  // one fill with matching off. The calendar then holds every input in every
  // slot but four round slots. In a round slot each full queue is held,
  // reserved (final at edge 2) or left to packet matching, where blocker m
  // (inputs 1, 5 and 9) holds cells for every target output and takes its
  // own output in iteration m, so the free full queues are matched in
  // iteration depth. Arrivals to the full queues in the round slot reach
  // their banks before the grant read or merged with it. The counters are
  // read before the granted queues get their cell back, because a kept
  // arrival and a dropped refill would give the same totals.
  //
  // Edge 2 never carries a grant read, so the lowest waiting arrival of a
  // bank is read there and position 0 is never merged. An arrival still
  // waiting when its own queue's grant is read merges with that read, so no
  // arrival is read after the grant of its queue in the same slot.
  localparam int TARGET_FIRST    = 16;
  localparam int TARGETS         = 16;
  localparam int ROUNDS          = 4;
  localparam int COLLIDE_PROFILE = 1;
  localparam int OTHER_PROFILE   = 9;
  localparam int COLLIDE_BLOCKER [3]    = '{1, 5, 9};
  localparam int COLLIDE_INDEX [ROUNDS] = '{36, 100, 164, 228};
  localparam int COLLIDE_DEPTH [ROUNDS] = '{4, 3, 2, 1};

  int cl_before [4][8];
  int cl_merged [4];
  int cl_collisions;

  // banks 4 to 7, positions 0 to 3
  // grants: c calendar, p packet, - held; arrivals: a same profile, m other kind
  function automatic string collide_plan(int r, bit arrivals);
    case (r)
      0:       return arrivals ? "aaaa aaaa -aaa -aa-" : "cccc pppp pcpp ccpp";
      1:       return arrivals ? "-aa- a--a ---a --aa" : "cppp p-cp pppc pppp";
      2:       return arrivals ? "a--- aaaa --a- -a-a" : "pccc pppp ppp- -ppp";
      default: return arrivals ? "maaa aama aaaa aaaa" : "cccc cccc cccc cccc";
    endcase
  endfunction

  function automatic byte plan_mode(int r, bit arrivals, int t);
    string plan;
    plan = collide_plan(r, arrivals);
    return plan[5 * (t / 4) + t % 4];
  endfunction

  // the output that blocker m accepts in round r
  function automatic int blocker_output(int m, int r);
    return (m == 0) ? r : 11 + m;
  endfunction

  function automatic bit collide_owned(int input_port, int output_port);
    if (input_port >= TARGET_FIRST)
      return output_port == input_port;
    return output_port < 3 || output_port == 12 || output_port == 13 || output_port >= TARGET_FIRST;
  endfunction

  // Round -1 is the entry that holds every input.
  function automatic logic [191:0] collide_entry(int r);
    logic [191:0] entry;
    bit [31:0]    taken;
    int           held [PORTS];
    int           n_held;
    int           depth;
    int           i;
    byte          mode;
    bit           found;
    entry  = '0;
    taken  = '0;
    n_held = 0;
    depth  = (r < 0) ? 0 : COLLIDE_DEPTH[r];
    for (int m = 0; m < 3; m++)
      if (m < depth - 1) begin
        taken[blocker_output(m, r)] = 1'b1;
      end else begin
        held[n_held] = COLLIDE_BLOCKER[m];
        n_held++;
      end
    for (int t = 0; t < TARGETS; t++) begin
      i    = TARGET_FIRST + t;
      mode = (r < 0) ? "-" : plan_mode(r, 1'b0, t);
      if (mode == "c")
        entry[6*i +: 6] = {1'b1, 5'(i)};
      if (mode != "-") begin
        taken[i] = 1'b1;
      end else begin
        held[n_held] = i;
        n_held++;
      end
    end

    // A held input is reserved for an output where it has no cell, so the
    // reservation grants nothing.
    for (int k = 0; k < n_held; k++) begin
      found = 1'b0;
      for (int o = 3; o < PORTS && !found; o++)
        if (!taken[o] && o != 12 && o != 13 && !collide_owned(held[k], o)) begin
          entry[6*o +: 6] = {1'b1, 5'(held[k])};
          taken[o] = 1'b1;
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("bench: no output left to hold input %0d in round %0d", held[k], r));
    end
    return entry;
  endfunction

  task automatic commit_entry(logic [191:0] entry, int first, int last, bit skip_rounds);
    bit skip;
    for (int w = 0; w < 6; w++)
      reg_write(A_CAL_DATA + 10'(w), entry[32*w +: 32]);
    for (int k = first; k <= last; k++) begin
      skip = 1'b0;
      for (int r = 0; r < ROUNDS; r++)
        if (skip_rounds && COLLIDE_INDEX[r] == k)
          skip = 1'b1;
      if (!skip) begin
        reg_write(A_CAL_INDEX, 32'(k));
        reg_write(A_CAL_COMMIT, 32'h0);
      end
    end
  endtask

  // Reads of one bank in one slot: grant reads from the edge after the pair
  // is final, grants first and lowest input first; arrival reads fill the
  // other edges from edge 2, lowest input first. A grant read takes a
  // waiting arrival of its own queue along.
  function automatic void bank_reads(int final_edge [4], bit arrive [4], output int grant_edge [4],
                                     output int arrive_edge [4], output bit merged [4]);
    int p;
    for (int k = 0; k < 4; k++) begin
      grant_edge[k]  = -1;
      arrive_edge[k] = -1;
      merged[k]      = 1'b0;
    end
    for (int e = 2; e <= 12; e++) begin
      p = -1;
      for (int k = 3; k >= 0; k--)
        if (final_edge[k] > 0 && final_edge[k] < e && grant_edge[k] < 0)
          p = k;
      if (p >= 0) begin
        grant_edge[p] = e;
        if (arrive[p] && arrive_edge[p] < 0) begin
          arrive_edge[p] = e;
          merged[p]      = 1'b1;
        end
        continue;
      end
      for (int k = 3; k >= 0; k--)
        if (arrive[k] && arrive_edge[k] < 0)
          p = k;
      if (p >= 0)
        arrive_edge[p] = e;
    end
  endfunction

  // Blocker cells spent by the last round are sent again, and the arrivals
  // meet the round slot.
  task automatic collide_schedule(int r, int slot);
    int  i;
    int  q;
    int  out;
    byte mode;
    if (slot_abs > slot - 6)
      fail($sformatf("bench: collision round %0d set up in slot %0d, too close to slot %0d", r, slot_abs, slot));
    for (int m = 0; m < COLLIDE_DEPTH[r] - 1; m++) begin
      out = blocker_output(m, r);
      q   = COLLIDE_BLOCKER[m] * PORTS + out;
      if (sb_cnt[q] == 0)
        dr_add(slot_abs + 2, COLLIDE_BLOCKER[m], out, 0);
    end
    for (int t = 0; t < TARGETS; t++) begin
      i    = TARGET_FIRST + t;
      mode = plan_mode(r, 1'b1, t);
      if (mode != "-")
        dr_add(slot, i, i, (mode == "m") ? OTHER_PROFILE : COLLIDE_PROFILE);
    end
  endtask

  // every full queue granted in the round gets one cell back
  task automatic collide_refill(int r);
    int slot;
    slot = slot_abs + 2;
    for (int t = 0; t < TARGETS; t++)
      if (plan_mode(r, 1'b0, t) != "-")
        dr_add(slot, TARGET_FIRST + t, TARGET_FIRST + t, COLLIDE_PROFILE);
    while (slot_abs < slot + 1)
      @(posedge core_clk);
  endtask

  function automatic int grant_entry(int s, int input_port);
    for (int k = 0; k < gl_n; k++)
      if (gl_slot[k] == s && gl_input[k] == input_port)
        return k;
    return -1;
  endfunction

  function automatic void expect_round_grant(int r, int s, int input_port, bit kind, int output_port, int cycle);
    int k;
    k = grant_entry(s, input_port);
    if (k < 0)
      fail($sformatf("collision round %0d slot %0d: no grant to input %0d, expected output %0d in cycle %0d",
                     r, s, input_port, output_port, cycle % 10));
    else if (gl_word[k][20] != kind || int'(gl_word[k][19:15]) != output_port || gl_cycle[k] != cycle)
      fail($sformatf("collision round %0d slot %0d: grant %h to input %0d in cycle %0d, expected kind %0d output %0d in cycle %0d",
                     r, s, gl_word[k], input_port, gl_cycle[k] % 10, kind, output_port, cycle % 10));
  endfunction

  function automatic void collide_check(int r, int s);
    int    final_edge [4];
    bit    arrive [4];
    int    grant_edge [4];
    int    arrive_edge [4];
    bit    merged [4];
    int    expected;
    int    seen;
    int    i;
    byte   mode;
    string line;
    expected = 0;
    line     = "";
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        mode          = plan_mode(r, 1'b0, 4 * b + p);
        final_edge[p] = (mode == "c") ? 2 : ((mode == "p") ? COLLIDE_DEPTH[r] + 1 : 0);
        arrive[p]     = plan_mode(r, 1'b1, 4 * b + p) != "-";
      end
      bank_reads(final_edge, arrive, grant_edge, arrive_edge, merged);
      for (int p = 0; p < 4; p++) begin
        if (final_edge[p] == 0)
          continue;
        i = TARGET_FIRST + 4 * b + p;
        expect_round_grant(r, s, i, final_edge[p] == 2, i, grant_edge[p] + 1);
        expected++;
        if (!arrive[p])
          continue;
        cl_collisions++;
        if (merged[p]) begin
          cl_merged[p]++;
          line = {line, $sformatf(" %0d:m%0d", i, grant_edge[p])};
        end else begin
          cl_before[p][grant_edge[p] - arrive_edge[p]]++;
          line = {line, $sformatf(" %0d:%0d-%0d", i, arrive_edge[p], grant_edge[p])};
        end
      end
    end
    for (int m = 0; m < COLLIDE_DEPTH[r] - 1; m++) begin
      expect_round_grant(r, s, COLLIDE_BLOCKER[m], 1'b0, blocker_output(m, r), m + 4);
      expected++;
    end
    seen = 0;
    for (int k = 0; k < gl_n; k++)
      if (gl_slot[k] == s)
        seen++;
      else
        fail($sformatf("collision round %0d: grant %h to input %0d in slot %0d, outside the round slot %0d",
                       r, gl_word[k], gl_input[k], gl_slot[k], s));
    if (seen != expected)
      fail($sformatf("collision round %0d slot %0d: %0d grants, expected %0d", r, s, seen, expected));
    $display("collision round %0d, iteration %0d, input:arrival-grant read edges%0s", r, COLLIDE_DEPTH[r], line);
  endfunction

  task automatic test_full_collision();
    int base;
    int first;
    int slot;
    int n;
    watchdog_ns = $realtime + 250000.0;
    wait_run();

    // A core reset puts the round-robin pointers at 0, which the blockers
    // rely on. Only first-iteration accepts move them, and here only the
    // first blocker's. Traffic of an earlier run in the same simulation
    // stops first, and the reset empties its queues.
    tg_on = 1'b0;
    dr_n  = 0;
    wait_slots(2);
    core_reset_drive(1'b0);
    repeat (20)
      @(posedge core_clk);
    core_reset_drive(1'b1);
    wait_run();
    dr_n    = 0;
    gl_n    = 0;
    sb_mode = MODE_NONE;
    reg_write(A_CTRL, 32'h0);
    reg_write(A_QUEUE_XOFF + 10'(COLLIDE_PROFILE), 32'(FULL));
    reg_write(A_QUEUE_XON + 10'(COLLIDE_PROFILE), 32'(FULL - 1));
    for (int k = 0; k < 4; k++) begin
      cl_merged[k] = 0;
      for (int d = 0; d < 8; d++)
        cl_before[k][d] = 0;
    end
    cl_collisions = 0;

    // fill with blocker cells alongside
    for (int i = TARGET_FIRST; i < PORTS; i++) begin
      deep_store(i * PORTS + i);
      tg_class[i] = 3'(COLLIDE_PROFILE);
    end
    first    = slot_abs + 2;
    tg_mask  = 32'hffff_0000;
    tg_alt   = '0;
    tg_fixed = 1'b1;
    tg_shift = 0;
    tg_first = first;
    tg_last  = first + FULL - 1;
    tg_on    = 1'b1;
    for (int m = 0; m < 3; m++) begin
      n = 0;
      for (int o = 0; o < PORTS; o++)
        if ((m == 0 && o == 0) || (m < 2 && o == 12) || o == 13 || o >= TARGET_FIRST) begin
          dr_add(first + n, COLLIDE_BLOCKER[m], o, 0);
          n++;
        end
    end

    // calendar for the rounds, swapped in while the fill runs
    commit_entry(collide_entry(-1), 0, 255, 1'b1);
    for (int r = 0; r < ROUNDS; r++)
      commit_entry(collide_entry(r), COLLIDE_INDEX[r], COLLIDE_INDEX[r], 1'b0);
    while (slot_abs % 256 >= 245)
      @(posedge core_clk);
    request_swap();
    if (cal_swap_at >= tg_last)
      fail("bench: calendar swap after the end of the fill");
    while (slot_abs < tg_last + 3)
      @(posedge core_clk);
    tg_on = 1'b0;
    expect_reg(A_TOTAL, 32'(sb_total), "TOTAL_OCCUPANCY after the fill");
    expect_reg(A_DROPS, 32'h0, "DROP_COUNT after the fill");

    // matching on from early in a calendar cycle
    while (slot_abs % 256 != 2)
      @(posedge core_clk);
    base    = slot_abs - 2;
    sb_mode = MODE_EXACT;
    reg_write(A_CTRL, 32'h1);
    collide_schedule(0, base + COLLIDE_INDEX[0]);
    for (int r = 0; r < ROUNDS; r++) begin
      slot = base + COLLIDE_INDEX[r];
      while (slot_abs < slot - 1)
        @(posedge core_clk);
      gl_n  = 0;
      gl_on = 1'b1;
      while (slot_abs < slot + 2)
        @(posedge core_clk);
      gl_on = 1'b0;
      collide_check(r, slot);

      // Matching must be off before the round slots come round again.
      if (r == ROUNDS - 1) begin
        reg_write(A_CTRL, 32'h0);
        if (slot_abs >= base + 256 + COLLIDE_INDEX[0] - 1)
          fail("bench: matching still on when the round slots came round again");
        sb_mode = MODE_NONE;
      end
      expect_reg(A_DROPS, 32'(sb_drops), $sformatf("DROP_COUNT after collision round %0d", r));
      expect_reg(A_MIXED, 32'(sb_mixed), $sformatf("MIX_COUNT after collision round %0d", r));
      expect_reg(A_TOTAL, 32'(sb_total), $sformatf("TOTAL_OCCUPANCY after collision round %0d", r));
      expect_reg(A_GRANTS, 32'(sb_grants), $sformatf("GRANT_COUNT after collision round %0d", r));
      collide_refill(r);
      if (r + 1 < ROUNDS)
        collide_schedule(r + 1, base + COLLIDE_INDEX[r + 1]);
    end
    wait_slots(2);

    // every order that the bank schedule allows
    for (int p = 0; p < 4; p++) begin
      for (int d = 1; d <= 4; d++)
        if (cl_before[p][d] == 0)
          fail($sformatf("bench: no collision at position %0d with the grant read %0d edges after the arrival", p, d));
      if (p > 0 && cl_merged[p] == 0)
        fail($sformatf("bench: no collision merged at position %0d", p));
    end
    $display("collisions: %0d, %0d drops, %0d grants, %0d cells queued", cl_collisions, sb_drops, sb_grants, sb_total);
    expect_reg(A_DROPS, 32'(sb_drops), "DROP_COUNT at the end");
    expect_reg(A_MIXED, 32'(sb_mixed), "MIX_COUNT at the end");
    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT at the end");
    expect_reg(A_TOTAL, 32'(sb_total), "TOTAL_OCCUPANCY at the end");
  endtask

  // ----------------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------------
  function automatic bit [9:0] pick_addr(bit write);
    int r;
    r = $urandom % 100;
    if (r < 70) begin
      r = $urandom % 45;
      if (r < 3)
        return 10'(r == 0 ? A_CTRL : (r == 1 ? A_GLOBAL_XOFF : A_GLOBAL_XON));
      if (r < 35)
        return 10'h010 + 10'(r - 3);
      if (r < 42)
        return 10'h030 + 10'(r - 35);
      if (r == 42)
        return A_CAL_SWAP;
      return 10'(A_CONFLICTS + 10'($urandom % 4));
    end
    if (r < 80)
      return ($urandom % 2) ? A_STATUS : A_TOTAL;
    if (r < 95) begin
      r = $urandom % 3;
      if (r == 0)
        return 10'h005 + 10'($urandom % 11);
      if (r == 1)
        return 10'h039 + 10'($urandom % 7);
      return 10'h044 + 10'($urandom % 956);
    end
    return write ? A_CAL_COMMIT : A_CTRL;
  endfunction

  function automatic logic [31:0] pick_data(bit [9:0] addr);
    logic [31:0] data;
    data = $urandom;
    if (addr == A_GLOBAL_XOFF)
      data[8] = 1'b1;

    // A swap request names the copy that is or will be active, so it
    // changes nothing on either side of a wrap.
    if (addr == A_CAL_SWAP)
      data[1] = cal_active ^ (cal_swap_at >= 0);
    return data;
  endfunction

  task automatic ring_burst(int units);
    int          r;
    int          gap;
    int          idx;
    int          cyc;
    bit          lone;
    bit          err;
    logic [31:0] hdr;
    logic [31:0] data;
    bit [9:0]    addr;
    lone = 1'b0;
    for (int u = 0; u < units; u++) begin
      r   = $urandom % 100;
      gap = $urandom % 100;
      gap = (gap < 45) ? 0 : ((gap < 80) ? 1 + $urandom % 4 : 5 + $urandom % 8);
      if (r >= 94 && lone && gap == 0)
        gap = 1;
      ring_idle(gap);
      if (r < 26) begin
        addr = pick_addr(1'b1);
        ring_frame(8'd0, OP_WRITE, addr, pick_data(addr), idx);
      end else if (r < 48) begin
        ring_frame(8'd0, OP_READ, pick_addr(1'b0), $urandom, idx);
      end else if (r < 60) begin
        ring_frame(8'd0, OP_FETCH, 10'($urandom), $urandom, idx);
      end else if (r < 65) begin
        hdr = $urandom;
        hdr[31:22] = {8'd0, OP_NOP};
        ring_frame_raw(hdr, $urandom, idx);
      end else if (r < 80) begin
        hdr = $urandom;
        hdr[31:24] = 8'(1 + $urandom % 255);
        ring_frame_raw(hdr, $urandom, idx);
      end else if (r < 88) begin
        ring_put(1'b1, 1'b1, header(8'd0, OP_WRITE, pick_addr(1'b1)), cyc);
      end else if (r < 94) begin
        ring_frame(8'd0, OP_WRITE, A_QUEUE_XON + 10'($urandom % 16), $urandom, idx);
      end else begin
        ring_put(1'b1, 1'b0, $urandom, cyc);
      end
      lone = (r >= 80 && r < 88);
    end
    ring_idle(1);
    poll_closed(-1, err, data);
  endtask

  task automatic read_all_registers(bit quiet);
    logic [31:0] data;
    bit [9:0]    addr;
    for (int a = 0; a <= A_MIXED; a++) begin
      addr = 10'(a);
      if (reg_kind(addr) == KIND_UNMAPPED || reg_kind(addr) == KIND_WO)
        continue;
      if (addr == A_STATUS) begin
        check_status(g_state, 1'b0);
        continue;
      end
      reg_read(addr, data);
      if (quiet && (addr == A_TOTAL || addr >= A_CONFLICTS) && data != 32'h0)
        fail($sformatf("register %h reads %h with no traffic yet", addr, data));
    end
  endtask

  // Pairs of outputs share an input, valid on both, on the lower only, or on
  // the higher only, so every output meets each case of the conflict rule.
  function automatic logic [191:0] cal_entry(int shape, int offset);
    logic [191:0] entry;
    int           field;
    bit           valid;
    entry = '0;
    for (int j = 0; j < PORTS; j++) begin
      field = (shape % 2 == 0) ? (j >> 1) : ((j + 1) >> 1);
      valid = (shape < 2) || (shape == 2 && j % 2 == 1) || (shape == 3 && j % 2 == 0);
      entry[6*j +: 6] = {valid, 5'((field + offset) % PORTS)};
    end
    return entry;
  endfunction

  task automatic ring_calendar();
    logic [191:0] entry;
    logic [31:0]  data;
    int           wrap;
    int           first;
    int           low;
    int           offsets [4];
    reg_write(A_QUEUE_XOFF, 32'h40);
    reg_write(A_QUEUE_XON, 32'h20);
    reg_write(A_GLOBAL_XOFF, 32'h4000);
    reg_write(A_GLOBAL_XON, 32'h2000);

    // clear what the random frames committed to the standby copy
    for (int w = 0; w < 6; w++)
      reg_write(A_CAL_DATA + 10'(w), 32'h0);
    for (int k = 0; k < 256; k++)
      if (cal_copy[!cal_active][k] != '0) begin
        reg_write(A_CAL_INDEX, 32'(k));
        reg_write(A_CAL_COMMIT, 32'h0);
      end

    // Each shape is committed twice: alone in a slot with few cells, and
    // among other shapes in slots where every queue holds cells. Every
    // shape reserves input 0 on some output.
    offsets = '{20, 25, 17, 24};
    for (int shape = 0; shape < 4; shape++) begin
      entry = cal_entry(shape, offsets[shape]);
      for (int w = 0; w < 6; w++)
        reg_write(A_CAL_DATA + 10'(w), entry[32*w +: 32]);
      reg_write(A_CAL_INDEX, 32'(8 + 4 * shape));
      reg_write(A_CAL_COMMIT, 32'h0);
      reg_write(A_CAL_INDEX, 32'(120 + shape));
      reg_write(A_CAL_COMMIT, 32'h0);
    end
    while (slot_abs % 256 > 200)
      @(posedge core_clk);
    request_swap();
    wrap  = cal_swap_at;
    first = wrap + 120;

    // requests for the pending and the active copy change nothing
    reg_write(A_CAL_SWAP, {30'd0, !cal_active, 1'b1});
    reg_write(A_CAL_SWAP, {30'd0, cal_active, 1'b1});
    expect_reg(A_CAL_SWAP, {30'd0, cal_active, 1'b1}, "CAL_SWAP with a swap pending");

    // Before each reserved slot, every input that the calendar holds sends
    // one cell to an output that is free but names that input.
    sb_mode  = MODE_EXACT;
    tg_probe = 1'b1;
    tg_first = 0;
    tg_last  = FAR;
    tg_on    = 1'b1;
    while (slot_abs < wrap + 24)
      @(posedge core_clk);
    tg_probe = 1'b0;
    tg_on    = 1'b0;

    // every queue holds cells when the entries come up again
    sb_mode  = MODE_LOOSE;
    while (slot_abs < first - 75)
      @(posedge core_clk);
    tg_fixed = 1'b0;
    tg_shift = 0;
    tg_first = slot_abs + 1;
    tg_last  = first + 4;
    tg_on    = 1'b1;
    reg_write(A_CTRL, 32'h0);
    while (slot_abs < first - 22)
      @(posedge core_clk);
    reg_write(A_CTRL, 32'h1);
    if (slot_abs >= first - 1)
      fail("bench: matching enabled too late for the calendar slots");
    while (slot_abs < first + 5)
      @(posedge core_clk);
    for (int n = 0; n < 150 && sb_total != 0; n++)
      wait_slots(1);
    if (sb_total != 0)
      fail($sformatf("%0d cells still queued 150 slots after the calendar slots", sb_total));

    low = cal_conflicts;
    reg_read(A_CONFLICTS, data);
    if (int'(data) < low || int'(data) > cal_conflicts)
      fail($sformatf("CONFLICT_COUNT reads %0d, expected %0d to %0d", data, low, cal_conflicts));
    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT after the calendar slots");
    check_status(1'b0, 1'b1);
  endtask

  // The master sends the staging frames of an entry with little spacing, so
  // that some come back not taken, sends each of those again and commits
  // only then. Output j reserves input j + 3, which every input feeds
  // before the entry's slot.
  task automatic ring_staging();
    logic [191:0] entry;
    logic [31:0]  data;
    int           frame [7];
    int           gaps [7];
    int           index;
    int           wrap;
    int           refused;
    int           kind_grants;
    bit [9:0]     addr;
    bit           err;
    entry = '0;
    for (int j = 0; j < PORTS; j++)
      entry[6*j +: 6] = {1'b1, 5'((j + 3) % PORTS)};
    index = 60;
    gaps  = '{0, 0, 0, 3, 5, 0, 7};
    for (int w = 0; w < 7; w++) begin
      ring_idle(gaps[w]);
      if (w == 0)
        ring_frame(8'd0, OP_WRITE, A_CAL_INDEX, 32'(index), frame[w]);
      else
        ring_frame(8'd0, OP_WRITE, A_CAL_DATA + 10'(w - 1), entry[32*(w-1) +: 32], frame[w]);
    end
    refused = 0;
    for (int w = 0; w < 7; w++) begin
      wait_frame(frame[w]);
      if (fr_nt[frame[w] % FRAMES] || !fr_acted[frame[w] % FRAMES]) begin
        refused++;
        addr = (w == 0) ? A_CAL_INDEX : A_CAL_DATA + 10'(w - 1);
        reg_write(addr, fr_dat[frame[w] % FRAMES]);
      end
    end
    if (refused == 0)
      fail("bench: no staging frame came back not taken");
    poll_closed(-1, err, data);
    for (int w = 0; w < 6; w++)
      expect_reg(A_CAL_DATA + 10'(w), entry[32*w +: 32], "staged calendar word before the commit");
    reg_write(A_CAL_COMMIT, 32'h0);

    while (slot_abs % 256 > 200)
      @(posedge core_clk);
    request_swap();
    wrap = cal_swap_at;
    sb_mode  = MODE_EXACT;
    tg_mask  = 32'hffff_ffff;
    tg_alt   = '0;
    tg_fixed = 1'b1;
    tg_shift = PORTS - 3;
    tg_first = wrap + index - 3;
    tg_last  = wrap + index + 1;
    tg_on    = 1'b1;
    gl_n     = 0;
    gl_on    = 1'b1;
    while (slot_abs < wrap + index + 4)
      @(posedge core_clk);
    gl_on = 1'b0;
    tg_on = 1'b0;
    kind_grants = 0;
    for (int k = 0; k < gl_n; k++)
      if (gl_slot[k] == wrap + index && gl_word[k][20])
        kind_grants++;
    if (kind_grants != PORTS)
      fail($sformatf("slot index %0d after the swap: %0d calendar grants, expected %0d", index, kind_grants, PORTS));
    wait_drained(6, "the staged entry's slot");
  endtask

  task automatic test_ring();
    int          fa;
    int          fb;
    int          fc;
    int          fd;
    int          fe;
    int          ff;
    bit          err;
    logic [31:0] data;
    watchdog_ns = 300000.0;
    wait_run();

    // reset values, unmapped and read-only addresses
    read_all_registers(1'b1);
    reg_write(A_STATUS, 32'hffff_ffff);
    reg_write(A_TOTAL, 32'h1234);
    reg_write(10'h005, 32'h1);
    reg_write(10'h3ff, 32'h1);
    reg_read(10'h039, data);
    reg_read(10'h100, data);
    check_status(1'b0, 1'b0);
    expect_reg(A_TOTAL, 32'h0, "TOTAL_OCCUPANCY after a refused write");

    // back-to-back frames, then a read 10 ring cycles after a write
    ring_frame(8'd0, OP_WRITE, A_QUEUE_XOFF + 10'd3, 32'h1111, fa);
    ring_frame(8'd0, OP_WRITE, A_QUEUE_XOFF + 10'd4, 32'h2222, fb);
    ring_frame(8'd0, OP_READ, A_QUEUE_XOFF + 10'd3, 32'h0, fc);
    ring_frame(8'd5, OP_WRITE, A_QUEUE_XOFF + 10'd5, 32'h3333, fd);
    ring_frame(8'd0, OP_NOP, A_QUEUE_XOFF + 10'd5, 32'hcafe_0001, fe);
    ring_frame(8'd0, OP_READ, A_QUEUE_XOFF + 10'd3, 32'h0, ff);
    poll_closed(-1, err, data);
    wait_frame(ff);
    if (fr_nt[fa % FRAMES] || !fr_nt[fb % FRAMES] || !fr_nt[fc % FRAMES] || fr_nt[ff % FRAMES])
      fail($sformatf("back-to-back frames: not_taken %0d %0d %0d, read 10 cycles later %0d, expected 0 1 1 0",
                     fr_nt[fa % FRAMES], fr_nt[fb % FRAMES], fr_nt[fc % FRAMES], fr_nt[ff % FRAMES]));
    if (err || data != 32'h1111)
      fail($sformatf("read 10 ring cycles after a write returned %h (error %0d), expected 1111", data, err));
    expect_reg(A_QUEUE_XOFF + 10'd4, 32'h40, "write refused as not_taken");
    expect_reg(A_QUEUE_XOFF + 10'd5, 32'h40, "frame for another node");

    // random traffic on the ring, then every register against the record
    ring_burst(160);
    read_all_registers(1'b0);

    // registers that the core acts on
    reg_write(A_CTRL, 32'h1);
    reg_write(A_GLOBAL_XOFF, 32'd40);
    reg_write(A_GLOBAL_XON, 32'd20);
    reg_write(A_QUEUE_XOFF, 32'd2);
    reg_write(A_QUEUE_XON, 32'd0);
    reg_write(A_GRANTS, 32'h5555);
    reg_write(A_CTRL, 32'h0);
    sb_mode = MODE_NONE;
    tg_mask  = 32'hffff_ffff;
    tg_fixed = 1'b1;
    tg_shift = 7;
    tg_first = slot_abs + 2;
    tg_last  = tg_first + 2;
    tg_on    = 1'b1;
    wait_slots(9);
    expect_reg(A_TOTAL, 32'(sb_total), "TOTAL_OCCUPANCY with matching off");
    check_status(1'b1, 1'b0);
    sb_mode = MODE_LOOSE;
    reg_write(A_CTRL, 32'h1);
    for (int n = 0; n < 12 && sb_total != 0; n++)
      wait_slots(1);
    if (sb_total != 0)
      fail($sformatf("%0d cells still queued 12 slots after matching was enabled", sb_total));
    wait_slots(3);
    sb_mode = MODE_EXACT;
    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT");
    expect_reg(A_DROPS, 32'h0, "DROP_COUNT");
    expect_reg(A_CONFLICTS, 32'h0, "CONFLICT_COUNT");
    expect_reg(A_TOTAL, 32'h0, "TOTAL_OCCUPANCY after draining");
    check_status(1'b0, 1'b0);
    reg_write(A_GRANTS, 32'hffff_ffff);
    expect_reg(A_GRANTS, 32'h0, "GRANT_COUNT after a write");
    reg_write(A_CONFLICTS, 32'h1);
    expect_reg(A_CONFLICTS, 32'h0, "CONFLICT_COUNT after a write");
    reg_write(A_DROPS, 32'h1);
    expect_reg(A_DROPS, 32'h0, "DROP_COUNT after a write");
    ring_calendar();
    ring_staging();
    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT after the staged entry");
  endtask

  // ----------------------------------------------------------------------
  // Calendar swap sent twice
  // ----------------------------------------------------------------------
  // A ring master that loses the return of a CAL_SWAP frame sends it again,
  // here just after the wrap at which the first one took effect. The
  // request names the copy, so the second one changes nothing and the copy
  // stays active past the next wrap. With cut set, a ring reset at this
  // node cuts the first frame after the node has taken it.
  task automatic swap_sent_twice(bit cut);
    logic [31:0] request;
    int          first;
    int          wrap;
    watchdog_ns = $realtime + 50000.0;
    wait_run();
    tg_on   = 1'b0;
    request = {30'd0, !cal_active, 1'b1};

    // first request late in the calendar period
    while (cstate != S_RUN || slot_abs % 256 != (cut ? 243 : 230))
      @(posedge core_clk);
    wrap = (slot_abs / 256 + 1) * 256;
    if (cut) begin
      // Edge 1 of the ring reset samples the header and edge 2 the data
      // word, so the node still starts the write.
      ring_rst_level = 1'b0;
      ring_frame(8'd0, OP_WRITE, A_CAL_SWAP, request, first);
      ring_rst_level = 1'b1;
      ring_idle(1);
      wait_frame(first);
      if (fr_nt[first % FRAMES] || !fr_acted[first % FRAMES])
        fail("CAL_SWAP frame whose data word reached the node at edge 2 of a ring reset was not taken");
    end else begin
      reg_write(A_CAL_SWAP, request);
    end

    // the same frame again just after the wrap
    while (slot_abs < wrap)
      @(posedge core_clk);
    reg_write(A_CAL_SWAP, request);
    expect_reg(A_CAL_SWAP, {30'd0, request[1], 1'b0}, "CAL_SWAP after the same swap request came again");
    while (slot_abs < wrap + 260)
      @(posedge core_clk);
    expect_reg(A_CAL_SWAP, {30'd0, request[1], 1'b0}, "CAL_SWAP a wrap after the same swap request came again");
  endtask

  // ----------------------------------------------------------------------
  // Watchdog and early stop
  // ----------------------------------------------------------------------
  task automatic watchdog();
    real waited;
    waited = 0.0;
    while (waited < watchdog_ns) begin
      #(1000.0);
      waited = waited + 1000.0;
    end
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_bench();
  endtask

  task automatic stop_on_error();
    if ($test$plusargs("keep_going"))
      return;
    while (errors == 0)
      #(100.0);
    #(500.0);
    finish_bench();
  endtask

  // ----------------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------------
  task automatic init_all();
    errors      = 0;
    finished    = 1'b0;
    core_released = 1'b0;
    n_idle_edges  = 0;
    n_idle_bad    = 0;
    n_grants    = 0;
    n_lines     = 0;
    n_xoff      = 0;
    n_glob      = 0;
    n_frames    = 0;
    max_gap     = 0;
    gbps_valid  = 1'b0;
    gbps        = 0.0;
    junk_mode   = 1;
    ring_trace  = 1'b0;
    watchdog_ns = 100000.0;

    core_hash    = HASH_START;
    ring_hash    = HASH_START;
    core_hashing = 1'b0;
    ring_hashing = 1'b0;

    core_clk      = 1'b0;
    ring_clk      = 1'b0;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    arr_valid     = '0;
    arr_data      = '0;
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = 32'h0;
    scan_en       = 1'b0;
    scan_in       = 8'h0;

    ccyc          = 0;
    cstate        = S_RESET;
    release_cyc   = 0;
    quiet_from    = 3;
    after_clear   = 1'b0;
    init_late     = 1'b0;
    phase         = 0;
    slot_abs      = 0;
    last_sync_cyc = 0;
    core_fall_cyc = -10;
    core_rise_cyc = -20;
    core_edge_t   = 0.0;
    ring_edge_t   = 0.0;
    nd_run        = 1'b0;
    nd_phase      = 0;
    nd_slot       = 0;

    case_run    = 1'b0;
    c_start     = 0;
    c_slots     = 0;
    c_setups    = 0;
    c_xoffs     = 0;
    c_from      = 0;
    c_to        = 0;
    c_arrivals  = 0;
    c_hold      = -1;
    c_gap       = -1;
    c_held_slot = 0;
    for (int k = 0; k < 16; k++)
      c_params[k] = 32'h0;
    for (int k = 0; k < QUEUES; k++) begin
      xm_ptr[k]   = -1;
      xm_model[k] = 0;
      xm_seen[k]  = 0;
      xm_free[k]  = 0;
      xm_state[k] = 1'b0;
      xm_event[k] = -100;
    end
    for (int i = 0; i < PORTS; i++) begin
      m_in[i]     = 0;
      m_out[i]    = 0;
      tg_class[i] = 3'd0;
    end

    sb_mode    = MODE_EXACT;
    glob_check = 1'b1;
    tg_on      = 1'b0;
    tg_mask    = '0;
    tg_alt     = '0;
    tg_fixed   = 1'b0;
    tg_probe   = 1'b0;
    tg_shift   = 0;
    tg_first   = 0;
    tg_last    = FAR;
    dr_n       = 0;
    deep_n     = 0;
    for (int q = 0; q < QUEUES; q++)
      deep_index[q] = -1;
    gl_on      = 1'b0;
    gl_n       = 0;
    core_state_clear();

    rcyc           = 0;
    rmon_done      = 0;
    ring_fwd       = 1'b0;
    ring_rst_level = 1'b0;
    ring_rst_a     = -10;
    ring_rst_r     = FAR;
    for (int k = 0; k < 256; k++) begin
      rin_v[k]      = 1'b0;
      rin_s[k]      = 1'b0;
      rin_d[k]      = 32'h0;
      rres_lost[k]  = 1'b1;
      rres_acted[k] = 1'b0;
      rres_out[k]   = 32'h0;
    end
    fr_wr = 0;
    fr_rd = 0;
    for (int k = 0; k < FRAMES; k++) begin
      fr_h[k]     = 0;
      fr_hdr[k]   = 32'h0;
      fr_dat[k]   = 32'h0;
      fr_done[k]  = 1'b0;
      fr_lost[k]  = 1'b0;
      fr_acted[k] = 1'b0;
      fr_nt[k]    = 1'b0;
      fr_busy[k]  = 1'b0;
      fr_err[k]   = 1'b0;
      fr_rdata[k] = 32'h0;
    end
    rs_last_valid   = 1'b0;
    rs_last         = 0;
    rs_closed       = 1'b1;
    rs_acc_known    = 1'b0;
    rs_err_exp      = 1'b0;
    rs_read_known   = 1'b0;
    rs_read_val     = 32'h0;
    rs_read_mask    = 32'h0;
    rs_unsure_until = -100;
    rr_applied      = -10;
    shadow_defaults();
    cr_ev[0]      = 0;
    cr_n          = 1;
    cr_done       = 0;
    core_rst_rc   = 0;
    core_ready_rc = -1;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload", "random", "calendar", "budget", "matrix", "deep":
        test_case(name);
      "core_reset":
        test_core_reset();
      "ring_reset":
        test_ring_reset();
      "swap_ring_reset":
        swap_sent_twice(1'b1);
      "swap_twice":
        swap_sent_twice(1'b0);
      "ring":
        test_ring();
      "reset_edges":
        test_reset_edges();
      "late_grant":
        test_late_grant();
      "mixed_profile":
        test_mixed_profile();
      "full_queue":
        test_full_queue();
      "full_collision":
        test_full_collision();
      default: begin
        fail($sformatf("unknown test '%0s'", name));
        finish_bench();
      end
    endcase
  endtask

  initial begin
    int start;
    init_all();
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core period %0.3f ns", period_ns);
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload")
      junk_mode = 0;
    ring_trace = $test$plusargs("ring_trace");

    fork
      run_core_clock();
      run_ring_clock();
      core_reset_watch();
      core_edge_watch();
      ring_edge_watch();
      core_loop();
      ring_loop();
      watchdog();
      stop_on_error();
    join_none

    // both resets held at their active level, then released
    ring_idle(6);
    ring_rst_level = 1'b1;
    ring_idle(2);
    repeat (20)
      @(posedge core_clk);
    core_reset_drive(1'b1);

    // names separated by commas run in turn in one simulation
    start = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        run_test(test_name.substr(start, k - 1));
        start = k + 1;
      end
    finish_bench();
  end

endmodule
