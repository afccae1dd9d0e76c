// 32x46 register file wrapper

module wmb_sram_32x46 (
    input  wire        clk,
    input  wire        read_en,
    input  wire [4:0]  read_addr,
    output wire [45:0] read_data,
    input  wire        write_en,
    input  wire [4:0]  write_addr,
    input  wire [45:0] write_data,
    input  wire [45:0] write_mask
);

    fakeregfile_32x46 u_macro (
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
