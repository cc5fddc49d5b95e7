// ------------------------------------------------------------------
// icg_model.v   Four-state model of the ASAP7 clock gate cell
// ------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latched;

    always @(*) begin
        if (!CLK) enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;
endmodule
