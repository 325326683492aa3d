module chp_pred_lane
  import chp_pkg::*;
(
  input  logic                                    clk,
  input  logic [1:0]                              frame,
  input  logic [SLOTS-1:0]                        slot_select,
  input  logic [SLOTS-1:0][127:0]                 slot_word,
  input  logic [2*TAP_W-1:0]                      tap,
  output logic signed [TAP_W+SAMPLE_W:0]          product_i,
  output logic signed [TAP_W+SAMPLE_W:0]          product_q
);

  localparam int HALF = SAMPLE_W / 2;
  localparam int PART_W = TAP_W + HALF;
  localparam int PRODUCT_W = TAP_W + SAMPLE_W + 1;

  logic [127:0] picked;
  logic [127:0] word;
  logic [2*TAP_W-1:0] weight;

  logic signed [HALF-1:0] sample_i_high;
  logic signed [HALF-1:0] sample_q_high;
  logic signed [HALF:0] sample_i_low;
  logic signed [HALF:0] sample_q_low;
  logic signed [TAP_W-1:0] weight_i;
  logic signed [TAP_W-1:0] weight_q;

  logic signed [PART_W-1:0] ii_high;
  logic signed [PART_W-1:0] ii_low;
  logic signed [PART_W-1:0] qq_high;
  logic signed [PART_W-1:0] qq_low;
  logic signed [PART_W-1:0] iq_high;
  logic signed [PART_W-1:0] iq_low;
  logic signed [PART_W-1:0] qi_high;
  logic signed [PART_W-1:0] qi_low;

  // lane input multiplexer
  // The select is one-hot and already masked by the slot-valid mask, so an
  // empty select loads a zero word.
  always_comb begin
    picked = '0;
    for (int s = 0; s < SLOTS; s++) begin
      picked = picked | (slot_word[s] & {128{slot_select[s]}});
    end
  end

  // word and tap registers
  // The word loads in frame cycle 1 and then shifts down one coefficient a
  // cycle, so the multipliers always take antenna c from the low 32 bits.
  always_ff @(posedge clk) begin
    if (frame == 2'd1) begin
      word <= picked;
      weight <= tap;
    end else begin
      word <= {32'b0, word[127:32]};
    end
  end

  assign sample_i_high = word[SAMPLE_W-1:HALF];
  assign sample_i_low = {1'b0, word[HALF-1:0]};
  assign sample_q_high = word[2*SAMPLE_W-1:SAMPLE_W+HALF];
  assign sample_q_low = {1'b0, word[SAMPLE_W+HALF-1:SAMPLE_W]};
  assign weight_i = weight[TAP_W-1:0];
  assign weight_q = weight[2*TAP_W-1:TAP_W];

  // multiply
  // Each 18 x 16 product is taken as two 18 x 8 parts, the low byte unsigned,
  // because a whole product does not fit one stage at the slow corner.
  always_ff @(posedge clk) begin
    ii_high <= weight_i * sample_i_high;
    ii_low <= weight_i * sample_i_low;
    qq_high <= weight_q * sample_q_high;
    qq_low <= weight_q * sample_q_low;
    iq_high <= weight_i * sample_q_high;
    iq_low <= weight_i * sample_q_low;
    qi_high <= weight_q * sample_i_high;
    qi_low <= weight_q * sample_i_low;
  end

  // complex combine
  always_ff @(posedge clk) begin
    product_i <= (PRODUCT_W'(ii_high) <<< HALF) + PRODUCT_W'(ii_low) - (PRODUCT_W'(qq_high) <<< HALF) - PRODUCT_W'(qq_low);
    product_q <= (PRODUCT_W'(iq_high) <<< HALF) + PRODUCT_W'(iq_low) + (PRODUCT_W'(qi_high) <<< HALF) + PRODUCT_W'(qi_low);
  end

endmodule
