// ------------------------------------------------------------------
// fakeram_models.v   Functional models of the two SRAM macros
// ------------------------------------------------------------------

// Pin names and widths follow the kit's LEF and Liberty views. A write
// stores the word as given (the kit's own model ORs it into the old word),
// and the read port returns the word held before the edge. With ce_in low
// the read port keeps its last word. Memory and read port start at zero.

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] memory [0:255];

    integer i;

    initial begin
        rd_out = 128'd0;
        for (i = 0; i < 256; i = i + 1)
            memory[i] = 128'd0;
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] memory [0:255];

    integer i;

    initial begin
        rd_out = 64'd0;
        for (i = 0; i < 256; i = i + 1)
            memory[i] = 64'd0;
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end
endmodule
