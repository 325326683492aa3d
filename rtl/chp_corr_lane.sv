module chp_corr_lane
  import chp_pkg::*;
(
  input  logic                    clk,
  input  logic [SLOTS-1:0][127:0] slot_word,
  input  logic [SLOTS-1:0]        select,
  input  logic                    load,
  input  logic [31:0]             x,
  input  logic                    first,
  input  logic                    hold,
  output logic signed [19:0]      sum_i,
  output logic signed [19:0]      sum_q
);

  logic [127:0] picked;
  logic [127:0] word;
  (* keep *) logic [31:0] x_operand;
  logic [31:0] y_operand;

  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [8:0] y_i_low;
  logic signed [8:0] y_q_low;
  logic signed [7:0] y_i_high;
  logic signed [7:0] y_q_high;
  logic signed [23:0] low_ii;
  logic signed [23:0] low_qq;
  logic signed [23:0] low_qi;
  logic signed [23:0] low_iq;
  logic signed [23:0] high_ii;
  logic signed [23:0] high_qq;
  logic signed [23:0] high_qi;
  logic signed [23:0] high_iq;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  logic signed [36:0] seed_i;
  logic signed [36:0] seed_q;
  logic signed [36:0] acc_i;
  logic signed [36:0] acc_q;

  // slot multiplexer, zero when no slot is selected
  always_comb begin
    picked = '0;
    for (int s = 0; s < SLOTS; s++) begin
      picked = picked | (slot_word[s] & {128{select[s]}});
    end
  end

  // word register, antenna 0 first
  always_ff @(posedge clk) begin
    if (load) begin
      word <= picked;
    end else begin
      word <= {32'b0, word[127:32]};
    end
  end

  // operands
  // Every lane holds its own copy of the shared x, so the broadcast to all lanes stays out of the multiply
  // stage. The copies are equal, and keep stops synthesis from joining them into one.
  always_ff @(posedge clk) begin
    x_operand <= x;
    y_operand <= word[31:0];
  end

  // x conj(y), each product in two halves of y
  // A whole 16 by 16 product with its carry-propagate adder does not fit one stage at SS, so y is split at
  // bit 8 and the halves are summed in the next stage.
  assign x_i = x_operand[15:0];
  assign x_q = x_operand[31:16];
  assign y_i_low = {1'b0, y_operand[7:0]};
  assign y_i_high = y_operand[15:8];
  assign y_q_low = {1'b0, y_operand[23:16]};
  assign y_q_high = y_operand[31:24];

  always_ff @(posedge clk) begin
    low_ii <= x_i * y_i_low;
    low_qq <= x_q * y_q_low;
    low_qi <= x_q * y_i_low;
    low_iq <= x_i * y_q_low;
    high_ii <= x_i * y_i_high;
    high_qq <= x_q * y_q_high;
    high_qi <= x_q * y_i_high;
    high_iq <= x_i * y_q_high;
  end

  always_ff @(posedge clk) begin
    product_i <= (33'(high_ii) <<< 8) + 33'(low_ii) + (33'(high_qq) <<< 8) + 33'(low_qq);
    product_q <= (33'(high_qi) <<< 8) + 33'(low_qi) - (33'(high_iq) <<< 8) - 33'(low_iq);
  end

  // antenna sum
  // A group starts the accumulator at 2^16, so its bits 36:17 are rnd(S, 17) with no adder of their own.
  assign seed_i = first ? 37'sd65536 : acc_i;
  assign seed_q = first ? 37'sd65536 : acc_q;

  always_ff @(posedge clk) begin
    acc_i <= seed_i + product_i;
    acc_q <= seed_q + product_q;
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      sum_i <= acc_i[36:17];
      sum_q <= acc_q[36:17];
    end
  end

endmodule
