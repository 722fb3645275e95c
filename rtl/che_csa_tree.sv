module che_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int SUM_LOW = 0,
  parameter int SUM_HIGH = WIDTH - 1,
  parameter int CARRY_LOW = 0,
  parameter int CARRY_HIGH = WIDTH - 1
) (
  input  logic [WIDTH-1:0]            rows [ROWS],
  output logic [SUM_HIGH:SUM_LOW]     sum,
  output logic [CARRY_HIGH:CARRY_LOW] carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_left(input int levels);
    int left;
    left = ROWS;
    for (int level = 0; level < levels; level++) begin
      left = left - left / 3;
    end
    return left;
  endfunction

  function automatic int level_count();
    int count;
    count = 0;
    while (rows_left(count) > 2) begin
      count++;
    end
    return count;
  endfunction

  // first node of a level in the node array
  function automatic int level_base(input int levels);
    int base;
    base = 0;
    for (int level = 0; level < levels; level++) begin
      base += rows_left(level);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = level_base(LEVELS + 1);

  logic [WIDTH-1:0] node [NODES];

  for (genvar row = 0; row < ROWS; row++) begin : input_rows
    assign node[row] = rows[row];
  end

  // each level compresses groups of three rows and passes the rest on.
  // che_pkg::tree_bits follows the same grouping to find constant bits.
  for (genvar level = 0; level < LEVELS; level++) begin : tree_level
    localparam int COUNT = rows_left(level);
    localparam int BASE = level_base(level);
    localparam int NEXT = level_base(level + 1);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : compressor
      che_csa #(
        .WIDTH (WIDTH)
      ) u_csa (
        .a     (node[BASE + 3 * group]),
        .b     (node[BASE + 3 * group + 1]),
        .c     (node[BASE + 3 * group + 2]),
        .sum   (node[NEXT + 2 * group]),
        .carry (node[NEXT + 2 * group + 1])
      );
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : passed_row
      assign node[NEXT + 2 * GROUPS + row - 3 * GROUPS] = node[BASE + row];
    end
  end

  // the output ranges leave out bits that are constant zero
  assign sum = node[NODES - 2][SUM_HIGH:SUM_LOW];
  assign carry = node[NODES - 1][CARRY_HIGH:CARRY_LOW];

endmodule
