// Output FIFO behind the rewrite lanes, with the output register at its head.
module nat_output_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         push,
    input  wire [511:0] push_data,

    output wire         out_valid,   // registered, gated by reset at the top
    input  wire         out_ready,
    output wire [511:0] out_data,

    output wire         output_hold_next,
    output wire         release_beat_ok
);

    // The hold rises with the first stored beat, and in_ready is low in every
    // cycle that begins with one, so no accepted beat waits behind a stored
    // beat. Up to 12 output beats still arrive after the first is stored (R2
    // to R8 and five issues at S2), so 13 entries keep them all and a push
    // never finds the FIFO full.
    localparam IN_FLIGHT = 12;
    localparam DEPTH = IN_FLIGHT + 1;

    // POINTERS AND COUNT
    // Pointers are one-hot, so that they drive the entry gates and the read
    // multiplexer without a decoder.
    reg             out_valid_reg;
    reg [4:0]       count;
    reg [DEPTH-1:0] read_select;
    reg [DEPTH-1:0] write_select;
    reg             hold_reg;

    wire storage_empty = count == 5'd0;
    wire out_load = ~out_valid_reg | out_ready;
    wire out_from_storage = out_load & ~storage_empty;
    wire out_from_push = out_load & storage_empty & push;
    wire store = push & ~out_from_push;

    // The next count and hold are worked out for both values of out_ready,
    // which arrives late from the port and only selects between them. The
    // selected hold also sets in_ready of the next cycle. An empty output
    // register implies empty storage.
    wire [4:0] count_taken = storage_empty ? 5'd0 : count - {4'd0, ~push};
    wire [4:0] count_kept = count + {4'd0, push & out_valid_reg};
    wire       valid_taken = ~storage_empty | push;
    wire       valid_kept = out_valid_reg | push;
    wire       hold_taken = count_taken != 5'd0;
    wire       hold_kept = count_kept != 5'd0;

    wire [4:0] count_next = out_ready ? count_taken : count_kept;
    wire       out_valid_next = out_ready ? valid_taken : valid_kept;
    wire       hold_next = out_ready ? hold_taken : hold_kept;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid_reg <= 1'b0;
            count <= 5'd0;
            read_select <= {{DEPTH-1{1'b0}}, 1'b1};
            write_select <= {{DEPTH-1{1'b0}}, 1'b1};
            hold_reg <= 1'b1;
        end else begin
            out_valid_reg <= out_valid_next;
            count <= count_next;
            hold_reg <= hold_next;
            if (out_from_storage) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            if (store) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
        end
    end

    // STORAGE
    // Every pushed beat is written at the write pointer, which is always free
    // then, and the pointer moves only when the beat stays. This keeps
    // out_ready off the enables of the 6,656 storage flops.
    wire [DEPTH*512-1:0] storage_bits;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire entry_clk;

            nat_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & write_select[entry]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            reg [511:0] beat;

            always @(posedge entry_clk) begin
                beat <= push_data;
            end

            assign storage_bits[entry*512 +: 512] = beat;
        end
    endgenerate

    // READ MULTIPLEXER
    reg [511:0] storage_head;

    integer slot;

    always @* begin
        storage_head = 512'd0;
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            storage_head = storage_head | (storage_bits[slot*512 +: 512] & {512{read_select[slot]}});
        end
    end

    // OUTPUT REGISTER
    wire [511:0] out_next = storage_empty ? push_data : storage_head;
    wire         out_clk;

    nat_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_from_storage | out_from_push),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    reg [511:0] out_data_reg;

    always @(posedge out_clk) begin
        out_data_reg <= out_next;
    end

    assign out_valid = out_valid_reg;
    assign out_data = out_data_reg;
    assign output_hold_next = hold_next;
    assign release_beat_ok = ~hold_reg;

endmodule
