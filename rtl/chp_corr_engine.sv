module chp_corr_engine
  import chp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [1:0]              frame,
  input  logic                    absorb_start,
  input  snap_ctx_t               absorb_ctx,
  output logic                    absorb_done,
  output logic [SLOTS-1:0]        rd_en,
  output logic [8:0]              rd_addr,
  input  logic [SLOTS-1:0][127:0] slot_word,
  output logic                    cs_rd_en,
  output logic [6:0]              cs_rd_entry,
  input  logic [ENTRY_BITS-1:0]   cs_rd_data,
  output logic                    cs_wr_en,
  output logic [6:0]              cs_wr_entry,
  output logic [ENTRY_BITS-1:0]   cs_wr_data,
  output logic                    corr_saturated
);

  // cycles from a history read to the first product in the accumulator, and from the last read to the sum
  localparam int FIRST_DELAY = 7;
  localparam int HOLD_DELAY = 11;
  localparam int LAST_GROUP = ABSORB_GROUPS - 1;

  logic [3:0] base;
  logic [SLOTS-1:0] valid;
  logic [6:0] last_entry;

  logic load;
  logic waiting;
  logic weights_ready;
  logic issuing;
  logic [6:0] entry;
  logic [2:0] group;
  logic [1:0] word;
  logic [FIRST_DELAY:0] first_delay;
  logic [HOLD_DELAY:0] last_delay;

  logic [LANES-1:0][4:0] lane_lag;
  logic [LANES-1:0][4:0] lane_slot;
  logic [LANES-1:0][SLOTS-1:0] lane_decode;
  logic [SLOTS-1:0] group_mask;
  logic [SLOTS-1:0] x_select;
  logic [LANES-1:0][SLOTS-1:0] lane_select;

  logic [127:0] x_picked;
  logic [127:0] x_word;
  logic [LANES-1:0][19:0] sum_i;
  logic [LANES-1:0][19:0] sum_q;

  // snapshot settings
  always_ff @(posedge clk) begin
    if (absorb_start) begin
      base <= absorb_ctx.base;
      valid <= absorb_ctx.valid;
      last_entry <= {3'(absorb_ctx.users - 4'd1), 4'hF};
      x_select <= (SLOTS'(1) << absorb_ctx.base) & absorb_ctx.valid;
    end
  end

  // slot of lag k for each lane of the group, (base - k) mod 9, none past lag 8 or outside the mask
  always_comb begin
    group_mask = x_select;
    for (int j = 0; j < LANES; j++) begin
      lane_lag[j] = 5'(group * LANES + j);
      lane_slot[j] = {1'b0, base} >= lane_lag[j] ? {1'b0, base} - lane_lag[j] : {1'b0, base} + 5'(SLOTS) - lane_lag[j];
      lane_decode[j] = '0;
      if (lane_lag[j] < 5'(LAGS)) begin
        lane_decode[j] = (SLOTS'(1) << lane_slot[j]) & valid;
      end
      group_mask = group_mask | lane_decode[j];
    end
  end

  // history reads in frame 0, one word of every slot the group needs
  always_ff @(posedge clk) begin
    if (rst) begin
      load <= 1'b0;
    end else begin
      load <= frame == 2'd2;
    end
  end

  // reads start once the lag weights are formed, since the weight steps share the update multipliers
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (absorb_start) begin
      waiting <= 1'b1;
    end else if (weights_ready) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      entry <= '0;
      group <= '0;
      word <= '0;
      rd_en <= '0;
      rd_addr <= '0;
      first_delay[0] <= 1'b0;
      last_delay[0] <= 1'b0;
    end else if (waiting && weights_ready) begin
      issuing <= 1'b1;
      entry <= '0;
      group <= '0;
      word <= '0;
      rd_en <= '0;
      first_delay[0] <= 1'b0;
      last_delay[0] <= 1'b0;
    end else if (issuing && load) begin
      rd_en <= group_mask;
      rd_addr <= {entry, word};
      first_delay[0] <= word == 2'd0;
      last_delay[0] <= word == 2'd3;
      word <= word + 2'd1;
      if (word == 2'd3) begin
        if (group == 3'(LAST_GROUP)) begin
          group <= '0;
          entry <= entry + 7'd1;
          if (entry == last_entry) begin
            issuing <= 1'b0;
          end
        end else begin
          group <= group + 3'd1;
        end
      end
    end else begin
      rd_en <= '0;
      first_delay[0] <= 1'b0;
      last_delay[0] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay[FIRST_DELAY:1] <= '0;
      last_delay[HOLD_DELAY:1] <= '0;
    end else begin
      first_delay[FIRST_DELAY:1] <= first_delay[FIRST_DELAY-1:0];
      last_delay[HOLD_DELAY:1] <= last_delay[HOLD_DELAY-1:0];
    end
  end

  // lane selects change with the first read of a group, after the last word of the group before has loaded
  always_ff @(posedge clk) begin
    if (issuing && load && word == 2'd0) begin
      lane_select <= lane_decode;
    end
  end

  // x from the base slot
  always_comb begin
    x_picked = '0;
    for (int s = 0; s < SLOTS; s++) begin
      x_picked = x_picked | (slot_word[s] & {128{x_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x_word <= x_picked;
    end else begin
      x_word <= {32'b0, x_word[127:32]};
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    chp_corr_lane u_lane (
      .clk       (clk),
      .slot_word (slot_word),
      .select    (lane_select[j]),
      .load      (load),
      .x         (x_word[31:0]),
      .first     (first_delay[FIRST_DELAY]),
      .hold      (last_delay[HOLD_DELAY]),
      .sum_i     (sum_i[j]),
      .sum_q     (sum_q[j])
    );
  end

  chp_corr_update u_update (
    .clk            (clk),
    .rst            (rst),
    .start          (absorb_start),
    .ctx            (absorb_ctx),
    .hold           (last_delay[HOLD_DELAY]),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .cs_rd_en       (cs_rd_en),
    .cs_rd_entry    (cs_rd_entry),
    .cs_rd_data     (cs_rd_data),
    .cs_wr_en       (cs_wr_en),
    .cs_wr_entry    (cs_wr_entry),
    .cs_wr_data     (cs_wr_data),
    .corr_saturated (corr_saturated),
    .weights_ready  (weights_ready),
    .done           (absorb_done)
  );

endmodule
