// Init sweep that writes every context row free after reset and after BIST.
module nat_init_sweep (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       sweep_start,

    output wire       sweep_active,
    output wire [7:0] sweep_row,
    output wire       init_done
);

    reg       active;
    reg [7:0] row;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b1;
            row <= 8'd0;
        end else if (sweep_start) begin
            active <= 1'b1;
            row <= 8'd0;
        end else if (active) begin
            row <= row + 8'd1;
            if (row == 8'd255) begin
                active <= 1'b0;
            end
        end
    end

    assign sweep_active = active;
    assign sweep_row = row;
    assign init_done = ~active & ~sweep_start;

endmodule
