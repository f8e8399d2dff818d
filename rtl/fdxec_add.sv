// -----------------------------------------------------------------------------
// fdxec_add.sv
// Parallel-prefix adder with carry in
// -----------------------------------------------------------------------------

// The carries follow Han-Carlson. The odd positions form a Kogge-Stone
// prefix, and the even positions take theirs from the odd position below in
// a last level.
// Synthesis builds a written-out carry network as plain logic, so it keeps
// this depth where it would otherwise chain the carries bit by bit.
module fdxec_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int odd_levels();
    int levels;

    levels = 0;
    for (int distance = 2; distance < WIDTH; distance = distance * 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = odd_levels();

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-2:0] carry;

  assign propagate = a ^ b;

  // The carry in joins the generate term of bit 0
  always_comb begin
    generate_bit = a & b;
    generate_bit[0] = (a[0] & b[0]) | (propagate[0] & carry_in);
  end

  // Prefix of the odd positions, first from the bit below, then over
  // distances 2, 4, 8 and on
  // The last level needs no group propagate
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  for (genvar index = 0; index < WIDTH; index++) begin : g_first
    if (index % 2 == 1) begin : g_odd
      assign group_generate[0][index]  = generate_bit[index] | (propagate[index] & generate_bit[index-1]);
      assign group_propagate[0][index] = propagate[index] & propagate[index-1];
    end
    else begin : g_even
      assign group_generate[0][index]  = generate_bit[index];
      assign group_propagate[0][index] = propagate[index];
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 2 ** level;

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (index % 2 == 1 && index >= DISTANCE) begin : g_join
        assign group_generate[level][index] = group_generate[level-1][index]
                                            | (group_propagate[level-1][index] & group_generate[level-1][index-DISTANCE]);
        if (level < LEVELS) begin : g_propagate
          assign group_propagate[level][index] = group_propagate[level-1][index]
                                               & group_propagate[level-1][index-DISTANCE];
        end
      end
      else begin : g_pass
        assign group_generate[level][index] = group_generate[level-1][index];
        if (level < LEVELS) begin : g_propagate
          assign group_propagate[level][index] = group_propagate[level-1][index];
        end
      end
    end
  end

  // Carry out of every bit but the top one. An even position above 0 joins
  // the odd one below.
  for (genvar index = 0; index < WIDTH - 1; index++) begin : g_carry
    if (index % 2 == 1 || index == 0) begin : g_done
      assign carry[index] = group_generate[LEVELS][index];
    end
    else begin : g_last
      assign carry[index] = generate_bit[index] | (propagate[index] & group_generate[LEVELS][index-1]);
    end
  end

  assign sum = propagate ^ {carry[WIDTH-2:0], carry_in};

endmodule
