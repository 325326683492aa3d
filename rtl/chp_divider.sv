module chp_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [16:0] divisor,
  output logic        valid,
  output logic [17:0] quotient
);

  logic [16:0] divisor_q;
  logic [18:0] triple_q;
  logic [16:0] remainder_q;
  logic [17:0] quotient_q;
  logic [3:0] steps_q;
  logic busy_q;
  logic valid_q;

  logic first_two;
  logic [16:0] first_remainder;
  logic [18:0] shifted;
  logic [19:0] minus_one;
  logic [19:0] minus_two;
  logic [19:0] minus_three;
  logic [1:0] digit;
  logic [16:0] remainder_next;

  // the first digit is taken in the start cycle, where it is 2 for e = 2^16 and 1 above, so it needs no 3e
  assign first_two = divisor == 17'h10000;
  assign first_remainder = first_two ? 17'd0 : 17'h10000 - {1'b0, divisor[15:0]};

  // remainder loop, two quotient bits a cycle
  assign shifted = {remainder_q, 2'b00};
  assign minus_one = {1'b0, shifted} - {3'b000, divisor_q};
  assign minus_two = {1'b0, shifted} - {2'b00, divisor_q, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, triple_q};

  always_comb begin
    if (!minus_three[19]) begin
      digit = 2'd3;
      remainder_next = minus_three[16:0];
    end else if (!minus_two[19]) begin
      digit = 2'd2;
      remainder_next = minus_two[16:0];
    end else if (!minus_one[19]) begin
      digit = 2'd1;
      remainder_next = minus_one[16:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      triple_q <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      remainder_q <= first_remainder;
      quotient_q <= first_two ? 18'd2 : 18'd1;
    end else if (busy_q) begin
      remainder_q <= remainder_next;
      quotient_q <= {quotient_q[15:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      valid_q <= 1'b0;
      steps_q <= 4'd0;
    end else if (start) begin
      busy_q <= 1'b1;
      valid_q <= 1'b0;
      steps_q <= 4'd7;
    end else if (busy_q) begin
      steps_q <= steps_q - 4'd1;
      if (steps_q == 4'd0) begin
        busy_q <= 1'b0;
        valid_q <= 1'b1;
      end
    end
  end

  assign valid = valid_q;
  assign quotient = quotient_q;

endmodule
