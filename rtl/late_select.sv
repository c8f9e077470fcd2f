// Two-way select whose select arrives late: a module of its own, so that synthesis keeps the select as the last
// gate ahead of the load and cannot merge it back into the logic of the two values.
module late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_low,
  input  logic [WIDTH-1:0] when_high,
  output logic [WIDTH-1:0] selected
);

  assign selected = select ? when_high : when_low;

endmodule
