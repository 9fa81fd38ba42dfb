// BIST command register stage at a bank strip.
module nat_bist_strip #(
    parameter WAYS = 4,
    parameter ADDR_W = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [14:0]            bist_bus,
    output reg  [WAYS-1:0]        bist_select,
    output reg  [WAYS-1:0]        bist_ce,
    output reg  [WAYS-1:0]        bist_we,
    output wire [WAYS*ADDR_W-1:0] bist_addr,
    output wire [WAYS-1:0]        bist_write_bit,
    output reg  [WAYS-1:0]        bist_compare,
    output wire [WAYS-1:0]        bist_expect_bit,
    output reg  [WAYS-1:0]        bist_clear
);

    // BUS FIELDS

    wire       bus_select = bist_bus[0];
    wire       bus_ce = bist_bus[1];
    wire       bus_we = bist_bus[2];
    wire [7:0] bus_addr = bist_bus[10:3];
    wire       bus_data_bit = bist_bus[11];
    wire       bus_clear = bist_bus[12];
    wire [1:0] bus_group = bist_bus[14:13];

    // A smaller macro takes part only in the lowest addresses of the sweep,
    // so that it still sees every March element in address order.
    wire in_range;

    generate
        if (ADDR_W < 8) begin : g_short
            assign in_range = (bus_addr[7:ADDR_W] == {(8 - ADDR_W){1'b0}});
        end else begin : g_full
            assign in_range = 1'b1;
        end
    endgenerate

    // PER-WAY REGISTERS

    reg [ADDR_W-1:0] addr_q [0:WAYS-1];
    reg [WAYS-1:0]   data_bit_q;

    genvar w;

    generate
        for (w = 0; w < WAYS; w = w + 1) begin : g_way
            wire way_active = bus_select && in_range && (bus_group == w);

            always @(posedge clk) begin
                if (!rst_n) begin
                    bist_select[w] <= 1'b0;
                    bist_ce[w] <= 1'b0;
                    bist_we[w] <= 1'b0;
                    bist_compare[w] <= 1'b0;
                    bist_clear[w] <= 1'b1;
                end else begin
                    bist_select[w] <= bus_select;
                    bist_ce[w] <= way_active && bus_ce;
                    bist_we[w] <= way_active && bus_we;
                    bist_compare[w] <= way_active && bus_ce && !bus_we;
                    bist_clear[w] <= bus_clear;
                end
            end

            always @(posedge clk) begin
                addr_q[w] <= bus_addr[ADDR_W-1:0];
                data_bit_q[w] <= bus_data_bit;
            end

            assign bist_addr[w*ADDR_W +: ADDR_W] = addr_q[w];
        end
    endgenerate

    // One background register serves both write data and expected data
    assign bist_write_bit = data_bit_q;
    assign bist_expect_bit = data_bit_q;

endmodule
