// BIST collar in front of one SRAM macro.
module nat_sram_collar #(
    parameter ADDR_W = 8,
    parameter DATA_W = 128
) (
    input  wire              clk,
    input  wire              ce_block,
    input  wire              func_ce,
    input  wire              func_we,
    input  wire [ADDR_W-1:0] func_addr,
    input  wire [DATA_W-1:0] func_wdata,
    input  wire              bist_select,
    input  wire              bist_ce,
    input  wire              bist_we,
    input  wire [ADDR_W-1:0] bist_addr,
    input  wire              bist_write_bit,
    input  wire              bist_compare,
    input  wire              bist_expect_bit,
    input  wire              bist_clear,
    output wire              bist_fail,
    output wire              sram_ce,
    output wire              sram_we,
    output wire [ADDR_W-1:0] sram_addr,
    output wire [DATA_W-1:0] sram_wdata,
    input  wire [DATA_W-1:0] sram_rdata
);

    // SELECT TERMS

    // Select and scan enable block are combined on the select pins only. The
    // functional inputs keep a single cell between their register and the macro.
    wire func_select = ~bist_select;
    wire func_ce_select = ~bist_select & ~ce_block;
    wire bist_ce_select = bist_select & ~ce_block;

    // COLLAR CELLS

    AO22x1_ASAP7_75t_L u_ce (
        .A1 (func_ce),
        .A2 (func_ce_select),
        .B1 (bist_ce),
        .B2 (bist_ce_select),
        .Y  (sram_ce)
    );

    AO22x1_ASAP7_75t_L u_we (
        .A1 (func_we),
        .A2 (func_select),
        .B1 (bist_we),
        .B2 (bist_select),
        .Y  (sram_we)
    );

    genvar i;

    generate
        for (i = 0; i < ADDR_W; i = i + 1) begin : g_addr
            AO22x1_ASAP7_75t_L u_cell (
                .A1 (func_addr[i]),
                .A2 (func_select),
                .B1 (bist_addr[i]),
                .B2 (bist_select),
                .Y  (sram_addr[i])
            );
        end

        for (i = 0; i < DATA_W; i = i + 1) begin : g_data
            AO22x1_ASAP7_75t_L u_cell (
                .A1 (func_wdata[i]),
                .A2 (func_select),
                .B1 (bist_write_bit),
                .B2 (bist_select),
                .Y  (sram_wdata[i])
            );
        end
    endgenerate

    // READ COMPARE

    // Read data appears one cycle after the command registers, so the
    // compare request is delayed to meet it, and once more for the slice
    // registers below.
    reg compare_delayed;
    reg expect_delayed;
    reg compare_sliced;
    reg expect_sliced;
    reg fail;

    always @(posedge clk) begin
        compare_delayed <= bist_compare;
        expect_delayed <= bist_expect_bit;
        compare_sliced <= compare_delayed;
        expect_sliced <= expect_delayed;
    end

    // SLICE REDUCTIONS

    // Solid backgrounds only, so one reduction of each kind replaces a
    // comparator per bit. The reductions are registered per 16-bit slice
    // because the macro's read data arrives late in the cycle.
    localparam SLICES = DATA_W / 16;

    reg [SLICES-1:0] slice_any_one;
    reg [SLICES-1:0] slice_all_ones;

    integer slice;

    always @(posedge clk) begin
        for (slice = 0; slice < SLICES; slice = slice + 1) begin
            slice_any_one[slice] <= |sram_rdata[slice*16 +: 16];
            slice_all_ones[slice] <= &sram_rdata[slice*16 +: 16];
        end
    end

    // STICKY FAIL

    wire any_one = |slice_any_one;
    wire all_ones = &slice_all_ones;
    wire mismatch = expect_sliced ? !all_ones : any_one;

    always @(posedge clk) begin
        if (bist_clear) begin
            fail <= 1'b0;
        end else if (compare_sliced && mismatch) begin
            fail <= 1'b1;
        end
    end

    assign bist_fail = fail;

endmodule
