// One context table bank: request register, four way macros, way compare and digest.
module nat_ctx_bank #(
    parameter BIST_BUS_W = 15
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  ce_block,

    input  wire                  request_scrub,
    input  wire [3:0]            request_ce,
    input  wire [3:0]            request_we,
    input  wire [7:0]            request_row,
    input  wire [127:0]          request_data,   // key in [87:0] for a read

    input  wire [7:0]            time_now,
    input  wire [7:0]            age_limit,

    output wire [52:0]           digest,

    input  wire [BIST_BUS_W-1:0] bist_bus,
    output wire [3:0]            bist_fail
);

    // S3 REQUEST REGISTER
    reg         scrub_s3;
    reg [3:0]   ce_s3;
    reg [3:0]   we_s3;
    reg [7:0]   row_s3;
    reg [127:0] data_s3;

    always @(posedge clk) begin
        scrub_s3 <= request_scrub;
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
    reg        scrub_s4;
    reg [87:0] key_s4;
    reg [7:0]  time_s4;
    reg [7:0]  limit_s4;

    always @(posedge clk) begin
        scrub_s4 <= scrub_s3;
        key_s4 <= data_s3[87:0];
        time_s4 <= time_now;
        limit_s4 <= age_limit;
    end

    wire [3:0]   hit;
    wire [3:0]   free;
    wire [3:0]   aged;
    wire [3:0]   aged_pending;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_compare
            wire [87:0] stored_key = read_data[way*128 +: 88];
            wire [1:0]  state = read_data[way*128+88 +: 2];
            wire [7:0]  elapsed = time_s4 - read_data[way*128+90 +: 8];

            assign free[way] = state == 2'd0;
            assign hit[way] = ~free[way] & (stored_key == key_s4);
            assign aged[way] = ~free[way] & (elapsed > limit_s4);
            assign aged_pending[way] = aged[way] & (state == 2'd1);
        end
    endgenerate

    // Lanes select their hit way. The scrubber selects the first aged
    // pending context, whose park list it must hand to the release engine.
    wire [3:0] candidates = scrub_s4 ? aged_pending : hit;
    wire [3:0] select = candidates & ~(candidates - 4'd1);
    wire [3:0] match = scrub_s4 ? (aged & ~aged_pending) : hit;
    wire       more = (candidates & ~select) != 4'd0;

    reg [127:0] selected_word;

    always @(*) begin
        selected_word = 128'd0;
        if (select[0]) selected_word = selected_word | read_data[127:0];
        if (select[1]) selected_word = selected_word | read_data[255:128];
        if (select[2]) selected_word = selected_word | read_data[383:256];
        if (select[3]) selected_word = selected_word | read_data[511:384];
    end

    // DIGEST REGISTER
    reg [52:0] digest_reg;

    always @(posedge clk) begin
        digest_reg <= {more, selected_word[127:98], selected_word[97:90], selected_word[89:88], select, free, match};
    end

    assign digest = digest_reg;

endmodule
