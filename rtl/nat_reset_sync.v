// Reset synchronizer with asynchronous assertion and a test bypass.
module nat_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg [1:0] stages;

    // Only flops in the design with an asynchronous reset
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // Scan drives the reset from the pin
    assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
