// Request side of a toggle handshake between clock domains.
module nat_toggle_request (
    input  wire clk,
    input  wire link_rst_n,
    input  wire send,
    input  wire acknowledge_toggle,
    output reg  request_toggle,
    output wire pending
);

    wire acknowledge_sync;

    nat_sync2 #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (link_rst_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    // Both toggles clear while either domain is in reset. No edge is left
    // over for the partner to take as a new request.
    always @(posedge clk) begin
        if (!link_rst_n) begin
            request_toggle <= 1'b0;
        end else if (send && !pending) begin
            request_toggle <= ~request_toggle;
        end
    end

    assign pending = request_toggle ^ acknowledge_sync;

endmodule
