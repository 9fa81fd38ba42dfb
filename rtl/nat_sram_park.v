// Park buffer SRAM macro with its BIST collar.
module nat_sram_park (
    input  wire         clk,
    input  wire         func_ce,
    input  wire         func_we,
    input  wire [5:0]   func_addr,
    input  wire [255:0] func_wdata,
    output wire [255:0] read_data,
    input  wire         bist_select,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [5:0]   bist_addr,
    input  wire         bist_write_bit,
    input  wire         bist_compare,
    input  wire         bist_expect_bit,
    input  wire         bist_clear,
    output wire         bist_fail,
    input  wire         ce_block
);

    wire         sram_ce;
    wire         sram_we;
    wire [5:0]   sram_addr;
    wire [255:0] sram_wdata;

    nat_sram_collar #(
        .ADDR_W (6),
        .DATA_W (256)
    ) u_collar (
        .clk             (clk),
        .ce_block        (ce_block),
        .func_ce         (func_ce),
        .func_we         (func_we),
        .func_addr       (func_addr),
        .func_wdata      (func_wdata),
        .bist_select     (bist_select),
        .bist_ce         (bist_ce),
        .bist_we         (bist_we),
        .bist_addr       (bist_addr),
        .bist_write_bit  (bist_write_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail),
        .sram_ce         (sram_ce),
        .sram_we         (sram_we),
        .sram_addr       (sram_addr),
        .sram_wdata      (sram_wdata),
        .sram_rdata      (read_data)
    );

    fakeram7_64x256 u_ram (
        .clk     (clk),
        .ce_in   (sram_ce),
        .we_in   (sram_we),
        .addr_in (sram_addr),
        .wd_in   (sram_wdata),
        .rd_out  (read_data)
    );

endmodule
