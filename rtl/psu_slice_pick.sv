module psu_slice_pick #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] one,
  input  logic [WIDTH-1:0] zero,
  output logic [WIDTH-1:0] picked
);

  assign picked = select ? one : zero;

endmodule
