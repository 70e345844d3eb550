// Behavioural stand-in for the kit cell sg13g2_slgcp_1, used only under Icarus, which rejects
// the kit standard-cell model file ("ifnone with an edge-sensitive path is not supported").
// Same pins and function: the enable is latched while CLK is low and gates CLK.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latch;

    always @(*)
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
