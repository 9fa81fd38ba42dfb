// Input register with a two-beat skid buffer and registered ready.
module nat_input_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    output wire         in_ready,    // registered, gated by reset at the top
    input  wire [511:0] in_data,

    input  wire         init_done,
    input  wire         hold_input,
    input  wire         output_hold_next,

    output wire         r0_valid,
    output wire [511:0] r0_data,
    input  wire         r0_ready
);

    // HANDSHAKE
    reg       ready_reg;
    reg       r0_valid_reg;
    reg [1:0] skid_count;
    reg       skid_read_ptr;
    reg       skid_write_ptr;

    wire accept = in_valid & ready_reg;
    wire r0_load = ~r0_valid_reg | r0_ready;
    wire skid_empty = skid_count == 2'd0;
    wire r0_from_skid = r0_load & ~skid_empty;
    wire r0_from_input = r0_load & skid_empty & accept;
    wire skid_push = accept & ~r0_from_input;

    wire       r0_valid_next = r0_load ? (~skid_empty | accept) : 1'b1;
    wire [1:0] skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, r0_from_skid};

    // Ready assumes that R0 does not move, so r0_ready stays off this path.
    // The second skid beat keeps a full-rate stream going under that rule.
    // Two late terms only meet the last gate, in_valid from the port and the
    // output hold of the next cycle, which out_ready selects. That hold keeps
    // any beat from being accepted behind a stored one.
    wire [1:0] occupancy = {1'b0, r0_valid_reg} + skid_count;
    wire       room_always = occupancy <= 2'd1;
    wire       room_unless_accept = occupancy == 2'd2;
    wire       ready_allowed = init_done & ~hold_input;
    wire       ready_next = ready_allowed & ~output_hold_next & (room_always | (room_unless_accept & ~accept));

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_reg <= 1'b0;
            r0_valid_reg <= 1'b0;
            skid_count <= 2'd0;
            skid_read_ptr <= 1'b0;
            skid_write_ptr <= 1'b0;
        end else begin
            ready_reg <= ready_next;
            r0_valid_reg <= r0_valid_next;
            skid_count <= skid_count_next;
            if (r0_from_skid) begin
                skid_read_ptr <= ~skid_read_ptr;
            end
            if (skid_push) begin
                skid_write_ptr <= ~skid_write_ptr;
            end
        end
    end

    // SKID ENTRIES
    // An accepted beat is always written at the write pointer, which is free
    // whenever ready is high. The pointer only moves when the beat stays.
    wire [1023:0] skid_bits;

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_skid
            wire slot_clk;

            nat_clock_gate u_gate (
                .clk       (clk),
                .enable    (accept & (skid_write_ptr == slot)),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            reg [511:0] beat;

            always @(posedge slot_clk) begin
                beat <= in_data;
            end

            assign skid_bits[slot*512 +: 512] = beat;
        end
    endgenerate

    // R0 REGISTER
    wire [511:0] skid_head = skid_read_ptr ? skid_bits[1023:512] : skid_bits[511:0];
    wire [511:0] r0_next = skid_empty ? in_data : skid_head;
    wire         r0_clk;

    nat_clock_gate u_r0_gate (
        .clk       (clk),
        .enable    (r0_from_skid | r0_from_input),
        .scan_en   (scan_en),
        .gated_clk (r0_clk)
    );

    reg [511:0] r0_data_reg;

    always @(posedge r0_clk) begin
        r0_data_reg <= r0_next;
    end

    assign in_ready = ready_reg;
    assign r0_valid = r0_valid_reg;
    assign r0_data = r0_data_reg;

endmodule
