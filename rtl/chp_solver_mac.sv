module chp_solver_mac #(
  parameter int TAG_W = 6
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    issue,
  input  logic [TAG_W-1:0]        issue_tag,
  input  logic signed [17:0]      a_re,
  input  logic signed [17:0]      a_im,
  input  logic [17:0]             b_re,
  input  logic signed [17:0]      b_im,
  input  logic                    b_unsigned,
  input  logic                    conj,
  input  logic                    accumulate,
  input  logic [4:0]              round_bit,
  input  logic                    round_invert,
  output logic                    busy,
  output logic                    result_valid,
  output logic [TAG_W-1:0]        result_tag,
  output logic signed [39:0]      result_re,
  output logic signed [39:0]      result_im
);

  logic operand_valid_q;
  logic product_valid_q;
  logic sum_valid_q;

  logic signed [17:0] a_re_q;
  logic signed [17:0] a_im_q;
  logic signed [18:0] b_re_q;
  logic signed [17:0] b_im_q;
  logic conj_q;
  logic accumulate_q;
  logic [4:0] round_bit_q;
  logic round_invert_q;
  logic [TAG_W-1:0] operand_tag_q;

  logic signed [27:0] re_re_high_q;
  logic signed [26:0] re_re_low_q;
  logic signed [27:0] im_im_high_q;
  logic signed [26:0] im_im_low_q;
  logic signed [27:0] re_im_high_q;
  logic signed [26:0] re_im_low_q;
  logic signed [27:0] im_re_high_q;
  logic signed [26:0] im_re_low_q;
  logic product_conj_q;
  logic product_accumulate_q;
  logic [16:0] product_round_q;
  logic product_round_invert_q;
  logic [TAG_W-1:0] product_tag_q;

  logic signed [39:0] sum_re_q;
  logic signed [39:0] sum_im_q;
  logic [TAG_W-1:0] sum_tag_q;

  logic signed [39:0] round_constant;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] re_re;
  logic signed [39:0] im_im;
  logic signed [39:0] re_im;
  logic signed [39:0] im_re;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  // operand stage
  always_ff @(posedge clk) begin
    if (issue) begin
      a_re_q <= a_re;
      a_im_q <= a_im;
      b_re_q <= {b_re[17] & ~b_unsigned, b_re};
      b_im_q <= b_im;
      conj_q <= conj;
      accumulate_q <= accumulate;
      round_bit_q <= round_bit;
      round_invert_q <= round_invert;
      operand_tag_q <= issue_tag;
    end
  end

  // product stage
  // each product is split by halves of the second operand, which the sum stage adds, because a whole
  // 18 by 19 bit product leaves no margin in one stage at the slow corner
  always_ff @(posedge clk) begin
    re_re_high_q <= a_re_q * signed'(b_re_q[18:9]);
    re_re_low_q <= a_re_q * signed'({1'b0, b_re_q[8:0]});
    im_im_high_q <= a_im_q * signed'(b_im_q[17:9]);
    im_im_low_q <= a_im_q * signed'({1'b0, b_im_q[8:0]});
    re_im_high_q <= a_re_q * signed'(b_im_q[17:9]);
    re_im_low_q <= a_re_q * signed'({1'b0, b_im_q[8:0]});
    im_re_high_q <= a_im_q * signed'(b_re_q[18:9]);
    im_re_low_q <= a_im_q * signed'({1'b0, b_re_q[8:0]});
    product_conj_q <= conj_q;
    product_accumulate_q <= accumulate_q;
    product_round_q <= 17'd1 << round_bit_q;
    product_round_invert_q <= round_invert_q;
    product_tag_q <= operand_tag_q;
  end

  // sum stage, which is also the accumulator
  assign round_constant = {23'd0, product_round_q} ^ {40{product_round_invert_q}};

  assign base_re = product_accumulate_q ? sum_re_q : round_constant;
  assign base_im = product_accumulate_q ? sum_im_q : round_constant;

  assign re_re = (40'(re_re_high_q) <<< 9) + 40'(re_re_low_q);
  assign im_im = (40'(im_im_high_q) <<< 9) + 40'(im_im_low_q);
  assign re_im = (40'(re_im_high_q) <<< 9) + 40'(re_im_low_q);
  assign im_re = (40'(im_re_high_q) <<< 9) + 40'(im_re_low_q);

  always_comb begin
    if (product_conj_q) begin
      sum_re = base_re + re_re + im_im;
      sum_im = base_im + im_re - re_im;
    end else begin
      sum_re = base_re + re_re - im_im;
      sum_im = base_im + im_re + re_im;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      sum_re_q <= sum_re;
      sum_im_q <= sum_im;
      sum_tag_q <= product_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= issue;
      product_valid_q <= operand_valid_q;
      sum_valid_q <= product_valid_q;
    end
  end

  assign busy = operand_valid_q | product_valid_q | sum_valid_q;
  assign result_valid = sum_valid_q;
  assign result_tag = sum_tag_q;
  assign result_re = sum_re_q;
  assign result_im = sum_im_q;

endmodule
