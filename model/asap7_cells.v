// Simulation models of the ASAP7 cells that the RTL instantiates.

module AO22x1_ASAP7_75t_L (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AO22x2_ASAP7_75t_L (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx1_ASAP7_75t_L (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
