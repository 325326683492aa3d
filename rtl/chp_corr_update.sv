module chp_corr_update
  import chp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  snap_ctx_t                ctx,
  input  logic                     hold,
  input  logic [LANES-1:0][19:0]   sum_i,
  input  logic [LANES-1:0][19:0]   sum_q,
  output logic                     cs_rd_en,
  output logic [6:0]               cs_rd_entry,
  input  logic [ENTRY_BITS-1:0]    cs_rd_data,
  output logic                     cs_wr_en,
  output logic [6:0]               cs_wr_entry,
  output logic [ENTRY_BITS-1:0]    cs_wr_data,
  output logic                     corr_saturated,
  output logic                     weights_ready,
  output logic                     done
);

  localparam int PARTS = 2 * LAGS;
  localparam int WEIGHT_STEPS = LAGS - 2;
  localparam int LAST_GROUP = ABSORB_GROUPS - 1;
  localparam int LAST_LANES = LAGS - LAST_GROUP * LANES;
  localparam logic [17:0] UNIT_WEIGHT = 18'h20000;

  logic fresh;
  logic [6:0] last_entry;
  logic [16:0] twice_mu;

  logic weight_issue;
  logic weight_multiply;
  logic weight_combine;
  logic weight_round;
  logic [2:0] weight_count;
  logic [LAGS-1:0][17:0] weight;
  logic [16:0] lambda;

  logic issuing;
  logic [2:0] group;
  logic [2:0] lane;
  logic part;
  logic group_end;
  logic issue_first;
  logic issue_last;
  logic lag_multiply;
  logic multiply_first;
  logic multiply_last;
  logic lag_combine;
  logic combine_first;
  logic combine_last;
  logic lag_round;
  logic round_first;
  logic round_last;
  logic entry_end;
  logic [6:0] entry;

  logic signed [19:0] sum_operand;
  logic [17:0] weight_operand;
  logic [ENTRY_BITS-1:0] stored;
  logic signed [12:0] stored_low;
  logic signed [11:0] stored_high;
  logic signed [10:0] sum_low;
  logic signed [9:0] sum_high;
  logic signed [29:0] lambda_low;
  logic signed [29:0] lambda_high_part;
  logic signed [27:0] weight_low;
  logic signed [27:0] weight_high_part;
  logic signed [40:0] lambda_product;
  logic signed [37:0] weight_product;
  logic signed [23:0] lambda_high;
  logic signed [1:0] lambda_carry;
  logic signed [20:0] weight_high;
  logic signed [1:0] weight_carry;
  logic signed [24:0] term;
  logic overflow;
  logic saturate_next;
  logic saturate;
  logic [PARTS-1:0][24:0] result;
  logic [3:0] fetch;

  // phase settings
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
      last_entry <= '0;
    end else if (start) begin
      fresh <= ctx.fresh;
      last_entry <= {3'(ctx.users - 4'd1), 4'hF};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      twice_mu <= {ctx.mu, 1'b0};
    end
  end

  // lag weights c_2 to c_8, on the weight multiplier before the first entry needs them
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_issue <= 1'b0;
      weight_multiply <= 1'b0;
      weight_combine <= 1'b0;
      weight_round <= 1'b0;
      weight_count <= '0;
      weights_ready <= 1'b0;
    end else begin
      weight_issue <= start || (weight_round && weight_count != 3'(WEIGHT_STEPS - 1));
      weight_multiply <= weight_issue;
      weight_combine <= weight_multiply;
      weight_round <= weight_combine;
      weights_ready <= weight_round && weight_count == 3'(WEIGHT_STEPS - 1);
      if (start) begin
        weight_count <= '0;
      end else if (weight_round) begin
        weight_count <= weight_count + 3'd1;
      end
    end
  end

  // The weights rotate through weight[0] once an entry, and new ones enter at the top during the weight steps.
  always_ff @(posedge clk) begin
    if (start) begin
      weight[LAGS-2] <= UNIT_WEIGHT;
      weight[LAGS-1] <= {1'b0, ctx.mu, 1'b0};
    end else if (weight_round || (issuing && part)) begin
      for (int k = 0; k < LAGS - 1; k++) begin
        weight[k] <= weight[k + 1];
      end
      weight[LAGS-1] <= weight_round ? {1'b0, term[16:0]} : weight[0];
    end
  end

  always_ff @(posedge clk) begin
    if (weight_round && weight_count == '0) begin
      lambda <= term[16:0];
    end
  end

  // lag issue, I then Q of each lag of the group
  assign group_end = part && lane == (group == 3'(LAST_GROUP) ? 3'(LAST_LANES - 1) : 3'(LANES - 1));
  assign issue_first = group == '0 && lane == '0 && !part;
  assign issue_last = group == 3'(LAST_GROUP) && group_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      group <= '0;
      lane <= '0;
      part <= 1'b0;
    end else if (start) begin
      issuing <= 1'b0;
      group <= '0;
    end else if (hold) begin
      issuing <= 1'b1;
      lane <= '0;
      part <= 1'b0;
    end else if (issuing) begin
      part <= !part;
      if (part) begin
        lane <= lane + 3'd1;
      end
      if (group_end) begin
        issuing <= 1'b0;
        group <= group == 3'(LAST_GROUP) ? '0 : group + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_multiply <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      lag_combine <= 1'b0;
      combine_first <= 1'b0;
      combine_last <= 1'b0;
      lag_round <= 1'b0;
      round_first <= 1'b0;
      round_last <= 1'b0;
    end else begin
      lag_multiply <= issuing;
      multiply_first <= issuing && issue_first;
      multiply_last <= issuing && issue_last;
      lag_combine <= lag_multiply;
      combine_first <= multiply_first;
      combine_last <= multiply_last;
      lag_round <= lag_combine;
      round_first <= combine_first;
      round_last <= combine_last;
    end
  end

  // operands
  always_ff @(posedge clk) begin
    if (weight_issue) begin
      sum_operand <= 20'(twice_mu);
    end else if (part) begin
      sum_operand <= sum_q[lane];
    end else begin
      sum_operand <= sum_i[lane];
    end
    weight_operand <= weight_issue ? weight[LAGS-1] : weight[0];
  end

  // stored entry, the current part in the low 24 bits
  always_ff @(posedge clk) begin
    if (fetch[3]) begin
      stored <= cs_rd_data;
    end else if (lag_multiply) begin
      stored <= {24'b0, stored[ENTRY_BITS-1:24]};
    end
  end

  // products in two halves, summed in the next stage to keep each stage short
  assign stored_low = {1'b0, stored[11:0]};
  assign stored_high = stored[23:12];
  assign sum_low = {1'b0, sum_operand[9:0]};
  assign sum_high = sum_operand[19:10];

  always_ff @(posedge clk) begin
    lambda_low <= signed'({1'b0, lambda}) * stored_low;
    lambda_high_part <= signed'({1'b0, lambda}) * stored_high;
    weight_low <= signed'({1'b0, weight_operand}) * sum_low;
    weight_high_part <= signed'({1'b0, weight_operand}) * sum_high;
  end

  always_ff @(posedge clk) begin
    lambda_product <= (41'(lambda_high_part) <<< 12) + 41'(lambda_low);
    weight_product <= (38'(weight_high_part) <<< 10) + 38'(weight_low);
  end

  // t = rnd(lambda r, 17) + rnd(c s, 17)
  // A weight step leaves out the lambda term, so term is then rnd(c_k 2 mu, 17).
  assign lambda_high = weight_round ? '0 : lambda_product[40:17];
  assign lambda_carry = weight_round ? '0 : {1'b0, lambda_product[16]};
  assign weight_high = weight_product[37:17];
  assign weight_carry = {1'b0, weight_product[16]};
  assign term = lambda_high + weight_high + lambda_carry + weight_carry;

  assign overflow = term[24] != term[23];
  assign saturate_next = (saturate && !round_first) || overflow;

  always_ff @(posedge clk) begin
    if (lag_round) begin
      for (int p = 0; p < PARTS - 1; p++) begin
        result[p] <= result[p + 1];
      end
      result[PARTS-1] <= term;
      saturate <= saturate_next;
    end
  end

  // whole-entry saturation
  // Every t fits 25 bits, so after the shift by one the clamp to 24 bits never acts and is left out.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      cs_wr_data[24 * p +: 24] = saturate ? result[p][24:1] : result[p][23:0];
    end
  end

  // store requests
  // The read of the next entry goes with the write of this one, which lies in the other pair.
  assign entry_end = lag_round && round_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      cs_rd_en <= 1'b0;
      cs_rd_entry <= '0;
      cs_wr_en <= 1'b0;
      cs_wr_entry <= '0;
      corr_saturated <= 1'b0;
      done <= 1'b0;
      fetch <= '0;
      entry <= '0;
    end else begin
      cs_rd_en <= (start && !ctx.fresh) || (entry_end && entry != last_entry && !fresh);
      fetch <= {fetch[2:0], start || (entry_end && entry != last_entry)};
      cs_wr_en <= entry_end;
      corr_saturated <= entry_end && saturate_next;
      done <= entry_end && entry == last_entry;
      if (start) begin
        cs_rd_entry <= '0;
        entry <= '0;
      end else if (entry_end) begin
        cs_rd_entry <= entry + 7'd1;
        cs_wr_entry <= entry;
        entry <= entry + 7'd1;
      end
    end
  end

  // the weight steps end before the first lag issue
  assert property (@(posedge clk) disable iff (rst) !(issuing && (weight_issue || weight_multiply || weight_combine || weight_round)));

endmodule
