module chp_tb;
  import chp_ref_pkg::*;

  localparam int LANES = chp_pkg::LANES;
  localparam int ABSORB_GROUPS = (9 + LANES - 1) / LANES;
  localparam int PREDICT_GROUPS = (8 + LANES - 1) / LANES;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_USERS = 12'h004;
  localparam logic [11:0] ADDR_FORGET = 12'h008;
  localparam logic [11:0] ADDR_REGULARIZE = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_SATURATION = 12'h018;
  localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h01C;

  localparam int KIND_FADING = 0;
  localparam int KIND_RANDOM = 1;
  localparam int KIND_ZERO = 2;
  localparam int KIND_STATIC = 3;
  localparam int KIND_FULL = 4;

  localparam int EGRESS_READY = 0;
  localparam int EGRESS_RANDOM = 1;
  localparam int EGRESS_BLOCKED = 2;

  // PREDICT ends when its last beat leaves the FIFO, so one beat may wait in the output register
  localparam int EGRESS_SLACK = 2;

  // phase lengths and egress beat spacing
  localparam int ABSORB_CYCLES_PER_USER = 256 * ABSORB_GROUPS;
  localparam int BEAT_SPACING = 4 * PREDICT_GROUPS;
  localparam int SNAPSHOT_PERIOD_LIMIT = 48000;

  // A counter changes 2 clk edges after the beat that the bench sees, and the register port holds the change
  // from more than Tc + 2 Th to at most 6 Tc + 9 Th after that, since simulated synchronizers settle at once.
  // Reads are judged against both ends of that window.
  int status_lag;
  real status_lag_min_ns;
  real status_lag_max_ns;

  // after a reset, two whole handshakes before a floor counts
  localparam int STATUS_RESET_LAG = 24;

  // phase latencies at L = 5
  localparam int START_DELAY = 2;
  localparam int ABSORB_EXTRA = 51;
  localparam int FIRST_BEAT_BASE = 20;
  localparam int SOLVE_PREAMBLE = 40;

  // edges that a synchronizer, the core's reset register and the read's data phase take together
  localparam int RESET_SEEN_EDGES = 6;

  // clocks
  real clk_period_ns;
  real hclk_period_ns;
  real hclk_phase_ns;
  logic clk;
  logic hclk;
  bit hclk_hold;

  initial begin
    clk_period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  // hclk starts at a phase that no multiple of the clk period meets
  initial begin
    hclk_period_ns = 2.5;
    hclk_phase_ns = 0.3717;
    hclk = 1'b0;
    hclk_hold = 1'b0;
    #(hclk_phase_ns * 1ns);
    forever begin
      #(hclk_period_ns / 2.0 * 1ns);
      if (hclk || !hclk_hold) begin
        hclk = ~hclk;
      end
    end
  end

  longint cycle;
  longint hclk_edge;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_edge <= hclk_edge + 1;
  end

  // design
  logic rst_n;
  logic hresetn;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  chp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // reference and test data
  chp_ref model;
  data_source source;
  data_source traffic;
  fading_channel channel;
  string test_name;
  int seed;
  int failures;
  bit verbose;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.1f ns cycle %0d: %s", $realtime / 1ns, cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  // registers as the hclk side holds them
  bit reg_enable;
  int reg_users;
  int reg_mu;
  longint reg_delta;

  // core-side configuration as far as the bench knows it
  snap_cfg_t core_cfg;
  bit core_cfg_known;
  bit core_enable;
  bit core_enable_known;
  bit core_unconfigured;
  bit restart_from_ahb_reset;

  // ingress driver
  beat_t ingress_data[$];
  bit ingress_last[$];
  int ingress_gap[$];
  int ingress_wait;
  bit ingress_flush;

  always @(posedge clk) begin
    if (ingress_flush) begin
      ingress_flush = 1'b0;
      ingress_wait = 0;
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (ingress_data.size() == 0) begin
        s_axis_tvalid <= 1'b0;
      end else if (ingress_wait < ingress_gap[0]) begin
        ingress_wait++;
        s_axis_tvalid <= 1'b0;
      end else begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= ingress_data.pop_front();
        s_axis_tlast <= ingress_last.pop_front();
        void'(ingress_gap.pop_front());
        ingress_wait = 0;
      end
    end
  end

  // egress expectations, one entry a beat
  beat_t expect_data[$];
  bit expect_last[$];
  int expect_snapshot[$];
  int newest_kept;
  int newest_users;
  int egress_mode;
  int egress_ready_percent;
  int egress_taken;
  real prediction_first_time[int];
  real prediction_last_time[int];
  int prediction_beats[int];
  longint beat_cycle;
  longint ready_low_cycle;

  // what the core must have counted, and from which hclk edge on
  typedef struct {
    longint from_edge;
    real from_ns;
    int snapshots;
    int dropped;
    int corr;
    int stops;
    int longest;
  } status_floor_t;

  status_floor_t floor_now;
  status_floor_t floor_marks[$];
  bit floor_popped;
  int kept_corr[int];
  int kept_stops[int];
  int kept_longest[int];

  function automatic void raise_floor();
    floor_now.from_edge = hclk_edge;
    floor_now.from_ns = $realtime / 1ns;
    floor_marks.push_back(floor_now);
    while (floor_marks.size() > 1 && floor_marks[1].from_edge + STATUS_RESET_LAG + 4 < hclk_edge) begin
      void'(floor_marks.pop_front());
      floor_popped = 1'b1;
    end
  endfunction

  function automatic void clear_floor();
    floor_now = '{from_edge: 0, from_ns: 0.0, snapshots: 0, dropped: 0, corr: 0, stops: 0, longest: 0};
    floor_marks.delete();
    floor_popped = 1'b0;
  endfunction

  // the newest floor that a copy read at issued_ns includes
  function automatic status_floor_t floor_at(real issued_ns);
    status_floor_t result;
    result = '{from_edge: 0, from_ns: 0.0, snapshots: 0, dropped: 0, corr: 0, stops: 0, longest: 0};
    foreach (floor_marks[i]) begin
      if (floor_marks[i].from_ns + status_lag_max_ns <= issued_ns) begin
        result = floor_marks[i];
      end
    end
    return result;
  endfunction

  // newest counts that a read issued at issued_ns may show, unknown once older marks are dropped
  function automatic status_floor_t ceiling_at(real issued_ns, output bit found);
    status_floor_t result;
    found = !floor_popped;
    result = '{from_edge: 0, from_ns: 0.0, snapshots: 0, dropped: 0, corr: 0, stops: 0, longest: 0};
    foreach (floor_marks[i]) begin
      if (floor_marks[i].from_ns + status_lag_min_ns < issued_ns) begin
        result = floor_marks[i];
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // least SOLVE_CYCLES after the solves so far
  function automatic int solve_floor();
    if (model.outcomes[SOLVE_FULL] > 0) begin
      return FULL_SOLVE_CYCLES;
    end
    if (model.solves > 0) begin
      return DEGENERATE_SOLVE_CYCLES;
    end
    return 0;
  endfunction

  // ingress monitor and the snapshot parser of the bench
  bit snapshot_open;
  snap_cfg_t open_cfg;
  beat_t open_beats[$];
  int snapshots_opened;
  int snapshots_kept_total;
  int beats_taken;
  longint absorb_until;
  longint kept_cycle[int];
  longint first_beat_cycle[int];
  bit reset_seen;
  bit in_core_reset;
  longint reset_release_cycle;
  real reset_release_time;
  longint open_edge;
  longint last_open_edge;
  longint last_busy_edge;

  // phase timeline of each kept snapshot since the core reset, -1 while unknown
  longint tl_tlast[int];
  int tl_prev[int];
  int tl_users[int];
  int tl_solve_least[int];
  int tl_solve_most[int];
  longint tl_absorb_start[int];
  longint tl_absorb_end[int];
  longint tl_solve_start[int];
  longint tl_first_offer[int];
  longint tl_last_offer[int];
  longint tl_last_taken[int];
  int epoch_first;
  int epoch_newest;
  longint last_close_cycle;
  bit cfg_quiet;
  int timing_checks;

  // engine gate windows of the kept snapshots since the core reset, rebuilt when the timeline changes
  bit gw_dirty;

  function automatic int frame_of(longint at);
    return int'(((at - reset_release_cycle - 1) % 4 + 4) % 4);
  endfunction

  function automatic int absorb_cycles(int users, int frame);
    return ABSORB_CYCLES_PER_USER * users + ABSORB_EXTRA + (5 - frame) % 4;
  endfunction

  function automatic int first_beat_delay(int frame);
    return FIRST_BEAT_BASE + (6 - frame) % 4 + 1;
  endfunction

  // phase ends that the beats seen so far fix
  function automatic void timeline_update();
    longint start;
    int p;
    for (int n = epoch_first; n < snapshots_kept_total; n++) begin
      p = tl_prev[n];
      if (tl_absorb_end[n] < 0) begin
        start = tl_tlast[n] + 1 + START_DELAY;
        // a first beat offered by start + 21 shows that SOLVE n-1 had ended
        if (p < 0 || (tl_first_offer[p] >= 0 && tl_first_offer[p] <= start + FIRST_BEAT_BASE + 1) ||
            (tl_solve_start[p] >= 0 && tl_solve_least[p] == tl_solve_most[p])) begin
          if (p >= 0 && tl_solve_start[p] >= 0 && tl_solve_least[p] == tl_solve_most[p] &&
              tl_solve_start[p] + tl_solve_least[p] - 1 + START_DELAY > start) begin
            start = tl_solve_start[p] + tl_solve_least[p] - 1 + START_DELAY;
          end
          tl_absorb_start[n] = start;
          tl_absorb_end[n] = start + absorb_cycles(tl_users[n], frame_of(start)) - 1;
          gw_dirty = 1'b1;
        end
      end
      if (tl_absorb_end[n] >= 0 && tl_solve_start[n] < 0 && (p < 0 || tl_last_offer[p] >= 0)) begin
        start = tl_absorb_end[n] + START_DELAY;
        if (p >= 0 && tl_last_offer[p] + 2 + START_DELAY > start) begin
          start = tl_last_offer[p] + 2 + START_DELAY;
        end
        tl_solve_start[n] = start;
        gw_dirty = 1'b1;
      end
    end
  endfunction

  function automatic void timeline_reset();
    epoch_first = snapshots_kept_total;
    epoch_newest = -1;
    last_close_cycle = -1;
    gw_dirty = 1'b1;
  endfunction

  // first beat of a prediction, exact unless a recursion stopped
  function automatic void check_first_offer(int n);
    longint least;
    longint most;
    longint predict_least;
    longint predict_most;
    int p;
    if (tl_solve_start[n] < 0) begin
      return;
    end
    p = tl_prev[n];
    predict_least = tl_solve_start[n] + tl_solve_least[n] - 1 + START_DELAY;
    predict_most = tl_solve_start[n] + tl_solve_most[n] - 1 + START_DELAY;
    least = predict_least + first_beat_delay(frame_of(predict_least));
    most = predict_most + first_beat_delay(frame_of(predict_most));
    if (least != most) begin
      least = predict_least + FIRST_BEAT_BASE + 1;
      most = predict_most + FIRST_BEAT_BASE + 4;
    end
    if (p >= 0 && (tl_last_taken[p] < 0 || tl_last_taken[p] >= least)) begin
      return;
    end
    timing_checks++;
    if (cycle < least || cycle > most) begin
      fail($sformatf("prediction %0d: first beat offered in cycle %0d, %0d after its tlast; the latencies give %0d to %0d",
                     n, cycle, cycle - tl_tlast[n], least, most));
    end
  endfunction

  // s_axis_tready between snapshots, exact while no configuration word is on its way
  function automatic void check_ready_timing();
    longint least;
    bit exact;
    int n;
    int p;
    if (last_close_cycle < 0) begin
      return;
    end
    least = last_close_cycle + 1 + START_DELAY;
    exact = 1'b1;
    n = epoch_newest;
    if (n >= 0) begin
      if (tl_absorb_end[n] >= 0) begin
        if (tl_absorb_end[n] + START_DELAY > least) begin
          least = tl_absorb_end[n] + START_DELAY;
        end
      end else begin
        exact = 1'b0;
        if (tl_tlast[n] + 1 + START_DELAY + absorb_cycles(tl_users[n], 1) - 1 + START_DELAY > least) begin
          least = tl_tlast[n] + 1 + START_DELAY + absorb_cycles(tl_users[n], 1) - 1 + START_DELAY;
        end
      end
      p = tl_prev[n];
      if (p >= 0) begin
        if (tl_last_offer[p] < 0) begin
          least = cycle + 1;
          exact = 1'b0;
        end else if (tl_last_offer[p] + 2 + START_DELAY > least) begin
          least = tl_last_offer[p] + 2 + START_DELAY;
        end
      end
    end
    if (s_axis_tready === 1'b1 && cycle < least) begin
      fail($sformatf("s_axis_tready is 1 in cycle %0d, before cycle %0d that the phase latencies give", cycle, least));
    end
    if (exact && cycle == least && cfg_quiet && core_cfg_known && core_enable_known && core_enable &&
        !core_unconfigured && hresetn && !in_ahb_reset && !hclk_hold) begin
      timing_checks++;
      if (s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready is 0 in cycle %0d, which the phase latencies give for it to be 1", cycle));
      end
    end
  endfunction

  // after a core reset the core is sent exactly the registers again
  function automatic void core_takes_registers();
    core_cfg.users = reg_users;
    core_cfg.mu = reg_mu;
    core_cfg.delta = reg_delta;
    core_cfg.restart = 1'b0;
    core_enable = reg_enable;
    core_cfg_known = 1'b1;
    core_enable_known = 1'b1;
  endfunction

  function automatic void close_snapshot();
    bit kept;
    snap_cfg_t cfg;
    int index;
    int full;
    int stopped;
    int degenerate;
    cfg = open_cfg;
    full = model.outcomes[SOLVE_FULL];
    stopped = model.outcomes[SOLVE_STOPPED];
    degenerate = model.outcomes[SOLVE_DEGENERATE];
    kept = model.ingest(open_beats, cfg);
    snapshot_open = 1'b0;
    last_close_cycle = cycle;
    if (!kept) begin
      floor_now.dropped = model.dropped;
      raise_floor();
      return;
    end
    index = snapshots_kept_total;
    full = model.outcomes[SOLVE_FULL] - full;
    stopped = model.outcomes[SOLVE_STOPPED] - stopped;
    degenerate = model.outcomes[SOLVE_DEGENERATE] - degenerate;
    tl_tlast[index] = cycle;
    tl_prev[index] = epoch_newest;
    tl_users[index] = cfg.users;
    tl_solve_least[index] = SOLVE_PREAMBLE + FULL_SOLVE_CYCLES * full + DEGENERATE_SOLVE_CYCLES * (degenerate + stopped) + 1;
    tl_solve_most[index] = SOLVE_PREAMBLE + FULL_SOLVE_CYCLES * (full + stopped) + DEGENERATE_SOLVE_CYCLES * degenerate + 1;
    tl_absorb_start[index] = -1;
    tl_absorb_end[index] = -1;
    tl_solve_start[index] = -1;
    tl_first_offer[index] = -1;
    tl_last_offer[index] = -1;
    tl_last_taken[index] = -1;
    epoch_newest = index;
    snapshots_kept_total++;
    gw_dirty = 1'b1;
    timeline_update();
    kept_cycle[index] = cycle;
    newest_kept = index;
    newest_users = cfg.users;
    absorb_until = cycle + ABSORB_CYCLES_PER_USER * cfg.users;
    prediction_beats[index] = 0;
    kept_corr[index] = model.corr_saturations;
    kept_stops[index] = model.solver_stops;
    kept_longest[index] = solve_floor();
    floor_now.snapshots = model.snapshots;
    raise_floor();
    if (verbose) begin
      $display("%0.1f ns cycle %0d: snapshot %0d kept, %0d users, fresh %0d, mask %09b, first predicted beat %032h",
               $realtime / 1ns, cycle, index, cfg.users, model.last_fresh, model.last_mask, model.prediction[0]);
    end
    foreach (model.prediction[b]) begin
      expect_data.push_back(model.prediction[b]);
      expect_last.push_back(b == model.prediction.size() - 1);
      expect_snapshot.push_back(index);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        snapshot_open = 1'b0;
        open_beats.delete();
        ingress_data.delete();
        ingress_last.delete();
        ingress_gap.delete();
        ingress_flush = 1'b1;
        expect_data.delete();
        expect_last.delete();
        expect_snapshot.delete();
        model.core_reset();
        core_takes_registers();
        core_unconfigured = 1'b1;
        cfg_quiet = 1'b0;
        absorb_until = 0;
        clear_floor();
        judge_gate_windows();
        timeline_reset();
      end
      reset_seen = 1'b1;
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is not 0 while rst_n is low");
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid is not 0 while rst_n is low");
      end
    end else if (reset_seen) begin
      if (in_core_reset) begin
        in_core_reset = 1'b0;
        reset_release_cycle = cycle;
        reset_release_time = $realtime / 1ns;
      end
      if ($isunknown(s_axis_tready)) begin
        fail("s_axis_tready is unknown");
      end

      // ready rules
      if (!snapshot_open) begin
        check_ready_timing();
      end
      if (snapshot_open) begin
        if (s_axis_tready !== 1'b1) begin
          fail("s_axis_tready fell inside a snapshot");
        end
      end else if (s_axis_tready === 1'b1) begin
        if (core_enable_known && !core_enable) begin
          fail("s_axis_tready is 1 while ENABLE is 0");
        end
        if (cycle < absorb_until) begin
          fail($sformatf("s_axis_tready is 1 during ABSORB, %0d cycles after the last beat",
                         cycle - kept_cycle[newest_kept]));
        end
        if (expect_data.size() > 64 * newest_users + EGRESS_SLACK) begin
          fail($sformatf("s_axis_tready is 1 while PREDICT %0d has not ended", expect_snapshot[0]));
        end
        // the register port sees the release one hclk period later at the earliest, and the core sees its
        // request one clk period after that
        if (core_unconfigured && (hclk_hold ||
                                  $realtime / 1ns < reset_release_time + hclk_period_ns + clk_period_ns)) begin
          fail($sformatf("s_axis_tready is 1 %0.2f ns after a core reset, before the configuration can be back",
                         $realtime / 1ns - reset_release_time));
        end
        core_unconfigured = 1'b0;
      end

      // beat taken
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        beats_taken++;
        if (!snapshot_open) begin
          if (!core_cfg_known) begin
            fail("bench error: a snapshot opened while the configuration was in flight");
          end
          snapshot_open = 1'b1;
          open_cfg = core_cfg;
          open_cfg.restart = model.restart_pending;
          open_beats.delete();
          first_beat_cycle[snapshots_opened] = cycle;
          snapshots_opened++;
          open_edge = hclk_edge;
        end
        open_beats.push_back(s_axis_tdata);
        last_open_edge = hclk_edge;
        last_busy_edge = hclk_edge;
        if (s_axis_tlast) begin
          close_snapshot();
        end
      end
    end

    // activity as the bench sees it, for the status reads
    if (snapshot_open) begin
      last_open_edge = hclk_edge;
    end
    if (snapshot_open || expect_data.size() > 0) begin
      last_busy_edge = hclk_edge;
    end
  end

  // egress monitor
  logic previous_valid;
  logic previous_ready;
  logic [127:0] previous_data;
  logic previous_last;
  int egress_mismatches;

  always @(posedge clk) begin
    int snapshot;
    if (m_axis_tready !== 1'b1) begin
      ready_low_cycle = cycle;
    end
    if (rst_n && reset_seen) begin
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid is unknown");
      end
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tlast)) begin
          fail("m_axis_tlast is unknown on a valid beat");
        end
        if (previous_valid && !previous_ready) begin
          if (m_axis_tdata !== previous_data || m_axis_tlast !== previous_last) begin
            fail("m_axis_tdata or m_axis_tlast changed while m_axis_tready was 0");
          end
        end else if (expect_data.size() > 0) begin
          // a beat offered for the first time
          snapshot = expect_snapshot[0];
          if (prediction_beats[snapshot] == 0 && tl_first_offer[snapshot] < 0) begin
            tl_first_offer[snapshot] = cycle;
            check_first_offer(snapshot);
          end
          if (expect_last[0]) begin
            tl_last_offer[snapshot] = cycle;
            gw_dirty = 1'b1;
          end
          timeline_update();
        end
        if (expect_data.size() == 0) begin
          fail("a beat was offered that no prediction holds");
        end else if (m_axis_tready) begin
          if (m_axis_tdata !== expect_data[0] || m_axis_tlast !== expect_last[0]) begin
            egress_mismatches++;
            if (egress_mismatches <= 4) begin
              fail($sformatf("prediction %0d beat %0d: got %032h last %b, expected %032h last %b",
                             expect_snapshot[0], prediction_beats[expect_snapshot[0]], m_axis_tdata,
                             m_axis_tlast, expect_data[0], expect_last[0]));
            end
          end
          snapshot = expect_snapshot[0];
          if (prediction_beats[snapshot] == 0) begin
            prediction_first_time[snapshot] = $realtime / 1ns;

            // SOLVE has ended, so its counts and those of ABSORB are in the core
            floor_now.corr = kept_corr[snapshot];
            floor_now.stops = kept_stops[snapshot];
            floor_now.longest = kept_longest[snapshot];
            raise_floor();
          end else if (ready_low_cycle < kept_cycle[snapshot] && cycle - beat_cycle != BEAT_SPACING) begin
            fail($sformatf("prediction %0d beat %0d came %0d cycles after the one before, not %0d",
                           snapshot, prediction_beats[snapshot], cycle - beat_cycle, BEAT_SPACING));
          end
          beat_cycle = cycle;
          last_busy_edge = hclk_edge;
          prediction_beats[expect_snapshot[0]]++;
          if (expect_last[0]) begin
            prediction_last_time[expect_snapshot[0]] = $realtime / 1ns;
            tl_last_taken[expect_snapshot[0]] = cycle;
          end
          egress_taken++;
          void'(expect_data.pop_front());
          void'(expect_last.pop_front());
          void'(expect_snapshot.pop_front());
        end
      end else if (previous_valid && !previous_ready && previous_valid !== 1'bx) begin
        fail("m_axis_tvalid fell before its beat was taken");
      end
      previous_valid = m_axis_tvalid;
      previous_ready = m_axis_tready;
      previous_data = m_axis_tdata;
      previous_last = m_axis_tlast;
    end else begin
      previous_valid = 1'b0;
      previous_ready = 1'b1;
    end

    case (egress_mode)
      EGRESS_BLOCKED: m_axis_tready <= 1'b0;
      EGRESS_RANDOM: m_axis_tready <= traffic.below(100) < egress_ready_percent;
      default: m_axis_tready <= 1'b1;
    endcase
  end

  // Macro enables and engine clocks, seen through the bench's macro and clock-gate models
  // (plan, sections Memories and Scan and clock gating)
  localparam int GATE_ABSORB = 0;
  localparam int GATE_SOLVE = 1;
  localparam int GATE_PREDICT = 2;
  localparam int GATE_OTHER = 3;
  localparam longint LATEST = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int MACROS = 27;

  string gate_phase[3] = '{"ABSORB", "SOLVE", "PREDICT"};
  string gate_label[3] = '{"u_gate_absorb", "u_gate_solve", "u_gate_predict"};

  // rst_n and scan_en at the last three clk edges, [0] the newest
  bit [2:0] edge_rst_low = '0;
  bit [2:0] edge_scan = '0;
  longint edge_cycle = 0;
  longint reset_edge = 0;
  longint ce_edges_checked = 0;
  int gate_kind[$];
  longint gate_seen[$];
  bit gates_found;
  longint gate_edges_judged[3];
  longint window_cycles_checked[3];

  // per engine: earliest first busy cycle and latest cycle after the last busy cycle of each phase
  longint gw_lo[3][$];
  longint gw_hi[3][$];
  int gw_at[3];

  // latest first busy cycle and earliest cycle after the last busy cycle of each phase, the cycles surely inside,
  // and the part of them already judged (none while judged_lo is above judged_hi), at 3 (n - epoch_first) + engine
  // for snapshot n
  typedef struct {
    int engine;
    int snapshot;
    longint lo;
    longint hi;
    longint judged_lo;
    longint judged_hi;
  } sure_window_t;

  sure_window_t gw_sure[$];
  int gw_next;
  int empty_windows;

  // runs of consecutive cycles since the core reset: run 0 holds the cycles of core resets and scan shift, which are
  // not judged, and run g + 1 the gated edges of gate g
  localparam int UNJUDGED = 0;

  typedef struct {
    longint first;
    longint last;
  } span_t;

  span_t spans[int][$];
  longint edges_through;

  // open run of each, moved to its spans when it breaks
  longint run_first[$] = '{-1};
  longint run_last[$] = '{-1};

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint plus(longint a, longint b);
    return a >= LATEST ? LATEST : a + b;
  endfunction

  function automatic void set_sure_window(int engine, int snapshot, longint lo, longint hi);
    int w;
    w = 3 * (snapshot - epoch_first) + engine;
    if (w == gw_sure.size()) begin
      gw_sure.push_back('{engine: engine, snapshot: snapshot, lo: lo, hi: hi, judged_lo: 1, judged_hi: 0});
    end else begin
      gw_sure[w].lo = lo;
      gw_sure[w].hi = hi;
    end
  endfunction

  // From the latencies: ABSORB n starts 2 cycles after INGEST n and SOLVE n-1, SOLVE n 2 cycles after ABSORB n
  // and PREDICT n-1, PREDICT n 2 cycles after SOLVE n. Lengths: ABSORB 512 U + 51 to 54, SOLVE from the
  // reference's least and most, PREDICT at least 512 U + 16 and ending 2 cycles after its last beat is offered.
  function automatic void gate_windows_update();
    longint a_lo, a_hi, a_end_lo, a_end_hi;
    longint s_lo, s_hi, s_end_lo, s_end_hi;
    longint p_lo, p_hi;
    longint prev_s_end_lo, prev_s_end_hi, prev_p_end_lo, prev_p_end_hi;
    int users;

    // Each queue is cleared by a constant index, since with an index variable the simulator builds a scratch queue
    // every time a calling block runs, which is every clk edge.
    gw_lo[GATE_ABSORB].delete();
    gw_lo[GATE_SOLVE].delete();
    gw_lo[GATE_PREDICT].delete();
    gw_hi[GATE_ABSORB].delete();
    gw_hi[GATE_SOLVE].delete();
    gw_hi[GATE_PREDICT].delete();
    gw_at = '{0, 0, 0};
    gw_next = 0;

    prev_s_end_lo = -LATEST;
    prev_s_end_hi = -LATEST;
    prev_p_end_lo = -LATEST;
    prev_p_end_hi = -LATEST;
    for (int n = epoch_first; n < snapshots_kept_total; n++) begin
      users = tl_users[n];
      if (tl_absorb_end[n] >= 0) begin
        a_lo = tl_absorb_start[n];
        a_hi = tl_absorb_start[n];
        a_end_lo = tl_absorb_end[n];
        a_end_hi = tl_absorb_end[n];
      end else begin
        a_lo = later(tl_tlast[n] + 1 + START_DELAY, plus(prev_s_end_lo, START_DELAY));
        a_hi = later(tl_tlast[n] + 1 + START_DELAY, plus(prev_s_end_hi, START_DELAY));
        a_end_lo = plus(a_lo, ABSORB_CYCLES_PER_USER * users + ABSORB_EXTRA - 1);
        a_end_hi = plus(a_hi, ABSORB_CYCLES_PER_USER * users + ABSORB_EXTRA + 3 - 1);
      end
      if (tl_solve_start[n] >= 0) begin
        s_lo = tl_solve_start[n];
        s_hi = tl_solve_start[n];
      end else begin
        s_lo = later(plus(a_end_lo, START_DELAY), plus(prev_p_end_lo, START_DELAY));
        s_hi = later(plus(a_end_hi, START_DELAY), plus(prev_p_end_hi, START_DELAY));
      end
      s_end_lo = plus(s_lo, tl_solve_least[n] - 1);
      s_end_hi = plus(s_hi, tl_solve_most[n] - 1);
      p_lo = plus(s_end_lo, START_DELAY);
      p_hi = plus(s_end_hi, START_DELAY);
      gw_lo[GATE_ABSORB].push_back(a_lo);
      gw_hi[GATE_ABSORB].push_back(plus(a_end_hi, 1));
      set_sure_window(GATE_ABSORB, n, a_hi, plus(a_end_lo, 1));
      gw_lo[GATE_SOLVE].push_back(s_lo);
      gw_hi[GATE_SOLVE].push_back(plus(s_end_hi, 1));
      set_sure_window(GATE_SOLVE, n, s_hi, plus(s_end_lo, 1));
      gw_lo[GATE_PREDICT].push_back(p_lo);
      prev_s_end_lo = s_end_lo;
      prev_s_end_hi = s_end_hi;
      if (tl_last_offer[n] >= 0) begin
        prev_p_end_lo = tl_last_offer[n] + 2;
        prev_p_end_hi = tl_last_offer[n] + 2;
      end else begin
        prev_p_end_lo = plus(p_lo, 64 * BEAT_SPACING * users + 16 - 1);
        prev_p_end_hi = LATEST;
      end
      gw_hi[GATE_PREDICT].push_back(plus(prev_p_end_hi, 1));
      set_sure_window(GATE_PREDICT, n, p_hi, plus(prev_p_end_lo, 1));
    end
    gw_dirty = 1'b0;
  endfunction

  function automatic void close_run(int r);
    if (run_last[r] >= 0) begin
      spans[r].push_back('{first: run_first[r], last: run_last[r]});
      run_last[r] = -1;
    end
  endfunction

  function automatic void extend_run(int r, longint at);
    if (run_last[r] < 0 || run_last[r] + 1 != at) begin
      close_run(r);
      run_first[r] = at;
    end
    run_last[r] = at;
  endfunction

  // Runs of the window being judged, copied to plain queues because each look-up of spans[r] searches its index.
  // They are not local to judge_window, since the simulator would then build them at every clk edge.
  span_t unjudged[$];
  span_t edges[$];

  function automatic void copy_runs(int r, ref span_t runs[$]);
    runs = spans[r];
    if (run_last[r] >= 0) begin
      runs.push_back('{first: run_first[r], last: run_last[r]});
    end
  endfunction

  // Cycles must be asked in rising order, since index keeps the place reached in runs.
  function automatic bit in_runs(ref span_t runs[$], input longint at, inout int index);
    while (index < runs.size() && runs[index].last < at) begin
      index++;
    end
    return index < runs.size() && runs[index].first <= at;
  endfunction

  function automatic bit judged_whole(int w);
    return gw_sure[w].lo > gw_sure[w].hi || (gw_sure[w].judged_lo <= gw_sure[w].lo &&
                                             gw_sure[w].judged_hi >= gw_sure[w].hi);
  endfunction

  // Every cycle of the sure span outside resets and scan shift must have a gated edge. A span only grows as the
  // timeline fills in, so the cycles judged before are not judged again.
  function automatic void judge_window(int w);
    int k;
    int i;
    int edge_at;
    int skip_at;
    bit first_gate;
    longint lo;
    longint hi;
    longint judged;
    longint missed;
    longint first_miss;
    string shown;
    k = gw_sure[w].engine;
    lo = gw_sure[w].lo;
    hi = gw_sure[w].hi;
    copy_runs(UNJUDGED, unjudged);
    first_gate = 1'b1;
    foreach (gate_kind[g]) begin
      if (gate_kind[g] != k) begin
        continue;
      end
      copy_runs(g + 1, edges);
      edge_at = 0;
      skip_at = 0;
      judged = 0;
      missed = 0;
      first_miss = -1;
      for (longint c = lo; c <= hi; c++) begin
        if (c >= gw_sure[w].judged_lo && c <= gw_sure[w].judged_hi) begin
          continue;
        end
        if (in_runs(unjudged, c, skip_at)) begin
          continue;
        end
        judged++;
        if (!in_runs(edges, c, edge_at)) begin
          missed++;
          if (first_miss < 0) begin
            first_miss = c;
          end
        end
      end
      if (first_gate) begin
        window_cycles_checked[k] += judged;
      end

      if (verbose) begin
        i = gw_sure[w].snapshot - epoch_first;
        shown = "";
        foreach (edges[s]) begin
          if (edges[s].last >= gw_lo[k][i] - 3 && edges[s].first <= gw_hi[k][i] + 3) begin
            shown = {shown, $sformatf(" %0d-%0d", edges[s].first, edges[s].last)};
          end
        end
        $display("gate window %s of snapshot %0d: cycles %0d to %0d surely, %0d to %0d at most; edges of %s:%s",
                 gate_phase[k], gw_sure[w].snapshot, lo, hi, gw_lo[k][i], gw_hi[k][i],
                 chp_probe_pkg::gate_names[g], shown);
      end
      if (missed > 0) begin
        failures++;
        $error("clock gate %s: no gated edge in cycle %0d, inside the %s window of snapshot %0d (cycles %0d to %0d); %s",
               chp_probe_pkg::gate_names[g], first_miss, gate_phase[k], gw_sure[w].snapshot, lo, hi,
               $sformatf("edges are missing in %0d of its %0d judged cycles", missed, judged));
      end
      first_gate = 1'b0;
    end
    gw_sure[w].judged_lo = lo;
    gw_sure[w].judged_hi = hi;
  endfunction

  // windows whose sure span has passed, judged at once so that a missing edge stops the run in its own cycle
  function automatic void judge_passed_windows();
    if (gw_dirty) begin
      gate_windows_update();
    end
    for (int w = gw_next; w < gw_sure.size(); w++) begin
      if (gw_sure[w].hi <= edges_through && !judged_whole(w)) begin
        judge_window(w);
      end
    end
    while (gw_next < gw_sure.size() && judged_whole(gw_next)) begin
      gw_next++;
    end
  endfunction

  // At a core reset and at the end of the run, what the timeline has since fixed is judged. Windows still open at
  // the last recorded edge are left out, since the reset or the end of the run cut them short.
  function automatic void judge_gate_windows();
    int i;
    if (gate_kind.size() != chp_probe_pkg::gate_names.size()) begin
      find_gates();
    end
    if (gw_dirty) begin
      gate_windows_update();
    end
    foreach (gw_sure[w]) begin
      i = gw_sure[w].snapshot - epoch_first;
      if (gw_sure[w].lo > gw_sure[w].hi) begin
        if (gw_hi[gw_sure[w].engine][i] <= edges_through) begin
          empty_windows++;
        end
      end else if (gw_sure[w].hi <= edges_through && !judged_whole(w)) begin
        judge_window(w);
      end
    end

    // the next epoch starts with no runs and no windows
    foreach (run_last[r]) begin
      run_last[r] = -1;
    end
    spans.delete();
    gw_sure.delete();
    gw_next = 0;
    gw_dirty = 1'b1;
  endfunction

  function automatic void judge_gate_edge(int g, longint at);
    int k;
    int i;
    string near;
    k = gate_kind[g];
    if (k == GATE_OTHER) begin
      return;
    end
    if (gw_dirty) begin
      gate_windows_update();
    end
    while (gw_at[k] < gw_hi[k].size() && gw_hi[k][gw_at[k]] < at) begin
      gw_at[k]++;
    end
    gate_edges_judged[k]++;
    i = gw_at[k];
    if (i >= gw_lo[k].size() || gw_lo[k][i] > at) begin
      near = i > 0 ? $sformatf("; the last %s window ended in cycle %0d", gate_phase[k], gw_hi[k][i - 1] - 1) :
                     $sformatf("; no %s since the core reset", gate_phase[k]);
      if (i < gw_lo[k].size()) begin
        near = {near, $sformatf(", the next starts in cycle %0d at the earliest", gw_lo[k][i])};
      end
      failures++;
      $error("clock gate %s: gated clock rises in cycle %0d with %s idle%s", chp_probe_pkg::gate_names[g], at,
             gate_phase[k], near);
    end
  endfunction

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void find_gates();
    bit found[3];
    found = '{0, 0, 0};
    for (int g = gate_kind.size(); g < chp_probe_pkg::gate_names.size(); g++) begin
      gate_kind.push_back(GATE_OTHER);
      for (int k = 0; k < 3; k++) begin
        if (holds(chp_probe_pkg::gate_names[g], gate_label[k])) begin
          gate_kind[g] = k;
        end
      end
      gate_seen.push_back(chp_probe_pkg::gate_edges[g]);
      run_first.push_back(-1);
      run_last.push_back(-1);
    end
    foreach (gate_kind[g]) begin
      if (gate_kind[g] != GATE_OTHER) begin
        found[gate_kind[g]] = 1'b1;
      end
    end
    gates_found = found[0] && found[1] && found[2];
  endfunction

  always @(posedge clk) begin
    edge_rst_low = {edge_rst_low[1:0], rst_n !== 1'b1};
    edge_scan = {edge_scan[1:0], scan_en !== 1'b0};
    edge_cycle = cycle;
    if (edge_rst_low[1:0] == 2'b01) begin
      reset_edge = 1;
    end else if (reset_edge > 0) begin
      reset_edge++;
    end
  end

  always @(negedge clk) begin
    // the coming edge E(k + 2) of a core reset whose edge Ek had rst_n low
    chp_probe_pkg::ce_must_be_low = edge_rst_low[1];
    chp_probe_pkg::ce_cycle = cycle;
    chp_probe_pkg::ce_reset_edge = reset_edge + 1;
    if (edge_rst_low[1]) begin
      ce_edges_checked++;
    end

    // gated edges at the last clk edge, outside scan shift and the edges E1 to E(N+2) of a core reset
    if (gate_kind.size() != chp_probe_pkg::gate_names.size()) begin
      find_gates();
    end
    foreach (gate_kind[g]) begin
      if (chp_probe_pkg::gate_edges[g] != gate_seen[g]) begin
        gate_seen[g] = chp_probe_pkg::gate_edges[g];
        extend_run(g + 1, edge_cycle);
        if (edge_rst_low == 3'b000 && !edge_scan[0]) begin
          judge_gate_edge(g, edge_cycle);
        end
      end
    end
    if (edge_rst_low != 3'b000 || edge_scan[0]) begin
      extend_run(UNJUDGED, edge_cycle);
    end
    edges_through = edge_cycle;
    judge_passed_windows();
  end

  function automatic void report_probes();
    judge_gate_windows();
    $display("probes: %0d macros, %0d clk edges of core resets with every macro checked; %0d clock gates, %s, %s, %s",
             chp_probe_pkg::macros, ce_edges_checked, gate_kind.size(),
             $sformatf("gated edges judged: ABSORB %0d, SOLVE %0d, PREDICT %0d", gate_edges_judged[GATE_ABSORB],
                       gate_edges_judged[GATE_SOLVE], gate_edges_judged[GATE_PREDICT]),
             $sformatf("window cycles checked for an edge: ABSORB %0d, SOLVE %0d, PREDICT %0d",
                       window_cycles_checked[GATE_ABSORB], window_cycles_checked[GATE_SOLVE],
                       window_cycles_checked[GATE_PREDICT]),
             $sformatf("windows without a sure cycle: %0d", empty_windows));
    if (chp_probe_pkg::macros != MACROS) begin
      fail($sformatf("%0d macro models report their ce_in, not %0d: the reset check of the macro enables cannot run",
                     chp_probe_pkg::macros, MACROS));
    end
    if (!gates_found) begin
      fail("no clock-gate model reports for each of ABSORB, SOLVE and PREDICT: the engine clock check cannot run");
    end
    if (ce_edges_checked == 0) begin
      fail("bench error: no core reset edge was checked for macro enables");
    end
    for (int k = 0; k < 3; k++) begin
      if (gate_edges_judged[k] == 0) begin
        fail($sformatf("bench error: no edge of the %s gate was judged", gate_phase[k]));
      end
      if (window_cycles_checked[k] == 0) begin
        fail($sformatf("bench error: no cycle of a %s window was checked for a gated edge", gate_phase[k]));
      end
    end
    if (chp_probe_pkg::ce_faults > 0) begin
      fail($sformatf("a macro was enabled during a core reset at %0d edges", chp_probe_pkg::ce_faults));
    end
  endfunction

  // AHB-Lite manager, with a second subordinate that inserts wait states
  typedef struct {
    bit sel;
    logic [11:0] addr;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    int waits;
    int id;
  } ahb_xfer_t;

  ahb_xfer_t ahb_queue[$];
  ahb_xfer_t address_xfer;
  ahb_xfer_t data_xfer;
  bit address_busy;
  bit data_busy;
  bit data_ours;
  int other_waits;
  bit other_ready;
  int other_stalls;
  int ahb_next_id;
  int ahb_done_id;
  logic [31:0] ahb_rdata[int];
  bit ahb_lock;
  bit ahb_withdraw;

  assign hready = data_ours ? hreadyout : other_ready;

  function automatic void put_address(ahb_xfer_t x);
    hsel <= x.sel;
    haddr <= x.addr;
    htrans <= x.trans;
    hwrite <= x.write;
    hsize <= x.size;
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (data_busy) begin
        ahb_rdata[data_xfer.id] = 'x;
        ahb_done_id = data_xfer.id;
        data_busy = 1'b0;
      end
      data_ours <= 1'b0;
      other_waits = 0;
    end else if (hready === 1'b1) begin
      if (data_busy) begin
        ahb_rdata[data_xfer.id] = hrdata;
        ahb_done_id = data_xfer.id;
      end
      data_busy = address_busy;
      data_xfer = address_xfer;
      data_ours <= address_busy && address_xfer.sel;
      other_waits = (address_busy && !address_xfer.sel && address_xfer.trans[1]) ? address_xfer.waits : 0;
      if (address_busy && address_xfer.write) begin
        hwdata <= address_xfer.wdata;
      end
      address_busy = 1'b0;
    end else if (other_waits > 0) begin
      other_waits--;
      other_stalls++;
    end
    other_ready <= other_waits == 0;

    // a manager in reset may take back the transfer that it offers
    if (ahb_withdraw && address_busy && !hresetn) begin
      address_busy = 1'b0;
      ahb_done_id = address_xfer.id;
      ahb_withdraw = 1'b0;
    end

    if (!address_busy && ahb_queue.size() > 0) begin
      address_xfer = ahb_queue.pop_front();
      address_busy = 1'b1;
      put_address(address_xfer);
    end else if (!address_busy) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
    end
  end

  // register model on the hclk side and the port monitor
  longint last_cfg_write_edge;
  bit last_write_restart;
  int restart_known;
  bit ahb_reset_seen;
  bit in_ahb_reset;
  int mon_phase;
  logic [11:0] mon_read_addr;
  longint mon_read_edge;
  real mon_read_ns;
  bit mon_write_pending;
  logic [11:0] mon_write_addr;
  logic mon_rst_n;
  logic rst_n_before;
  int rst_n_stable;
  longint status_reset_edge;
  bit counts_known;
  bit floors_known;
  bit status_in_reset;
  int read_snapshots;
  int read_dropped;
  int read_corr;
  int read_stops;
  int read_solve_cycles;
  int max_solve_cycles;
  int status_busy_seen[$];

  function automatic void registers_reset();
    reg_enable = 1'b1;
    reg_users = 8;
    reg_mu = 'hF2DD;
    reg_delta = 'h100;
    restart_known = 0;
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data);
    if (addr[11:2] < 4) begin
      last_cfg_write_edge = hclk_edge;
      last_write_restart = 1'b0;
      cfg_quiet = 1'b0;
    end
    case (addr[11:2])
      10'd0: begin
        reg_enable = data[0];
        core_enable_known = 1'b0;
        if (data[1]) begin
          last_write_restart = 1'b1;
          restart_known = 1;
          core_cfg_known = 1'b0;
        end
      end
      10'd1: begin
        if (stored_users(data) != reg_users) begin
          core_cfg_known = 1'b0;
        end
        reg_users = stored_users(data);
      end
      10'd2: begin
        if (stored_mu(data) != reg_mu) begin
          core_cfg_known = 1'b0;
        end
        reg_mu = stored_mu(data);
      end
      10'd3: begin
        if (longint'(data[23:0]) != reg_delta) begin
          core_cfg_known = 1'b0;
        end
        reg_delta = longint'(data[23:0]);
      end
      default: ;
    endcase
  endfunction

  // a counter lies between what the core must have counted and what the reference has counted
  function automatic void check_counter(string name, int value, int expected, int least, ref int previous);
    if (status_in_reset && value != 0) begin
      fail($sformatf("%s reads %0d during a core reset", name, value));
    end
    if (!counts_known) begin
      return;
    end
    if (value < previous) begin
      fail($sformatf("%s went down from %0d to %0d", name, previous, value));
    end
    if (value > (expected & 'hFFFF)) begin
      fail($sformatf("%s reads %0d, more than the %0d that the core can have reported by then", name, value, expected));
    end
    if (floors_known && value < (least & 'hFFFF)) begin
      fail($sformatf("%s reads %0d, %0d hclk cycles after the core counted %0d", name, value, status_lag, least));
    end
    previous = value;
  endfunction

  // phases that the start rules keep apart, and phases that the bench knows to be open or idle
  function automatic void check_busy(logic [3:0] busy, longint issued);
    if (busy[0] && busy[1]) begin
      fail($sformatf("STATUS.BUSY %04b shows INGEST with ABSORB", busy));
    end
    if (busy[1] && busy[2]) begin
      fail($sformatf("STATUS.BUSY %04b shows ABSORB with SOLVE", busy));
    end
    if (busy[2] && busy[3]) begin
      fail($sformatf("STATUS.BUSY %04b shows SOLVE with PREDICT", busy));
    end
    if (status_in_reset && busy != 4'b0000) begin
      fail($sformatf("STATUS.BUSY %04b during a core reset", busy));
    end
    if (!snapshot_open && last_open_edge + status_lag <= issued && busy[0]) begin
      fail($sformatf("STATUS.BUSY.INGEST is 1, %0d hclk cycles after the last snapshot closed",
                     issued - last_open_edge));
    end
    if (!snapshot_open && expect_data.size() == 0 && last_busy_edge + status_lag <= issued && busy != 4'b0000) begin
      fail($sformatf("STATUS.BUSY %04b, %0d hclk cycles after the last predicted beat left",
                     busy, issued - last_busy_edge));
    end
    if (floors_known && snapshot_open && open_edge + status_lag <= issued && !busy[0]) begin
      fail($sformatf("STATUS.BUSY.INGEST is 0, %0d hclk cycles after a snapshot opened", issued - open_edge));
    end
  endfunction

  function automatic void check_read(logic [11:0] addr, logic [31:0] data, longint issued);
    bit pending_known;
    status_floor_t least;
    status_floor_t newest;
    bit newest_known;
    if (verbose) begin
      $display("%0.1f ns cycle %0d: read %03h %08h", $realtime / 1ns, cycle, addr, data);
    end
    pending_known = issued <= last_cfg_write_edge + 1;

    // The copies may still show old counts in the first edges of a core reset and read 0 once the register
    // port sees it. Lower bounds apply only once every reset is a full lag behind.
    status_in_reset = !mon_rst_n && rst_n_stable >= RESET_SEEN_EDGES;
    counts_known = mon_rst_n || rst_n_stable >= RESET_SEEN_EDGES;
    floors_known = mon_rst_n && issued >= status_reset_edge + STATUS_RESET_LAG;
    least = floor_at(mon_read_ns);
    newest = ceiling_at(mon_read_ns, newest_known);
    newest_known = newest_known && floors_known;
    case (addr[11:2])
      10'd0: begin
        if (data[31:2] !== '0 || data[0] !== reg_enable) begin
          fail($sformatf("CTRL reads %08h, ENABLE is %0d", data, reg_enable));
        end
        if (restart_known == 1 && pending_known && last_write_restart && data[1] !== 1'b1) begin
          fail("CTRL.RESTART reads 0 right after a restart was written");
        end
        if (restart_known == 2 && data[1] !== 1'b0) begin
          fail("CTRL.RESTART reads 1 after the request has reached the core");
        end
      end
      10'd1: begin
        if (data !== 32'(reg_users)) begin
          fail($sformatf("USERS reads %08h, expected %0d", data, reg_users));
        end
      end
      10'd2: begin
        if (data !== 32'(reg_mu)) begin
          fail($sformatf("FORGET reads %08h, expected %04h", data, reg_mu));
        end
      end
      10'd3: begin
        if (data !== 32'(reg_delta)) begin
          fail($sformatf("REGULARIZE reads %08h, expected %06h", data, reg_delta));
        end
      end
      10'd4: begin
        if ($isunknown(data) || data[15:6] !== '0) begin
          fail($sformatf("STATUS reads %08h", data));
        end
        if (rst_n_stable >= RESET_SEEN_EDGES && data[0] !== !mon_rst_n) begin
          fail($sformatf("STATUS.CORE_RESET reads %0d while rst_n has been %0d", data[0], mon_rst_n));
        end

        // a change after the address phase cannot pass the core's reset register and the synchronizer in time
        if (rst_n_stable <= 1 && data[0] !== !rst_n_before) begin
          fail($sformatf("STATUS.CORE_RESET reads %0d, one hclk cycle after rst_n changed to %0d", data[0],
                         mon_rst_n));
        end
        if ((pending_known || (rst_n_stable >= RESET_SEEN_EDGES && !mon_rst_n)) && data[1] !== 1'b1) begin
          fail("STATUS.CFG_PENDING reads 0 before the configuration can have reached the core");
        end
        check_busy(data[5:2], issued);
        check_counter("STATUS.SNAPSHOTS", int'(data[31:16]), newest_known ? newest.snapshots : model.snapshots,
                      least.snapshots, read_snapshots);
        status_busy_seen.push_back(int'(data[5:2]));
      end
      10'd5: begin
        if ($isunknown(data) || data[31:16] !== '0) begin
          fail($sformatf("ERRORS reads %08h", data));
        end
        check_counter("ERRORS.DROPPED", int'(data[15:0]), newest_known ? newest.dropped : model.dropped, least.dropped,
                      read_dropped);
      end
      10'd6: begin
        if ($isunknown(data)) begin
          fail($sformatf("SATURATION reads %08h", data));
        end
        check_counter("SATURATION.CORR", int'(data[15:0]), model.corr_saturations, least.corr, read_corr);
        check_counter("SATURATION.SOLVER", int'(data[31:16]), model.solver_stops, least.stops, read_stops);
      end
      10'd7: begin
        if ($isunknown(data) || data[31:16] !== '0) begin
          fail($sformatf("SOLVE_CYCLES reads %08h", data));
        end
        if (status_in_reset && data !== '0) begin
          fail($sformatf("SOLVE_CYCLES reads %0d during a core reset", data[15:0]));
        end

        // a solve that stops skips orders, so none is longer than the order-8 schedule
        if (int'(data[15:0]) > FULL_SOLVE_CYCLES) begin
          fail($sformatf("SOLVE_CYCLES reads %0d, longer than an order-8 solve", data[15:0]));
        end
        if (counts_known) begin
          if (int'(data[15:0]) < read_solve_cycles) begin
            fail("SOLVE_CYCLES went down without a core reset");
          end
          if (model.longest_solve() >= 0 && int'(data[15:0]) > model.longest_solve()) begin
            fail($sformatf("SOLVE_CYCLES reads %0d, more than the schedule gives the solves so far",
                           data[15:0]));
          end
          if (floors_known && int'(data[15:0]) < least.longest) begin
            fail($sformatf("SOLVE_CYCLES reads %0d, %0d hclk cycles after a solve of %0d cycles ended",
                           data[15:0], status_lag, least.longest));
          end
          read_solve_cycles = int'(data[15:0]);
          if (read_solve_cycles > max_solve_cycles) begin
            max_solve_cycles = read_solve_cycles;
          end
        end
      end
      default: begin
        if (data !== '0) begin
          fail($sformatf("unmapped address %03h reads %08h", addr, data));
        end
      end
    endcase
  endfunction

  always @(posedge hclk) begin
    // rst_n as seen from hclk
    if (rst_n === mon_rst_n) begin
      rst_n_stable++;
    end else begin
      rst_n_stable = 0;
      rst_n_before = mon_rst_n;
    end
    mon_rst_n = rst_n;
    if (!rst_n || !hresetn || rst_n_stable == 0) begin
      status_reset_edge = hclk_edge;
    end
    if (!rst_n || !hresetn) begin
      read_snapshots = 0;
      read_dropped = 0;
      read_corr = 0;
      read_stops = 0;
      read_solve_cycles = 0;
    end

    // outputs of the cycle that ends here
    if (ahb_reset_seen) begin
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(hrdata)) begin
        fail($sformatf("an AHB output is unknown: hreadyout %b hresp %b hrdata %08h", hreadyout, hresp, hrdata));
      end
      if (hresp !== 1'b0) begin
        fail("hresp is not 0");
      end
      if (mon_phase == 1) begin
        if (hreadyout !== 1'b0) begin
          fail("hreadyout is not 0 in the first data-phase cycle of a read");
        end
        if (hrdata !== '0) begin
          fail($sformatf("hrdata is %08h in the first data-phase cycle of a read", hrdata));
        end
      end else begin
        if (hreadyout !== 1'b1) begin
          fail("hreadyout is not 1 outside a read");
        end
        if (mon_phase == 2) begin
          check_read(mon_read_addr, hrdata, mon_read_edge);
        end else if (hrdata !== '0) begin
          fail($sformatf("hrdata is %08h outside a read", hrdata));
        end
      end
    end

    if (!hresetn) begin
      if (!in_ahb_reset) begin
        in_ahb_reset = 1'b1;
        restart_from_ahb_reset = 1'b1;
      end
      ahb_reset_seen = 1'b1;
      registers_reset();
      cfg_quiet = 1'b0;
      restart_known = 2;
      last_write_restart = 1'b0;
      last_cfg_write_edge = hclk_edge;
      mon_phase = 0;
      mon_write_pending = 1'b0;

      // with the core in reset too, the core is sent the defaults
      if (!rst_n || in_core_reset) begin
        core_takes_registers();
      end else begin
        core_cfg_known = 1'b0;
        core_enable_known = 1'b0;
      end
    end else if (ahb_reset_seen) begin
      in_ahb_reset = 1'b0;

      // a write ends with its data phase
      if (mon_write_pending && hready === 1'b1) begin
        apply_write(mon_write_addr, hwdata);
        mon_write_pending = 1'b0;
      end

      // the transfer taken at this edge
      if (mon_phase == 1) begin
        mon_phase = 2;
      end else if (hready === 1'b1) begin
        mon_phase = 0;
        if (hsel === 1'b1 && htrans[1] === 1'b1) begin
          if (hwrite) begin
            mon_write_pending = 1'b1;
            mon_write_addr = haddr;
          end else begin
            mon_phase = 1;
            mon_read_addr = haddr;
            mon_read_edge = hclk_edge;
            mon_read_ns = $realtime / 1ns;
          end
        end
      end
    end
  end

  // AHB tasks

  task automatic ahb_claim();
    while (ahb_lock) begin
      @(posedge hclk);
    end
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  function automatic ahb_xfer_t xfer(bit sel, logic [11:0] addr, bit write, logic [31:0] wdata);
    ahb_xfer_t x;
    x.sel = sel;
    x.addr = addr;
    x.trans = 2'b10;
    x.write = write;
    x.size = 3'b010;
    x.wdata = wdata;
    x.waits = 0;
    x.id = 0;
    return x;
  endfunction

  function automatic int ahb_push(ahb_xfer_t x);
    ahb_next_id++;
    x.id = ahb_next_id;
    ahb_queue.push_back(x);
    return ahb_next_id;
  endfunction

  task automatic wait_ahb_done(int id);
    while (ahb_done_id < id) begin
      @(posedge hclk);
    end
  endtask

  // returns just after the edge that starts the data phase of transfer id
  task automatic wait_data_phase(int id);
    do begin
      @(posedge hclk);
      #(0.1ns);
    end while (!(data_busy && data_xfer.id == id));
  endtask

  task automatic ahb_run(ahb_xfer_t list[$], output logic [31:0] rdata[$]);
    int ids[$];
    ahb_claim();
    foreach (list[i]) begin
      ahb_next_id++;
      list[i].id = ahb_next_id;
      ids.push_back(ahb_next_id);
      ahb_queue.push_back(list[i]);
    end
    while (ahb_done_id < ids[$]) begin
      @(posedge hclk);
    end
    rdata.delete();
    foreach (ids[i]) begin
      rdata.push_back(ahb_rdata[ids[i]]);
      ahb_rdata.delete(ids[i]);
    end
    ahb_release();
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_xfer_t list[$];
    logic [31:0] rdata[$];
    list.push_back(xfer(1, addr, 1, data));
    ahb_run(list, rdata);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_xfer_t list[$];
    logic [31:0] rdata[$];
    list.push_back(xfer(1, addr, 0, 0));
    ahb_run(list, rdata);
    data = rdata[0];
  endtask

  // waits until the core holds the registers, then takes them as the core's
  task automatic settle_config();
    logic [31:0] status;
    longint issued;
    for (int poll = 0; poll < 200; poll++) begin
      issued = hclk_edge;
      ahb_read(ADDR_STATUS, status);
      if (status[1] === 1'b0 && rst_n && hresetn) begin
        if (issued > last_cfg_write_edge + 1) begin
          core_cfg.users = reg_users;
          core_cfg.mu = reg_mu;
          core_cfg.delta = reg_delta;
          core_enable = reg_enable;
          core_enable_known = 1'b1;
          if (restart_known == 1 || restart_from_ahb_reset) begin
            model.request_restart();
          end
          restart_from_ahb_reset = 1'b0;
          if (restart_known != 0) begin
            restart_known = 2;
          end
          core_cfg_known = 1'b1;
          cfg_quiet = 1'b1;
          return;
        end
      end
    end
    fail("STATUS.CFG_PENDING did not fall");
  endtask

  task automatic configure(int users, int mu, longint delta);
    ahb_write(ADDR_USERS, users);
    ahb_write(ADDR_FORGET, mu);
    ahb_write(ADDR_REGULARIZE, delta[31:0]);
    settle_config();
  endtask

  task automatic request_restart();
    ahb_write(ADDR_CTRL, 32'h3);
    settle_config();
  endtask

  // resets, driven on the falling edge so that no sampling edge races them
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // releases hresetn once it has been low at five hclk edges, its minimum
  task automatic release_ahb_reset(longint fall_edge);
    do begin
      @(negedge hclk);
    end while (hclk_edge < fall_edge + 5);
    hresetn = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset(16);
      ahb_reset(5);
    join
  endtask

  // snapshot traffic
  function automatic beat_t make_beat(int kind, int snapshot, int word);
    beat_t full;
    case (kind)
      KIND_RANDOM: return source.random_beat();
      KIND_ZERO: return '0;
      KIND_STATIC: return channel.beat(0, word % 512);
      KIND_FULL: begin
        full = '0;
        for (int c = 0; c < 4; c++) begin
          full = pack_sample(full, c, -32768, -32768);
        end
        return full;
      end
      default: return channel.beat(snapshot, word % 512);
    endcase
  endfunction

  int data_index;

  // queues count beats; tlast goes on beat tlast_at (none when negative)
  task automatic queue_beats(int kind, int count, int tlast_at, int gap_percent, int max_gap);
    for (int b = 0; b < count; b++) begin
      ingress_data.push_back(make_beat(kind, data_index, b));
      ingress_last.push_back(b == tlast_at);
      if (gap_percent > 0 && traffic.below(100) < gap_percent) begin
        ingress_gap.push_back(traffic.between(1, max_gap));
      end else begin
        ingress_gap.push_back(0);
      end
    end
    data_index++;
  endtask

  task automatic queue_snapshot(int kind, int users, int gap_percent);
    queue_beats(kind, 64 * users, 64 * users - 1, gap_percent, 4);
  endtask

  task automatic wait_ingress_idle(longint limit);
    longint start;
    start = cycle;
    while (ingress_data.size() > 0 || s_axis_tvalid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("ingress stalled: beats were not taken");
        return;
      end
    end
  endtask

  task automatic wait_predictions(longint limit);
    longint start;
    start = cycle;
    while (expect_data.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d predicted beats did not leave", expect_data.size()));
        return;
      end
    end
  endtask

  function automatic longint snapshot_bound(int users);
    return 256 * users * (ABSORB_GROUPS + PREDICT_GROUPS) + 16 * users * 400 + 4000;
  endfunction

  task automatic wait_kept(int count, longint limit);
    longint start;
    start = cycle;
    while (snapshots_kept_total < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("snapshot %0d was not kept", count - 1));
        return;
      end
    end
  endtask

  // the status registers once the block is idle
  task automatic check_quiet();
    logic [31:0] value;
    repeat (60) @(posedge hclk);
    ahb_read(ADDR_STATUS, value);
    if (value[5:0] !== 6'b000000) begin
      fail($sformatf("STATUS reads %08h while the block is idle", value));
    end
    if (value[31:16] !== 16'(model.snapshots)) begin
      fail($sformatf("STATUS.SNAPSHOTS reads %0d, expected %0d", value[31:16], model.snapshots));
    end
    ahb_read(ADDR_ERRORS, value);
    if (value !== 32'(model.dropped & 'hFFFF)) begin
      fail($sformatf("ERRORS reads %08h, expected %0d dropped", value, model.dropped));
    end
    ahb_read(ADDR_SATURATION, value);
    if (value[15:0] !== 16'(model.corr_saturations) || value[31:16] !== 16'(model.solver_stops)) begin
      fail($sformatf("SATURATION reads %08h, expected CORR %0d SOLVER %0d", value, model.corr_saturations,
                     model.solver_stops));
    end
    ahb_read(ADDR_SOLVE_CYCLES, value);
    if (model.longest_solve() >= 0 && value !== 32'(model.longest_solve())) begin
      fail($sformatf("SOLVE_CYCLES reads %0d, the solver schedule gives %0d", value, model.longest_solve()));
    end
    if (model.longest_solve() < 0 && (value[15:0] <= DEGENERATE_SOLVE_CYCLES || value[15:0] >= FULL_SOLVE_CYCLES)) begin
      fail($sformatf("SOLVE_CYCLES reads %0d after solves that all stopped early", value));
    end
  endtask

  // background status reads, back to back while poll_dense is set
  bit poll_status;
  bit poll_dense;

  initial begin
    logic [31:0] value;
    int gap;
    poll_status = 1'b0;
    poll_dense = 1'b0;
    forever begin
      @(posedge hclk);
      if (poll_status && hresetn && !hclk_hold) begin
        ahb_read(ADDR_STATUS, value);
        gap = traffic.between(4, 40);
        while (gap > 0 && !poll_dense) begin
          @(posedge hclk);
          gap--;
        end
      end
    end
  end

  // phases seen in order, for a snapshot that runs alone
  function automatic void check_phase_order(string label);
    int highest;
    bit seen[4];
    highest = -1;
    for (int p = 0; p < 4; p++) begin
      seen[p] = 0;
    end
    foreach (status_busy_seen[i]) begin
      for (int p = 0; p < 4; p++) begin
        if (status_busy_seen[i][p]) begin
          seen[p] = 1;
          if (p < highest - 1) begin
            fail($sformatf("%s: STATUS.BUSY %04b after phase %0d", label, status_busy_seen[i][3:0], highest));
          end
          if (p > highest) begin
            highest = p;
          end
        end
      end
    end
    for (int p = 1; p < 4; p++) begin
      if (!seen[p]) begin
        fail($sformatf("%s: STATUS.BUSY never showed phase %0d", label, p));
      end
    end
  endfunction

  task automatic report_solve_cycles();
    logic [31:0] value;
    repeat (60) @(posedge hclk);
    ahb_read(ADDR_SOLVE_CYCLES, value);
    if (max_solve_cycles > 0) begin
      $display("FIGURE solve_cycles %0d", max_solve_cycles);
    end
  endtask

  // tests

  task automatic test_traffic();
    int users;
    users = 2;
    void'($value$plusargs("users=%d", users));
    configure(users, 'hF000, 'h100);
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 70;
    poll_status = 1'b1;
    for (int n = 0; n < 10; n++) begin
      queue_snapshot(KIND_FADING, users, 25);
    end

    // hold the egress long enough that the ingress must stop
    wait_kept(5, 200000);
    egress_mode = EGRESS_BLOCKED;
    repeat (3 * snapshot_bound(users)) @(posedge clk);
    if (snapshots_kept_total > 6) begin
      fail($sformatf("%0d snapshots were taken while the egress was held", snapshots_kept_total));
    end
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 40;
    wait_ingress_idle(400000);
    wait_predictions(200000);
    poll_status = 1'b0;
    check_quiet();
  endtask

  task automatic wait_status_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      ahb_read(ADDR_STATUS, value);
      if (value[5:2] === 4'b0000) begin
        return;
      end
    end
    fail($sformatf("STATUS.BUSY did not fall, STATUS reads %08h", value));
  endtask

  // a one-user snapshot with CTRL written while it is open, waited to its prediction
  task automatic write_ctrl_during_snapshot(logic [31:0] value);
    queue_beats(KIND_FADING, 64, 63, 70, 8);
    while (!snapshot_open) begin
      @(posedge clk);
    end
    ahb_write(ADDR_CTRL, value);
    settle_config();
    wait_ingress_idle(10000);
    wait_predictions(snapshot_bound(1));
  endtask

  task automatic single_snapshot(int kind, int users, string label);
    int kept;
    wait_status_idle();
    status_busy_seen.delete();
    poll_status = 1'b1;
    kept = snapshots_kept_total;

    // reads back to back through the counter's change
    poll_dense = 1'b1;
    queue_snapshot(kind, users, 0);
    wait_kept(kept + 1, 4000 + 64 * users);
    repeat (2 * status_lag) @(posedge hclk);
    poll_dense = 1'b0;
    wait_predictions(snapshot_bound(users));
    poll_status = 1'b0;
    repeat (20) @(posedge hclk);
    if (ingress_data.size() != 0) begin
      fail("bench error: beats queued behind a single snapshot");
    end
    check_phase_order(label);
  endtask

  task automatic test_config();
    logic [31:0] value;
    ahb_xfer_t list[$];
    logic [31:0] rdata[$];
    int kept;

    // idle gaps: each prediction leaves with no later snapshot behind it
    configure(1, 'hE000, 'h200);
    for (int n = 0; n < 3; n++) begin
      single_snapshot(KIND_FADING, 1, $sformatf("idle snapshot %0d", n));
    end
    check_quiet();

    // users up, then down
    configure(2, 'hE000, 'h200);
    queue_snapshot(KIND_FADING, 2, 10);
    queue_snapshot(KIND_FADING, 2, 10);
    wait_ingress_idle(100000);
    wait_predictions(snapshot_bound(2));

    // a write during INGEST applies to the next snapshot
    kept = snapshots_kept_total;
    queue_beats(KIND_FADING, 128, 127, 60, 8);
    while (!snapshot_open) begin
      @(posedge clk);
    end
    list.delete();
    list.push_back(xfer(1, ADDR_USERS, 1, 1));
    list.push_back(xfer(1, ADDR_FORGET, 1, 'hD000));
    list.push_back(xfer(1, ADDR_STATUS, 0, 0));
    ahb_run(list, rdata);
    if (rdata[2][1] !== 1'b1) begin
      fail("STATUS.CFG_PENDING is not 1 right after a write");
    end
    settle_config();
    if (!snapshot_open) begin
      fail("bench error: the snapshot closed before the configuration settled");
    end
    wait_ingress_idle(10000);
    if (snapshots_kept_total != kept + 1) begin
      fail("a snapshot of the latched user count was not kept after a write during INGEST");
    end
    queue_snapshot(KIND_FADING, 1, 10);
    queue_snapshot(KIND_FADING, 1, 10);
    wait_ingress_idle(100000);
    wait_predictions(snapshot_bound(1));
    check_quiet();

    // a write between a free slot and the first beat applies to that snapshot
    repeat (200) @(posedge clk);
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready is 0 with the block idle");
    end
    ahb_write(ADDR_REGULARIZE, 'h40);
    ahb_write(ADDR_FORGET, 'hF800);
    settle_config();
    single_snapshot(KIND_FADING, 1, "after a write with the slot free");

    // restart between snapshots
    list.delete();
    list.push_back(xfer(1, ADDR_CTRL, 1, 'h3));
    list.push_back(xfer(1, ADDR_CTRL, 0, 0));
    list.push_back(xfer(1, ADDR_STATUS, 0, 0));
    ahb_run(list, rdata);
    if (rdata[1] !== 32'h3) begin
      fail($sformatf("CTRL reads %08h right after a restart was written", rdata[1]));
    end
    if (rdata[2][1] !== 1'b1) begin
      fail("STATUS.CFG_PENDING is not 1 right after a restart");
    end
    settle_config();
    ahb_read(ADDR_CTRL, value);
    single_snapshot(KIND_FADING, 1, "after a restart");
    if (!model.last_fresh) begin
      fail("bench error: the snapshot after a restart was not fresh in the reference");
    end
    single_snapshot(KIND_FADING, 1, "after the fresh snapshot");

    // restart during INGEST takes effect from the next snapshot
    write_ctrl_during_snapshot('h3);
    if (model.last_fresh) begin
      fail("bench error: a restart during INGEST made that snapshot fresh in the reference");
    end
    single_snapshot(KIND_FADING, 1, "after a restart during INGEST");

    // ENABLE written 0 during a snapshot
    write_ctrl_during_snapshot('h0);
    kept = snapshots_kept_total;
    queue_snapshot(KIND_FADING, 1, 0);
    repeat (3000) @(posedge clk);
    if (snapshots_kept_total != kept || snapshot_open) begin
      fail("a snapshot opened while ENABLE was 0");
    end
    ahb_write(ADDR_CTRL, 'h1);
    settle_config();
    wait_ingress_idle(4000);
    wait_predictions(snapshot_bound(1));

    // AHB reset alone while a prediction leaves
    queue_snapshot(KIND_FADING, 1, 0);
    wait_kept(snapshots_kept_total + 1, 4000);
    while (expect_data.size() > 40) begin
      @(posedge clk);
    end
    ahb_reset(5);
    wait_predictions(snapshot_bound(1));
    settle_config();
    if (core_cfg.users != 8 || core_cfg.mu != 'hF2DD || core_cfg.delta != 'h100) begin
      fail("the registers did not return to their defaults");
    end
    single_snapshot(KIND_FADING, 8, "after an AHB reset");
    if (!model.last_fresh) begin
      fail("bench error: the snapshot after an AHB reset was not fresh in the reference");
    end

    // back to one user
    configure(1, 'hE000, 'h200);
    single_snapshot(KIND_FADING, 1, "back to one user");
    single_snapshot(KIND_FADING, 1, "one user again");
    check_quiet();
  endtask

  task automatic test_ahb();
    ahb_xfer_t list[$];
    ahb_xfer_t x;
    logic [31:0] rdata[$];
    logic [31:0] value;
    logic [31:0] forget_values[8];
    logic [11:0] ignored[7];

    forget_values = '{32'h0, 32'h1234, 32'hBFFF, 32'hC000, 32'hC001, 32'hFF00, 32'hFF01, 32'hFFFF};
    ignored = '{ADDR_STATUS, ADDR_ERRORS, ADDR_SATURATION, ADDR_SOLVE_CYCLES, 12'h020, 12'h400, 12'hFFC};

    // every register after reset
    for (int a = 0; a < 8; a++) begin
      list.push_back(xfer(1, 12'(4 * a), 0, 0));
    end
    ahb_run(list, rdata);
    if (rdata[0] !== 32'h1 || rdata[1] !== 32'h8 || rdata[2] !== 32'hF2DD || rdata[3] !== 32'h100) begin
      fail("the registers do not read their reset values");
    end

    // IDLE and BUSY transfers with hsel high, and a transfer to another subordinate
    list.delete();
    x = xfer(1, ADDR_USERS, 1, 3);
    x.trans = 2'b00;
    list.push_back(x);
    x.trans = 2'b01;
    list.push_back(x);
    x = xfer(0, ADDR_USERS, 1, 5);
    x.waits = 3;
    list.push_back(x);
    list.push_back(xfer(1, ADDR_USERS, 0, 0));
    ahb_run(list, rdata);

    // back to back: write then read of one register
    list.delete();
    list.push_back(xfer(1, ADDR_USERS, 1, 3));
    list.push_back(xfer(1, ADDR_USERS, 0, 0));
    list.push_back(xfer(1, ADDR_FORGET, 1, 'hD123));
    list.push_back(xfer(1, ADDR_FORGET, 0, 0));
    list.push_back(xfer(1, ADDR_REGULARIZE, 1, 'hFF12_3456));
    list.push_back(xfer(1, ADDR_REGULARIZE, 0, 0));
    list.push_back(xfer(1, ADDR_CTRL, 1, 'hFFFF_FFFD));
    list.push_back(xfer(1, ADDR_CTRL, 0, 0));
    list.push_back(xfer(1, ADDR_USERS, 0, 0));
    list.push_back(xfer(1, ADDR_STATUS, 0, 0));
    ahb_run(list, rdata);
    if (rdata[1] !== 32'h3 || rdata[3] !== 32'hD123 || rdata[5] !== 32'h12_3456 || rdata[7] !== 32'h1) begin
      fail("a read right after a write did not return the written value");
    end

    // waited transfers: our address phase held while another subordinate stalls
    list.delete();
    x = xfer(0, 12'h040, 0, 0);
    x.waits = 4;
    list.push_back(x);
    list.push_back(xfer(1, ADDR_USERS, 1, 6));
    x = xfer(0, 12'h044, 1, 'h55);
    x.waits = 2;
    list.push_back(x);
    list.push_back(xfer(1, ADDR_USERS, 0, 0));
    x = xfer(0, 12'h048, 0, 0);
    x.waits = 1;
    list.push_back(x);
    list.push_back(xfer(1, ADDR_FORGET, 0, 0));
    list.push_back(xfer(1, ADDR_USERS, 0, 0));
    ahb_run(list, rdata);
    if (rdata[3] !== 32'h6) begin
      fail("a write behind a waited transfer was lost");
    end
    if (other_stalls != 10) begin
      fail($sformatf("bench error: the other subordinate stalled %0d cycles, not 10", other_stalls));
    end

    // clamping
    for (int value_written = 0; value_written < 16; value_written++) begin
      ahb_write(ADDR_USERS, value_written);
      ahb_read(ADDR_USERS, value);
    end
    foreach (forget_values[i]) begin
      ahb_write(ADDR_FORGET, forget_values[i]);
      ahb_read(ADDR_FORGET, value);
    end

    // haddr[1:0] and hsize are ignored
    list.delete();
    x = xfer(1, ADDR_USERS + 2, 1, 32'h5);
    x.size = 3'b000;
    list.push_back(x);
    x = xfer(1, ADDR_USERS + 3, 0, 0);
    x.size = 3'b001;
    list.push_back(x);
    ahb_run(list, rdata);
    if (rdata[1] !== 32'h5) begin
      fail("a byte write with haddr[1:0] set did not write the register whole");
    end

    // read-only and unmapped addresses ignore writes
    list.delete();
    foreach (ignored[i]) begin
      list.push_back(xfer(1, ignored[i], 1, 32'hFFFF_FFFF));
      list.push_back(xfer(1, ignored[i], 0, 0));
    end
    for (int a = 0; a < 4; a++) begin
      list.push_back(xfer(1, 12'(4 * a), 0, 0));
    end
    ahb_run(list, rdata);
    settle_config();

    // a write to a read-only register raises no CFG_PENDING
    list.delete();
    list.push_back(xfer(1, ADDR_ERRORS, 1, 32'h1));
    list.push_back(xfer(1, ADDR_STATUS, 0, 0));
    ahb_run(list, rdata);
    if (rdata[1][1] !== 1'b0) begin
      fail("a write to ERRORS raised STATUS.CFG_PENDING");
    end

    // the configuration reaches the snapshots
    configure(1, 'hE800, 'h80);
    queue_snapshot(KIND_FADING, 1, 0);
    queue_snapshot(KIND_FADING, 1, 0);
    queue_snapshot(KIND_FADING, 1, 0);
    wait_ingress_idle(100000);
    wait_predictions(snapshot_bound(1));
    check_quiet();
  endtask

  task automatic test_stream_errors();
    int users;
    users = 2;
    configure(users, 'hF000, 'h100);
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 80;
    queue_snapshot(KIND_FADING, users, 10);
    queue_snapshot(KIND_FADING, users, 10);

    // tlast early
    queue_beats(KIND_FADING, 30, 29, 10, 3);
    queue_snapshot(KIND_FADING, users, 10);
    queue_snapshot(KIND_FADING, users, 10);

    // tlast on the first beat
    queue_beats(KIND_FADING, 1, 0, 0, 1);
    queue_snapshot(KIND_FADING, users, 10);
    queue_snapshot(KIND_FADING, users, 10);

    // tlast late
    queue_beats(KIND_FADING, 64 * users + 5, 64 * users + 4, 10, 3);
    queue_snapshot(KIND_FADING, users, 10);
    queue_snapshot(KIND_FADING, users, 10);

    // tlast missing: the next snapshot is taken into the dropped one
    queue_beats(KIND_FADING, 64 * users, -1, 10, 3);
    queue_snapshot(KIND_FADING, users, 10);
    queue_snapshot(KIND_FADING, users, 10);
    queue_snapshot(KIND_FADING, users, 10);
    wait_ingress_idle(400000);
    wait_predictions(snapshot_bound(users));
    check_quiet();
    if (model.dropped != 4) begin
      fail($sformatf("bench error: the reference dropped %0d snapshots", model.dropped));
    end

    // BUSY.INGEST while a snapshot is open
    begin
      logic [31:0] value;
      queue_beats(KIND_FADING, 20, -1, 0, 1);
      wait_ingress_idle(1000);
      repeat (10) @(posedge hclk);
      ahb_read(ADDR_STATUS, value);
      if (value[2] !== 1'b1) begin
        fail($sformatf("STATUS reads %08h with a snapshot open", value));
      end
      queue_beats(KIND_FADING, 64 * users - 20, 64 * users - 21, 0, 1);
      wait_ingress_idle(1000);
      wait_predictions(snapshot_bound(users));
      check_quiet();
    end
  endtask

  task automatic test_resets();
    int users;
    int beat;
    int id;
    longint fall_edge;
    int opened;
    logic [31:0] value;
    ahb_xfer_t list[$];
    logic [31:0] rdata[$];

    users = 2;
    configure(users, 'hF000, 'h100);
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 80;
    queue_snapshot(KIND_FADING, users, 10);
    queue_snapshot(KIND_FADING, users, 10);
    wait_ingress_idle(100000);
    wait_predictions(snapshot_bound(users));

    // core reset at a random beat of INGEST, with status reads inside it
    beat = traffic.between(1, 64 * users - 2);
    queue_snapshot(KIND_FADING, users, 0);
    while (open_beats.size() < beat) begin
      @(posedge clk);
    end
    fork
      core_reset(64);
      begin
        repeat (12) @(posedge hclk);
        ahb_read(ADDR_STATUS, value);
        if (value[1:0] !== 2'b11) begin
          fail($sformatf("STATUS reads %08h during a core reset", value));
        end
        ahb_read(ADDR_CTRL, value);
        ahb_read(ADDR_USERS, value);
      end
      begin
        repeat (4) @(posedge clk);
        queue_snapshot(KIND_FADING, users, 0);
      end
    join
    wait_ingress_idle(2000);
    if (reset_release_cycle + 3 > first_beat_cycle[snapshots_opened - 1]) begin
      fail("a beat was taken before the configuration could have been sent again");
    end
    settle_config();
    queue_snapshot(KIND_FADING, users, 10);
    wait_ingress_idle(100000);
    wait_predictions(snapshot_bound(users));
    check_quiet();

    // core reset at a random beat of PREDICT, at its minimum length
    queue_snapshot(KIND_FADING, users, 10);
    wait_kept(snapshots_kept_total + 1, 100000);
    beat = traffic.between(1, 64 * users - 2);
    while (prediction_beats[newest_kept] < beat) begin
      @(posedge clk);
    end
    fork
      core_reset(16);
      begin
        repeat (2) @(posedge clk);
        queue_snapshot(KIND_FADING, users, 0);
      end
    join
    wait_ingress_idle(2000);
    settle_config();
    queue_snapshot(KIND_FADING, users, 10);
    wait_ingress_idle(100000);
    wait_predictions(snapshot_bound(users));
    check_quiet();

    // hclk stops once it has seen a core reset, so the release cannot reach the register port
    wait (!ahb_lock);
    opened = snapshots_opened;
    fork
      core_reset(40);
      begin
        repeat (30) @(posedge clk);
        @(negedge hclk);
        hclk_hold = 1'b1;
      end
    join
    queue_snapshot(KIND_FADING, users, 0);
    repeat (400) @(posedge clk);
    if (snapshots_opened != opened) begin
      fail("a snapshot opened after a core reset while hclk was stopped");
    end
    hclk_hold = 1'b0;
    wait_ingress_idle(2000);
    settle_config();
    queue_snapshot(KIND_FADING, users, 10);
    wait_ingress_idle(100000);
    wait_predictions(snapshot_bound(users));

    // AHB reset in a write's data phase; the write does not happen
    ahb_claim();
    id = ahb_push(xfer(1, ADDR_FORGET, 1, 'hD00D));
    wait_data_phase(id);
    hresetn = 1'b0;
    fall_edge = hclk_edge;
    id = ahb_push(xfer(1, ADDR_REGULARIZE, 1, 'h777));
    repeat (2) @(posedge hclk);
    ahb_withdraw = 1'b1;
    wait_ahb_done(id);

    // a transfer waits on the bus through the reset and is taken in the first cycle after it
    id = ahb_push(xfer(1, ADDR_USERS, 1, users));
    @(posedge hclk);
    release_ahb_reset(fall_edge);
    wait_ahb_done(id);
    ahb_release();
    ahb_read(ADDR_FORGET, value);
    ahb_read(ADDR_REGULARIZE, value);
    ahb_read(ADDR_USERS, value);
    if (reg_users != users) begin
      fail("a write in the first cycle after an AHB reset was lost");
    end

    // AHB reset in a read's wait state
    ahb_claim();
    id = ahb_push(xfer(1, ADDR_STATUS, 0, 0));
    wait_data_phase(id);
    hresetn = 1'b0;
    release_ahb_reset(hclk_edge);
    wait_ahb_done(id);
    ahb_release();
    configure(users, 'hF000, 'h100);

    // the restart that the AHB reset requested makes the next snapshot fresh
    queue_snapshot(KIND_FADING, users, 10);
    queue_snapshot(KIND_FADING, users, 10);
    wait_ingress_idle(100000);
    wait_predictions(snapshot_bound(users));

    // both resets at their minimum lengths, at a random cycle of back-to-back traffic
    for (int n = 0; n < 4; n++) begin
      queue_snapshot(KIND_FADING, users, 10);
    end
    repeat (traffic.between(100, 3 * snapshot_bound(users))) @(posedge clk);
    fork
      both_resets();
      begin
        repeat (17) @(posedge clk);
        queue_snapshot(KIND_FADING, 8, 0);
      end
      begin
        repeat (5) @(posedge hclk);
        ahb_read(ADDR_USERS, value);
      end
    join
    settle_config();
    if (core_cfg.users != 8) begin
      fail("bench error: the defaults did not return");
    end
    wait_ingress_idle(4000);
    repeat (60) @(posedge hclk);
    ahb_read(ADDR_STATUS, value);
    if (value[31:16] !== 16'd1) begin
      fail($sformatf("STATUS reads %08h after the first snapshot on the defaults", value));
    end

    // the long SOLVE of eight users is cut short by a core reset
    repeat (2000) @(posedge clk);
    core_reset(16);
    configure(users, 'hF000, 'h100);
    queue_snapshot(KIND_FADING, users, 10);
    queue_snapshot(KIND_FADING, users, 10);
    wait_ingress_idle(100000);
    wait_predictions(snapshot_bound(users));
    check_quiet();
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    int users;
    int kept;

    // core reset over a configuration write's crossing
    for (int offset = 0; offset < 24; offset++) begin
      users = 1 + offset % 2;
      ahb_write(ADDR_USERS, users);
      ahb_write(ADDR_FORGET, 'hC000 + 977 * offset);
      repeat (offset) @(posedge clk);
      core_reset(16);
      settle_config();
      kept = snapshots_kept_total;
      queue_snapshot(KIND_FADING, users, 0);
      wait_ingress_idle(2000);
      if (snapshots_kept_total != kept + 1) begin
        fail($sformatf("core reset %0d cycles into a write: the written user count was not used", offset));
      end
      repeat (40) @(posedge hclk);
      ahb_read(ADDR_STATUS, value);
      if (value[31:16] !== 16'd1) begin
        fail($sformatf("core reset %0d cycles into a write: STATUS reads %08h", offset, value));
      end
      ahb_read(ADDR_ERRORS, value);
      if (value !== 32'd0) begin
        fail($sformatf("core reset %0d cycles into a write: ERRORS reads %08h", offset, value));
      end
    end
    core_reset(16);

    // AHB reset over a configuration write's crossing
    for (int offset = 0; offset < 10; offset++) begin
      ahb_write(ADDR_USERS, 1);
      ahb_write(ADDR_REGULARIZE, 'h5555);
      repeat (offset) @(posedge hclk);
      ahb_reset(5);
      settle_config();
      queue_beats(KIND_FADING, 64, 63, 0, 1);
      wait_ingress_idle(2000);
      repeat (40) @(posedge hclk);
      ahb_read(ADDR_ERRORS, value);
      if (value[15:0] !== 16'(model.dropped)) begin
        fail($sformatf("AHB reset %0d cycles into a write: the core did not take the default user count",
                       offset));
      end
    end

    // the whole word arrived: predictions on the last configuration
    configure(1, 'hE321, 'h123);
    queue_snapshot(KIND_FADING, 1, 0);
    queue_snapshot(KIND_FADING, 1, 0);
    queue_snapshot(KIND_FADING, 1, 0);
    wait_ingress_idle(100000);
    wait_predictions(snapshot_bound(1));
    check_quiet();
  endtask

  task automatic test_degenerate();
    // all-zero history with no regularization
    configure(1, 'hF2DD, 0);
    queue_snapshot(KIND_ZERO, 1, 0);
    queue_snapshot(KIND_ZERO, 1, 0);
    wait_ingress_idle(200000);
    wait_predictions(snapshot_bound(1));
    check_quiet();

    // static channel with no regularization
    queue_snapshot(KIND_STATIC, 1, 0);
    queue_snapshot(KIND_STATIC, 1, 0);
    queue_snapshot(KIND_STATIC, 1, 0);
    queue_snapshot(KIND_STATIC, 1, 0);
    wait_ingress_idle(200000);
    wait_predictions(snapshot_bound(1));
    check_quiet();

    // full-scale user until the correlations saturate
    configure(1, 'hFFFF, 'h100);
    request_restart();
    for (int n = 0; n < 40; n++) begin
      queue_snapshot(KIND_FULL, 1, 0);
    end
    wait_ingress_idle(2000000);
    wait_predictions(snapshot_bound(1));
    check_quiet();
    if (model.corr_saturations == 0) begin
      fail("bench error: the full-scale case did not saturate in the reference");
    end
    if (model.solver_stops == 0) begin
      fail("bench error: no solve stopped in the reference");
    end

    // fading data with no regularization
    configure(2, 'hE000, 0);
    for (int n = 0; n < 4; n++) begin
      queue_snapshot(KIND_FADING, 2, 0);
    end
    wait_ingress_idle(200000);
    wait_predictions(snapshot_bound(2));
    check_quiet();
  endtask

  task automatic test_virus();
    int count;
    int last;
    longint period;
    count = 10;
    egress_mode = EGRESS_READY;
    for (int n = 0; n < count; n++) begin
      queue_snapshot(KIND_RANDOM, 8, 0);
    end
    last = count - 2;
    wait_kept(count, 12 * snapshot_bound(8));
    while (prediction_beats[last] < 512) begin
      @(posedge clk);
      if (cycle > 30 * snapshot_bound(8)) begin
        fail("the virus predictions did not leave");
        return;
      end
    end
    period = first_beat_cycle[count - 1] - first_beat_cycle[count - 2];
    $display("FIGURE snapshot_cycles %0d", period);
    if (period > SNAPSHOT_PERIOD_LIMIT) begin
      fail($sformatf("the snapshot period is %0d cycles, over the limit of %0d", period, SNAPSHOT_PERIOD_LIMIT));
    end
    $display("FIGURE virus_from_ns %0.1f", prediction_first_time[last]);
    $display("FIGURE virus_to_ns %0.1f", prediction_last_time[last]);
    if (model.snapshots != count) begin
      fail("bench error: virus snapshots were not all kept in the reference");
    end
    if (model.last_mask != 9'h1FF) begin
      fail("bench error: the virus window does not have every slot valid");
    end
  endtask

  // vectors of the model in tests/cases
  logic [31:0] vector_index[64];
  logic [31:0] vector_record[2048];
  logic [127:0] vector_in[16384];
  logic [127:0] vector_out[16384];

  task automatic test_vectors();
    int cases;
    int snapshots;
    int beats_in;
    int beats_out;
    int in_at;
    int out_at;
    int kept;
    int count;
    logic [31:0] word[8];
    logic [31:0] value;

    $readmemh("tests/cases/index.hex", vector_index);
    cases = int'(vector_index[0]);
    if (cases < 1) begin
      fail("no cases in tests/cases/index.hex");
    end
    for (int c = 0; c < cases; c++) begin
      snapshots = int'(vector_index[3 * c + 1]);
      beats_in = int'(vector_index[3 * c + 2]);
      beats_out = int'(vector_index[3 * c + 3]);
      $readmemh($sformatf("tests/cases/case%0d_snap.hex", c), vector_record);
      $readmemh($sformatf("tests/cases/case%0d_in.hex", c), vector_in);
      $readmemh($sformatf("tests/cases/case%0d_out.hex", c), vector_out);
      both_resets();
      settle_config();
      in_at = 0;
      out_at = 0;
      for (int n = 0; n < snapshots; n++) begin
        for (int w = 0; w < 8; w++) begin
          word[w] = vector_record[8 * n + w];
        end
        if (word[1][0]) begin
          core_reset(16);
        end
        ahb_write(ADDR_USERS, word[2]);
        ahb_write(ADDR_FORGET, word[3]);
        ahb_write(ADDR_REGULARIZE, word[4]);
        if (word[1][1]) begin
          ahb_write(ADDR_CTRL, 32'h3);
        end
        settle_config();
        ahb_read(ADDR_CTRL, value);

        kept = snapshots_kept_total;
        count = int'(word[0]);
        for (int b = 0; b < count; b++) begin
          ingress_data.push_back(vector_in[in_at + b]);
          ingress_last.push_back(b == count - 1);
          ingress_gap.push_back(traffic.below(100) < 10 ? 1 : 0);
        end
        in_at += count;
        wait_ingress_idle(4 * snapshot_bound(8));

        // the two references against each other
        if ((snapshots_kept_total > kept) != word[1][2]) begin
          fail($sformatf("case %0d snapshot %0d: the references disagree on keeping it", c, n));
        end
        if (snapshots_kept_total > kept) begin
          if (model.last_fresh != word[1][3]) begin
            fail($sformatf("case %0d snapshot %0d: the references disagree on freshness", c, n));
          end
          foreach (model.prediction[b]) begin
            if (model.prediction[b] !== vector_out[out_at + b]) begin
              fail($sformatf("case %0d snapshot %0d beat %0d: the references predict %032h and %032h", c, n, b,
                             model.prediction[b], vector_out[out_at + b]));
              break;
            end
          end
          out_at += model.prediction.size();
          wait_predictions(snapshot_bound(8));
        end
        if (model.snapshots != int'(word[5]) || model.dropped != int'(word[6][15:0]) ||
            model.corr_saturations != int'(word[7][15:0]) || model.solver_stops != int'(word[7][31:16])) begin
          fail($sformatf("case %0d snapshot %0d: the references disagree on the counters", c, n));
        end
        check_quiet();
      end
      if (in_at != beats_in || out_at != beats_out) begin
        fail($sformatf("case %0d: %0d beats in and %0d out, the index gives %0d and %0d", c, in_at, out_at,
                       beats_in, beats_out));
      end
    end
  endtask

  // start and dispatch
  initial begin
    failures = 0;
    verbose = $test$plusargs("verbose");
    cycle = 0;
    hclk_edge = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    model = new();
    begin
      real tc;
      tc = 0.8138;
      void'($value$plusargs("period_ns=%f", tc));
      status_lag_max_ns = 8.0 * tc + 9.0 * 2.5;
      status_lag_min_ns = 3.0 * tc + 2.0 * 2.5;
      status_lag = int'($ceil(status_lag_max_ns / 2.5));
    end
    timeline_reset();
    cfg_quiet = 1'b0;
    timing_checks = 0;
    gates_found = 1'b0;
    for (int k = 0; k < 3; k++) begin
      gate_edges_judged[k] = 0;
      window_cycles_checked[k] = 0;
      gw_at[k] = 0;
    end
    edges_through = 0;
    gw_next = 0;
    empty_windows = 0;
    source = new(64'(seed) * 7 + 1);
    traffic = new(64'(seed) * 13 + 5);
    channel = new(source, 9000.0, 24);

    rst_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ingress_wait = 0;
    ingress_flush = 1'b0;
    egress_mode = EGRESS_READY;
    egress_ready_percent = 100;
    egress_taken = 0;
    egress_mismatches = 0;
    snapshot_open = 1'b0;
    snapshots_opened = 0;
    snapshots_kept_total = 0;
    beats_taken = 0;
    newest_kept = 0;
    newest_users = 1;
    absorb_until = 0;
    reset_seen = 1'b0;
    in_core_reset = 1'b0;
    reset_release_cycle = 0;
    core_cfg_known = 1'b0;
    core_enable = 1'b1;
    core_unconfigured = 1'b1;
    address_busy = 1'b0;
    data_busy = 1'b0;
    data_ours = 1'b0;
    other_waits = 0;
    other_ready = 1'b1;
    other_stalls = 0;
    ahb_next_id = 0;
    ahb_done_id = 0;
    ahb_lock = 1'b0;
    ahb_withdraw = 1'b0;
    core_enable_known = 1'b1;
    restart_from_ahb_reset = 1'b0;
    registers_reset();
    last_cfg_write_edge = 0;
    last_write_restart = 1'b0;
    ahb_reset_seen = 1'b0;
    in_ahb_reset = 1'b0;
    mon_phase = 0;
    mon_write_pending = 1'b0;
    mon_rst_n = 1'b0;
    rst_n_before = 1'b0;
    rst_n_stable = 0;
    status_reset_edge = 0;
    reset_release_time = 0.0;
    open_edge = 0;
    last_open_edge = 0;
    last_busy_edge = 0;
    beat_cycle = 0;
    ready_low_cycle = 0;
    clear_floor();
    read_snapshots = 0;
    read_dropped = 0;
    read_corr = 0;
    read_stops = 0;
    read_solve_cycles = 0;
    max_solve_cycles = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b1;
    data_index = 0;

    // both resets at their minimum lengths from the power-up state
    fork
      begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    settle_config();

    case (test_name)
      "traffic": test_traffic();
      "config": test_config();
      "ahb": test_ahb();
      "stream_errors": test_stream_errors();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "degenerate": test_degenerate();
      "virus": test_virus();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (model.solves > 0) begin
      report_solve_cycles();
    end
    report_probes();
    $display("bench %s: %0d snapshots kept, %0d beats in, %0d beats out, %0d cycles, %0d latency checks", test_name,
             snapshots_kept_total, beats_taken, egress_taken, cycle, timing_checks);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit;
    limit = 300000;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "config": limit = 400000;
      "degenerate": limit = 600000;
      "virus": limit = 700000;
      "vectors": limit = 1500000;
      default: limit = 300000;
    endcase
    #(1ns);
    while (cycle < limit) begin
      @(posedge clk);
    end
    fail("watchdog: the test did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
