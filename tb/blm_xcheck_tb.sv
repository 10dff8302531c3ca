// Four-state reset check

`timescale 1ns / 100fs

module blm_xcheck_tb;

    localparam real CORE_PERIOD = 8.333;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int AXI_RESET_CYCLES = 4;
    localparam int IDLE_CYCLES = 4;
    localparam int RUN_CYCLES = 400;
    localparam int MARKER_DELAY = 16;
    localparam int AXI_GUARD = 64;
    localparam int CONTROL_COUNT = 19;
    localparam int PRINT_LIMIT = 12;
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL = 16'h0004;
    localparam logic [31:0] ID_VALUE = 32'h424C4D31;

    // Clocks and resets
    logic clk_core = 1'b0;
    logic clk_axi = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_axi_n = 1'b1;

    // Design ports, every input at a known value
    logic [447:0] smp_data = '0;
    logic [3:0]   smp_valid = '0;
    logic         tim_turn = 1'b0;
    logic         tim_inject = 1'b0;
    logic [63:0]  ro_data;
    logic         ro_valid;
    logic         ro_last;
    logic         ro_ready = 1'b1;
    logic [3:0]   prm_permit;
    logic [15:0]  s_axi_awaddr = '0;
    logic [2:0]   s_axi_awprot = '0;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b1;
    logic [15:0]  s_axi_araddr = '0;
    logic [2:0]   s_axi_arprot = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b1;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [20:0]  scan_in = '0;
    logic [20:0]  scan_out;

    blm_top dut (.*);

    // Run clk_axi at half rate, rising with every other clk_core rising edge
    initial begin
        forever begin
            #(CORE_PERIOD / 2.0);
            clk_core = ~clk_core;
            if (clk_core) clk_axi = ~clk_axi;
        end
    end

    // Control outputs, with the partitions' valids at their instance pins
    logic [CONTROL_COUNT-1:0] control;
    string                    control_name [CONTROL_COUNT];

    assign control = {dut.u_channel3.rd_valid, dut.u_channel2.rd_valid, dut.u_channel1.rd_valid, dut.u_channel0.rd_valid,
                      dut.u_channel3.dcv_valid, dut.u_channel2.dcv_valid, dut.u_channel1.dcv_valid, dut.u_channel0.dcv_valid,
                      s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                      ro_last, ro_valid, prm_permit};

    initial begin
        for (int c = 0; c < 4; c++) begin
            control_name[c] = $sformatf("prm_permit[%0d]", c);
            control_name[11 + c] = $sformatf("u_channel%0d.dcv_valid", c);
            control_name[15 + c] = $sformatf("u_channel%0d.rd_valid", c);
        end
        control_name[4] = "ro_valid";
        control_name[5] = "ro_last";
        control_name[6] = "s_axi_awready";
        control_name[7] = "s_axi_wready";
        control_name[8] = "s_axi_bvalid";
        control_name[9] = "s_axi_arready";
        control_name[10] = "s_axi_rvalid";
    end

    // Sample the outputs in the middle of every clk_core cycle
    int  cycle = 0;
    int  fall_cycle = -1;
    int  release_cycle = -1;
    int  known_from = -1;
    int  unknown_count = 0;
    int  valid_count = 0;
    int  permit_errors = 0;
    int  other_errors = 0;
    bit  judging = 1'b0;

    always @(negedge clk_core) begin
        cycle++;
        if (judging && control[11] === 1'b1) valid_count++;
        if ($isunknown(control)) begin
            known_from = -1;
            if (judging) begin
                for (int i = 0; i < CONTROL_COUNT; i++)
                    if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
                        unknown_count++;
                        if (unknown_count <= PRINT_LIMIT)
                            $display("UNKNOWN cycle %0d after release: %0s is %b", cycle - release_cycle, control_name[i], control[i]);
                    end
            end
        end else if (known_from < 0 && fall_cycle >= 0) begin
            known_from = cycle;
        end
        if (fall_cycle >= 0 && release_cycle < 0 && prm_permit !== 4'b0000) begin
            permit_errors++;
            if (permit_errors <= PRINT_LIMIT) $display("ERROR cycle %0d of the core reset: prm_permit is %b", cycle - fall_cycle, prm_permit);
        end
    end

    // Drive 0.5 ns after a clk_axi edge and judge handshakes in the middle of the
    // cycle, so that a zero-delay netlist cannot race the bench at the edge
    task automatic axi_step();
        @(posedge clk_axi);
        #0.5;
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
        bit address_done, data_done, answered;
        int guard;
        address_done = 1'b0;
        data_done = 1'b0;
        answered = 1'b0;
        guard = 0;
        axi_step();
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        while (!answered && guard < AXI_GUARD) begin
            @(negedge clk_axi);
            if (address_done && data_done && s_axi_bvalid === 1'b1) begin
                answered = 1'b1;
                if (s_axi_bresp !== 2'b00) begin
                    other_errors++;
                    $display("ERROR write of %04h answered %b", address, s_axi_bresp);
                end
            end
            if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
            if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
            axi_step();
            if (address_done) s_axi_awvalid = 1'b0;
            if (data_done) s_axi_wvalid = 1'b0;
            guard++;
        end
        if (!answered) begin
            other_errors++;
            $display("ERROR write of %04h not answered in %0d clk_axi cycles", address, AXI_GUARD);
        end
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
        bit address_done, answered;
        int guard;
        address_done = 1'b0;
        answered = 1'b0;
        guard = 0;
        data = 'x;
        axi_step();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        while (!answered && guard < AXI_GUARD) begin
            @(negedge clk_axi);
            if (address_done && s_axi_rvalid === 1'b1) begin
                answered = 1'b1;
                data = s_axi_rdata;
                if (s_axi_rresp !== 2'b00) begin
                    other_errors++;
                    $display("ERROR read of %04h answered %b", address, s_axi_rresp);
                end
            end
            if (s_axi_arvalid && s_axi_arready === 1'b1) address_done = 1'b1;
            axi_step();
            if (address_done) s_axi_arvalid = 1'b0;
            guard++;
        end
        if (!answered) begin
            other_errors++;
            $display("ERROR read of %04h not answered in %0d clk_axi cycles", address, AXI_GUARD);
        end
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
        logic [31:0] data;
        axi_read(address, data);
        $display("[xcheck] register %04h reads %08h", address, data);
        if (data !== expected) begin
            other_errors++;
            $display("ERROR register %04h reads %08h, expected %08h", address, data, expected);
        end
    endtask

    initial begin
        $display("[xcheck] clk_core %0.3f ns, clk_axi %0.3f ns, every input at a known value", CORE_PERIOD, 2.0 * CORE_PERIOD);

        // Let the design start from its unknown state, then assert both resets together
        repeat (IDLE_CYCLES) @(posedge clk_axi);
        #0.5;
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
        fall_cycle = cycle;
        $display("[xcheck] rst_core_n low for %0d clk_core cycles, rst_axi_n low for %0d clk_axi cycles", CORE_RESET_CYCLES,
                 AXI_RESET_CYCLES);

        // Release both at their minimum lengths, which end on the same clk_axi edge
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk_core);
                #0.5;
                rst_core_n = 1'b1;
            end
            begin
                repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
                #0.5;
                rst_axi_n = 1'b1;
            end
        join
        release_cycle = cycle;
        judging = 1'b1;
        if (known_from >= 0)
            $display("[xcheck] every control output known from cycle %0d of the reset", known_from - fall_cycle);
        else
            $display("[xcheck] some control output still unknown when the resets end");
        $display("[xcheck] resets released, control outputs judged from here in every clk_core cycle");

        // Read the identifier, enable every channel and read it back
        repeat (8) @(posedge clk_core);
        expect_register(ADDR_ID, ID_VALUE);
        axi_write(ADDR_CONTROL, 32'hF);
        expect_register(ADDR_CONTROL, 32'hF);
        $display("[xcheck] channels enabled at cycle %0d after release", cycle - release_cycle);

        // Align the slot timer with one marker, so that the partitions' valids run
        repeat (MARKER_DELAY) @(posedge clk_core);
        #0.5;
        tim_turn = 1'b1;
        @(posedge clk_core);
        #0.5;
        tim_turn = 1'b0;
        $display("[xcheck] tim_turn high for one cycle at cycle %0d after release", cycle - release_cycle);

        // Run on in the prologue turn
        while (cycle - release_cycle < RUN_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        if (valid_count == 0) begin
            other_errors++;
            $display("ERROR u_channel0.dcv_valid never rose after the marker, so the partitions were not exercised");
        end
        $display("[xcheck] %0d clk_core cycles judged after release, %0d unknown samples, u_channel0.dcv_valid high in %0d",
                 cycle - release_cycle, unknown_count, valid_count);
        if (unknown_count == 0 && permit_errors == 0 && other_errors == 0)
            $display("XCHECK PASS: no control output unknown in %0d clk_core cycles after reset release", cycle - release_cycle);
        else
            $display("XCHECK FAIL: %0d unknown samples of control outputs, %0d permit errors in reset, %0d other errors", unknown_count,
                     permit_errors, other_errors);
        $finish;
    end

    initial begin
        #(CORE_PERIOD * (RUN_CYCLES + 200));
        $display("XCHECK FAIL: watchdog");
        $finish;
    end

endmodule
