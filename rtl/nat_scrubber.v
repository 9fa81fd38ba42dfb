// Scrubber that offers two context rows a cycle for ageing.
module nat_scrubber (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        issued_a,
    input  wire        issued_b,
    input  wire [1:0]  revisit,
    input  wire [5:0]  revisit_bank,
    input  wire [15:0] revisit_row,

    output wire        allow,
    output wire [5:0]  candidate_bank,   // A in [2:0], B in [5:3]
    output wire [15:0] candidate_row
);

    // REVISITS
    // A row that keeps an aged context after a visit is read again once the
    // visit's own change has left the window and the history. Up to four
    // rows wait, and a row that finds no place waits for the next pass.
    // A row that already waits is not taken twice, since two revisits of one
    // row would resolve in consecutive cycles. Its wait starts over instead.
    localparam REVISITS = 4;
    localparam REVISIT_DELAY = 4'd10;

    reg [REVISITS-1:0] waiting;
    reg [3:0]          delay [0:REVISITS-1];
    reg [10:0]         place [0:REVISITS-1];

    reg [REVISITS-1:0] ready;
    integer            r;

    always @(*) begin
        for (r = 0; r < REVISITS; r = r + 1) begin
            ready[r] = waiting[r] & (delay[r] == 4'd0);
        end
    end

    wire [REVISITS-1:0] chosen = ready & ~(ready - 1'b1);
    wire                revisit_ready = |ready;
    wire [REVISITS-1:0] empty = ~waiting;
    wire [REVISITS-1:0] slot_0 = empty & ~(empty - 1'b1);
    wire [REVISITS-1:0] empty_rest = empty & ~slot_0;
    wire [REVISITS-1:0] slot_1 = empty_rest & ~(empty_rest - 1'b1);
    // Requests are registered first, since they come late from S6.
    reg [1:0]  request;
    reg [5:0]  request_bank;
    reg [15:0] request_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            request <= 2'd0;
        end else begin
            request <= revisit;
        end
    end

    always @(posedge clk) begin
        request_bank <= revisit_bank;
        request_row <= revisit_row;
    end

    wire [10:0] request_place_0 = {request_row[7:0], request_bank[2:0]};
    wire [10:0] request_place_1 = {request_row[15:8], request_bank[5:3]};
    wire [10:0] visit_place_0 = {revisit_row[7:0], revisit_bank[2:0]};
    wire [10:0] visit_place_1 = {revisit_row[15:8], revisit_bank[5:3]};

    // The rows of the S6 visits are compared with the places of the next
    // cycle, so that only the registered matches reach the takes.
    reg  [REVISITS-1:0] known_0;
    reg  [REVISITS-1:0] known_1;
    reg  [10:0]         place_next [0:REVISITS-1];

    wire [REVISITS-1:0] waits_0 = {REVISITS{request[0]}} & waiting & known_0;
    wire [REVISITS-1:0] waits_1 = {REVISITS{request[1]}} & waiting & known_1;
    wire                new_0 = request[0] & ~(|waits_0);
    wire                new_1 = request[1] & ~(|waits_1);
    wire [REVISITS-1:0] take_0 = new_0 ? slot_0 : waits_0;
    wire [REVISITS-1:0] take_1 = new_1 ? (new_0 ? slot_1 : slot_0) : waits_1;

    always @(posedge clk) begin
        for (r = 0; r < REVISITS; r = r + 1) begin
            known_0[r] <= place_next[r] == visit_place_0;
            known_1[r] <= place_next[r] == visit_place_1;
        end
    end

    always @(posedge clk) begin
        for (r = 0; r < REVISITS; r = r + 1) begin
            if (!rst_n) begin
                waiting[r] <= 1'b0;
            end else if (take_0[r] | take_1[r]) begin
                waiting[r] <= 1'b1;
            end else if (chosen[r] & issued_a) begin
                waiting[r] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (r = 0; r < REVISITS; r = r + 1) begin
            if (take_0[r]) begin
                delay[r] <= REVISIT_DELAY;
                place[r] <= request_place_0;
            end else if (take_1[r]) begin
                delay[r] <= REVISIT_DELAY;
                place[r] <= request_place_1;
            end else if (delay[r] != 4'd0) begin
                delay[r] <= delay[r] - 4'd1;
            end
        end
    end

    // POINTERS
    // A visits the even banks and B the odd ones, each at its own pace, so a
    // busy bank holds back only its own half of the pass. A revisit takes the
    // place of A for one visit.
    reg  [9:0]  pointer_a;
    reg  [9:0]  pointer_b;

    always @(posedge clk) begin
        if (!rst_n) begin
            pointer_a <= 10'd0;
            pointer_b <= 10'd0;
        end else begin
            if (issued_a & ~revisit_ready) begin
                pointer_a <= pointer_a + 10'd1;
            end
            if (issued_b) begin
                pointer_b <= pointer_b + 10'd1;
            end
        end
    end

    // REGISTERED CANDIDATES
    // The places offered next cycle are formed from the next state for both
    // outcomes of the A visit, so the arbiter sees registers only.
    reg  [REVISITS-1:0] due;
    integer             n;

    always @(*) begin
        for (n = 0; n < REVISITS; n = n + 1) begin
            due[n] = waiting[n] & ~take_0[n] & ~take_1[n] & (delay[n] <= 4'd1);
            place_next[n] = take_0[n] ? request_place_0 : take_1[n] ? request_place_1 : place[n];
        end
    end

    wire [REVISITS-1:0] due_issued = due & ~chosen;
    wire [REVISITS-1:0] due_first = due & ~(due - 1'b1);
    wire [REVISITS-1:0] due_issued_first = due_issued & ~(due_issued - 1'b1);

    reg [10:0] due_place;
    reg [10:0] due_issued_place;

    always @(*) begin
        due_place = 11'd0;
        due_issued_place = 11'd0;
        for (n = 0; n < REVISITS; n = n + 1) begin
            due_place = due_place | ({11{due_first[n]}} & place_next[n]);
            due_issued_place = due_issued_place | ({11{due_issued_first[n]}} & place_next[n]);
        end
    end

    wire [9:0]  pointer_a_step = pointer_a + 10'd1;
    wire [9:0]  pointer_b_next = issued_b ? pointer_b + 10'd1 : pointer_b;
    wire [10:0] a_place_kept = (|due) ? due_place : {pointer_a, 1'b0};
    wire [10:0] a_place_issued = (|due_issued) ? due_issued_place :
                                 {revisit_ready ? pointer_a : pointer_a_step, 1'b0};
    reg  [10:0] a_offer;
    reg  [10:0] b_offer;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_offer <= 11'd0;
            b_offer <= 11'd1;
        end else begin
            a_offer <= issued_a ? a_place_issued : a_place_kept;
            b_offer <= {pointer_b_next, 1'b1};
        end
    end

    assign allow = enable;
    assign candidate_bank = {b_offer[2:0], a_offer[2:0]};
    assign candidate_row = {b_offer[10:3], a_offer[10:3]};

endmodule
