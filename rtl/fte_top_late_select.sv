// Final selection in front of a register by a late input. Each bit is the kit's AND-OR cell, so
// that synthesis can neither merge the select into the logic behind it nor fold the register's
// hold path into a clock enable: the select then passes one gate on its way to the register.
module fte_top_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] y
);

  logic select_n;

  assign select_n = !select;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AO22x1_ASAP7_75t_R u_select (
      .A1(select),
      .A2(when_high[i]),
      .B1(select_n),
      .B2(when_low[i]),
      .Y(y[i])
    );
  end

endmodule
