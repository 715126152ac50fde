// Behavioural model of the kit's ICG cell for the project's own Icarus runs.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    reg enable_latch;

    // LATCH OPEN WHILE CLOCK LOW
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule

// Stronger drives, as the clock tree stage sizes the gates
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
