// Source address and port rewrite with incremental checksum update for one lane.
module nat_rewrite (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         r6_valid,
    input  wire [255:0] r6_desc,
    input  wire         r6_xlat,
    input  wire         r6_l4,
    input  wire [15:0]  r6_port,
    input  wire [31:0]  pool_data,   // pool entry read at S7

    output wire         r8_valid,
    output wire [255:0] r8_desc
);

    localparam [7:0] PROTO_ICMP = 8'd1;
    localparam [7:0] PROTO_TCP  = 8'd6;
    localparam [7:0] PROTO_UDP  = 8'd17;

    // One's complement fold of a binary sum, with the end-around carry done
    // by carry select. The result lies in 1 to 0xFFFF, or in 0 to 0xFFFE with
    // zero_low set; the latter turns a UDP result of zero into all ones once
    // inverted, because zero would read as no checksum.
    function [15:0] fold;
        input [19:0] sum;
        input        zero_low;
        reg   [16:0] low;
        reg   [16:0] low_plus_one;
        reg          wrap;
        begin
            low = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
            low_plus_one = {1'b0, sum[15:0]} + {13'd0, sum[19:16]} + 17'd1;
            wrap = zero_low ? low_plus_one[16] : low[16];
            fold = wrap ? low_plus_one[15:0] : low[15:0];
        end
    endfunction

    // S7 FIELDS
    wire [31:0] old_src = r6_desc[65:34];
    wire [7:0]  proto = r6_desc[105:98];
    wire [15:0] old_ip_csum = r6_desc[151:136];
    wire [15:0] old_sport = r6_desc[167:152];
    wire [15:0] old_l4_csum = r6_desc[183:168];

    wire is_tcp = proto == PROTO_TCP;
    wire is_udp = proto == PROTO_UDP;
    wire is_icmp = proto == PROTO_ICMP;
    wire l4_known = is_tcp | is_udp | is_icmp;
    wire pseudo = is_tcp | is_udp;

    // S7 PARTIAL SUMS
    // Every term that does not depend on the pool entry is added here, as
    // plain binary sums. Both L4 sums are kept, so that the protocol decode
    // stays off the adders.
    wire [16:0] old_src_sum = {1'b0, ~old_src[31:16]} + {1'b0, ~old_src[15:0]};
    wire [17:0] ip_partial = {2'b00, ~old_ip_csum} + {1'b0, old_src_sum};
    wire [17:0] l4_plain_partial = {2'b00, ~old_l4_csum} + {2'b00, ~old_sport} + {2'b00, r6_port};
    wire [18:0] l4_pseudo_partial = {3'b000, ~old_l4_csum} + {3'b000, ~old_sport} + {3'b000, r6_port} + {2'b00, old_src_sum};

    // The new address is added up behind the pool read, which leaves S8
    // with two-term sums.
    wire [16:0] new_src_sum = {1'b0, pool_data[31:16]} + {1'b0, pool_data[15:0]};

    // R7 CONTROL
    reg r7_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            r7_valid <= 1'b0;
        end else begin
            r7_valid <= r6_valid;
        end
    end

    // R7 DATA
    wire r7_clk;

    nat_clock_gate u_r7_gate (
        .clk       (clk),
        .enable    (r6_valid),
        .scan_en   (scan_en),
        .gated_clk (r7_clk)
    );

    reg [255:0] r7_desc;
    reg [31:0]  r7_address;
    reg [16:0]  r7_address_sum;
    reg [15:0]  r7_port;
    reg [17:0]  r7_ip_partial;
    reg [17:0]  r7_l4_plain_partial;
    reg [18:0]  r7_l4_pseudo_partial;
    reg         r7_xlat;
    reg         r7_l4_rewrite;
    reg         r7_pseudo;
    reg         r7_udp;
    reg         r7_udp_no_csum;

    always @(posedge r7_clk) begin
        r7_desc <= r6_desc;
        r7_address <= pool_data;
        r7_address_sum <= new_src_sum;
        r7_port <= r6_port;
        r7_ip_partial <= ip_partial;
        r7_l4_plain_partial <= l4_plain_partial;
        r7_l4_pseudo_partial <= l4_pseudo_partial;
        r7_xlat <= r6_xlat;
        r7_l4_rewrite <= r6_xlat & r6_l4 & l4_known;
        r7_pseudo <= pseudo;
        r7_udp <= is_udp;
        r7_udp_no_csum <= is_udp & (old_l4_csum == 16'h0000);
    end

    // S8 CHECKSUMS
    wire [19:0] ip_total = {2'b00, r7_ip_partial} + {3'b000, r7_address_sum};
    wire [19:0] l4_pseudo_total = {1'b0, r7_l4_pseudo_partial} + {3'b000, r7_address_sum};
    wire [19:0] l4_total = r7_pseudo ? l4_pseudo_total : {2'b00, r7_l4_plain_partial};

    wire [15:0] new_ip_csum = ~fold(ip_total, 1'b0);
    wire [15:0] new_l4_csum = ~fold(l4_total, r7_udp);

    // S8 FIELD SWAP
    wire        rewrite_l4_csum = r7_l4_rewrite & ~r7_udp_no_csum;
    wire [31:0] out_src = r7_xlat ? r7_address : r7_desc[65:34];
    wire [15:0] out_ip_csum = r7_xlat ? new_ip_csum : r7_desc[151:136];
    wire [15:0] out_sport = r7_l4_rewrite ? r7_port : r7_desc[167:152];
    wire [15:0] out_l4_csum = rewrite_l4_csum ? new_l4_csum : r7_desc[183:168];

    wire [255:1] s8_desc = {r7_desc[255:184], out_l4_csum, out_sport, out_ip_csum, r7_desc[135:66], out_src, r7_desc[33:1]};

    // R8 CONTROL
    // desc_valid is kept out of the gated register, so that an idle lane
    // never shows stale data as a descriptor.
    reg r8_valid_reg;
    reg r8_desc_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            r8_valid_reg <= 1'b0;
            r8_desc_valid <= 1'b0;
        end else begin
            r8_valid_reg <= r7_valid;
            r8_desc_valid <= r7_valid & r7_desc[0];
        end
    end

    // R8 DATA
    wire r8_clk;

    nat_clock_gate u_r8_gate (
        .clk       (clk),
        .enable    (r7_valid),
        .scan_en   (scan_en),
        .gated_clk (r8_clk)
    );

    reg [255:1] r8_desc_reg;

    always @(posedge r8_clk) begin
        r8_desc_reg <= s8_desc;
    end

    assign r8_valid = r8_valid_reg;
    assign r8_desc = {r8_desc_reg, r8_desc_valid};

endmodule
