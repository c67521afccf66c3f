// Leading-zero count of a word.
module cpr_lzd #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0]           value,
  output logic [$clog2(WIDTH+1)-1:0] count     // WIDTH when value is zero
);

  localparam int GROUPS = (WIDTH + 7) / 8;
  localparam int PADDED = GROUPS * 8;

  logic [PADDED-1:0] padded;
  logic [7:0]        group_bits [GROUPS];
  logic [GROUPS-1:0] group_any;
  logic [2:0]        group_count [GROUPS];

  assign padded = {value, {(PADDED - WIDTH){1'b0}}};

  // GROUPS OF EIGHT, MOST SIGNIFICANT FIRST
  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      group_bits[g] = padded[PADDED - 1 - 8 * g -: 8];
      group_any[g] = |group_bits[g];
      group_count[g] = 3'd0;
      for (int b = 0; b < 8; b++)
        if (group_bits[g][b])
          group_count[g] = 3'(7 - b);
    end

  // FIRST GROUP WITH A ONE
  always_comb begin
    count = ($clog2(WIDTH+1))'(WIDTH);
    for (int g = GROUPS - 1; g >= 0; g--)
      if (group_any[g])
        count = ($clog2(WIDTH+1))'(8 * g + int'(group_count[g]));
  end

endmodule
