// Fragment engine, stages S1 to S6: classify, bank access, resolve, park and release.
module nat_frag_engine #(
    parameter LANES = 2,
    parameter BIST_BUS_W = 15
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  test_mode,

    // R0 TO S1
    input  wire                  r0_valid,
    input  wire [511:0]          r0_data,
    output wire                  r0_ready,
    input  wire                  in_accept,
    output wire                  hold_input,

    // R6 TO S7
    output wire                  r6_valid,
    output wire [LANES-1:0]      r6_lane_valid,
    output wire [LANES*256-1:0]  r6_desc,
    output wire [LANES*6-1:0]    r6_pool,
    output wire [LANES*16-1:0]   r6_port,
    output wire [LANES-1:0]      r6_xlat,
    output wire [LANES-1:0]      r6_l4,
    input  wire                  release_beat_ok,
    output wire [1:0]            parked_count,

    // CONFIGURATION
    input  wire                  scrub_enable,
    input  wire [7:0]            age_limit,
    input  wire [15:0]           ts_now,
    output wire                  init_done,

    // BIST
    input  wire                  bist_request,
    output wire                  bist_drained,
    input  wire                  sweep_start,
    input  wire [BIST_BUS_W-1:0] bist_bus,
    output wire [33:0]           bist_fail
);

    localparam OP_NONE = 2'd0;
    localparam WINDOW = 12;

    wire ce_block = test_mode & scan_en;

    // TIME
    reg [7:0] time_now;

    always @(posedge clk) begin
        time_now <= ts_now[15:8];
    end

    // S1 CLASSIFY
    wire         park_tight;
    wire [3:0]   s1_op;
    wire [5:0]   s1_bank;
    wire [15:0]  s1_row;
    wire         s1_follow;
    wire         s1_split;
    wire [1:0]   s1_claim;

    wire [175:0] r0_key;

    assign r0_key[87:0] = {r0_data[65:34], r0_data[97:66], r0_data[105:98], r0_data[121:106]};
    assign r0_key[175:88] = {r0_data[321:290], r0_data[353:322], r0_data[361:354], r0_data[377:362]};

    nat_classify u_classify (
        .desc_valid     ({r0_data[256], r0_data[0]}),
        .has_xlat       ({r0_data[257], r0_data[1]}),
        .more_fragments ({r0_data[378], r0_data[122]}),
        .offset_nonzero ({r0_data[391:379] != 13'd0, r0_data[135:123] != 13'd0}),
        .key            (r0_key),
        .park_tight     (park_tight),
        .op             (s1_op),
        .bank           (s1_bank),
        .row            (s1_row),
        .follow         (s1_follow),
        .split          (s1_split),
        .claim          (s1_claim)
    );

    // R1
    reg         p1_valid;
    reg         p1_second;
    reg [3:0]   p1_op;
    reg [5:0]   p1_bank;
    reg [15:0]  p1_bank_select;      // one-hot per lane, for the bank requests
    reg [15:0]  p1_row;
    reg         p1_follow;
    reg         p1_split;
    reg [511:0] p1_data;

    wire sweep_active;
    wire [7:0] sweep_row;
    wire issue_ok = ~sweep_active;
    wire p1_first_half = p1_split & ~p1_second;
    wire exit = p1_valid & issue_ok & ~p1_first_half;
    wire r1_load = r0_valid & (~p1_valid | exit);

    assign r0_ready = ~p1_valid | exit;

    always @(posedge clk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p1_second <= 1'b0;
        end else begin
            if (r1_load) begin
                p1_valid <= 1'b1;
            end else if (exit) begin
                p1_valid <= 1'b0;
            end
            if (r1_load | exit) begin
                p1_second <= 1'b0;
            end else if (p1_valid & issue_ok & p1_first_half) begin
                p1_second <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (r1_load) begin
            p1_op <= s1_op;
            p1_bank <= s1_bank;
            p1_bank_select <= {8'd1 << s1_bank[5:3], 8'd1 << s1_bank[2:0]};
            p1_row <= s1_row;
            p1_follow <= s1_follow;
            p1_split <= s1_split;
        end
    end

    wire p1_clk;

    nat_clock_gate u_p1_gate (
        .clk       (clk),
        .enable    (r1_load),
        .scan_en   (scan_en),
        .gated_clk (p1_clk)
    );

    always @(posedge p1_clk) begin
        p1_data <= r0_data;
    end

    // S2 ISSUE
    // A split beat sends lane 0 in its first cycle and lane 1 in its second.
    wire [1:0]   slot_issued;
    wire [1:0]   slot_table;
    wire [1:0]   lane_read;
    wire [1:0]   lane_want;
    wire [175:0] p1_key;

    assign slot_issued[0] = p1_valid & issue_ok & ~(p1_split & p1_second);
    assign slot_issued[1] = p1_valid & issue_ok & ~p1_first_half;
    assign slot_table[0] = slot_issued[0] & (p1_op[1:0] != OP_NONE);
    assign slot_table[1] = slot_issued[1] & (p1_op[3:2] != OP_NONE);
    assign lane_read[0] = slot_table[0];
    assign lane_read[1] = slot_table[1] & ~p1_follow;
    assign lane_want[0] = p1_valid & ~(p1_split & p1_second) & (p1_op[1:0] != OP_NONE);
    assign lane_want[1] = p1_valid & ~p1_first_half & (p1_op[3:2] != OP_NONE) & ~p1_follow;
    assign p1_key[87:0] = {p1_data[65:34], p1_data[97:66], p1_data[105:98], p1_data[121:106]};
    assign p1_key[175:88] = {p1_data[321:290], p1_data[353:322], p1_data[361:354], p1_data[377:362]};

    // SCRUB SLOTS
    reg [1:0]  q2_valid;
    reg [1:0]  q3_valid;
    reg [1:0]  q4_valid;
    reg [1:0]  q5_valid;
    reg [5:0]  q2_bank;
    reg [5:0]  q3_bank;
    reg [5:0]  q4_bank;
    reg [5:0]  q5_bank;
    reg [15:0] q2_row;
    reg [15:0] q3_row;
    reg [15:0] q4_row;
    reg [15:0] q5_row;

    // WINDOW
    wire [3:0]          create_valid;
    wire [1:0]          scrub_ready;
    wire                scrub_create_ok;
    wire [11:0]         create_bank;
    wire [31:0]         create_row;
    wire [15:0]         create_mask;
    wire [511:0]        create_word;
    wire [WINDOW-1:0]   window_issue_0;
    wire [WINDOW-1:0]   window_issue_1;
    wire [3:0]          may_create;
    wire [1:0]          scrub_row_busy;
    wire [WINDOW-1:0]   window_pending;
    wire [WINDOW-1:0]   window_settled;
    wire [WINDOW*4-1:0] window_fresh;
    wire [3:0]          window_fresh_valid;
    wire [31:0]         window_fresh_bank;
    wire [WINDOW*3-1:0] window_bank;
    wire [WINDOW*8-1:0] window_row;
    wire [WINDOW*4-1:0] window_mask;
    wire [WINDOW*128-1:0] window_word;
    wire [7:0]          lookup_cover;
    wire [7:0]          lookup_hit;
    wire [7:0]          lookup_free;
    wire [319:0]        lookup_fields;
    wire                window_empty;

    reg  [5:0]   p3_bank;
    reg  [15:0]  p3_row;
    reg  [511:0] p3_desc;
    reg  [5:0]   p4_bank;
    reg  [15:0]  p4_row;
    reg  [511:0] p4_desc;
    wire [175:0] p3_key;
    wire [175:0] p4_key;

    assign p3_key[87:0] = {p3_desc[65:34], p3_desc[97:66], p3_desc[105:98], p3_desc[121:106]};
    assign p3_key[175:88] = {p3_desc[321:290], p3_desc[353:322], p3_desc[361:354], p3_desc[377:362]};
    assign p4_key[87:0] = {p4_desc[65:34], p4_desc[97:66], p4_desc[105:98], p4_desc[121:106]};
    assign p4_key[175:88] = {p4_desc[321:290], p4_desc[353:322], p4_desc[361:354], p4_desc[377:362]};

    nat_ctx_window #(
        .ENTRIES (WINDOW)
    ) u_window (
        .clk             (clk),
        .rst_n           (rst_n),
        .create_valid    ({scrub_ready, create_valid[1:0]}),
        .scrub_room      (scrub_create_ok),
        .may_create      (may_create),
        .create_bank     (create_bank),
        .create_row      (create_row),
        .create_mask     (create_mask),
        .create_word     (create_word),
        .issue_0         (window_issue_0),
        .issue_1         (window_issue_1),
        .pending         (window_pending),
        .settled         (window_settled),
        .fresh           (window_fresh),
        .fresh_valid     (window_fresh_valid),
        .fresh_bank      (window_fresh_bank),
        .entry_bank      (window_bank),
        .entry_row       (window_row),
        .entry_mask      (window_mask),
        .entry_word      (window_word),
        .ahead_bank      (p3_bank),
        .ahead_row       (p3_row),
        .ahead_key       (p3_key),
        .lookup_cover    (lookup_cover),
        .lookup_hit      (lookup_hit),
        .lookup_free     (lookup_free),
        .lookup_fields   (lookup_fields),
        .scrub_bank      (q4_bank),
        .scrub_row       (q4_row),
        .scrub_row_busy  (scrub_row_busy),
        .empty           (window_empty)
    );

    // WINDOW CLAIMS
    // Every accepted beat holds two claims until S1 knows its need, and S2
    // keeps the needed ones until S6 resolves them. Claims and written entries
    // together never pass the window size, so S2 never waits for an entry.
    // The S6 releases are taken first, and the late S1 claim count and the
    // port acceptance only select the result.
    reg  [4:0] claims;
    reg  [4:0] claims_next;
    wire [1:0] s6_release;
    wire [4:0] claims_settled = claims - {4'd0, s6_release[0]} - {4'd0, s6_release[1]};
    wire [1:0] claim_drop = r1_load ? (2'd2 - s1_claim) : 2'd0;

    always @(*) begin
        case ({in_accept, claim_drop})
            3'b000:  claims_next = claims_settled;
            3'b001:  claims_next = claims_settled - 5'd1;
            3'b010:  claims_next = claims_settled - 5'd2;
            3'b100:  claims_next = claims_settled + 5'd2;
            3'b101:  claims_next = claims_settled + 5'd1;
            default: claims_next = claims_settled;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            claims <= 5'd0;
        end else begin
            claims <= claims_next;
        end
    end

    // WINDOW ROOM
    // Claims and pending entries are registers, so their sum is tested
    // against every level at once, and the S6 and S1 terms only pick a level.
    reg  [3:0]  pending_entries;
    wire [15:0] room_at;             // claims and pending entries at most the level
    integer     entry;

    always @(*) begin
        pending_entries = 4'd0;
        for (entry = 0; entry < WINDOW; entry = entry + 1) begin
            pending_entries = pending_entries + {3'd0, window_pending[entry]};
        end
    end

    genvar level;
    generate
        for (level = 0; level < 16; level = level + 1) begin : g_room_at
            localparam [5:0] LEVEL = level;
            wire [5:0] left = LEVEL - {1'b0, claims};

            assign room_at[level] = ({1'b0, claims} <= LEVEL) & ({2'd0, pending_entries} <= left);
        end
    endgenerate

    // A scrub takes an entry at S6 only where the beat accepted in this cycle
    // still fits, and the hold counts the scrubs that may do so.
    wire [1:0] s6_idle_release;
    wire [1:0] scrub_may_create;
    wire [1:0] idle_entries = {1'b0, s6_idle_release[0]} + {1'b0, s6_idle_release[1]};
    wire [1:0] scrub_entries = {1'b0, scrub_may_create[0]} + {1'b0, scrub_may_create[1]};
    wire [3:0] scrub_level = 4'd9 - {2'd0, scrub_entries} + {2'd0, idle_entries};

    assign scrub_create_ok = room_at[scrub_level];

    // The hold works out every case of the late terms first: whether lane 1
    // of the beat entering R1 shares lane 0's key (the S1 key compare) and
    // whether the port accepts a beat in this cycle.
    wire [1:0] need_bound = {1'b0, s1_op[1:0] != 2'd0} + {1'b0, s1_op[3:2] != 2'd0};
    wire [1:0] bound_drop = r1_load ? (2'd2 - need_bound) : 2'd0;
    wire       shared_key = r1_load & s1_follow;
    wire [3:0] idle_level = (shared_key ? 4'd11 : 4'd10) + {2'd0, idle_entries} + {2'd0, bound_drop};
    wire [3:0] accept_level = idle_level - 4'd2;
    wire       window_hold_idle = scrub_create_ok ? ~room_at[idle_level - {2'd0, scrub_entries}] : ~room_at[idle_level];
    wire       window_hold_accept = scrub_create_ok ? ~room_at[accept_level - {2'd0, scrub_entries}] :
                                                      ~room_at[accept_level];

    // LATENCY BUDGET
    // A beat accepted next cycle waits behind the beats before S2 and their
    // splits, and every beat counts as a split until it sits in R1. The input
    // stops before any beat could wait more than three cycles. No beat is
    // accepted while the output stores one, so the output adds no wait.
    reg  [2:0] before_s2;
    wire [2:0] before_s2_kept = before_s2 - {2'd0, exit};
    wire [2:0] before_s2_next = in_accept ? before_s2_kept + 3'd1 : before_s2_kept;

    always @(posedge clk) begin
        if (!rst_n) begin
            before_s2 <= 3'd0;
        end else begin
            before_s2 <= before_s2_next;
        end
    end

    wire       r1_stays = p1_valid & p1_first_half & issue_ok;
    wire       r1_next_valid = r1_stays | r1_load;
    wire [2:0] ahead_idle = before_s2_kept;
    wire [2:0] ahead_accept = before_s2_kept + 3'd1;
    wire [3:0] delay_idle = ((ahead_idle > 3'd2) ? {1'b0, ahead_idle} - 4'd2 : 4'd0) +
                            {1'b0, ahead_idle} - {3'd0, r1_next_valid} + {3'd0, r1_load} + 4'd1;
    wire [3:0] delay_accept = ((ahead_accept > 3'd2) ? {1'b0, ahead_accept} - 4'd2 : 4'd0) +
                              {1'b0, ahead_accept} - {3'd0, r1_next_valid} + {3'd0, r1_load} + 4'd1;
    wire       latency_hold_idle = delay_idle > 4'd3;
    wire       latency_hold_accept = delay_accept > 4'd3;

    wire       budget_hold = in_accept ? (window_hold_accept | latency_hold_accept) :
                                         (window_hold_idle | latency_hold_idle);

    // S2 ARBITRATION
    wire        scrub_allow;
    wire        scrub_issue_a;
    wire        scrub_issue_b;
    wire [1:0]  revisit;
    wire [5:0]  revisit_bank;
    wire [15:0] revisit_row;
    wire [5:0]    scrub_bank;
    wire [15:0]   scrub_row;
    wire [31:0]   bank_ce;
    wire [31:0]   bank_we;
    wire [63:0]   bank_row;
    wire [1023:0] bank_data;

    nat_init_sweep u_sweep (
        .clk          (clk),
        .rst_n        (rst_n),
        .sweep_start  (sweep_start),
        .sweep_active (sweep_active),
        .sweep_row    (sweep_row),
        .init_done    (init_done)
    );

    nat_scrubber u_scrubber (
        .clk            (clk),
        .rst_n          (rst_n),
        .enable         (scrub_enable & init_done & ~bist_request),
        .issued_a       (scrub_issue_a),
        .issued_b       (scrub_issue_b),
        .revisit        (revisit),
        .revisit_bank   (revisit_bank),
        .revisit_row    (revisit_row),
        .allow          (scrub_allow),
        .candidate_bank (scrub_bank),
        .candidate_row  (scrub_row)
    );

    nat_ctx_arbiter #(
        .ENTRIES (WINDOW)
    ) u_arbiter (
        .clk             (clk),
        .rst_n           (rst_n),
        .sweep_active    (sweep_active),
        .sweep_row       (sweep_row),
        .read_want       (lane_want),
        .read_bank       (p1_bank_select),
        .read_row        (p1_row),
        .read_key        (p1_key),
        .settled         (window_settled),
        .fresh           (window_fresh),
        .fresh_valid     (window_fresh_valid),
        .fresh_bank      (window_fresh_bank),
        .entry_bank      (window_bank),
        .entry_row       (window_row),
        .entry_mask      (window_mask),
        .entry_word      (window_word),
        .issue_0         (window_issue_0),
        .issue_1         (window_issue_1),
        .scrub_allow     (scrub_allow),
        .scrub_bank      (scrub_bank),
        .scrub_row       (scrub_row),
        .scrub_issue_a   (scrub_issue_a),
        .scrub_issue_b   (scrub_issue_b),
        .bank_ce         (bank_ce),
        .bank_we         (bank_we),
        .bank_row        (bank_row),
        .bank_data       (bank_data)
    );

    // S3 AND S4 BANKS
    wire [1407:0] digest_bus;
    wire [31:0]  bank_fail;

    nat_ctx_bank #(
        .BIST_BUS_W (BIST_BUS_W)
    ) u_bank [7:0] (
        .clk           (clk),
        .rst_n         (rst_n),
        .ce_block      (ce_block),
        .request_ce    (bank_ce),
        .request_we    (bank_we),
        .request_row   (bank_row),
        .request_data  (bank_data),
        .time_now      (time_now),
        .age_limit     (age_limit),
        .digest        (digest_bus),
        .bist_bus      (bist_bus),
        .bist_fail     (bank_fail)
    );

    // PIPELINE S3 TO S6
    reg         p2_beat;
    reg         p3_beat;
    reg         p4_beat;
    reg         p5_beat;
    reg [1:0]   p2_present;
    reg [1:0]   p3_present;
    reg [1:0]   p4_present;
    reg [1:0]   p5_present;
    reg [3:0]   p2_op;
    reg [3:0]   p3_op;
    reg [3:0]   p4_op;
    reg [3:0]   p5_op;
    reg         p2_follow;
    reg         p3_follow;
    reg         p4_follow;
    reg         p5_follow;
    reg [1:0]   p2_claim;
    reg [1:0]   p3_claim;
    reg [1:0]   p4_claim;
    reg [5:0]   p2_bank;
    reg [5:0]   p5_bank;
    reg [15:0]  p2_row;
    reg [15:0]  p5_row;
    reg [511:0] p2_desc;
    reg [511:0] p5_desc;

    wire         issue_beat = p1_valid & issue_ok;
    wire [1:0]   issue_present = slot_issued & {p1_data[256], p1_data[0]};
    wire [3:0]   issue_op;
    wire [511:0] issue_desc;

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_issue
            assign issue_op[s*2 +: 2] = slot_table[s] ? p1_op[s*2 +: 2] : OP_NONE;
            assign issue_desc[s*256 +: 256] = {p1_data[s*256+1 +: 255], issue_present[s]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            p2_beat <= 1'b0;
            p3_beat <= 1'b0;
            p4_beat <= 1'b0;
            p5_beat <= 1'b0;
            p2_op <= 4'd0;
            p3_op <= 4'd0;
            p4_op <= 4'd0;
            p5_op <= 4'd0;
            p2_claim <= 2'd0;
            p3_claim <= 2'd0;
            p4_claim <= 2'd0;
            p2_present <= 2'd0;
            p3_present <= 2'd0;
            p4_present <= 2'd0;
            p5_present <= 2'd0;
        end else begin
            p2_beat <= issue_beat;
            p3_beat <= p2_beat;
            p4_beat <= p3_beat;
            p5_beat <= p4_beat;
            p2_op <= issue_op;
            p3_op <= p2_op;
            p4_op <= p3_op;
            p5_op <= p4_op;
            p2_claim <= lane_read;
            p3_claim <= p2_claim;
            p4_claim <= p3_claim;
            p2_present <= issue_present;
            p3_present <= p2_present;
            p4_present <= p3_present;
            p5_present <= p4_present;
        end
    end

    always @(posedge clk) begin
        p2_follow <= issue_beat & p1_follow & ~p1_split;
        p3_follow <= p2_follow;
        p4_follow <= p3_follow;
        p5_follow <= p4_follow;
        p2_bank <= p1_bank;
        p3_bank <= p2_bank;
        p4_bank <= p3_bank;
        p5_bank <= p4_bank;
        p2_row <= p1_row;
        p3_row <= p2_row;
        p4_row <= p3_row;
        p5_row <= p4_row;
        p2_desc <= issue_desc;
        p3_desc <= p2_desc;
        p4_desc <= p3_desc;
        p5_desc <= p4_desc;
    end

    // SCRUB SLOTS S3 TO S6
    always @(posedge clk) begin
        if (!rst_n) begin
            q2_valid <= 2'd0;
            q3_valid <= 2'd0;
            q4_valid <= 2'd0;
            q5_valid <= 2'd0;
        end else begin
            q2_valid <= {scrub_issue_b, scrub_issue_a};
            q3_valid <= q2_valid;
            q4_valid <= q3_valid;
            q5_valid <= q4_valid;
        end
    end

    always @(posedge clk) begin
        q2_bank <= scrub_bank;
        q3_bank <= q2_bank;
        q4_bank <= q3_bank;
        q5_bank <= q4_bank;
        q2_row <= scrub_row;
        q3_row <= q2_row;
        q4_row <= q3_row;
        q5_row <= q4_row;
    end

    // S5 AND S6 RESOLVE
    wire [175:0] p5_key;

    assign p5_key[87:0] = {p5_desc[65:34], p5_desc[97:66], p5_desc[105:98], p5_desc[121:106]};
    assign p5_key[175:88] = {p5_desc[321:290], p5_desc[353:322], p5_desc[361:354], p5_desc[377:362]};

    wire [5:0]  flight_valid;
    wire [17:0] flight_bank = {p3_bank, p2_bank, p1_bank};
    wire [47:0] flight_row = {p3_row, p2_row, p1_row};

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_flight
            assign flight_valid[s] = lane_read[s];
            assign flight_valid[2+s] = p2_op[s*2 +: 2] != OP_NONE;
            assign flight_valid[4+s] = p3_op[s*2 +: 2] != OP_NONE;
        end
    endgenerate

    wire [1:0]   candidate_valid;
    wire [13:0]  candidate_index;
    wire         roomier_macro;
    wire         park_all_free;
    wire         park_any_used;
    wire [6:0]   park_first_used;
    wire         flush_step;
    wire         flush_used;
    wire [1:0]   park_valid;
    wire [13:0]  park_index;
    wire [1:0]   link_valid;
    wire [13:0]  link_address;
    wire [13:0]  link_data;
    wire [1:0]   macro_busy;
    wire [3:0]   push_valid;
    wire [27:0]  push_head;
    wire [27:0]  push_tail;
    wire [3:0]   push_aged;
    wire [23:0]  push_pool;
    wire [63:0]  push_port;
    wire [5:0]   list_count;
    wire [1:0]   leave;
    wire [7:0]   status;
    wire [11:0]  pool;
    wire [31:0]  port;
    wire [1:0]   xlat;
    wire [1:0]   l4;

    nat_ctx_resolve u_resolve (
        .clk             (clk),
        .rst_n           (rst_n),
        .time_now        (time_now),
        .s5_claim        (p4_claim),
        .s5_bank         (p4_bank),
        .s5_row          (p4_row),
        .s5_key          (p4_key),
        .digest_bus      (digest_bus),
        .window_cover    (lookup_cover),
        .window_hit      (lookup_hit),
        .window_free     (lookup_free),
        .window_fields   (lookup_fields),
        .s5_scrub_bank   (q4_bank),
        .s5_scrub_row    (q4_row),
        .scrub_row_busy  (scrub_row_busy),
        .s6_scrub        (q5_valid),
        .s6_scrub_bank   (q5_bank),
        .s6_scrub_row    (q5_row),
        .s6_op           (p5_op),
        .s6_follow       (p5_follow),
        .s6_bank         (p5_bank),
        .s6_row          (p5_row),
        .s6_key          (p5_key),
        .s6_has_xlat     ({p5_desc[257], p5_desc[1]}),
        .s6_later        ({p5_desc[391:379] != 13'd0, p5_desc[135:123] != 13'd0}),
        .s6_own_pool     ({p5_desc[485:480], p5_desc[229:224]}),
        .s6_own_port     ({p5_desc[501:486], p5_desc[245:230]}),
        .s6_present      (p5_present),
        .s6_release      (s6_release),
        .s6_idle_release (s6_idle_release),
        .may_create      (may_create),
        .scrub_may_create (scrub_may_create),
        .flight_valid    (flight_valid),
        .flight_bank     (flight_bank),
        .flight_row      (flight_row),
        .candidate_valid (candidate_valid),
        .candidate_index (candidate_index),
        .roomier_macro   (roomier_macro),
        .scrub_create_ok (scrub_create_ok),
        .scrub_push_ok   (list_count <= 6'd10),
        .macro_busy      (macro_busy),
        .revisit         (revisit),
        .revisit_bank    (revisit_bank),
        .revisit_row     (revisit_row),
        .park_valid      (park_valid),
        .park_index      (park_index),
        .link_valid      (link_valid),
        .link_address    (link_address),
        .link_data       (link_data),
        .push_valid      (push_valid),
        .push_head       (push_head),
        .push_tail       (push_tail),
        .push_aged       (push_aged),
        .push_pool       (push_pool),
        .push_port       (push_port),
        .create_valid    (create_valid),
        .scrub_ready     (scrub_ready),
        .create_bank     (create_bank),
        .create_row      (create_row),
        .create_mask     (create_mask),
        .create_word     (create_word),
        .leave           (leave),
        .status          (status),
        .pool            (pool),
        .port            (port),
        .xlat            (xlat),
        .l4              (l4)
    );

    // PARK BUFFER AND RELEASE ENGINE
    wire         release_read;
    wire [6:0]   release_index;
    wire [127:0] link_read_select;
    wire [6:0]   link_read_data;
    wire [511:0] park_read_data;
    wire [1:0]   slot_free;
    wire [1:0]   emit;
    wire [511:0] emit_desc;
    wire [11:0]  emit_pool;
    wire [31:0]  emit_port;
    wire [1:0]   emit_xlat;
    wire         release_starving;
    wire         release_idle;
    wire [1:0]   park_fail;

    nat_park_buffer #(
        .BIST_BUS_W (BIST_BUS_W)
    ) u_park (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .ce_block          (ce_block),
        .candidate_valid   (candidate_valid),
        .candidate_index   (candidate_index),
        .roomier_macro     (roomier_macro),
        .park_tight        (park_tight),
        .all_free          (park_all_free),
        .any_used          (park_any_used),
        .flush_step        (flush_step),
        .first_used        (park_first_used),
        .flush_used        (flush_used),
        .park_valid        (park_valid),
        .park_index        (park_index),
        .park_data         (p5_desc),
        .link_valid        (link_valid),
        .link_address      (link_address),
        .link_data         (link_data),
        .read_valid        (release_read),
        .read_index        (release_index),
        .link_read_select  (link_read_select),
        .link_read_data    (link_read_data),
        .read_data         (park_read_data),
        .bist_bus          (bist_bus),
        .bist_fail         (park_fail)
    );

    wire pipeline_empty = (before_s2 == 3'd0) & ~p1_valid & ~p2_beat & ~p3_beat & ~p4_beat & ~p5_beat &
                          (q2_valid == 2'd0) & (q3_valid == 2'd0) & (q4_valid == 2'd0) & (q5_valid == 2'd0);

    nat_release u_release (
        .clk               (clk),
        .rst_n             (rst_n),
        .push_valid        (push_valid),
        .push_head         (push_head),
        .push_tail         (push_tail),
        .push_aged         (push_aged),
        .push_pool         (push_pool),
        .push_port         (push_port),
        .list_count        (list_count),
        .flush             (bist_request & pipeline_empty),
        .any_used          (park_any_used),
        .flush_step        (flush_step),
        .first_used        (park_first_used),
        .flush_used        (flush_used),
        .macro_busy        (macro_busy),
        .read_valid        (release_read),
        .read_index        (release_index),
        .link_read_select  (link_read_select),
        .link_read_data    (link_read_data),
        .read_data         (park_read_data),
        .slot_free         (slot_free),
        .emit              (emit),
        .emit_desc         (emit_desc),
        .emit_pool         (emit_pool),
        .emit_port         (emit_port),
        .emit_xlat         (emit_xlat),
        .starving          (release_starving),
        .idle              (release_idle)
    );

    // R6 OUTPUT REGISTER
    // Released fragments fill slots whose descriptor parked or was absent,
    // and a beat of releases alone only goes when the output can take it.
    // S7 loads a lane only when it is valid, so an empty lane's descriptor
    // is left unmasked to keep the late leave off a second select level.
    assign slot_free = p5_beat ? ~leave : {2{release_beat_ok}};

    reg         r6_valid_reg;
    reg [1:0]   r6_lane_reg;
    reg [511:0] r6_desc_reg;
    reg [11:0]  r6_pool_reg;
    reg [31:0]  r6_port_reg;
    reg [1:0]   r6_xlat_reg;
    reg [1:0]   r6_l4_reg;
    wire [1:0]  lane_out = leave | emit;

    always @(posedge clk) begin
        if (!rst_n) begin
            r6_valid_reg <= 1'b0;
            r6_lane_reg <= 2'd0;
        end else begin
            r6_valid_reg <= |lane_out;
            r6_lane_reg <= lane_out;
        end
    end

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_out
            wire [5:0]   own_spare = p5_desc[s*256+250 +: 6];
            wire [245:0] own_fields = p5_desc[s*256 +: 246];
            wire [255:0] resolved = {own_spare, status[s*4 +: 4], own_fields};

            always @(posedge clk) begin
                r6_desc_reg[s*256 +: 256] <= leave[s] ? resolved : emit_desc[s*256 +: 256];
                r6_pool_reg[s*6 +: 6] <= leave[s] ? pool[s*6 +: 6] : ({6{emit[s]}} & emit_pool[s*6 +: 6]);
                r6_port_reg[s*16 +: 16] <= leave[s] ? port[s*16 +: 16] : ({16{emit[s]}} & emit_port[s*16 +: 16]);
                r6_xlat_reg[s] <= leave[s] ? xlat[s] : (emit[s] & emit_xlat[s]);
                r6_l4_reg[s] <= leave[s] & l4[s];
            end
        end
    endgenerate

    assign r6_valid = r6_valid_reg;
    assign r6_lane_valid = r6_lane_reg;
    assign r6_desc = r6_desc_reg;
    assign r6_pool = r6_pool_reg;
    assign r6_port = r6_port_reg;
    assign r6_xlat = r6_xlat_reg;
    assign r6_l4 = r6_l4_reg;
    assign parked_count = {1'b0, park_valid[0]} + {1'b0, park_valid[1]};

    // INPUT HOLD
    // Lanes of the beats already accepted can still add 16 lists.
    wire list_hold = list_count >= 6'd14;

    // The sweep start counts as running at once, so no beat slips in while
    // the BIST engine lets go of its request.
    assign hold_input = budget_hold | list_hold | release_starving | bist_request | sweep_start | sweep_active;

    // BIST
    assign bist_fail = {park_fail, bank_fail};
    assign bist_drained = bist_request & pipeline_empty & window_empty & release_idle & park_all_free & ~sweep_active &
                          ~r6_valid_reg;

endmodule
