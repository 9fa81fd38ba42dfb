// Descriptor counters for the register file.
module nat_stats #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               in_fire,
    input  wire [1:0]         in_lane_valid,

    input  wire               out_fire,
    input  wire [LANES-1:0]   out_lane_valid,
    input  wire [LANES*4-1:0] out_status,

    input  wire [1:0]         parked_count,

    output wire [11*32-1:0]   counters   // CNT_IN, CNT_OUT, eight status counters, CNT_PARKED
);

    localparam COUNTERS = 11;

    // Status codes in register order
    localparam [31:0] STATUS_CODES = 32'hCBA9_8321;

    // EVENT REGISTERS
    // Events are registered first, because out_ready arrives late from the port.
    reg [1:0]         in_lanes_reg;
    reg [LANES-1:0]   out_lanes_reg;
    reg [LANES*4-1:0] out_status_reg;
    reg [1:0]         parked_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_lanes_reg <= 2'b00;
            out_lanes_reg <= {LANES{1'b0}};
            out_status_reg <= {LANES*4{1'b0}};
            parked_reg <= 2'd0;
        end else begin
            in_lanes_reg <= in_lane_valid & {2{in_fire}};
            out_lanes_reg <= out_lane_valid & {LANES{out_fire}};
            out_status_reg <= out_status;
            parked_reg <= parked_count;
        end
    end

    // INCREMENTS
    reg [COUNTERS*2-1:0] increments;

    integer code;
    integer lane;

    always @* begin
        increments = {COUNTERS*2{1'b0}};
        increments[1:0] = {1'b0, in_lanes_reg[0]} + {1'b0, in_lanes_reg[1]};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            increments[3:2] = increments[3:2] + {1'b0, out_lanes_reg[lane]};
            for (code = 0; code < 8; code = code + 1) begin
                if (out_lanes_reg[lane] && out_status_reg[lane*4 +: 4] == STATUS_CODES[code*4 +: 4]) begin
                    increments[4+code*2 +: 2] = increments[4+code*2 +: 2] + 2'd1;
                end
            end
        end
        increments[21:20] = parked_reg;
    end

    // The increments are registered as well, so that a counter only adds a
    // value straight from a flop.
    reg [COUNTERS*2-1:0] increments_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            increments_reg <= {COUNTERS*2{1'b0}};
        end else begin
            increments_reg <= increments;
        end
    end

    // COUNTERS
    // Each counter is four bytes. Only the low byte adds, and a higher byte
    // steps when every byte below it carries, which keeps the carry chain
    // to one byte and a three-input AND.
    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
            wire [1:0] step = increments_reg[index*2 +: 2];
            wire       counter_clk;

            nat_clock_gate u_gate (
                .clk       (clk),
                .enable    (~rst_n | (step != 2'd0)),
                .scan_en   (scan_en),
                .gated_clk (counter_clk)
            );

            reg [31:0] value;

            wire [8:0]  low_sum = {1'b0, value[7:0]} + {7'd0, step};
            wire        carry_1 = low_sum[8];
            wire        carry_2 = carry_1 & (&value[15:8]);
            wire        carry_3 = carry_2 & (&value[23:16]);
            wire [31:0] value_next = {value[31:24] + {7'd0, carry_3}, value[23:16] + {7'd0, carry_2}, value[15:8] + {7'd0, carry_1}, low_sum[7:0]};

            always @(posedge counter_clk) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else begin
                    value <= value_next;
                end
            end

            assign counters[index*32 +: 32] = value;
        end
    endgenerate

endmodule
