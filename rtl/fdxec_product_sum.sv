// -----------------------------------------------------------------------------
// fdxec_product_sum.sv
// Sum of two signed products in carry-save form
// -----------------------------------------------------------------------------

// Each product is built from radix-4 Booth partial products of its b
// operand. The partial products of both products, their negation bits and
// one constant for the sign extension are reduced to two rows by full
// adders. The rows add up, modulo 2^(A_W + B_W + 1), to the exact value.
module fdxec_product_sum #(
  parameter int A_W      = 18,
  parameter int B_W      = 16,
  parameter bit NEGATE_1 = 1'b0,
  parameter bit NEGATE_2 = 1'b0
) (
  input  logic signed [A_W-1:0] a1,
  input  logic signed [B_W-1:0] b1,
  input  logic signed [A_W-1:0] a2,
  input  logic signed [B_W-1:0] b2,
  output logic [A_W+B_W:0]      sum,
  output logic [A_W+B_W:0]      carry
);

  localparam int N      = A_W + B_W + 1;
  localparam int DIGITS = (B_W + 1) / 2;
  localparam int ROWS   = 2 * DIGITS + 3;

  // ===========================================================================
  // Partial products
  // ===========================================================================

  // Rows: the partial products of both products, one row with the negation
  // bits of each product, then the constant
  logic [N-1:0] row [ROWS];

  // Each partial product keeps A_W + 1 bits with its sign bit inverted. The
  // constant adds -2^(A_W + 2j) for every digit j of both products, which
  // restores the sign extension.
  function automatic logic [N-1:0] sign_constant();
    logic [N-1:0] constant;

    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      constant = constant - (N'(1) << (A_W + 2 * digit));
    end
    return constant + constant;
  endfunction

  logic [1:0][A_W-1:0] a_in;
  logic [1:0][B_W-1:0] b_in;
  logic [1:0]          negate_in;

  assign a_in      = {a2, a1};
  assign b_in      = {b2, b1};
  assign negate_in = {NEGATE_2, NEGATE_1};

  for (genvar product = 0; product < 2; product++) begin : g_product
    logic signed [A_W-1:0] a;
    logic [2*DIGITS:0]     b;
    logic                  negate;
    logic [N-1:0]          minus_bits;

    // b extended by its sign, with b[-1] = 0 below it
    assign a      = a_in[product];
    assign b      = {{(2 * DIGITS - B_W){b_in[product][B_W-1]}}, b_in[product], 1'b0};
    assign negate = negate_in[product];

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]   triple;
      logic         one;
      logic         two;
      logic         minus;
      logic [A_W:0] multiple;
      logic [A_W:0] term;

      // Booth digit: -2 b[2j+1] + b[2j] + b[2j-1]
      assign triple = b[2*digit +: 3];
      assign one    = triple[1] ^ triple[0];
      assign two    = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      assign minus  = triple[2] ^ negate;

      assign multiple = one ? {a[A_W-1], a} : (two ? {a, 1'b0} : '0);
      assign term     = multiple ^ {(A_W + 1){minus}};

      assign row[product*DIGITS+digit] = N'({~term[A_W], term[A_W-1:0]}) << (2 * digit);
      assign minus_bits[2*digit] = minus;

      if (2 * digit + 1 < N) begin : g_gap
        assign minus_bits[2*digit+1] = 1'b0;
      end
    end

    if (2 * DIGITS < N) begin : g_top
      assign minus_bits[N-1:2*DIGITS] = '0;
    end

    assign row[2*DIGITS+product] = minus_bits;
  end

  assign row[ROWS-1] = sign_constant();

  // ===========================================================================
  // Reduction to two rows
  // ===========================================================================

  function automatic int rows_at(input int level);
    int count;

    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;

    count = ROWS;
    levels = 0;
    for (int step = 0; step < 32; step++) begin
      if (count > 2) begin
        count = count - count / 3;
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN     = rows_at(level);
    localparam int GROUPS = IN / 3;
    localparam int OUT    = IN - GROUPS;

    logic [N-1:0] in_row [IN];
    logic [N-1:0] out_row [OUT];

    for (genvar index = 0; index < IN; index++) begin : g_in
      if (level == 0) begin : g_first
        assign in_row[index] = row[index];
      end
      else begin : g_next
        assign in_row[index] = g_level[level-1].out_row[index];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [N-1:0] x;
      logic [N-1:0] y;
      logic [N-1:0] z;

      assign x = in_row[3*group];
      assign y = in_row[3*group+1];
      assign z = in_row[3*group+2];
      assign out_row[2*group]   = x ^ y ^ z;
      assign out_row[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar index = 0; index < IN % 3; index++) begin : g_pass
      assign out_row[2*GROUPS+index] = in_row[3*GROUPS+index];
    end
  end

  assign sum   = g_level[LEVELS-1].out_row[0];
  assign carry = g_level[LEVELS-1].out_row[1];

endmodule
