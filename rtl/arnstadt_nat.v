// Fragment-aware IPv4 source address rewriter for one pipe.
module arnstadt_nat #(
    parameter LANES = 2
) (
    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [511:0] in_data,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [511:0] out_data,

    input  wire [15:0]  ts_now,

    input  wire         apb_clk,
    input  wire         apb_rst_n,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // CLOCK ROOTS
    wire core_root_clk;
    wire apb_root_clk;

    nat_clock_mux u_core_clock_mux (
        .func_clk  (core_clk),
        .test_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_root_clk)
    );

    nat_clock_mux u_apb_clock_mux (
        .func_clk  (apb_clk),
        .test_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (apb_root_clk)
    );

    // RESET SYNCHRONIZERS
    wire core_rst_n_sync;
    wire core_port_rst_n;
    wire apb_rst_n_sync;

    nat_reset_sync u_core_reset_sync (
        .clk       (core_root_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_sync)
    );

    // The core reset reaches every control flop through a large buffer tree,
    // so the gates on in_ready and out_valid take theirs from a synchronizer
    // of their own to meet the port budget. Both assert at once. A release
    // one cycle apart is harmless, because the pipeline is empty then and
    // in_ready waits for the init sweep.
    nat_reset_sync u_core_port_reset_sync (
        .clk       (core_root_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_port_rst_n)
    );

    nat_reset_sync u_apb_reset_sync (
        .clk       (apb_root_clk),
        .rst_n_in  (apb_rst_n),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n_sync)
    );

    // REGISTER FILE
    wire [5:0]   pool_write_idx;
    wire [31:0]  pool_write_data;
    wire         pool_write_en;
    wire [5:0]   pool_read_idx;
    wire [31:0]  pool_read_data;
    wire [351:0] counters;
    wire         scrub_enable;
    wire [7:0]   age_limit;
    wire         init_done;
    wire         bist_start;
    wire         bist_busy;
    wire         bist_done;
    wire         bist_pass;
    wire [3:0]   bist_groups;
    wire [33:0]  bist_fail_vector;
    wire [15:0]  bist_cycles;
    wire         apb_pready_reg;

    nat_apb_regs u_regs (
        .apb_clk         (apb_root_clk),
        .apb_rst_n       (apb_rst_n_sync),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready_reg),
        .apb_pslverr     (apb_pslverr),
        .core_clk        (core_root_clk),
        .core_rst_n      (core_rst_n_sync),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scrub_enable    (scrub_enable),
        .age_limit       (age_limit),
        .init_done       (init_done),
        .pool_write_en   (pool_write_en),
        .pool_write_idx  (pool_write_idx),
        .pool_write_data (pool_write_data),
        .pool_read_idx   (pool_read_idx),
        .pool_read_data  (pool_read_data),
        .counters        (counters),
        .bist_start      (bist_start),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_pass       (bist_pass),
        .bist_groups     (bist_groups),
        .bist_fail       (bist_fail_vector),
        .bist_cycles     (bist_cycles)
    );

    // MEMORY BIST
    wire        bist_request;
    wire        bist_drained;
    wire        sweep_start;
    wire [14:0] bist_bus;
    wire [33:0] bist_fail;

    nat_bist_engine u_bist (
        .clk          (core_root_clk),
        .rst_n        (core_rst_n_sync),
        .scan_en      (scan_en),
        .start        (bist_start),
        .bist_request (bist_request),
        .bist_drained (bist_drained),
        .sweep_start  (sweep_start),
        .init_done    (init_done),
        .bist_bus     (bist_bus),
        .bist_fail    (bist_fail),
        .busy         (bist_busy),
        .done         (bist_done),
        .pass         (bist_pass),
        .groups       (bist_groups),
        .fail_vector  (bist_fail_vector),
        .cycles       (bist_cycles)
    );

    // INPUT STAGE
    wire         input_ready;
    wire         r0_valid;
    wire [511:0] r0_data;
    wire         r0_ready;
    wire         hold_input;
    wire         output_hold_next;
    wire         release_beat_ok;
    wire         in_accept = in_valid & input_ready;

    nat_input_stage u_input (
        .clk         (core_root_clk),
        .rst_n       (core_rst_n_sync),
        .scan_en     (scan_en),
        .in_valid    (in_valid),
        .in_ready    (input_ready),
        .in_data     (in_data),
        .init_done   (init_done),
        .hold_input  (hold_input),
        .output_hold_next (output_hold_next),
        .r0_valid    (r0_valid),
        .r0_data     (r0_data),
        .r0_ready    (r0_ready)
    );

    // FRAGMENT ENGINE
    // Holds the context banks (u_bank) and the park buffer (u_park) with
    // their macros.
    wire                 r6_valid;
    wire [LANES-1:0]     r6_lane_valid;
    wire [LANES*256-1:0] r6_desc;
    wire [LANES*6-1:0]   r6_pool;
    wire [LANES*16-1:0]  r6_port;
    wire [LANES-1:0]     r6_xlat;
    wire [LANES-1:0]     r6_l4;
    wire [1:0]           parked_count;

    nat_frag_engine #(
        .LANES (LANES)
    ) u_frag (
        .clk             (core_root_clk),
        .rst_n           (core_rst_n_sync),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .r0_valid        (r0_valid),
        .r0_data         (r0_data),
        .r0_ready        (r0_ready),
        .in_accept       (in_accept),
        .hold_input      (hold_input),
        .r6_valid        (r6_valid),
        .r6_lane_valid   (r6_lane_valid),
        .r6_desc         (r6_desc),
        .r6_pool         (r6_pool),
        .r6_port         (r6_port),
        .r6_xlat         (r6_xlat),
        .r6_l4           (r6_l4),
        .release_beat_ok (release_beat_ok),
        .parked_count    (parked_count),
        .scrub_enable    (scrub_enable),
        .age_limit       (age_limit),
        .ts_now          (ts_now),
        .init_done       (init_done),
        .bist_request    (bist_request),
        .bist_drained    (bist_drained),
        .sweep_start     (sweep_start),
        .bist_bus        (bist_bus),
        .bist_fail       (bist_fail)
    );

    // POOL TABLE
    wire [LANES*32-1:0] lane_pool_data;

    nat_pool_table #(
        .LANES (LANES)
    ) u_pool (
        .clk        (core_root_clk),
        .rst_n      (core_rst_n_sync),
        .scan_en    (scan_en),
        .write_en   (pool_write_en),
        .write_idx  (pool_write_idx),
        .write_data (pool_write_data),
        .lane_idx   (r6_pool),
        .lane_data  (lane_pool_data),
        .read_idx   (pool_read_idx),
        .read_data  (pool_read_data)
    );

    // LANE COUNT
    // Only the two-lane block is built and verified, so any other value stops
    // elaboration.
    generate
        if (LANES != 2) begin : g_lanes_not_built
            $error("arnstadt_nat is built and verified for LANES = 2 only");
        end
    endgenerate

    // REWRITE LANES
    wire [LANES-1:0] r8_lane_valid;
    wire [511:0]     r8_beat;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            nat_rewrite u_rewrite (
                .clk       (core_root_clk),
                .rst_n     (core_rst_n_sync),
                .scan_en   (scan_en),
                .r6_valid  (r6_valid & r6_lane_valid[lane]),
                .r6_desc   (r6_desc[lane*256 +: 256]),
                .r6_xlat   (r6_xlat[lane]),
                .r6_l4     (r6_l4[lane]),
                .r6_port   (r6_port[lane*16 +: 16]),
                .pool_data (lane_pool_data[lane*32 +: 32]),
                .r8_valid  (r8_lane_valid[lane]),
                .r8_desc   (r8_beat[lane*256 +: 256])
            );
        end

        // One lane leaves the upper half of every beat empty
        if (LANES == 1) begin : g_single_lane
            assign r8_beat[511:256] = 256'd0;
        end
    endgenerate

    // OUTPUT FIFO
    wire         output_valid;
    wire [511:0] output_data;

    nat_output_fifo u_output (
        .clk             (core_root_clk),
        .rst_n           (core_rst_n_sync),
        .scan_en         (scan_en),
        .push            (|r8_lane_valid),
        .push_data       (r8_beat),
        .out_valid       (output_valid),
        .out_ready       (out_ready),
        .out_data        (output_data),
        .output_hold_next (output_hold_next),
        .release_beat_ok (release_beat_ok)
    );

    // COUNTERS
    wire [LANES-1:0]   out_lane_valid;
    wire [LANES*4-1:0] out_status;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_out_lane
            assign out_lane_valid[lane] = output_data[lane*256];
            assign out_status[lane*4 +: 4] = output_data[lane*256+246 +: 4];
        end
    endgenerate

    nat_stats #(
        .LANES (LANES)
    ) u_stats (
        .clk            (core_root_clk),
        .rst_n          (core_rst_n_sync),
        .scan_en        (scan_en),
        .in_fire        (in_accept),
        .in_lane_valid  ({in_data[256], in_data[0]}),
        .out_fire       (output_valid & out_ready),
        .out_lane_valid (out_lane_valid),
        .out_status     (out_status),
        .parked_count   (parked_count),
        .counters       (counters)
    );

    // PORTS
    // Each handshake output passes one gate with its domain's reset, so no
    // transfer completes while the logic behind the port is in reset.
    assign in_ready = input_ready & core_port_rst_n;
    assign out_valid = output_valid & core_port_rst_n;
    assign apb_pready = apb_pready_reg & apb_rst_n_sync;
    assign out_data = output_data;

    // Scan chains are stitched in the layout
    assign scan_out = 16'h0000;

endmodule
