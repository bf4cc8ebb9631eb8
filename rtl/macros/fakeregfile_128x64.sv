// Two-port register file model, 128 x 64

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic        wen_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    output logic [63:0] rdata_out
);

    logic [63:0] memory [0:127];

    // Write masked bits
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Mark the entries written since power-up
    logic [127:0] written;

    initial begin
        written = '0;
    end

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            written[waddr_in] <= 1'b1;
        end
    end

    // Register read word
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

    // Flag a read of an entry that was never written
    // Such a read returns unknown data in the macro, and the design never makes one in functional
    // operation. Scan tests shift arbitrary states through the enables, so they pass
    // +unwritten_reads_allowed.
    // Reads are judged from the ninth edge of the read clock on, because the hold buffer's
    // pointers are arbitrary until the core reset reaches them, within three core clock edges.
    logic check_reads;
    int unsigned read_edges;

    initial begin
        check_reads = !$test$plusargs("unwritten_reads_allowed");
        read_edges = 0;
    end

    always @(posedge rclk) begin
        if (read_edges < 8) begin
            read_edges <= read_edges + 1;
        end else if (check_reads && ren_in === 1'b1 && written[raddr_in] !== 1'b1) begin
            $error("%m: read of entry %0d, which was never written", raddr_in);
        end
    end

endmodule
