// Pool table of 64 source addresses, read by each lane and by the register file.
module nat_pool_table #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                write_en,
    input  wire [5:0]          write_idx,
    input  wire [31:0]         write_data,

    input  wire [LANES*6-1:0]  lane_idx,
    output wire [LANES*32-1:0] lane_data,

    input  wire [5:0]          read_idx,
    output wire [31:0]         read_data
);

    localparam ENTRIES = 64;

    // WRITE
    // Reset clears every entry through the clock gates, which saves a
    // reset gate on each of the 2,048 flops.
    wire [31:0] write_value = rst_n ? write_data : 32'h0000_0000;

    wire [ENTRIES*32-1:0] table_bits;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            wire entry_enable = ~rst_n | (write_en & (write_idx == entry));
            wire entry_clk;

            nat_clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_enable),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            reg [31:0] value;

            always @(posedge entry_clk) begin
                value <= write_value;
            end

            assign table_bits[entry*32 +: 32] = value;
        end
    endgenerate

    // LANE READ PORTS
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            assign lane_data[lane*32 +: 32] = table_bits[lane_idx[lane*6 +: 6]*32 +: 32];
        end
    endgenerate

    // REGISTER READ PORT
    assign read_data = table_bits[read_idx*32 +: 32];

endmodule
