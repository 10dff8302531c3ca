// Per-bunch sum bank

module blm_bank
    import blm_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [1:0]           grid_phase,
    input  logic [8:0]           address,
    input  logic signed [20:0]   update,
    input  logic                 clear,
    input  logic                 forward,
    output logic [SUM_BITS-1:0]  read_data
);

    logic                        memory_enable;
    logic                        memory_write;
    logic [8:0]                  memory_address;
    logic [8:0]                  write_address;
    logic [SUM_BITS-1:0]         memory_read_data;
    logic [SUM_BITS-1:0]         write_data;
    logic signed [SUM_BITS-1:0]  base;
    logic signed [SUM_BITS:0]    sum;
    logic [SUM_BITS-1:0]         saturated;
    logic                        forward_q;

    blm_sram_512x32 u_memory (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (write_data),
        .read_data  (memory_read_data)
    );

    // Read the slot's entry, write the previous slot's sum, then idle.
    // The address register swaps with the write address at the read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_address <= '0;
            write_address <= '0;
        end else begin
            case (grid_phase)
                2'd2: begin
                    memory_enable <= 1'b1;
                    memory_write <= 1'b0;
                    memory_address <= address;
                end
                2'd0: begin
                    memory_enable <= 1'b1;
                    memory_write <= 1'b1;
                    memory_address <= write_address;
                    write_address <= memory_address;
                end
                default: begin
                    memory_enable <= 1'b0;
                    memory_write <= 1'b0;
                end
            endcase
        end
    end

    // Register the read data next to the macro, with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= memory_read_data;
        end
    end

    // Register the forward select here, beside the select that it drives.
    // The deconvolver passes it a cycle ahead of the update.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_q <= 1'b0;
        end else begin
            forward_q <= forward;
        end
    end

    // Add the update to the entry, taking the pending write in place of
    // the stale read data when the previous update went to the same entry.
    // A clear takes the update alone. It is selected after the add, since
    // it arrives from the deconvolver too late to start the carry chain.
    assign base = forward_q ? write_data : read_data;
    assign sum = (SUM_BITS+1)'(base) + (SUM_BITS+1)'(update);

    always_comb begin
        if (clear) begin
            saturated = SUM_BITS'(update);
        end else if (sum[SUM_BITS] != sum[SUM_BITS-1]) begin
            saturated = {sum[SUM_BITS], {(SUM_BITS-1){~sum[SUM_BITS]}}};
        end else begin
            saturated = sum[SUM_BITS-1:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
        end else if (grid_phase == 2'd2) begin
            write_data <= saturated;
        end
    end

endmodule
