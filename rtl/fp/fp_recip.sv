// FP32 reciprocal, correctly rounded to nearest even, denormals read as zero.
// We divide 2 by the significand in radix 4, two digits a cycle, with an exact
// remainder. The operand is registered at edge 0, set up in the next cycle,
// iterated for six cycles and rounded into the result register at edge 8.
// The unit accepts one operand every 8 cycles.
module fp_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Cycle tracking
  // Bit k is set in the cycle after edge k of an operation.

  logic [7:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      out_valid <= 1'b0;
    end else begin
      phase <= {phase[6:0], in_valid};
      out_valid <= phase[7];
    end
  end

  // Issue rate check, in simulation only
`ifndef SYNTHESIS
  // Checks start after eight cycles of reset. From a random start state the
  // reset reaches this block a few cycles late, and the state before it
  // means nothing.
  logic [3:0] reset_cycles = '0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n && in_valid && |phase[6:0]) begin
      $error("fp_recip: operand offered within 8 cycles of the previous one");
    end
  end
`endif

  // Operand register

  logic [31:0] operand;

  always_ff @(posedge clk) begin
    operand <= a;
  end

  // Set-up
  // The first quotient digit of 2/m is always 1 for m > 1, so the
  // recurrence starts from the remainder 2 - m. A significand of exactly 1
  // gives a power of two and skips rounding.

  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [23:0] divisor;
  logic [25:0] divisor_triple;
  logic [23:0] start_remainder;
  logic        exact;
  logic signed [9:0] start_exponent;

  assign exponent = operand[30:23];
  assign fraction = operand[22:0];
  assign divisor = {1'b1, fraction};
  assign divisor_triple = {1'b0, divisor, 1'b0} + {2'b00, divisor};
  assign start_remainder = 24'h80_0000 - {1'b0, fraction};
  assign exact = fraction == '0;
  assign start_exponent = (exact ? 10'sd254 : 10'sd253) - $signed({2'b00, exponent});

  // Radix-4 steps
  // Each digit compares four times the remainder with one, two and three
  // divisors at once and keeps the largest difference that is not negative.

  logic [23:0] divisor_q;
  logic [25:0] triple_q;
  logic [23:0] remainder_q;
  logic [23:0] quotient_q;
  logic [23:0] next_remainder;
  logic [3:0]  next_digits;

  always_comb begin
    logic [23:0] remainder;
    logic [26:0] shifted;
    logic [26:0] minus_one;
    logic [26:0] minus_two;
    logic [26:0] minus_three;
    logic        one_fits;
    logic        two_fit;
    logic        three_fit;

    remainder = remainder_q;
    next_digits = '0;
    for (int step = 0; step < 2; step++) begin
      shifted = {1'b0, remainder, 2'b00};
      minus_one = shifted - {3'b000, divisor_q};
      minus_two = shifted - {2'b00, divisor_q, 1'b0};
      minus_three = shifted - {1'b0, triple_q};
      one_fits = !minus_one[26];
      two_fit = !minus_two[26];
      three_fit = !minus_three[26];
      if (three_fit) begin
        remainder = minus_three[23:0];
        next_digits = {next_digits[1:0], 2'd3};
      end else if (two_fit) begin
        remainder = minus_two[23:0];
        next_digits = {next_digits[1:0], 2'd2};
      end else if (one_fits) begin
        remainder = minus_one[23:0];
        next_digits = {next_digits[1:0], 2'd1};
      end else begin
        remainder = shifted[23:0];
        next_digits = {next_digits[1:0], 2'd0};
      end
    end
    next_remainder = remainder;
  end

  // Iteration registers

  logic              sign_q;
  logic              nan_q;
  logic              zero_q;
  logic              inf_q;
  logic              exact_q;
  logic signed [9:0] exponent_q;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      divisor_q <= divisor;
      triple_q <= divisor_triple;
      remainder_q <= start_remainder;
      quotient_q <= '0;
      sign_q <= operand[31];
      nan_q <= exponent == 8'hFF && fraction != '0;
      inf_q <= exponent == 8'hFF && fraction == '0;
      zero_q <= exponent == 8'd0;
      exact_q <= exact;
      exponent_q <= start_exponent;
    end else if (|phase[6:1]) begin
      remainder_q <= next_remainder;
      quotient_q <= {quotient_q[19:0], next_digits};
    end
  end

  // Rounding
  // The quotient holds the 23 fraction bits of 2/m and the guard bit. Unless
  // m is a power of two, 2/m never ends within 25 bits, so the remainder is
  // never zero here, no tie can occur and the guard bit alone decides.

  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] final_exponent;
  logic [31:0]       packed_result;

  assign round_up = quotient_q[0];
  assign rounded = exact_q ? 24'd0 : {1'b0, quotient_q[23:1]} + {23'd0, round_up};
  assign final_exponent = exponent_q + $signed({9'd0, rounded[23]});

  always_comb begin
    if (nan_q) begin
      packed_result = QUIET_NAN;
    end else if (zero_q) begin
      packed_result = {sign_q, 8'hFF, 23'd0};
    end else if (inf_q) begin
      packed_result = {sign_q, 31'd0};
    end else if (final_exponent <= 10'sd0) begin
      packed_result = {sign_q, 31'd0};
    end else begin
      packed_result = {sign_q, final_exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (phase[7]) begin
      result <= packed_result;
    end
  end

endmodule
