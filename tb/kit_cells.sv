// behavioural models of the kit cells that the RTL instantiates

module AO22x2_ASAP7_75t_L (
    output wire Y,
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_L (
    output wire Y,
    input  wire A
);
    assign Y = ~A;
endmodule

// the enable is latched while the clock is low
module ICGx2_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);
    logic enabled;

    always_latch begin
        if (!CLK) enabled = ENA | SE;
    end

    assign GCLK = CLK & enabled;
endmodule
