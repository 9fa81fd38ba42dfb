// APB register interface with its core-side register file.
module nat_apb_regs (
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
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    output wire         scrub_enable,
    output wire [7:0]   age_limit,
    input  wire         init_done,
    output wire         pool_write_en,
    output wire [5:0]   pool_write_idx,
    output wire [31:0]  pool_write_data,
    output wire [5:0]   pool_read_idx,
    input  wire [31:0]  pool_read_data,
    input  wire [351:0] counters,
    output wire         bist_start,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire         bist_pass,
    input  wire [3:0]   bist_groups,
    input  wire [33:0]  bist_fail,
    input  wire [15:0]  bist_cycles
);

    // HANDSHAKE SIGNALS

    wire        request_toggle;
    wire        request_write;
    wire [9:0]  request_addr;
    wire [31:0] request_wdata;
    wire        acknowledge_toggle;
    wire [31:0] response_rdata;
    wire        response_error;

    // APB SIDE

    // Each side takes the other's synchronized reset, which asserts with its
    // pin and releases after it, as the input of its own link reset.
    nat_apb_slave u_slave (
        .clk                (apb_clk),
        .rst_n              (apb_rst_n),
        .core_rst_n_async   (core_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_addr       (request_addr),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_rdata     (response_rdata),
        .response_error     (response_error)
    );

    // CORE SIDE

    nat_core_regs u_core (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .apb_rst_n_async    (apb_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_addr       (request_addr),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_rdata     (response_rdata),
        .response_error     (response_error),
        .scrub_enable       (scrub_enable),
        .age_limit          (age_limit),
        .init_done          (init_done),
        .bist_start         (bist_start),
        .bist_busy          (bist_busy),
        .bist_done          (bist_done),
        .bist_pass          (bist_pass),
        .bist_groups        (bist_groups),
        .bist_fail          (bist_fail),
        .bist_cycles        (bist_cycles),
        .pool_write_en      (pool_write_en),
        .pool_write_idx     (pool_write_idx),
        .pool_write_data    (pool_write_data),
        .pool_read_idx      (pool_read_idx),
        .pool_read_data     (pool_read_data),
        .counters           (counters)
    );

endmodule
