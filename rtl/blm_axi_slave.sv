// AXI4-Lite slave

module blm_axi_slave (
    input  logic         clk,
    input  logic         rst_n,

    // Core reset request, two clk_core cycles ahead of the core logic
    input  logic         core_reset_request_n,

    // AXI4-Lite
    input  logic [15:2]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [15:2]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    // Request to the core registers
    output logic         request_toggle,
    output logic         request_write,
    output logic [15:2]  request_address,
    output logic [31:0]  request_write_data,
    output logic [3:0]   request_strobe,
    input  logic         done_toggle,
    input  logic         response_error,
    input  logic [31:0]  response_read_data
);

    typedef enum logic [2:0] {
        IDLE,
        WRITE_ACCEPT,
        READ_ACCEPT,
        WAIT,
        WRITE_RESPONSE,
        READ_RESPONSE
    } state_t;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    state_t  state;
    logic    core_released;
    logic    core_ready;

    // The core reset request is sampled here without a synchronizer: clk_axi
    // is clk_core divided by two with coincident rising edges, so the path
    // is timed like any other. Accept only once it has been high for a
    // whole cycle, when the core logic has left its reset.
    assign core_ready = core_reset_request_n & core_released;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            core_released <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= '0;
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_write_data <= '0;
            request_strobe <= '0;
        end else begin
            core_released <= core_reset_request_n;
            case (state)

                // Serve a waiting write before a waiting read
                IDLE: begin
                    if (core_ready && s_axi_awvalid && s_axi_wvalid) begin
                        state <= WRITE_ACCEPT;
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                    end else if (core_ready && s_axi_arvalid && !s_axi_awvalid) begin
                        state <= READ_ACCEPT;
                        s_axi_arready <= 1'b1;
                    end
                end

                // Take the transfer and pass it to the core, unless the core
                // is entering reset. The valids are checked again because
                // this slave follows rst_axi_n two cycles late, and a master
                // in reset drops them with no handshake.
                WRITE_ACCEPT: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready <= 1'b0;
                    if (!(s_axi_awvalid && s_axi_wvalid)) begin
                        state <= IDLE;
                    end else begin
                        request_write <= 1'b1;
                        request_address <= s_axi_awaddr;
                        request_write_data <= s_axi_wdata;
                        request_strobe <= s_axi_wstrb;
                        if (core_reset_request_n) begin
                            state <= WAIT;
                            request_toggle <= ~request_toggle;
                        end else begin
                            state <= WRITE_RESPONSE;
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp <= SLVERR;
                        end
                    end
                end

                READ_ACCEPT: begin
                    s_axi_arready <= 1'b0;
                    if (!s_axi_arvalid) begin
                        state <= IDLE;
                    end else begin
                        request_write <= 1'b0;
                        request_address <= s_axi_araddr;
                        if (core_reset_request_n) begin
                            state <= WAIT;
                            request_toggle <= ~request_toggle;
                        end else begin
                            state <= READ_RESPONSE;
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp <= SLVERR;
                            s_axi_rdata <= '0;
                        end
                    end
                end

                // Answer when the core is done, or with SLVERR when the core
                // enters reset first
                WAIT: begin
                    if (!core_reset_request_n || done_toggle == request_toggle) begin
                        if (request_write) begin
                            state <= WRITE_RESPONSE;
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp <= (core_reset_request_n && !response_error) ? OKAY : SLVERR;
                        end else begin
                            state <= READ_RESPONSE;
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp <= (core_reset_request_n && !response_error) ? OKAY : SLVERR;
                            s_axi_rdata <= core_reset_request_n ? response_read_data : '0;
                        end
                    end
                end

                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        state <= IDLE;
                        s_axi_bvalid <= 1'b0;
                    end
                end

                READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        state <= IDLE;
                        s_axi_rvalid <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end

            endcase

            // Withdraw the request while the core is in reset, so that the
            // core finds no stale request when it comes out
            if (!core_reset_request_n) begin
                request_toggle <= 1'b0;
            end
        end
    end

endmodule
