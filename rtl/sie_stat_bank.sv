// ------------------------------------------------------------------
// sie_stat_bank.sv   Statistics bank address map and port control
// ------------------------------------------------------------------

module sie_stat_bank #(
    parameter logic BANK = 1'b0
) (
    input  logic           clk,
    input  logic           reset,

    input  logic           accumulate_read,
    input  logic [7:0]     accumulate_read_word,
    input  logic           accumulate_read_slot,
    input  logic           accumulate_write,
    input  logic [7:0]     accumulate_write_word,
    input  logic           accumulate_write_slot,
    input  logic [127:0]   accumulate_write_data,
    output logic [127:0]   accumulate_data,

    input  logic           solve_bank,
    input  logic [1:0]     solve_read,
    input  logic [7:0]     solve_address0,
    input  logic [7:0]     solve_address1,
    output logic [127:0]   solve_data0,
    output logic [127:0]   solve_data1,

    output logic           mem0_ce,
    output logic           mem0_we,
    output logic [7:0]     mem0_address,
    output logic [127:0]   mem0_wdata,
    input  logic [127:0]   mem0_rdata,

    output logic           mem1_ce,
    output logic           mem1_we,
    output logic [7:0]     mem1_address,
    output logic [127:0]   mem1_wdata,
    input  logic [127:0]   mem1_rdata
);

    // ------------------------------------------------------------------
    // Word map
    // ------------------------------------------------------------------

    // Word w sits in memory w mod 2 at w / 2, subband B in the upper half.
    // Accumulation and solve never use one bank at the same time, so the
    // accumulate side simply takes precedence.
    logic          solve_owner;
    logic [1:0]    read_memory;
    logic [1:0]    write_memory;
    logic [7:0]    read_address;
    logic [7:0]    write_address;
    logic [1:0]    request_ce;
    logic [7:0]    request_address [2];

    assign solve_owner = solve_bank == BANK;

    assign read_memory[0]  = accumulate_read & ~accumulate_read_word[0];
    assign read_memory[1]  = accumulate_read & accumulate_read_word[0];
    assign write_memory[0] = accumulate_write & ~accumulate_write_word[0];
    assign write_memory[1] = accumulate_write & accumulate_write_word[0];

    assign read_address  = {accumulate_read_slot, accumulate_read_word[7:1]};
    assign write_address = {accumulate_write_slot, accumulate_write_word[7:1]};

    assign request_ce = read_memory | write_memory | (solve_read & {2{solve_owner}});

    always_comb begin
        if (write_memory[0]) begin
            request_address[0] = write_address;
        end else if (read_memory[0]) begin
            request_address[0] = read_address;
        end else begin
            request_address[0] = solve_address0;
        end

        if (write_memory[1]) begin
            request_address[1] = write_address;
        end else if (read_memory[1]) begin
            request_address[1] = read_address;
        end else begin
            request_address[1] = solve_address1;
        end
    end

    // ------------------------------------------------------------------
    // Memory ports
    // ------------------------------------------------------------------

    // Requests are registered here and reach the memories in the next cycle,
    // so that enable and address come from flops beside the macros. Write
    // data comes straight from the sequencer's result register.
    logic [1:0]    memory_ce;
    logic [1:0]    memory_we;
    logic [7:0]    memory_address [2];
    logic [1:0]    memory_read;

    always_ff @(posedge clk) begin
        if (reset) begin
            memory_ce <= 2'b00;
        end else begin
            memory_ce <= request_ce;
        end
    end

    always_ff @(posedge clk) begin
        memory_we         <= write_memory;
        memory_address[0] <= request_address[0];
        memory_address[1] <= request_address[1];
    end

    assign memory_read = memory_ce & ~memory_we;

    assign mem0_ce      = memory_ce[0];
    assign mem0_we      = memory_we[0];
    assign mem0_address = memory_address[0];
    assign mem0_wdata   = accumulate_write_data;

    assign mem1_ce      = memory_ce[1];
    assign mem1_we      = memory_we[1];
    assign mem1_address = memory_address[1];
    assign mem1_wdata   = accumulate_write_data;

    // ------------------------------------------------------------------
    // Read data registers
    // ------------------------------------------------------------------

    logic [1:0]    read_pending;
    logic          last_loaded;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 2'b00;
            last_loaded  <= 1'b0;
        end else begin
            read_pending <= memory_read;
            if (read_pending[1]) begin
                last_loaded <= 1'b1;
            end else if (read_pending[0]) begin
                last_loaded <= 1'b0;
            end
        end
    end

    logic [127:0]  memory_data0;
    logic [127:0]  memory_data1;

    always_ff @(posedge clk) begin
        if (read_pending[0]) begin
            memory_data0 <= mem0_rdata;
        end
        if (read_pending[1]) begin
            memory_data1 <= mem1_rdata;
        end
    end

    assign solve_data0     = memory_data0;
    assign solve_data1     = memory_data1;
    assign accumulate_data = last_loaded ? memory_data1 : memory_data0;

endmodule
