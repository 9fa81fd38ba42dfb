// APB3 slave that forwards core registers by a toggle handshake.
module nat_apb_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n_async,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output wire        apb_pslverr,
    output wire        request_toggle,
    output reg         request_write,
    output reg  [9:0]  request_addr,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge_toggle,
    input  wire [31:0] response_rdata,
    input  wire        response_error
);

    localparam [31:0] BLOCK_ID = 32'h4E415401;

    // LINK RESET

    // The core reset asserts here at once and releases after the core's own
    // synchronizer. Accesses are refused for the whole time the core may be in reset.
    wire core_ready;

    nat_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_n_async),
        .test_mode (test_mode),
        .rst_n_out (core_ready)
    );

    wire link_rst_n = rst_n && core_ready;

    // Only the handshake flops and apb_pslverr take core_ready as it falls.
    // The transfer below takes a registered copy, so that a fall close to a
    // clock edge cannot reach some of its registers at that edge and others
    // one edge later.
    reg core_ready_sampled;

    always @(posedge clk) begin
        core_ready_sampled <= core_ready;
    end

    // ADDRESS DECODE

    wire [9:0] word = apb_paddr[11:2];
    wire       is_id = (word == 10'd0);
    wire       is_control = (word >= 10'd1) && (word <= 10'd7);
    wire       is_counter = ((word >= 10'd16) && (word <= 10'd25)) || (word == 10'd27);
    wire       is_pool = (word >= 10'd64) && (word <= 10'd127);
    wire       is_core = is_control || is_counter || is_pool;

    // TRANSFER CONTROL

    // A core access that finds the core in reset waits a few cycles, long
    // enough for a core reset that has just ended to pass both synchronizers
    // and the registered copy, and fails only if the core is still in reset then.
    localparam [1:0] HOLD_LIMIT = 2'd3;

    reg        waiting;
    reg        holding;
    reg  [1:0] hold_count;
    reg        error;
    reg        core_response;
    wire       pending;
    wire       start = apb_psel && !apb_pready && !waiting && !holding;
    wire       send = apb_psel && is_core && core_ready_sampled && (start || holding);
    wire       hold = start && is_core && !core_ready_sampled;
    wire       hold_expired = holding && !core_ready_sampled && (hold_count == HOLD_LIMIT);
    wire       finish_local = start && !is_core;
    wire       finish_core = (waiting && (!pending || !core_ready_sampled)) || hold_expired;

    nat_toggle_request u_request (
        .clk                (clk),
        .link_rst_n         (link_rst_n),
        .send               (send),
        .acknowledge_toggle (acknowledge_toggle),
        .request_toggle     (request_toggle),
        .pending            (pending)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            holding <= 1'b0;
            hold_count <= 2'd0;
            apb_pready <= 1'b0;
            error <= 1'b0;
            core_response <= 1'b0;
        end else begin
            // The response stays on the bus until the access phase takes it
            if (finish_local || finish_core) begin
                apb_pready <= 1'b1;
            end else if (!apb_psel || apb_penable) begin
                apb_pready <= 1'b0;
            end

            if (send) begin
                waiting <= 1'b1;
            end else if (finish_core) begin
                waiting <= 1'b0;
            end

            if (hold) begin
                holding <= 1'b1;
                hold_count <= 2'd0;
            end else if (send || hold_expired || !apb_psel) begin
                holding <= 1'b0;
            end else if (holding) begin
                hold_count <= hold_count + 2'd1;
            end

            // ID is local, and a core access fails while the core is in reset
            if (finish_local) begin
                error <= !(is_id && !apb_pwrite);
                core_response <= 1'b0;
            end else if (finish_core) begin
                error <= !core_ready_sampled || response_error;
                core_response <= 1'b1;
            end
        end
    end

    // A core reset that asserts while a core response is on the bus still
    // fails the access, because the core state behind it is being cleared.
    // The master samples this term in the same cycle, so it takes core_ready
    // as it falls. No register here reads it.
    assign apb_pslverr = error || (core_response && apb_pready && !core_ready);

    // HELD REQUEST

    wire request_clk;

    nat_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        request_write <= apb_pwrite;
        request_addr <= word;
        request_wdata <= apb_pwdata;
    end

    // READ DATA

    wire read_enable = finish_local || finish_core || !rst_n;
    wire read_clk;

    nat_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_enable),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        if (!rst_n) begin
            apb_prdata <= 32'd0;
        end else if (finish_local) begin
            apb_prdata <= (is_id && !apb_pwrite) ? BLOCK_ID : 32'd0;
        end else if (core_ready_sampled) begin
            apb_prdata <= response_rdata;
        end else begin
            apb_prdata <= 32'd0;
        end
    end

endmodule
