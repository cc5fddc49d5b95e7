// ------------------------------------------------------------------
// sie_sram_256x64.sv   Single-port 256x64 SRAM wrapper
// ------------------------------------------------------------------

module sie_sram_256x64 (
    input  logic           clk,
    input  logic           scan_en,
    input  logic           ce,
    input  logic           we,
    input  logic [7:0]     address,
    input  logic [63:0]    wdata,
    output logic [63:0]    rdata
);

    // Chip enable held off during scan shift, so shifting never writes the array
    logic ce_functional;

    assign ce_functional = ce & ~scan_en;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (ce_functional),
        .we_in   (we),
        .addr_in (address),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
