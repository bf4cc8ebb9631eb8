// Name read ahead of its declaration

module bad_order (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= early;
  end

  logic early;
  assign early = d;

endmodule
