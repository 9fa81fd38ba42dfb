// S5 and S6: merge digest, window and bypass views, then resolve the lanes and scrubs.
module nat_ctx_resolve (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   time_now,

    // S5
    input  wire [1:0]   s5_claim,
    input  wire [5:0]   s5_bank,
    input  wire [15:0]  s5_row,
    input  wire [175:0] s5_key,
    input  wire [1407:0] digest_bus,     // per bank: hit, free, aged, aged pending, fields
    input  wire [7:0]   window_cover,
    input  wire [7:0]   window_hit,
    input  wire [7:0]   window_free,
    input  wire [319:0] window_fields,

    // SCRUB SLOTS AT S5 AND S6
    input  wire [5:0]   s5_scrub_bank,
    input  wire [15:0]  s5_scrub_row,
    input  wire [1:0]   scrub_row_busy,
    input  wire [1:0]   s6_scrub,
    input  wire [5:0]   s6_scrub_bank,
    input  wire [15:0]  s6_scrub_row,

    // S6
    input  wire [3:0]   s6_op,
    input  wire         s6_follow,
    input  wire [5:0]   s6_bank,
    input  wire [15:0]  s6_row,
    input  wire [175:0] s6_key,
    input  wire [1:0]   s6_has_xlat,
    input  wire [1:0]   s6_later,
    input  wire [11:0]  s6_own_pool,
    input  wire [31:0]  s6_own_port,
    input  wire [1:0]   s6_present,
    output wire [1:0]   s6_release,
    output wire [1:0]   s6_idle_release,   // claims that go back without a change
    output wire [3:0]   may_create,        // lanes 0 and 1, scrubs A and B
    output wire [1:0]   scrub_may_create,

    // LANE ROWS AT S2, S3 AND S4
    input  wire [5:0]   flight_valid,
    input  wire [17:0]  flight_bank,
    input  wire [47:0]  flight_row,

    // PARK BUFFER AND RELEASE ENGINE
    input  wire [1:0]   candidate_valid,
    input  wire [13:0]  candidate_index,
    input  wire         roomier_macro,
    input  wire         scrub_create_ok,
    input  wire         scrub_push_ok,
    output wire [1:0]   macro_busy,
    output wire [1:0]   revisit,
    output wire [5:0]   revisit_bank,
    output wire [15:0]  revisit_row,
    output wire [1:0]   park_valid,
    output wire [13:0]  park_index,
    output wire [1:0]   link_valid,
    output wire [13:0]  link_address,
    output wire [13:0]  link_data,
    output wire [3:0]   push_valid,        // lanes 0 and 1, scrubs A and B
    output wire [27:0]  push_head,
    output wire [27:0]  push_tail,
    output wire [3:0]   push_aged,
    output wire [23:0]  push_pool,
    output wire [63:0]  push_port,

    // WINDOW CHANGES
    output wire [3:0]   create_valid,      // lanes 0 and 1, scrubs A and B
    output wire [1:0]   scrub_ready,       // scrub changes before the room check
    output wire [11:0]  create_bank,
    output wire [31:0]  create_row,
    output wire [15:0]  create_mask,
    output wire [511:0] create_word,

    // RESULTS
    output wire [1:0]   leave,
    output wire [7:0]   status,
    output wire [11:0]  pool,
    output wire [31:0]  port,
    output wire [1:0]   xlat,
    output wire [1:0]   l4
);

    localparam OP_INSERT = 2'd1;
    localparam OP_LOOKUP = 2'd2;
    localparam STATE_PENDING = 2'd1;
    localparam STATE_VALID = 2'd2;
    localparam XLAT_OWN = 4'h1;
    localparam XLAT_CONTEXT = 4'h2;
    localparam DROP_NO_ROOM = 4'h8;
    localparam DROP_PARK_FULL = 4'h9;
    localparam DROP_NO_XLAT = 4'hB;

    genvar s;
    genvar w;

    // S5 MERGE
    // Window entries replace the SRAM view of the ways they cover.
    reg [3:0]  r5_hit [0:1];
    reg [3:0]  r5_free [0:1];
    reg [39:0] r5_fields [0:1];
    reg        r5_claim [0:1];

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_merge
            wire [2:0]  bank = s5_bank[s*3 +: 3];
            wire [3:0]  digest_hit = digest_bus[bank*176 +: 4];
            wire [3:0]  digest_free = digest_bus[bank*176+4 +: 4];
            wire [3:0]  covered = window_cover[s*4 +: 4];
            wire [3:0]  merged_hit = (covered & window_hit[s*4 +: 4]) | (~covered & digest_hit);
            wire [3:0]  merged_free = (covered & window_free[s*4 +: 4]) | (~covered & digest_free);
            wire [39:0] way_fields [0:3];

            for (w = 0; w < 4; w = w + 1) begin : g_way
                assign way_fields[w] = covered[w] ? window_fields[s*160+w*40 +: 40] : digest_bus[bank*176+16+w*40 +: 40];
            end

            wire [39:0] fields = ({40{merged_hit[0]}} & way_fields[0]) | ({40{merged_hit[1]}} & way_fields[1]) |
                                 ({40{merged_hit[2]}} & way_fields[2]) | ({40{merged_hit[3]}} & way_fields[3]);

            always @(posedge clk) begin
                r5_hit[s] <= merged_hit;
                r5_free[s] <= merged_free;
                r5_fields[s] <= fields;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    r5_claim[s] <= 1'b0;
                end else begin
                    r5_claim[s] <= s5_claim[s];
                end
            end
        end
    endgenerate

    // PREVIOUS CHANGES
    // Changes made at S6 in the last cycle are not in the S5 view yet. Their
    // keys and rows are the S6 lanes' own, so S5 compares them a cycle ahead
    // and registers the bypass selects with the change valid already in them.
    // The wide field select has its own copy, so the hit path does not carry
    // its fan-out.
    reg [1:0] bypass_row [0:1];
    reg [1:0] bypass_key [0:1];
    reg [1:0] bypass_fields [0:1];

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_ahead
            wire [1:0] same_row;
            wire [1:0] same_key;

            assign same_row[0] = (s5_bank[s*3 +: 3] == s6_bank[2:0]) & (s5_row[s*8 +: 8] == s6_row[7:0]);
            assign same_row[1] = (s5_bank[s*3 +: 3] == s6_bank[5:3]) & (s5_row[s*8 +: 8] == s6_row[15:8]);
            assign same_key[0] = s5_key[s*88 +: 88] == s6_key[87:0];
            assign same_key[1] = s5_key[s*88 +: 88] == s6_key[175:88];

            always @(posedge clk) begin
                if (!rst_n) begin
                    bypass_row[s] <= 2'd0;
                    bypass_key[s] <= 2'd0;
                    bypass_fields[s] <= 2'd0;
                end else begin
                    bypass_row[s] <= create_valid[1:0] & same_row;
                    bypass_key[s] <= create_valid[1:0] & same_row & same_key;
                    bypass_fields[s] <= create_valid[1:0] & same_row & same_key;
                end
            end
        end
    endgenerate

    reg         previous_valid [0:1];
    reg [3:0]   previous_mask [0:1];
    reg [127:0] previous_word [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            previous_valid[0] <= 1'b0;
            previous_valid[1] <= 1'b0;
        end else begin
            previous_valid[0] <= create_valid[0];
            previous_valid[1] <= create_valid[1];
        end
    end

    always @(posedge clk) begin
        previous_mask[0] <= create_mask[3:0];
        previous_mask[1] <= create_mask[7:4];
        previous_word[0] <= create_word[127:0];
        previous_word[1] <= create_word[255:128];
    end

    // PARK ENTRY PER SLOT
    // Two possible parkers use one macro each. A single one takes the macro
    // with more free entries.
    wire [1:0] may_park;
    wire       both_park = &may_park;
    wire [1:0] slot_macro = both_park ? 2'b10 : {roomier_macro, roomier_macro};
    wire [6:0] candidate_0 = candidate_index[6:0];
    wire [6:0] candidate_1 = candidate_index[13:7];

    assign macro_busy[0] = (may_park[0] & ~slot_macro[0]) | (may_park[1] & ~slot_macro[1]);
    assign macro_busy[1] = (may_park[0] & slot_macro[0]) | (may_park[1] & slot_macro[1]);

    // S6 RESOLVE
    wire [1:0]   change_valid;
    wire         lane_0_change;
    wire [7:0]   change_mask;
    wire [255:0] change_word;
    wire [3:0]   lane_status [0:1];

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_resolve
            wire [1:0]   op = s6_op[s*2 +: 2];
            wire [87:0]  key = s6_key[s*88 +: 88];
            wire         has_xlat = s6_has_xlat[s];
            wire         later_fragment = s6_later[s];
            wire [5:0]   own_pool = s6_own_pool[s*6 +: 6];
            wire [15:0]  own_port = s6_own_port[s*16 +: 16];

            // BYPASS OF LAST CYCLE
            wire [3:0]  by_0 = {4{bypass_row[s][0]}} & previous_mask[0];
            wire [3:0]  by_1 = {4{bypass_row[s][1]}} & previous_mask[1];

            // A lane change always leaves a way valid or pending, never free,
            // and its mask is never empty, so a key match alone selects it.
            wire        key_0 = bypass_key[s][0];
            wire        key_1 = bypass_key[s][1];
            wire [3:0]  by_hit = (by_0 & {4{key_0}}) | (by_1 & {4{key_1}});
            wire [3:0]  by_cover = by_0 | by_1;
            wire [3:0]  own_hit = (by_cover & by_hit) | (~by_cover & r5_hit[s]);
            wire [3:0]  own_free = ~by_cover & r5_free[s];
            wire [1:0]  hit_state = key_0 ? previous_word[0][89:88] : (key_1 ? previous_word[1][89:88] : r5_fields[s][1:0]);
            wire [29:0] own_fields = bypass_fields[s][0] ? previous_word[0][119:90] :
                                     (bypass_fields[s][1] ? previous_word[1][119:90] : r5_fields[s][31:2]);

            wire        hit_any = |own_hit;
            wire [7:0]  hit_age = own_fields[7:0];
            wire [21:0] payload = own_fields[29:8];
            wire [6:0]  list_head = payload[6:0];
            wire [6:0]  list_tail = payload[13:7];
            wire [3:0]  first_free = own_free & ~(own_free - 4'd1);
            wire        room = |own_free;
            wire [3:0]  way = hit_any ? own_hit : first_free;

            // PARK ENTRY
            wire [6:0]  entry = slot_macro[s] ? candidate_1 : candidate_0;
            wire        entry_ok = slot_macro[s] ? candidate_valid[1] : candidate_valid[0];

            // INSERT
            wire        insert = op == OP_INSERT;
            wire        insert_done = insert & (hit_any | room);
            wire        insert_releases = insert & hit_any & (hit_state == STATE_PENDING);

            // LOOKUP
            wire        lookup = op == OP_LOOKUP;
            wire        lookup_valid = lookup & hit_any & (hit_state == STATE_VALID);
            wire        lookup_append = lookup & hit_any & (hit_state == STATE_PENDING);
            wire        lookup_create = lookup & ~hit_any & room;
            wire        lookup_parks = (lookup_append | lookup_create) & entry_ok;

            assign may_park[s] = (op == OP_LOOKUP) & ~(|r5_hit[s] & (r5_fields[s][1:0] == STATE_VALID));

            // CONTEXT WORD
            wire [29:0] valid_payload = {8'd0, own_port, own_pool};
            wire [29:0] append_payload = {16'd0, entry, list_head};
            wire [29:0] create_payload = {16'd0, entry, entry};
            wire [127:0] insert_word = {valid_payload, time_now, STATE_VALID, key};
            wire [127:0] park_word = {lookup_append ? append_payload : create_payload,
                                      lookup_append ? hit_age : time_now, STATE_PENDING, key};

            wire         lane_change = insert_done | lookup_parks;

            // STATUS
            wire       table_free_xlat = has_xlat & ~later_fragment;
            wire [3:0] own_status = insert ? (insert_done ? XLAT_OWN : DROP_NO_ROOM) :
                                    lookup ? (lookup_valid ? XLAT_CONTEXT :
                                              (lookup_append | lookup_create) ? (entry_ok ? 4'h0 : DROP_PARK_FULL) :
                                              DROP_NO_ROOM) :
                                    table_free_xlat ? XLAT_OWN : DROP_NO_XLAT;

            // FOLLOWER AFTER A LANE 0 CHANGE
            // A follower then hits the way that lane 0 wrote, valid after an
            // insert and pending after a park. Its outcome is formed apart from
            // lane 0's and only selected by it, to keep the lanes off one chain.
            wire         lane_0_insert = s6_op[1:0] == OP_INSERT;
            wire [6:0]   after_head = change_word[104:98];
            wire [6:0]   after_tail = change_word[111:105];
            wire [7:0]   after_age = change_word[97:90];
            wire         after_valid = lookup & lane_0_insert;
            wire         after_append = lookup & ~lane_0_insert;
            wire         after_parks = after_append & entry_ok;
            wire [29:0]  after_payload = lane_0_insert ? create_payload : {16'd0, entry, after_head};
            wire [127:0] after_park_word = {after_payload, lane_0_insert ? time_now : after_age, STATE_PENDING, key};
            wire [3:0]   after_status = insert ? XLAT_OWN :
                                        lookup ? (after_valid ? XLAT_CONTEXT : (entry_ok ? 4'h0 : DROP_PARK_FULL)) :
                                        table_free_xlat ? XLAT_OWN : DROP_NO_XLAT;
            wire         after = (s == 1) & s6_follow & lane_0_change;

            wire         parks = after ? after_parks : lookup_parks;
            wire         valid_hit = after ? after_valid : lookup_valid;
            wire [21:0]  valid_fields = after ? change_word[119:98] : payload;

            assign change_valid[s] = after ? (insert | after_parks) : lane_change;
            assign change_mask[s*4 +: 4] = after ? change_mask[3:0] : way;
            assign change_word[s*128 +: 128] = insert ? insert_word : (after ? after_park_word : park_word);

            if (s == 0) begin : g_first_lane
                assign lane_0_change = lane_change;
            end

            // PARKING, LINKS AND RELEASES
            assign park_valid[s] = parks;
            assign park_index[s*7 +: 7] = entry;
            assign link_valid[s] = after ? after_parks : (lookup_parks & lookup_append);
            assign link_address[s*7 +: 7] = after ? after_tail : list_tail;
            assign link_data[s*7 +: 7] = entry;
            assign push_valid[s] = after ? (insert & ~lane_0_insert) : insert_releases;
            assign push_head[s*7 +: 7] = after ? after_head : list_head;
            assign push_tail[s*7 +: 7] = after ? after_tail : list_tail;
            assign push_aged[s] = 1'b0;
            assign push_pool[s*6 +: 6] = own_pool;
            assign push_port[s*16 +: 16] = own_port;

            assign lane_status[s] = after ? after_status : own_status;
            assign leave[s] = s6_present[s] & ~parks;
            assign status[s*4 +: 4] = lane_status[s];
            assign pool[s*6 +: 6] = valid_hit ? valid_fields[5:0] : own_pool;
            assign port[s*16 +: 16] = valid_hit ? valid_fields[21:6] : own_port;
            assign xlat[s] = (lane_status[s] == XLAT_OWN) | (lane_status[s] == XLAT_CONTEXT);
            assign l4[s] = lane_status[s] == XLAT_OWN;
            assign s6_release[s] = r5_claim[s];

            // A lookup that met a valid context at S5 changes nothing, because
            // only a scrub can take a valid context away and it cancels on
            // this lane. Its claim is known to go back in this cycle.
            wire pair_insert = (s == 0) & s6_follow & (s6_op[3:2] == OP_INSERT);

            assign s6_idle_release[s] = r5_claim[s] & lookup & ~pair_insert & (|r5_hit[s]) &
                                        (r5_fields[s][1:0] == STATE_VALID);
        end
    endgenerate

    // S5 SCRUB SLOTS
    // A scrub cancels when a lane reads its row from S2 on, when the window
    // or the history holds a change of the row, or when a lane or a scrub
    // changed the row at S6 in the cycle before. Lanes issued with a scrub,
    // and the other scrub, use other banks.
    reg [3:0] r5_scrub_free [0:1];
    reg [3:0] r5_scrub_select [0:1];
    reg       r5_scrub_more [0:1];
    reg [6:0] r5_scrub_head [0:1];
    reg [6:0] r5_scrub_tail [0:1];
    reg       r5_scrub_busy [0:1];
    reg [3:0] r5_scrub_same [0:1];     // row of lanes 0 and 1, scrubs A and B at S6

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_scrub_merge
            wire [2:0]  bank = s5_scrub_bank[s*3 +: 3];
            wire [7:0]  row = s5_scrub_row[s*8 +: 8];

            wire [3:0] aged_valid = digest_bus[bank*176+8 +: 4];
            wire [3:0] aged_pending = digest_bus[bank*176+12 +: 4];

            // The first aged pending context hands its list to the release engine
            wire [3:0] select = {aged_pending[3] & ~(|aged_pending[2:0]), aged_pending[2] & ~(|aged_pending[1:0]),
                                 aged_pending[1] & ~aged_pending[0], aged_pending[0]};
            wire [6:0] head = ({7{select[0]}} & digest_bus[bank*176+26 +: 7]) | ({7{select[1]}} & digest_bus[bank*176+66 +: 7]) |
                              ({7{select[2]}} & digest_bus[bank*176+106 +: 7]) | ({7{select[3]}} & digest_bus[bank*176+146 +: 7]);
            wire [6:0] tail = ({7{select[0]}} & digest_bus[bank*176+33 +: 7]) | ({7{select[1]}} & digest_bus[bank*176+73 +: 7]) |
                              ({7{select[2]}} & digest_bus[bank*176+113 +: 7]) | ({7{select[3]}} & digest_bus[bank*176+153 +: 7]);

            reg     in_flight;
            integer f;

            always @(*) begin
                in_flight = 1'b0;
                for (f = 0; f < 6; f = f + 1) begin
                    in_flight = in_flight | (flight_valid[f] & (flight_bank[f*3 +: 3] == bank) & (flight_row[f*8 +: 8] == row));
                end
            end

            always @(posedge clk) begin
                r5_scrub_free[s] <= aged_valid;
                r5_scrub_select[s] <= select;
                r5_scrub_more[s] <= (aged_pending & ~select) != 4'd0;
                r5_scrub_head[s] <= head;
                r5_scrub_tail[s] <= tail;
                r5_scrub_busy[s] <= in_flight | scrub_row_busy[s];
                r5_scrub_same[s][0] <= (s6_bank[2:0] == bank) & (s6_row[7:0] == row);
                r5_scrub_same[s][1] <= (s6_bank[5:3] == bank) & (s6_row[15:8] == row);
                r5_scrub_same[s][2] <= (s6_scrub_bank[2:0] == bank) & (s6_scrub_row[7:0] == row);
                r5_scrub_same[s][3] <= (s6_scrub_bank[5:3] == bank) & (s6_scrub_row[15:8] == row);
            end
        end
    endgenerate

    // S6 SCRUB SLOTS
    // The scrub frees every aged valid context and the first aged pending one.
    // It keeps the pending one while the list queue is short of room, and a
    // row left with an aged context is visited again.
    wire [1:0] scrub_done;
    wire [1:0] scrub_more;
    reg  [1:0] previous_scrub;

    always @(posedge clk) begin
        if (!rst_n) begin
            previous_scrub <= 2'd0;
        end else begin
            previous_scrub <= scrub_done;
        end
    end

    // Changes made at S6 in the last cycle, lanes 0 and 1, scrubs A and B
    wire [3:0] previous_change = {previous_scrub, previous_valid[1], previous_valid[0]};

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_scrub
            wire [2:0] bank = s6_scrub_bank[s*3 +: 3];
            wire [7:0] row = s6_scrub_row[s*8 +: 8];
            wire       issuing_0 = flight_valid[0] & (flight_bank[2:0] == bank) & (flight_row[7:0] == row);
            wire       issuing_1 = flight_valid[1] & (flight_bank[5:3] == bank) & (flight_row[15:8] == row);
            wire       changed_before = |(previous_change & r5_scrub_same[s]);
            wire       clear = s6_scrub[s] & ~r5_scrub_busy[s] & ~changed_before & ~issuing_0 & ~issuing_1;
            wire       go = clear & scrub_create_ok;
            wire [3:0] pending = scrub_push_ok ? r5_scrub_select[s] : 4'd0;
            wire [3:0] mask = r5_scrub_free[s] | pending;
            wire       found = (r5_scrub_free[s] | r5_scrub_select[s]) != 4'd0;
            wire       left = (r5_scrub_select[s] != 4'd0) & (r5_scrub_more[s] | ~scrub_push_ok);

            assign scrub_ready[s] = clear & (mask != 4'd0);
            assign scrub_done[s] = go & (mask != 4'd0);
            assign scrub_may_create[s] = s6_scrub[s] & found & ~r5_scrub_busy[s];
            assign scrub_more[s] = s6_scrub[s] & ((~go & found) | (go & left));
            assign push_valid[2+s] = go & (pending != 4'd0);
            assign push_head[(2+s)*7 +: 7] = r5_scrub_head[s];
            assign push_tail[(2+s)*7 +: 7] = r5_scrub_tail[s];
            assign push_aged[2+s] = 1'b1;
            assign push_pool[(2+s)*6 +: 6] = 6'd0;
            assign push_port[(2+s)*16 +: 16] = 16'd0;
            assign create_mask[(2+s)*4 +: 4] = mask;
            assign create_word[(2+s)*128 +: 128] = 128'd0;
        end
    endgenerate

    assign create_valid[3:2] = scrub_done;
    assign create_bank[11:6] = s6_scrub_bank;
    assign create_row[31:16] = s6_scrub_row;
    assign may_create = {s6_scrub, r5_claim[1], r5_claim[0]};

    assign revisit = scrub_more;
    assign revisit_bank = s6_scrub_bank;
    assign revisit_row = s6_scrub_row;

    // LANE CHANGES
    // A follower's change replaces the change that lane 0 made to the same
    // context, so the pair takes one entry. The pair shares one key, so only
    // the fields above the key wait for the late pair select. Lane 1 never
    // creates beside a follower, so its word goes out unselected.
    wire pair = s6_follow & change_valid[1];

    assign create_valid[1:0] = s6_follow ? {1'b0, |change_valid} : change_valid;
    assign create_bank[5:0] = s6_bank;
    assign create_row[15:0] = s6_row;
    assign create_mask[7:0] = pair ? {4'd0, change_mask[7:4]} : change_mask;
    assign create_word[255:128] = change_word[255:128];
    assign create_word[127:88] = pair ? change_word[255:216] : change_word[127:88];
    assign create_word[87:0] = change_word[87:0];

endmodule
