// One context table bank: request register, four way macros, way compare and digest.
module nat_ctx_bank #(
    parameter BIST_BUS_W = 15
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  ce_block,

    input  wire [3:0]            request_ce,
    input  wire [3:0]            request_we,
    input  wire [7:0]            request_row,
    input  wire [127:0]          request_data,   // key in [87:0] for a read

    input  wire [7:0]            time_now,
    input  wire [7:0]            age_limit,

    output wire [175:0]          digest,         // hit, free, aged, aged pending, then fields per way

    input  wire [BIST_BUS_W-1:0] bist_bus,
    output wire [3:0]            bist_fail
);

    // S3 REQUEST REGISTER
    reg [3:0]   ce_s3;
    reg [3:0]   we_s3;
    reg [7:0]   row_s3;
    reg [127:0] data_s3;

    always @(posedge clk) begin
        ce_s3 <= request_ce;
        we_s3 <= request_we;
        row_s3 <= request_row;
        data_s3 <= request_data;
    end

    // BIST STRIP
    wire [3:0]  bist_select;
    wire [3:0]  bist_ce;
    wire [3:0]  bist_we;
    wire [31:0] bist_addr;
    wire [3:0]  bist_write_bit;
    wire [3:0]  bist_compare;
    wire [3:0]  bist_expect_bit;
    wire [3:0]  bist_clear;

    nat_bist_strip #(
        .WAYS   (4),
        .ADDR_W (8)
    ) u_strip (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_bus        (bist_bus),
        .bist_select     (bist_select),
        .bist_ce         (bist_ce),
        .bist_we         (bist_we),
        .bist_addr       (bist_addr),
        .bist_write_bit  (bist_write_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_clear      (bist_clear)
    );

    // WAY MACROS
    wire [511:0] read_data;

    // An instance array keeps the macro names as u_way[0] to u_way[3].
    nat_sram_ctx u_way [3:0] (
        .clk             (clk),
        .func_ce         (ce_s3),
        .func_we         (we_s3),
        .func_addr       (row_s3),
        .func_wdata      (data_s3),
        .read_data       (read_data),
        .bist_select     (bist_select),
        .bist_ce         (bist_ce),
        .bist_we         (bist_we),
        .bist_addr       (bist_addr),
        .bist_write_bit  (bist_write_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail),
        .ce_block        (ce_block)
    );

    // S4 COMPARE
    // A context is live while its age lies in the window from time_now minus
    // age_limit up to time_now. The window bounds are registered a cycle
    // ahead, so the read data meets only two compares and no subtraction.
    // The digest carries the state, age and payload of every way, and S5
    // picks the fields.
    reg [87:0] key_s4;
    reg [7:0]  time_s4;
    reg [7:0]  oldest_s4;
    reg        wrap_s4;

    always @(posedge clk) begin
        key_s4 <= data_s3[87:0];
        time_s4 <= time_now;
        oldest_s4 <= time_now - age_limit;
        wrap_s4 <= age_limit > time_now;
    end

    wire [3:0]   hit;
    wire [3:0]   free;
    wire [3:0]   aged;
    wire [3:0]   aged_pending;
    wire [159:0] fields;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_compare
            wire [87:0] stored_key = read_data[way*128 +: 88];
            wire [1:0]  state = read_data[way*128+88 +: 2];
            wire [7:0]  age = read_data[way*128+90 +: 8];
            wire        after_oldest = age >= oldest_s4;
            wire        before_now = age <= time_s4;
            wire        live = wrap_s4 ? (after_oldest | before_now) : (after_oldest & before_now);

            assign free[way] = state == 2'd0;
            assign hit[way] = ~free[way] & (stored_key == key_s4);
            assign aged[way] = ~free[way] & ~live;
            assign aged_pending[way] = aged[way] & (state == 2'd1);
            assign fields[way*40 +: 40] = read_data[way*128+88 +: 40];
        end
    endgenerate

    // DIGEST REGISTER
    reg [175:0] digest_reg;

    always @(posedge clk) begin
        digest_reg <= {fields, aged_pending, aged & ~aged_pending, free, hit};
    end

    assign digest = digest_reg;

endmodule
