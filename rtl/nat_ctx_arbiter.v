// Bank arbitration: init sweep, lane reads, window writes and scrubber reads.
module nat_ctx_arbiter #(
    parameter ENTRIES = 12
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   sweep_active,
    input  wire [7:0]             sweep_row,

    input  wire [1:0]             read_valid,
    input  wire [5:0]             read_bank,
    input  wire [15:0]            read_row,
    input  wire [175:0]           read_key,

    input  wire [ENTRIES-1:0]     pending,
    input  wire [ENTRIES*4-1:0]   fresh,
    input  wire [11:0]            fresh_bank,
    input  wire [ENTRIES*3-1:0]   entry_bank,
    input  wire [ENTRIES*8-1:0]   entry_row,
    input  wire [ENTRIES*4-1:0]   entry_mask,
    input  wire [ENTRIES*128-1:0] entry_word,
    output wire [ENTRIES-1:0]     issue_0,
    output wire [ENTRIES-1:0]     issue_1,

    input  wire                   scrub_allow,
    input  wire [5:0]             scrub_bank,      // candidates A and B
    input  wire [15:0]            scrub_row,
    output wire                   scrub_issue_a,
    output wire                   scrub_issue_b,

    output wire [7:0]             bank_scrub,
    output wire [31:0]            bank_ce,
    output wire [31:0]            bank_we,
    output wire [63:0]            bank_row,
    output wire [1023:0]          bank_data
);

    // LANE READS
    // Lane reads never share a bank, because S1 splits such beats.
    wire [7:0] lane_0_bank = read_valid[0] ? (8'd1 << read_bank[2:0]) : 8'd0;
    wire [7:0] lane_1_bank = read_valid[1] ? (8'd1 << read_bank[5:3]) : 8'd0;
    wire [7:0] read_busy = {8{sweep_active}} | lane_0_bank | lane_1_bank;

    // WRITE CANDIDATES
    // Two pending entries in different banks are chosen a cycle ahead, so the
    // bank requests only wait for the lane read banks. A candidate whose
    // entry was freed meanwhile is no longer pending and does not issue.
    reg               candidate_valid [0:1];
    reg [ENTRIES-1:0] candidate [0:1];
    reg [2:0]         candidate_bank [0:1];

    wire write_0 = candidate_valid[0] & (|(candidate[0] & pending)) & ~read_busy[candidate_bank[0]];
    wire write_1 = candidate_valid[1] & (|(candidate[1] & pending)) & ~read_busy[candidate_bank[1]];

    // FRESH WRITE
    // An entry created in the last cycle is not a candidate yet. It may still
    // take a bank that no lane read and no candidate uses, while fewer than
    // two candidates write, so the history still takes two a cycle at most.
    wire [7:0] write_banks = (write_0 ? (8'd1 << candidate_bank[0]) : 8'd0) |
                             (write_1 ? (8'd1 << candidate_bank[1]) : 8'd0);
    reg  [3:0] fresh_ok;
    integer    k;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            fresh_ok[k] = (|(fresh[k*ENTRIES +: ENTRIES] & pending)) & ~read_busy[fresh_bank[k*3 +: 3]] &
                          ~write_banks[fresh_bank[k*3 +: 3]];
        end
    end

    wire [3:0]         fresh_pick = fresh_ok & ~(fresh_ok - 4'd1);
    wire               write_2 = (|fresh_ok) & ~(write_0 & write_1);
    wire [ENTRIES-1:0] fresh_entry = ({ENTRIES{fresh_pick[0]}} & fresh[0 +: ENTRIES]) |
                                     ({ENTRIES{fresh_pick[1]}} & fresh[ENTRIES +: ENTRIES]) |
                                     ({ENTRIES{fresh_pick[2]}} & fresh[2*ENTRIES +: ENTRIES]) |
                                     ({ENTRIES{fresh_pick[3]}} & fresh[3*ENTRIES +: ENTRIES]);
    wire [2:0]         fresh_write_bank = ({3{fresh_pick[0]}} & fresh_bank[2:0]) | ({3{fresh_pick[1]}} & fresh_bank[5:3]) |
                                          ({3{fresh_pick[2]}} & fresh_bank[8:6]) | ({3{fresh_pick[3]}} & fresh_bank[11:9]);

    assign issue_0 = write_0 ? candidate[0] : (write_2 ? fresh_entry : {ENTRIES{1'b0}});
    assign issue_1 = write_1 ? candidate[1] : ((write_2 & write_0) ? fresh_entry : {ENTRIES{1'b0}});

    // NEXT CANDIDATES
    // Fresh entries wait a cycle before they can be candidates, which keeps
    // the fresh pick off this path.
    wire [ENTRIES-1:0] fresh_any = fresh[0 +: ENTRIES] | fresh[ENTRIES +: ENTRIES] | fresh[2*ENTRIES +: ENTRIES] |
                                   fresh[3*ENTRIES +: ENTRIES];
    wire [ENTRIES-1:0] candidate_issue = (write_0 ? candidate[0] : {ENTRIES{1'b0}}) | (write_1 ? candidate[1] : {ENTRIES{1'b0}});
    wire [ENTRIES-1:0] next_eligible = pending & ~candidate_issue & ~fresh_any;

    reg [ENTRIES-1:0] next_first;
    reg [2:0]         next_first_bank;
    reg               seen;
    integer           e;

    always @(*) begin
        seen = 1'b0;
        next_first_bank = 3'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            next_first[e] = next_eligible[e] & ~seen;
            seen = seen | next_eligible[e];
            next_first_bank = next_first_bank | ({3{next_first[e]}} & entry_bank[e*3 +: 3]);
        end
    end

    reg [ENTRIES-1:0] next_second;
    reg [2:0]         next_second_bank;
    reg               seen_other;

    always @(*) begin
        seen_other = 1'b0;
        next_second_bank = 3'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            next_second[e] = next_eligible[e] & (entry_bank[e*3 +: 3] != next_first_bank) & ~seen_other;
            seen_other = seen_other | (next_eligible[e] & (entry_bank[e*3 +: 3] != next_first_bank));
            next_second_bank = next_second_bank | ({3{next_second[e]}} & entry_bank[e*3 +: 3]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid[0] <= 1'b0;
            candidate_valid[1] <= 1'b0;
        end else begin
            candidate_valid[0] <= |next_first;
            candidate_valid[1] <= |next_second;
        end
    end

    always @(posedge clk) begin
        candidate[0] <= next_first;
        candidate[1] <= next_second;
        candidate_bank[0] <= next_first_bank;
        candidate_bank[1] <= next_second_bank;
    end

    // CANDIDATE DATA
    reg [7:0]   write_0_row;
    reg [3:0]   write_0_mask;
    reg [127:0] write_0_word;
    reg [7:0]   write_1_row;
    reg [3:0]   write_1_mask;
    reg [127:0] write_1_word;
    reg [7:0]   write_2_row;
    reg [3:0]   write_2_mask;
    reg [127:0] write_2_word;

    always @(*) begin
        write_0_row = 8'd0;
        write_0_mask = 4'd0;
        write_0_word = 128'd0;
        write_1_row = 8'd0;
        write_1_mask = 4'd0;
        write_1_word = 128'd0;
        write_2_row = 8'd0;
        write_2_mask = 4'd0;
        write_2_word = 128'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            write_0_row = write_0_row | ({8{candidate[0][e]}} & entry_row[e*8 +: 8]);
            write_0_mask = write_0_mask | ({4{candidate[0][e]}} & entry_mask[e*4 +: 4]);
            write_0_word = write_0_word | ({128{candidate[0][e]}} & entry_word[e*128 +: 128]);
            write_1_row = write_1_row | ({8{candidate[1][e]}} & entry_row[e*8 +: 8]);
            write_1_mask = write_1_mask | ({4{candidate[1][e]}} & entry_mask[e*4 +: 4]);
            write_1_word = write_1_word | ({128{candidate[1][e]}} & entry_word[e*128 +: 128]);
            write_2_row = write_2_row | ({8{fresh_entry[e]}} & entry_row[e*8 +: 8]);
            write_2_mask = write_2_mask | ({4{fresh_entry[e]}} & entry_mask[e*4 +: 4]);
            write_2_word = write_2_word | ({128{fresh_entry[e]}} & entry_word[e*128 +: 128]);
        end
    end

    wire [7:0] write_0_bank = write_0 ? (8'd1 << candidate_bank[0]) : 8'd0;
    wire [7:0] write_1_bank = write_1 ? (8'd1 << candidate_bank[1]) : 8'd0;
    wire [7:0] write_2_bank = write_2 ? (8'd1 << fresh_write_bank) : 8'd0;
    // The scrubber keeps off every bank that a candidate or a fresh entry may
    // write, whether or not the write goes, to keep the write picks off its path.
    wire [7:0] fresh_banks = ((|fresh[0 +: ENTRIES]) ? (8'd1 << fresh_bank[2:0]) : 8'd0) |
                             ((|fresh[ENTRIES +: ENTRIES]) ? (8'd1 << fresh_bank[5:3]) : 8'd0) |
                             ((|fresh[2*ENTRIES +: ENTRIES]) ? (8'd1 << fresh_bank[8:6]) : 8'd0) |
                             ((|fresh[3*ENTRIES +: ENTRIES]) ? (8'd1 << fresh_bank[11:9]) : 8'd0);
    wire [7:0] candidate_busy = (candidate_valid[0] ? (8'd1 << candidate_bank[0]) : 8'd0) |
                                (candidate_valid[1] ? (8'd1 << candidate_bank[1]) : 8'd0) | fresh_banks;

    // SCRUBBER READS
    // A scrubber free writes its bank six cycles after the read, while the
    // scrubber comes back to a bank every four cycles, so an idle block
    // loses few visits. A revisit in A may meet B's bank, and then B waits.
    wire       scrub_blocked_a = read_busy[scrub_bank[2:0]] | candidate_busy[scrub_bank[2:0]];
    wire       scrub_blocked_b = read_busy[scrub_bank[5:3]] | candidate_busy[scrub_bank[5:3]];
    wire       issue_a = scrub_allow & ~scrub_blocked_a;
    wire       issue_b = scrub_allow & ~scrub_blocked_b & ~(issue_a & (scrub_bank[5:3] == scrub_bank[2:0]));
    wire [7:0] scrub_busy = (issue_a ? (8'd1 << scrub_bank[2:0]) : 8'd0) |
                            (issue_b ? (8'd1 << scrub_bank[5:3]) : 8'd0);

    assign scrub_issue_a = issue_a;
    assign scrub_issue_b = issue_b;

    // BANK REQUESTS
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire sweep_here = sweep_active;
            wire lane_0_here = lane_0_bank[b];
            wire lane_1_here = lane_1_bank[b];
            wire write_0_here = write_0_bank[b];
            wire write_1_here = write_1_bank[b];
            wire write_2_here = write_2_bank[b];
            wire scrub_here = scrub_busy[b];
            wire read_here = lane_0_here | lane_1_here;

            assign bank_scrub[b] = scrub_here;
            // Only one user reaches a bank in a cycle.
            wire any_read = sweep_here | read_here | scrub_here;
            wire scrub_a_here = scrub_here & issue_a & (scrub_bank[2:0] == b);
            wire scrub_b_here = scrub_here & ~scrub_a_here;

            wire [3:0] write_mask = ({4{write_0_here}} & write_0_mask) | ({4{write_1_here}} & write_1_mask) |
                                    ({4{write_2_here}} & write_2_mask);

            assign bank_ce[b*4 +: 4] = {4{any_read}} | write_mask;
            assign bank_we[b*4 +: 4] = {4{sweep_here}} | write_mask;
            assign bank_row[b*8 +: 8] = ({8{sweep_here}} & sweep_row) |
                                        ({8{lane_0_here}} & read_row[7:0]) |
                                        ({8{lane_1_here}} & read_row[15:8]) |
                                        ({8{write_0_here}} & write_0_row) |
                                        ({8{write_1_here}} & write_1_row) |
                                        ({8{write_2_here}} & write_2_row) |
                                        ({8{scrub_a_here}} & scrub_row[7:0]) |
                                        ({8{scrub_b_here}} & scrub_row[15:8]);
            assign bank_data[b*128 +: 128] = ({128{lane_0_here}} & {40'd0, read_key[87:0]}) |
                                             ({128{lane_1_here}} & {40'd0, read_key[175:88]}) |
                                             ({128{write_0_here}} & write_0_word) |
                                             ({128{write_1_here}} & write_1_word) |
                                             ({128{write_2_here}} & write_2_word);
        end
    endgenerate

endmodule
