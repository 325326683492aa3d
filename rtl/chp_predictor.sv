module chp_predictor
  import chp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [1:0]              frame,
  input  logic                    predict_start,
  input  snap_ctx_t               predict_ctx,
  output logic                    predict_done,
  output logic [SLOTS-1:0]        rd_en,
  output logic [8:0]              rd_addr,
  input  logic [SLOTS-1:0][127:0] slot_word,
  output logic                    ts_rd_en,
  output logic [6:0]              ts_rd_entry,
  input  logic [TAPS_BITS-1:0]    ts_rd_data,
  output logic                    beat_valid,
  output logic [127:0]            beat_data,
  output logic                    beat_last,
  input  logic                    beat_free
);

  localparam int GROUP_W = PREDICT_GROUPS > 1 ? $clog2(PREDICT_GROUPS) : 1;
  localparam int PRODUCT_W = TAP_W + SAMPLE_W + 1;
  localparam int LANE_SUM_W = PRODUCT_W + $clog2(LANES);
  localparam int ACC_W = PRODUCT_W + $clog2(TAPS);
  localparam int OUT_SHIFT = 12;
  localparam logic signed [ACC_W-1:0] ROUND_HALF = 1 << (OUT_SHIFT - 1);

  logic [3:0] base;
  logic [SLOTS-1:0] valid;
  logic [2:0] last_user;
  logic final_word;

  logic running;
  logic more;
  logic issuing;
  logic [GROUP_W-1:0] group;
  logic [8:0] word;
  logic [1:0] credits;
  logic tap_pending;
  logic [TAPS_BITS-1:0] tap_hold;

  logic commit;
  logic issue;
  logic final_group;
  logic done_now;

  logic issue_valid;
  logic [GROUP_W-1:0] issue_group;
  logic issue_last;
  logic lane_valid;
  logic [GROUP_W-1:0] lane_group;
  logic lane_last;
  logic acc_valid;
  logic [GROUP_W-1:0] acc_group;
  logic acc_last;
  logic acc_start;
  logic beat_now;

  logic [SLOTS-1:0] select_next [LANES];
  logic [SLOTS-1:0] read_slots;
  logic [SLOTS-1:0] lane_select [LANES];
  logic [2*TAP_W-1:0] tap_operand [LANES];
  logic signed [PRODUCT_W-1:0] product_i [LANES];
  logic signed [PRODUCT_W-1:0] product_q [LANES];

  logic signed [LANE_SUM_W-1:0] sum_i;
  logic signed [LANE_SUM_W-1:0] sum_q;
  logic signed [LANE_SUM_W-1:0] lane_sum_i;
  logic signed [LANE_SUM_W-1:0] lane_sum_q;
  logic signed [ACC_W-1:0] acc_i [4];
  logic signed [ACC_W-1:0] acc_q [4];

  // one-hot slot of the sample that is offset snapshots older than base
  function automatic logic [SLOTS-1:0] slot_behind(input logic [3:0] from, input int offset);
    logic [SLOTS-1:0] onehot;
    onehot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (from == 4'((s + offset) % SLOTS)) begin
        onehot[s] = 1'b1;
      end
    end
    return onehot;
  endfunction

  function automatic logic [SAMPLE_W-1:0] saturate(input logic signed [ACC_W-1:0] value);
    logic [SAMPLE_W-1:0] result;
    if (value[ACC_W-1:OUT_SHIFT+SAMPLE_W-1] == {(ACC_W-OUT_SHIFT-SAMPLE_W+1){value[ACC_W-1]}}) begin
      result = value[OUT_SHIFT+SAMPLE_W-1:OUT_SHIFT];
    end else begin
      result = {value[ACC_W-1], {(SAMPLE_W-1){~value[ACC_W-1]}}};
    end
    return result;
  endfunction

  // snapshot context
  always_ff @(posedge clk) begin
    if (predict_start) begin
      base <= predict_ctx.base;
      valid <= predict_ctx.valid;
      last_user <= predict_ctx.users[2:0] - 3'd1;
    end
  end

  // word schedule
  // A word is committed in frame cycle 3 with one egress credit and then
  // issues one group read in each following frame, so its groups are always
  // exactly one frame apart.
  assign commit = frame == 2'd3 && running && more && !issuing && credits != 2'd0;
  assign issue = frame == 2'd1 && issuing;
  assign final_group = group == GROUP_W'(PREDICT_GROUPS - 1);
  assign final_word = word == {last_user, 6'h3f};
  assign done_now = running && !more && !issuing && credits == 2'(EGRESS_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      more <= 1'b0;
      issuing <= 1'b0;
      group <= '0;
      word <= '0;
      predict_done <= 1'b0;
    end else begin
      predict_done <= done_now;
      if (predict_start) begin
        running <= 1'b1;
        more <= 1'b1;
        issuing <= 1'b0;
        word <= '0;
      end else begin
        if (done_now) begin
          running <= 1'b0;
        end
        if (commit) begin
          issuing <= 1'b1;
          group <= '0;
        end
        if (issue) begin
          group <= group + 1'b1;
          if (final_group) begin
            issuing <= 1'b0;
            word <= word + 1'b1;
            more <= !final_word;
          end
        end
      end
    end
  end

  // egress credits
  // The phase ends only when every credit is back, because beat_free pulses
  // that come after the gate has closed would be lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 2'(EGRESS_DEPTH);
    end else if (commit && !beat_free) begin
      credits <= credits - 1'b1;
    end else if (!commit && beat_free) begin
      credits <= credits + 1'b1;
    end
  end

  // tap read, once an entry
  always_ff @(posedge clk) begin
    if (rst) begin
      ts_rd_en <= 1'b0;
      tap_pending <= 1'b0;
    end else begin
      ts_rd_en <= commit && word[1:0] == 2'd0;
      if (frame == 2'd3) begin
        tap_pending <= commit && word[1:0] == 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      ts_rd_entry <= word[8:2];
    end
    if (frame == 2'd3 && tap_pending) begin
      tap_hold <= ts_rd_data;
    end
  end

  // lane slots of the next group
  always_comb begin
    read_slots = '0;
    for (int j = 0; j < LANES; j++) begin
      select_next[j] = '0;
      for (int g = 0; g < PREDICT_GROUPS; g++) begin
        if (group == GROUP_W'(g) && g * LANES + j < TAPS) begin
          select_next[j] = slot_behind(base, g * LANES + j) & valid;
        end
      end
      read_slots = read_slots | select_next[j];
    end
  end

  // history reads and group tags
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= '0;
      issue_valid <= 1'b0;
      issue_group <= '0;
      issue_last <= 1'b0;
      lane_valid <= 1'b0;
      lane_group <= '0;
      lane_last <= 1'b0;
      acc_valid <= 1'b0;
      acc_group <= '0;
      acc_last <= 1'b0;
    end else begin
      rd_en <= issue ? read_slots : '0;
      if (frame == 2'd1) begin
        issue_valid <= issue;
        issue_group <= group;
        issue_last <= final_word;
        lane_valid <= issue_valid;
        lane_group <= issue_group;
        lane_last <= issue_last;
      end
      if (frame == 2'd0) begin
        acc_valid <= lane_valid;
        acc_group <= lane_group;
        acc_last <= lane_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= word;
    end
    if (frame == 2'd1) begin
      for (int j = 0; j < LANES; j++) begin
        lane_select[j] <= issue ? select_next[j] : '0;
      end
    end
  end

  // tap of each lane for the group in the lanes
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      tap_operand[j] = '0;
      for (int g = 0; g < PREDICT_GROUPS; g++) begin
        if (issue_group == GROUP_W'(g) && g * LANES + j < TAPS) begin
          tap_operand[j] = tap_hold[2*TAP_W*((g*LANES+j)%TAPS) +: 2*TAP_W];
        end
      end
    end
  end

  // lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    chp_pred_lane u_lane (
      .clk         (clk),
      .frame       (frame),
      .slot_select (lane_select[j]),
      .slot_word   (slot_word),
      .tap         (tap_operand[j]),
      .product_i   (product_i[j]),
      .product_q   (product_q[j])
    );
  end

  // sum across the lanes
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int j = 0; j < LANES; j++) begin
      sum_i = sum_i + LANE_SUM_W'(product_i[j]);
      sum_q = sum_q + LANE_SUM_W'(product_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    lane_sum_i <= sum_i;
    lane_sum_q <= sum_q;
  end

  // accumulate over the groups
  // The four antennas of a word circulate in a four-deep shift register, so
  // each antenna meets its own partial sum one frame later. The rounding half
  // of rnd(P, 12) is the start value.
  assign acc_start = !acc_valid || acc_group == '0;

  always_ff @(posedge clk) begin
    acc_i[0] <= (acc_start ? ROUND_HALF : acc_i[3]) + lane_sum_i;
    acc_q[0] <= (acc_start ? ROUND_HALF : acc_q[3]) + lane_sum_q;
    for (int a = 1; a < 4; a++) begin
      acc_i[a] <= acc_i[a-1];
      acc_q[a] <= acc_q[a-1];
    end
  end

  // beat to the egress
  assign beat_now = frame == 2'd0 && acc_valid && acc_group == GROUP_W'(PREDICT_GROUPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= beat_now;
      beat_last <= beat_now && acc_last;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beat_data[32*c +: SAMPLE_W] = saturate(acc_i[3-c]);
      beat_data[32*c+SAMPLE_W +: SAMPLE_W] = saturate(acc_q[3-c]);
    end
  end

endmodule
