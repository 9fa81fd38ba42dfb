// Fragment classification, bank hash and lane key compare for both lanes of a beat.
module nat_classify (
    input  wire [1:0]   desc_valid,
    input  wire [1:0]   has_xlat,
    input  wire [1:0]   more_fragments,
    input  wire [1:0]   offset_nonzero,
    input  wire [175:0] key,          // ip_src, ip_dst, ip_proto, ip_id per lane
    input  wire         park_tight,

    output wire [3:0]   op,          // per lane: 0 none, 1 insert, 2 lookup
    output wire [5:0]   bank,
    output wire [15:0]  row,
    output wire         follow,      // lane 1 resolves from lane 0
    output wire         split,       // lanes must issue in two cycles
    output wire [1:0]   claim        // window entries the beat may need
);

    localparam OP_NONE = 2'd0;
    localparam OP_INSERT = 2'd1;
    localparam OP_LOOKUP = 2'd2;

    wire [1:0] reads;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            // CLASS
            wire first_fragment = more_fragments[lane] & ~offset_nonzero[lane];

            assign op[lane*2 +: 2] = ~desc_valid[lane] ? OP_NONE :
                                     offset_nonzero[lane] ? OP_LOOKUP :
                                     (first_fragment & has_xlat[lane]) ? OP_INSERT : OP_NONE;

            // HASH
            wire [87:0] lane_key = key[lane*88 +: 88];
            wire [10:0] hash = lane_key[10:0] ^ lane_key[21:11] ^ lane_key[32:22] ^ lane_key[43:33] ^
                               lane_key[54:44] ^ lane_key[65:55] ^ lane_key[76:66] ^ lane_key[87:77];

            assign bank[lane*3 +: 3] = hash[10:8];
            assign row[lane*8 +: 8] = hash[7:0];
            assign reads[lane] = op[lane*2 +: 2] != OP_NONE;
        end
    endgenerate

    // LANE PAIR
    wire same_key = key[87:0] == key[175:88];
    wire same_bank = bank[2:0] == bank[5:3];
    wire both_lookup = (op[1:0] == OP_LOOKUP) & (op[3:2] == OP_LOOKUP);

    // Two lookups may both park. While a park macro runs low, such beats
    // issue one lane a cycle, so that no macro takes two writes at once.
    assign split = (reads[0] & reads[1] & ((same_bank & ~same_key) | (park_tight & both_lookup)));
    assign follow = reads[0] & reads[1] & same_key & ~split;
    assign claim = {1'b0, reads[0]} + {1'b0, reads[1] & ~follow};

endmodule
