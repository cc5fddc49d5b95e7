// ------------------------------------------------------------------
// sie_xcheck_tb.sv   Four-state check of control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module sie_xcheck_tb;

    localparam int BEATS  = 192;
    localparam int CYCLES = 12000;

    logic         clk_core = 1'b0;
    logic         clk_fabric = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_fabric_n = 1'b0;
    logic         in_valid = 1'b0;
    logic [127:0] in_data = '0;
    logic         in_ready;
    logic         eg_valid;
    logic         eg_last;
    logic [63:0]  eg_data;
    logic         eg_ready = 1'b1;
    logic         scan_en = 1'b0;
    logic [11:0]  scan_in = '0;
    logic [11:0]  scan_out;

    logic [127:0] beats [0:BEATS-1];
    int           next_beat = 0;
    int           faults = 0;
    int           egress_beats = 0;
    bit           checking = 1'b0;
    bit           hold_reset = 1'b0;

    sie dut (.*);

    always #0.4445 clk_core = ~clk_core;
    always #1.0 clk_fabric = ~clk_fabric;

    // Stimulus
    always @(posedge clk_core) begin
        if (in_valid && in_ready === 1'b1) begin
            next_beat <= next_beat + 1;
        end
    end

    always @(negedge clk_core) begin
        in_valid <= checking && next_beat < BEATS;
        in_data  <= beats[next_beat < BEATS ? next_beat : 0];
    end

    // Control outputs
    always @(posedge clk_core) begin
        if (checking && $isunknown(in_ready)) begin
            faults++;
            if (faults < 5) $display("unknown in_ready at %0t", $time);
        end
    end

    always @(posedge clk_fabric) begin
        if (checking && ($isunknown(eg_valid) || $isunknown(eg_last))) begin
            faults++;
            if (faults < 5) $display("unknown eg_valid or eg_last at %0t", $time);
        end
        if (checking && eg_valid === 1'b1) begin
            egress_beats++;
            if ($isunknown(eg_data)) begin
                faults++;
                if (faults < 5) $display("unknown eg_data at %0t", $time);
            end
        end
    end

    initial begin
        $readmemh("tests/cases/workload.in.hex", beats);
        hold_reset = $test$plusargs("no_reset");

        // Both resets for eight fabric cycles
        rst_core_n   = hold_reset;
        rst_fabric_n = hold_reset;
        repeat (8) @(posedge clk_fabric);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        repeat (4) @(posedge clk_fabric);
        checking = 1'b1;

        repeat (CYCLES) @(posedge clk_core);
        $display("%0d beats taken, %0d egress beats, %0d unknown values", next_beat, egress_beats, faults);
        if (faults == 0 && egress_beats > 0) $display("XCHECK PASS");
        else $display("XCHECK FAIL");
        $finish;
    end

endmodule
