// ------------------------------------------------------------------
// sie_sram_256x128.sv   Single-port 256x128 SRAM wrapper
// ------------------------------------------------------------------

module sie_sram_256x128 (
    input  logic           clk,
    input  logic           scan_en,
    input  logic           ce,
    input  logic           we,
    input  logic [7:0]     address,
    input  logic [127:0]   wdata,
    output logic [127:0]   rdata
);

    // Chip enable held off during scan shift, so shifting never writes the array
    logic ce_functional;

    assign ce_functional = ce & ~scan_en;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ce_functional),
        .we_in   (we),
        .addr_in (address),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
