// Acknowledge side of a toggle handshake between clock domains.
module nat_toggle_acknowledge (
    input  wire clk,
    input  wire link_rst_n,
    input  wire request_toggle,
    input  wire acknowledge,
    output reg  acknowledge_toggle,
    output wire pending
);

    wire request_sync;

    nat_sync2 #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (link_rst_n),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    always @(posedge clk) begin
        if (!link_rst_n) begin
            acknowledge_toggle <= 1'b0;
        end else if (acknowledge && pending) begin
            acknowledge_toggle <= request_sync;
        end
    end

    assign pending = request_sync ^ acknowledge_toggle;

endmodule
