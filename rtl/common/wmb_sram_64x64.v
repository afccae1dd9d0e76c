// 64x64 register file wrapper

module wmb_sram_64x64 (
    input  wire        clk,
    input  wire        read_en,
    input  wire [5:0]  read_addr,
    output wire [63:0] read_data,
    input  wire        write_en,
    input  wire [5:0]  write_addr,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_en),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_en),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
