module chp_solver
  import chp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  solve_start,
  input  snap_ctx_t             solve_ctx,
  output logic                  solve_done,
  output logic                  cs_rd_en,
  output logic [6:0]            cs_rd_entry,
  input  logic [ENTRY_BITS-1:0] cs_rd_data,
  output logic                  ts_wr_en,
  output logic [6:0]            ts_wr_entry,
  output logic [TAPS_BITS-1:0]  ts_wr_data,
  output logic                  solver_stopped,
  output logic [15:0]           solve_cycles
);

  localparam int E_FLOOR = 64;

  typedef enum logic [3:0] {
    IDLE,
    PRE_DIVIDE,
    PRE_FACTOR,
    FETCH,
    LOAD,
    NUMERATOR,
    REFLECTION,
    ERROR,
    UPDATE,
    RETIRE,
    SCALE,
    DRAIN,
    WRITE,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    OP_NUMERATOR,
    OP_REFLECTION,
    OP_ERROR,
    OP_UPDATE,
    OP_SCALE,
    OP_FACTOR
  } op_t;

  state_t state_q;
  state_t state_next;

  logic [3:0] users_q;
  logic [DELTA_W-1:0] delta_q;
  logic [6:0] entry_q;
  logic [6:0] last_entry;
  logic [3:0] order_q;
  logic [2:0] step_q;
  logic [4:0] fetch_pipe_q;
  logic stopped_q;
  logic normalize_q;
  logic divide_start_q;
  logic [8:0] elapsed_q;

  // entry as read
  logic signed [CORR_W-1:0] lag_re_q [TAPS];
  logic signed [CORR_W-1:0] lag_im_q [TAPS];
  logic signed [CORR_W-1:0] zero_lag_q;

  logic [24:0] diagonal_q;
  logic [4:0] shift_q;
  logic degenerate_q;

  // recursion state
  logic signed [17:0] tap_re_q [TAPS];
  logic signed [17:0] tap_im_q [TAPS];
  logic [17:0] factor_q [TAPS];
  logic signed [17:0] numerator_re_q;
  logic signed [17:0] numerator_im_q;
  logic signed [17:0] reflection_re_q;
  logic signed [17:0] reflection_im_q;
  logic [16:0] error_q;
  logic [16:0] divisor_q;
  logic [3:0] error_shift_q;

  logic divider_valid;
  logic [17:0] quotient;
  logic quotient_ready;

  logic issue;
  op_t issue_op;
  logic [2:0] issue_index;
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic [17:0] b_re;
  logic signed [17:0] b_im;
  logic b_unsigned;
  logic conj;
  logic accumulate;
  logic [4:0] round_bit;
  logic round_invert;

  logic mac_busy;
  logic result_valid;
  logic [5:0] result_tag;
  op_t result_op;
  logic [2:0] result_index;
  logic signed [39:0] result_re;
  logic signed [39:0] result_im;

  logic [2:0] rho_index;
  logic signed [17:0] rho_re;
  logic signed [17:0] rho_im;
  logic [2:0] tap_index;
  logic signed [17:0] tap_re;
  logic signed [17:0] tap_im;
  logic [2:0] update_partner;
  logic [2:0] update_target;

  logic signed [25:0] diagonal_sum;
  logic diagonal_positive;
  logic [4:0] diagonal_zeros;
  logic [24:0] diagonal_shifted;
  logic [3:0] error_zeros;
  logic [16:0] error_shifted;

  logic signed [17:0] result_numerator_re;
  logic signed [17:0] result_numerator_im;
  logic signed [17:0] result_reflection_re;
  logic signed [17:0] result_reflection_im;
  logic signed [23:0] error_new;
  logic stop_now;
  logic signed [17:0] written_re;
  logic signed [17:0] written_im;
  logic signed [17:0] target_re;
  logic signed [17:0] target_im;
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;
  logic signed [17:0] new_tap_re;
  logic signed [17:0] new_tap_im;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;

  function automatic logic signed [17:0] sat18(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'sd131071;
    end
    if (value < -40'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // lag in Q1.17, with shift holding the normalization d plus 8
  function automatic logic signed [17:0] normalize_lag(input logic signed [CORR_W-1:0] value,
                                                       input logic [4:0] shift);
    logic signed [47:0] wide;
    wide = 48'(value) <<< shift;
    return sat18(40'(wide >>> 8));
  endfunction

  // leading zeros of a 25-bit word
  function automatic logic [4:0] zeros25(input logic [24:0] value);
    logic [4:0] count;
    count = 5'd25;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (value[bit_index]) begin
        count = 5'(24 - bit_index);
      end
    end
    return count;
  endfunction

  // leading zeros of a 17-bit word, at most 10 for an error at or above the floor
  function automatic logic [3:0] zeros17(input logic [16:0] value);
    logic [4:0] count;
    count = 5'd17;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (value[bit_index]) begin
        count = 5'(16 - bit_index);
      end
    end
    return count[3:0];
  endfunction

  assign last_entry = {3'(users_q - 4'd1), 4'hf};

  // phase control
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (solve_start) begin
          state_next = PRE_DIVIDE;
        end
      end
      PRE_DIVIDE: begin
        if (quotient_ready) begin
          state_next = PRE_FACTOR;
        end
      end
      PRE_FACTOR: begin
        if (!mac_busy && step_q == 3'd7) begin
          state_next = FETCH;
        end
      end
      FETCH: begin
        state_next = LOAD;
      end
      LOAD: begin
        if (fetch_pipe_q[3]) begin
          state_next = diagonal_positive ? NUMERATOR : WRITE;
        end
      end
      NUMERATOR: begin
        if (step_q == 3'(order_q - 1)) begin
          state_next = REFLECTION;
        end
      end
      REFLECTION: begin
        if (!mac_busy && quotient_ready) begin
          state_next = ERROR;
        end
      end
      ERROR: begin
        if (!mac_busy) begin
          state_next = order_q == 4'd1 ? RETIRE : UPDATE;
        end
      end
      UPDATE: begin
        if (step_q == 3'(order_q - 2)) begin
          state_next = RETIRE;
        end
      end
      RETIRE: begin
        if (!mac_busy) begin
          state_next = stopped_q || order_q == 4'd8 ? SCALE : NUMERATOR;
        end
      end
      SCALE: begin
        if (step_q == 3'd7) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!mac_busy) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        state_next = entry_q == last_entry ? FINISH : FETCH;
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      step_q <= 3'd0;
      order_q <= 4'd1;
      entry_q <= 7'd0;
      fetch_pipe_q <= 5'd0;
      cs_rd_en <= 1'b0;
      ts_wr_en <= 1'b0;
      solve_done <= 1'b0;
      divide_start_q <= 1'b0;
      normalize_q <= 1'b0;
    end else begin
      state_q <= state_next;
      cs_rd_en <= state_next == FETCH;
      ts_wr_en <= state_next == WRITE;
      solve_done <= state_next == FINISH;
      fetch_pipe_q <= {fetch_pipe_q[3:0], cs_rd_en};
      normalize_q <= result_valid && result_op == OP_ERROR && !stop_now && order_q != 4'd8;
      divide_start_q <= (state_q == IDLE && solve_start) || normalize_q || (fetch_pipe_q[4] && !degenerate_q);
      if (state_next != state_q) begin
        step_q <= 3'd0;
      end else if (issue) begin
        step_q <= step_q + 3'd1;
      end
      if (state_q == IDLE) begin
        entry_q <= 7'd0;
      end else if (state_q == WRITE) begin
        entry_q <= entry_q + 7'd1;
      end
      if (state_q == FETCH) begin
        order_q <= 4'd1;
      end else if (state_q == RETIRE && state_next == NUMERATOR) begin
        order_q <= order_q + 4'd1;
      end
    end
  end

  assign cs_rd_entry = entry_q;
  assign ts_wr_entry = entry_q;

  // snapshot settings
  always_ff @(posedge clk) begin
    if (state_q == IDLE && solve_start) begin
      users_q <= solve_ctx.users;
      delta_q <= solve_ctx.delta;
    end
  end

  // entry capture and normalization
  always_ff @(posedge clk) begin
    if (fetch_pipe_q[2]) begin
      zero_lag_q <= cs_rd_data[CORR_W-1:0];
      for (int lag = 1; lag <= TAPS; lag++) begin
        lag_re_q[lag-1] <= cs_rd_data[2*CORR_W*lag +: CORR_W];
        lag_im_q[lag-1] <= cs_rd_data[2*CORR_W*lag+CORR_W +: CORR_W];
      end
    end
  end

  assign diagonal_sum = 26'(zero_lag_q) + 26'(delta_q);
  assign diagonal_positive = diagonal_sum > 0;
  assign diagonal_zeros = zeros25(diagonal_sum[24:0]);
  assign diagonal_shifted = diagonal_q << shift_q;

  always_ff @(posedge clk) begin
    if (fetch_pipe_q[3]) begin
      diagonal_q <= diagonal_sum[24:0];
      shift_q <= diagonal_zeros;
      degenerate_q <= !diagonal_positive;
    end
  end

  assign rho_re = normalize_lag(lag_re_q[rho_index], shift_q);
  assign rho_im = normalize_lag(lag_im_q[rho_index], shift_q);

  // error and divisor
  assign error_zeros = zeros17(error_q);
  assign error_shifted = error_q << error_zeros;

  always_ff @(posedge clk) begin
    if (state_q == IDLE && solve_start) begin
      divisor_q <= {solve_ctx.mu, 1'b0};
    end else if (fetch_pipe_q[4]) begin
      divisor_q <= diagonal_shifted[24:8];
      error_shift_q <= 4'd0;
    end else if (normalize_q) begin
      divisor_q <= error_shifted;
      error_shift_q <= error_zeros;
    end
  end

  chp_divider u_divider (
    .clk      (clk),
    .rst      (rst),
    .start    (divide_start_q),
    .divisor  (divisor_q),
    .valid    (divider_valid),
    .quotient (quotient)
  );

  assign quotient_ready = divider_valid && !divide_start_q && !normalize_q;

  // tap updates go in pairs (i, m - i), so that each reads its partner before either is written
  assign update_target = step_q[0] ? 3'(order_q - 4'(step_q[2:1]) - 4'd2) : 3'(step_q[2:1]);
  assign update_partner = 3'(order_q - 4'(update_target) - 4'd2);

  always_comb begin
    issue = 1'b0;
    issue_op = OP_NUMERATOR;
    issue_index = 3'd0;
    rho_index = 3'(order_q - 4'(step_q) - 4'd1);
    tap_index = step_q;
    a_re = 18'sd0;
    a_im = 18'sd0;
    b_re = 18'd0;
    b_im = 18'sd0;
    b_unsigned = 1'b0;
    conj = 1'b0;
    accumulate = 1'b0;
    round_bit = 5'd16;
    round_invert = 1'b0;
    case (state_q)
      PRE_FACTOR: begin
        issue = !mac_busy && quotient_ready;
        issue_op = OP_FACTOR;
        issue_index = step_q;
        a_re = step_q == 3'd0 ? 18'sd16384 : factor_q[step_q-3'd1];
        b_re = quotient;
        b_unsigned = 1'b1;
        round_bit = 5'd15;
      end
      NUMERATOR: begin
        issue = 1'b1;
        tap_index = step_q - 3'd1;
        a_re = step_q == 3'd0 ? -18'sd8192 : tap_re;
        a_im = step_q == 3'd0 ? 18'sd0 : tap_im;
        b_re = rho_re;
        b_im = rho_im;
        accumulate = step_q != 3'd0;
        round_bit = 5'd12;
        round_invert = 1'b1;
      end
      REFLECTION: begin
        issue = !mac_busy && quotient_ready;
        issue_op = OP_REFLECTION;
        a_re = numerator_re_q;
        a_im = numerator_im_q;
        b_re = quotient;
        b_unsigned = 1'b1;
        round_bit = 5'(4'd15 - error_shift_q);
      end
      ERROR: begin
        issue = !mac_busy;
        issue_op = OP_ERROR;
        a_re = reflection_re_q;
        a_im = reflection_im_q;
        b_re = numerator_re_q;
        b_im = numerator_im_q;
        conj = 1'b1;
      end
      UPDATE: begin
        issue = 1'b1;
        issue_op = OP_UPDATE;
        issue_index = update_target;
        tap_index = update_partner;
        a_re = reflection_re_q;
        a_im = reflection_im_q;
        b_re = tap_re;
        b_im = tap_im;
        conj = 1'b1;
      end
      SCALE: begin
        issue = 1'b1;
        issue_op = OP_SCALE;
        issue_index = step_q;
        a_re = tap_re;
        a_im = tap_im;
        b_re = factor_q[step_q];
        b_unsigned = 1'b1;
        round_bit = 5'd14;
      end
      default: begin
      end
    endcase
  end

  assign tap_re = tap_re_q[tap_index];
  assign tap_im = tap_im_q[tap_index];

  chp_solver_mac #(
    .TAG_W (6)
  ) u_mac (
    .clk          (clk),
    .rst          (rst),
    .issue        (issue),
    .issue_tag    ({issue_op, issue_index}),
    .a_re         (a_re),
    .a_im         (a_im),
    .b_re         (b_re),
    .b_im         (b_im),
    .b_unsigned   (b_unsigned),
    .conj         (conj),
    .accumulate   (accumulate),
    .round_bit    (round_bit),
    .round_invert (round_invert),
    .busy         (mac_busy),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_re    (result_re),
    .result_im    (result_im)
  );

  assign result_op = op_t'(result_tag[5:3]);
  assign result_index = result_tag[2:0];

  // rounding and write-back
  // the numerator is accumulated negated, from -2^13 rho_m and a rounding constant of -(2^12 + 1),
  // so that every product adds and the inverted quotient by 2^13 gives rnd(num, 13)
  assign result_numerator_re = sat18(~(result_re >>> 13));
  assign result_numerator_im = sat18(~(result_im >>> 13));
  assign result_reflection_re = sat18(result_re >>> (5'd16 - 5'(error_shift_q)));
  assign result_reflection_im = sat18(result_im >>> (5'd16 - 5'(error_shift_q)));
  assign error_new = 24'(error_q) - 24'(result_re >>> 17);
  assign stop_now = result_valid && result_op == OP_ERROR && error_new < 24'(E_FLOOR);

  assign target_re = tap_re_q[result_index];
  assign target_im = tap_im_q[result_index];
  assign new_tap_re = sat18(40'(target_re) - (result_re >>> 17));
  assign new_tap_im = sat18(40'(target_im) - (result_im >>> 17));
  assign scaled_re = sat18(result_re >>> 15);
  assign scaled_im = sat18(result_im >>> 15);

  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (result_op)
        OP_NUMERATOR: begin
          numerator_re_q <= result_numerator_re;
          numerator_im_q <= result_numerator_im;
        end
        OP_REFLECTION: begin
          reflection_re_q <= result_reflection_re == -18'sd131072 ? -18'sd131071 : result_reflection_re;
          reflection_im_q <= result_reflection_im == -18'sd131072 ? -18'sd131071 : result_reflection_im;
        end
        OP_FACTOR: begin
          factor_q[result_index] <= result_re[33:16];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pipe_q[4]) begin
      error_q <= diagonal_shifted[24:8];
    end else if (result_valid && result_op == OP_ERROR && !stop_now) begin
      error_q <= error_new[16:0];
    end
  end

  // tap registers
  assign rounded_re = (19'(reflection_re_q) + 19'sd8) >>> 4;
  assign rounded_im = (19'(reflection_im_q) + 19'sd8) >>> 4;

  always_comb begin
    written_re = new_tap_re;
    written_im = new_tap_im;
    if (result_op == OP_ERROR) begin
      written_re = rounded_re[17:0];
      written_im = rounded_im[17:0];
    end else if (result_op == OP_SCALE) begin
      written_re = scaled_re;
      written_im = scaled_im;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pipe_q[2]) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_re_q[tap] <= 18'sd0;
        tap_im_q[tap] <= 18'sd0;
      end
    end else if (result_valid && result_op == OP_ERROR && !stop_now) begin
      tap_re_q[3'(order_q - 4'd1)] <= written_re;
      tap_im_q[3'(order_q - 4'd1)] <= written_im;
    end else if (result_valid && (result_op == OP_SCALE || (result_op == OP_UPDATE && !stopped_q))) begin
      tap_re_q[result_index] <= written_re;
      tap_im_q[result_index] <= written_im;
    end
  end

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      ts_wr_data[36*tap +: 18] = tap_re_q[tap];
      ts_wr_data[36*tap+18 +: 18] = tap_im_q[tap];
    end
  end

  // stops and solve length
  always_ff @(posedge clk) begin
    if (rst) begin
      stopped_q <= 1'b0;
      solver_stopped <= 1'b0;
      solve_cycles <= 16'd0;
      elapsed_q <= 9'd0;
    end else begin
      solver_stopped <= stop_now || (fetch_pipe_q[3] && !diagonal_positive);
      if (state_q == FETCH) begin
        stopped_q <= 1'b0;
      end else if (stop_now) begin
        stopped_q <= 1'b1;
      end
      elapsed_q <= state_next == FETCH ? 9'd1 : elapsed_q + 9'd1;
      if (ts_wr_en && 16'(elapsed_q) > solve_cycles) begin
        solve_cycles <= 16'(elapsed_q);
      end
    end
  end

endmodule
