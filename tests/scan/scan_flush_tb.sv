// ------------------------------------------------------------------
// scan_flush_tb.sv   Shift of a pattern through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int MAX_CYCLES = 65536;

    logic         clk_core = 1'b0;
    logic         clk_fabric = 1'b0;
    logic         rst_core_n = 1'b1;
    logic         rst_fabric_n = 1'b1;
    logic         in_valid = 1'b0;
    logic [127:0] in_data = '0;
    logic         in_ready;
    logic         eg_valid;
    logic         eg_last;
    logic [63:0]  eg_data;
    logic         eg_ready = 1'b0;
    logic         scan_en = 1'b1;
    logic [11:0]  scan_in = '0;
    logic [11:0]  scan_out;

    logic [11:0]  pattern [0:MAX_CYCLES-1];
    string        pattern_file;
    string        response_file;
    int           cycles;
    int           response;

    sie dut (.*);

    // Shift cycles
    // Both clocks run at the 5 ns shift period, clk_fabric 1 ns behind clk_core. scan_out is
    // recorded at the start of each cycle, before scan_in changes and before either edge, so a
    // chain of n flops returns bit t at record t + n.
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) ||
            !$value$plusargs("response=%s", response_file) ||
            !$value$plusargs("cycles=%d", cycles)) begin
            $display("SCAN FLUSH TB ERROR: +pattern, +response and +cycles are needed");
            $fatal(1);
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FLUSH TB ERROR: %0d cycles, at most %0d", cycles, MAX_CYCLES);
            $fatal(1);
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $display("SCAN FLUSH TB ERROR: cannot write %s", response_file);
            $fatal(1);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            $fwrite(response, "%b\n", scan_out);
            scan_in = pattern[cycle];
            #1.0 clk_core = 1'b1;
            #1.0 clk_fabric = 1'b1;
            #1.0 clk_core = 1'b0;
            #1.0 clk_fabric = 1'b0;
            #1.0;
        end

        $fclose(response);
        $display("SCAN FLUSH TB DONE: %0d cycles", cycles);
        $finish;
    end

endmodule
