// Core-side register file behind the APB handshake.
module nat_core_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         apb_rst_n_async,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         request_toggle,
    input  wire         request_write,
    input  wire [9:0]   request_addr,
    input  wire [31:0]  request_wdata,
    output wire         acknowledge_toggle,
    output reg  [31:0]  response_rdata,
    output reg          response_error,
    output reg          scrub_enable,
    output reg  [7:0]   age_limit,
    input  wire         init_done,
    output reg          bist_start,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire         bist_pass,
    input  wire [3:0]   bist_groups,
    input  wire [33:0]  bist_fail,
    input  wire [15:0]  bist_cycles,
    output wire         pool_write_en,
    output wire [5:0]   pool_write_idx,
    output wire [31:0]  pool_write_data,
    output wire [5:0]   pool_read_idx,
    input  wire [31:0]  pool_read_data,
    input  wire [351:0] counters
);

    // LINK RESET

    // The APB reset asserts here at once. A request toggle that the APB side
    // clears on its reset then cannot look like a new request.
    wire apb_ready;

    nat_reset_sync u_apb_reset (
        .clk       (clk),
        .rst_n_in  (apb_rst_n_async),
        .test_mode (test_mode),
        .rst_n_out (apb_ready)
    );

    wire link_rst_n = rst_n && apb_ready;

    // HANDSHAKE

    wire pending;
    reg  executing;
    reg  responding;
    wire accept = pending && !executing && !responding;

    nat_toggle_acknowledge u_acknowledge (
        .clk                (clk),
        .link_rst_n         (link_rst_n),
        .request_toggle     (request_toggle),
        .acknowledge        (responding),
        .acknowledge_toggle (acknowledge_toggle),
        .pending            (pending)
    );

    always @(posedge clk) begin
        if (!link_rst_n) begin
            executing <= 1'b0;
            responding <= 1'b0;
        end else begin
            executing <= accept;
            responding <= executing;
        end
    end

    // COMMAND REGISTER

    // Request fields are held in the APB domain from before the toggle until
    // the acknowledge, and are sampled here without a synchronizer.
    reg        command_write;
    reg [9:0]  command_addr;
    reg [31:0] command_wdata;
    wire       command_clk;

    nat_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        command_write <= request_write;
        command_addr <= request_addr;
        command_wdata <= request_wdata;
    end

    // DECODE

    wire is_ctrl = (command_addr == 10'd1);
    wire is_age_limit = (command_addr == 10'd2);
    wire is_status = (command_addr == 10'd3);
    wire is_bist_start = (command_addr == 10'd4);
    wire is_fail_low = (command_addr == 10'd5);
    wire is_fail_high = (command_addr == 10'd6);
    wire is_cycles = (command_addr == 10'd7);
    wire is_parked = (command_addr == 10'd27);
    wire is_counter = ((command_addr >= 10'd16) && (command_addr <= 10'd25)) || is_parked;
    wire is_pool = (command_addr[9:6] == 4'd1);
    wire is_writable = is_ctrl || is_age_limit || is_bist_start || is_pool;

    // The link reset can fall at any time against this clock, so only the
    // handshake flops take it. The strobe comes from executing alone, and a
    // write that has begun to execute lands whole.
    wire write_now = executing && command_write && is_writable;

    // CONFIGURATION

    always @(posedge clk) begin
        if (!rst_n) begin
            scrub_enable <= 1'b1;
            age_limit <= 8'h10;
            bist_start <= 1'b0;
        end else begin
            bist_start <= write_now && is_bist_start && command_wdata[0];

            if (write_now && is_ctrl) begin
                scrub_enable <= command_wdata[0];
            end

            if (write_now && is_age_limit) begin
                age_limit <= command_wdata[7:0];
            end
        end
    end

    assign pool_write_en = write_now && is_pool;
    assign pool_write_idx = command_addr[5:0];
    assign pool_write_data = command_wdata;
    assign pool_read_idx = command_addr[5:0];

    // POOL READ

    // The pool table sits far from here, so its read data is registered
    // before the read multiplexer.
    reg [31:0] pool_value;
    wire       pool_clk;

    nat_clock_gate u_pool_gate (
        .clk       (clk),
        .enable    (executing),
        .scan_en   (scan_en),
        .gated_clk (pool_clk)
    );

    always @(posedge pool_clk) begin
        pool_value <= pool_read_data;
    end

    // READ MUX

    // Counter words start at 16 and the low four address bits index them.
    // CNT_PARKED sits one word above the last status counter.
    wire [3:0]   counter_index = is_parked ? 4'd10 : command_addr[3:0];
    wire [511:0] counter_table = {160'd0, counters};
    wire [31:0]  counter_value = counter_table[counter_index * 32 +: 32];
    reg  [31:0]  read_value;

    always @(*) begin
        read_value = 32'd0;

        if (is_ctrl) begin
            read_value = {31'd0, scrub_enable};
        end

        if (is_age_limit) begin
            read_value = {24'd0, age_limit};
        end

        if (is_status) begin
            read_value = {24'd0, bist_groups, bist_pass, bist_done, bist_busy, init_done};
        end

        if (is_fail_low) begin
            read_value = bist_fail[31:0];
        end

        if (is_fail_high) begin
            read_value = {30'd0, bist_fail[33:32]};
        end

        if (is_cycles) begin
            read_value = {16'd0, bist_cycles};
        end

        if (is_counter) begin
            read_value = counter_value;
        end

        if (is_pool) begin
            read_value = pool_value;
        end
    end

    // RESPONSE

    // The APB side answers unmapped addresses itself. Only a write to a
    // read-only register fails here.
    wire response_clk;

    nat_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (responding),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        response_rdata <= command_write ? 32'd0 : read_value;
        response_error <= command_write && !is_writable;
    end

endmodule
