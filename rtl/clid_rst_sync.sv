// Core reset synchronizer

module clid_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_stage;
  logic       release_done;

  // Assert asynchronously, release on clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Drive the tree from a flop without reset so that rst only changes after a clock edge.
  always_ff @(posedge clk) begin
    release_done <= release_stage[1];
  end

  // Pass rst_n through in test
  // The select is a kit cell of its own. Mapped as logic, the mux took a
  // redundant term in which rst_n reaches the tree even with test_mode at 0.
  AO22x1_ASAP7_75t_L bypass (
    .A1 (test_mode),
    .A2 (~rst_n),
    .B1 (~test_mode),
    .B2 (~release_done),
    .Y  (rst)
  );

endmodule
