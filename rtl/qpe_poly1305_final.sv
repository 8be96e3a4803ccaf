module qpe_poly1305_final (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  input  logic [43:0]  first_digit,
  input  logic [43:0]  next_digit,
  input  logic [127:0] s,
  output logic         tag_ready,
  input  logic [127:0] tag,
  output logic         result_valid,
  output logic         result_pass
);

  localparam int DIGIT_W = 44;

  typedef enum logic [1:0] {
    IDLE,
    LOW,
    MIDDLE,
    HIGH
  } step_t;

  step_t              step;
  logic [DIGIT_W-1:0] h_digit;
  logic [DIGIT_W-1:0] s_digit;
  logic [DIGIT_W-1:0] tag_digit;
  logic [DIGIT_W-1:0] partial_sum;
  logic [DIGIT_W-1:0] partial_carry;
  logic               partial_carry_in;
  logic [DIGIT_W-1:0] difference;
  logic               difference_carry_in;
  logic               difference_carry;
  logic [3:0]         difference_low;
  logic               difference_zero;
  logic [4:0]         h_low_bits;
  logic               h_ones;
  logic [1:0]         above_130;
  logic [5:0]         threshold;
  logic               at_or_above_p;
  logic [1:0]         quotient;
  logic [3:0]         fold;

  // h arrives low digit first, one digit a cycle from the start. With q = floor(h / p), the tag matches
  // when (tag - h - s) mod 2^128 equals 5q, so the difference is formed digit by digit and only its low
  // bits wait for q.
  assign busy = step != IDLE;
  assign done = step == HIGH;
  assign tag_ready = step == HIGH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
    end else if (start) begin
      step <= LOW;
    end else if (step != IDLE) begin
      step <= step == HIGH ? IDLE : step_t'(step + 2'd1);
    end
  end

  // digits of tag - h - s as tag + ~h + ~s + 2
  always_comb begin
    case (step)
      LOW: begin
        tag_digit = tag[43:0];
        s_digit = s[43:0];
      end
      MIDDLE: begin
        tag_digit = tag[87:44];
        s_digit = s[87:44];
      end
      default: begin
        tag_digit = 44'(tag[127:88]);
        s_digit = 44'(s[127:88]);
      end
    endcase
  end

  assign partial_sum = tag_digit ^ h_digit ^ s_digit;
  assign partial_carry = (tag_digit & ~h_digit) | (tag_digit & ~s_digit) | (~h_digit & ~s_digit);

  qpe_prefix_adder #(.WIDTH(DIGIT_W)) u_add_digit (
    .a         (partial_sum),
    .b         ({partial_carry[DIGIT_W-2:0], partial_carry_in}),
    .carry_in  (difference_carry_in),
    .sum       (difference),
    .carry_out (difference_carry)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      h_digit <= first_digit;
      partial_carry_in <= 1'b1;
      difference_carry_in <= 1'b1;
    end else if (step != IDLE) begin
      h_digit <= next_digit;
      partial_carry_in <= partial_carry[DIGIT_W-1];
      difference_carry_in <= difference_carry;
    end
  end

  // low bits of the difference and the test of h against p, kept until the top digit
  always_ff @(posedge clk) begin
    if (step == LOW) begin
      difference_low <= difference[3:0];
      difference_zero <= difference[43:4] == '0;
      h_low_bits <= h_digit[4:0];
      h_ones <= &h_digit[43:5];
    end else if (step == MIDDLE) begin
      difference_zero <= difference_zero && difference == '0;
      h_ones <= h_ones && &h_digit;
    end
  end

  // h mod 2^130 at or above p - 5 * (h >> 130), so that q is one more than h >> 130
  assign above_130 = h_digit[43:42];
  assign threshold = 6'(h_low_bits) + 6'({above_130, 2'b00}) + 6'(above_130) + 6'd5;
  assign at_or_above_p = h_ones && &h_digit[41:0] && threshold[5];

  // The core keeps h below 3 * 2^130 + 2^49, so q never exceeds 3.
  assign quotient = above_130 + 2'(at_or_above_p);
  assign fold = {quotient, 2'b00} + 4'(quotient);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pass <= 1'b0;
    end else begin
      result_valid <= step == HIGH;
      if (step == HIGH) begin
        result_pass <= difference_zero && difference[39:0] == '0 && difference_low == fold;
      end
    end
  end

endmodule
