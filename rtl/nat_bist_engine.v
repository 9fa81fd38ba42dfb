// March C- memory BIST controller for the 34 macros.
module nat_bist_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    output reg         bist_request,
    input  wire        bist_drained,
    output reg         sweep_start,
    input  wire        init_done,
    output reg  [14:0] bist_bus,
    input  wire [33:0] bist_fail,
    output wire        busy,
    output reg         done,
    output reg         pass,
    output reg  [3:0]  groups,
    output reg  [33:0] fail_vector,
    output reg  [15:0] cycles
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] DRAIN = 3'd1;
    localparam [2:0] CLEAR = 3'd2;
    localparam [2:0] RUN = 3'd3;
    localparam [2:0] SETTLE = 3'd4;
    localparam [2:0] RELEASE = 3'd5;
    localparam [2:0] SWEEP_LOW = 3'd6;
    localparam [2:0] SWEEP_HIGH = 3'd7;

    // Strip register, macro read and collar fail flop lie between a read
    // command and its fail bit; the wait leaves room for a further stage.
    localparam [2:0] SETTLE_CYCLES = 3'd7;

    // Bus fields from the top: group, clear, data bit, address, write, enable, select
    localparam [14:0] BUS_IDLE = 15'd0;
    localparam [14:0] BUS_CLEAR = {2'd0, 1'b1, 1'b0, 8'd0, 1'b0, 1'b0, 1'b1};
    localparam [14:0] BUS_HOLD = {2'd0, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b1};

    reg [2:0] state;
    reg [1:0] group;
    reg [2:0] element;
    reg [7:0] address;
    reg       phase;
    reg [2:0] wait_count;

    // MARCH SEQUENCE

    // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    wire single_access = (element == 3'd0) || (element == 3'd5);
    wire access_write = (element == 3'd0) || phase;
    wire rising_background = (element == 3'd1) || (element == 3'd3);
    wire falling_background = (element == 3'd2) || (element == 3'd4);
    wire access_data_bit = (rising_background && phase) || (falling_background && !phase);
    wire descending = (element == 3'd3) || (element == 3'd4);
    wire last_access_of_address = single_access || phase;
    wire last_address = descending ? (address == 8'd0) : (address == 8'd255);
    wire last_element = (element == 3'd5);
    wire last_group = (group == 2'd3);
    wire element_done = last_access_of_address && last_address;
    wire group_done = element_done && last_element;
    wire next_descending = (element == 3'd2) || (element == 3'd3);

    // CONTROL

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            bist_request <= 1'b0;
            sweep_start <= 1'b0;
            bist_bus <= BUS_IDLE;
            group <= 2'd0;
            element <= 3'd0;
            address <= 8'd0;
            phase <= 1'b0;
            wait_count <= 3'd0;
            done <= 1'b0;
            pass <= 1'b0;
            groups <= 4'd0;
        end else begin
            sweep_start <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= DRAIN;
                        bist_request <= 1'b1;
                        done <= 1'b0;
                        pass <= 1'b0;
                        groups <= 4'd0;
                    end
                end

                DRAIN: begin
                    if (bist_drained) begin
                        state <= CLEAR;
                        bist_bus <= BUS_CLEAR;
                    end
                end

                CLEAR: begin
                    state <= RUN;
                    group <= 2'd0;
                    element <= 3'd0;
                    address <= 8'd0;
                    phase <= 1'b0;
                    bist_bus <= BUS_HOLD;
                end

                RUN: begin
                    bist_bus <= {group, 1'b0, access_data_bit, address, access_write, 1'b1, 1'b1};

                    if (single_access) begin
                        phase <= 1'b0;
                    end else begin
                        phase <= ~phase;
                    end

                    if (last_access_of_address && !last_address) begin
                        if (descending) begin
                            address <= address - 8'd1;
                        end else begin
                            address <= address + 8'd1;
                        end
                    end

                    if (element_done && !last_element) begin
                        element <= element + 3'd1;
                        address <= next_descending ? 8'd255 : 8'd0;
                    end

                    if (group_done) begin
                        element <= 3'd0;
                        address <= 8'd0;
                        group <= group + 2'd1;
                        groups <= groups + 4'd1;
                    end

                    if (group_done && last_group) begin
                        state <= SETTLE;
                        wait_count <= 3'd0;
                    end
                end

                SETTLE: begin
                    bist_bus <= BUS_HOLD;
                    wait_count <= wait_count + 3'd1;

                    if (wait_count == SETTLE_CYCLES) begin
                        state <= RELEASE;
                        wait_count <= 3'd0;
                        pass <= (bist_fail == 34'd0);
                        bist_bus <= BUS_IDLE;
                    end
                end

                // Collar selects fall before the sweep reaches the macros
                RELEASE: begin
                    wait_count <= wait_count + 3'd1;

                    if (wait_count == 3'd2) begin
                        state <= SWEEP_LOW;
                        bist_request <= 1'b0;
                        sweep_start <= 1'b1;
                    end
                end

                SWEEP_LOW: begin
                    if (!init_done) begin
                        state <= SWEEP_HIGH;
                    end
                end

                SWEEP_HIGH: begin
                    if (init_done) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign busy = (state != IDLE);

    // RESULTS

    wire capture = (state == SETTLE) && (wait_count == SETTLE_CYCLES);
    wire fail_enable = capture || !rst_n;
    wire fail_clk;

    nat_clock_gate u_fail_gate (
        .clk       (clk),
        .enable    (fail_enable),
        .scan_en   (scan_en),
        .gated_clk (fail_clk)
    );

    always @(posedge fail_clk) begin
        if (!rst_n) begin
            fail_vector <= 34'd0;
        end else begin
            fail_vector <= bist_fail;
        end
    end

    wire count_enable = busy || start || !rst_n;
    wire count_clk;

    nat_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_enable),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    // The gate opens outside a run only for the start cycle
    always @(posedge count_clk) begin
        if (!rst_n) begin
            cycles <= 16'd0;
        end else if (!busy) begin
            cycles <= 16'd1;
        end else begin
            cycles <= cycles + 16'd1;
        end
    end

endmodule
