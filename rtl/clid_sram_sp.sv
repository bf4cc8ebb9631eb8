// Single-port SRAM wrapper

module clid_sram_sp #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // Pick macro by width
  generate
    if (WIDTH == 128) begin : gen_wide
      fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else begin : gen_narrow
      fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end
  endgenerate

endmodule
