// ----------------------------------------------------------------------------
// fdic_apb_bridge.v
// APB3 slave with toggle handshake into the core clock
// ----------------------------------------------------------------------------
module fdic_apb_bridge (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        apb_core_up,
    input  wire        scan_en,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    input  wire        clk,
    input  wire        bridge_rst_n,
    output reg         acc_valid,
    output reg         acc_write,
    output reg  [9:0]  acc_addr,
    output reg  [31:0] acc_wdata,
    input  wire [31:0] acc_rdata,
    input  wire        acc_err
);

    // ------------------------------------------------------------------------
    // pclk side
    // ------------------------------------------------------------------------
    reg         in_access;
    reg         sent;
    reg         answered;
    reg         req_toggle;
    reg         core_up;
    reg  [9:0]  hold_addr;
    reg         hold_write;
    reg  [31:0] hold_wdata;
    reg  [31:0] answer_data;
    reg         answer_err;
    wire        apb_active;
    wire        ack_sync;
    wire        hold_clk;
    wire        answer_clk;

    reg  [31:0] core_rdata;
    reg         core_err;
    reg         ack_toggle;

    // The APB reset reaches the access state through a synchronizer, so an
    // access is captured and sent whole or not at all, whenever presetn
    // falls. The port's outputs are held low from the reset's assertion.
    fdic_sync2 u_active_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (apb_rst_n),
        .q     (apb_active)
    );

    // The acknowledge synchronizer and the request toggle follow the core's
    // reset alone. An access sent before an APB reset is then performed once
    // and acknowledged, and the two toggles stay equal when no access is in
    // flight.
    fdic_sync2 u_ack_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    // The core reset is seen through one more register, so the outputs
    // change only at pclk edges. It falls at least one edge before the
    // acknowledge synchronizer can show the core side's reset.
    always @(posedge pclk) begin
        core_up <= apb_core_up;
    end

    // An access starts on psel alone, so that one whose setup phase fell in
    // reset is still served once the pclk side is out of it. No access is
    // captured while the last one is still in flight.
    wire        unused_inputs = ^{apb_paddr[1:0], apb_penable};
    wire        idle = (ack_sync == req_toggle);
    wire        capture = apb_psel & ~in_access & idle & apb_active;
    wire        send = core_up & (capture | (in_access & ~sent));
    wire        acked = in_access & sent & ~answered & idle;

    fdic_clock_gate u_hold_gate (
        .clk         (pclk),
        .enable      (capture),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_addr <= apb_paddr[11:2];
        hold_write <= apb_pwrite;
        hold_wdata <= apb_pwdata;
    end

    fdic_clock_gate u_answer_gate (
        .clk         (pclk),
        .enable      (acked),
        .test_enable (scan_en),
        .gclk        (answer_clk)
    );

    always @(posedge answer_clk) begin
        answer_data <= core_rdata;
        answer_err <= core_err;
    end

    always @(posedge pclk) begin
        if (!apb_active) begin
            in_access <= 1'b0;
            sent <= 1'b0;
            answered <= 1'b0;
        end else if (!core_up) begin
            in_access <= capture;
            sent <= 1'b0;
            answered <= 1'b0;
        end else if (capture) begin
            in_access <= 1'b1;
            sent <= 1'b1;
        end else if (in_access & ~sent) begin
            sent <= 1'b1;
        end else if (acked) begin
            answered <= 1'b1;
        end else if (answered) begin
            in_access <= 1'b0;
            sent <= 1'b0;
            answered <= 1'b0;
        end
    end

    // While the core is in reset the toggle is held at zero, the value the
    // core side restarts from.
    always @(posedge pclk) begin
        if (!core_up) begin
            req_toggle <= 1'b0;
        end else if (send) begin
            req_toggle <= ~req_toggle;
        end
    end

    // Responses come from registers of this side. An access that sees the
    // core in reset ends in that cycle.
    wire        refuse = in_access & ~core_up;
    wire        respond = in_access & answered & core_up;

    always @* begin
        apb_pready = apb_rst_n & (refuse | respond);
        apb_pslverr = apb_rst_n & (refuse | (respond & answer_err));
        apb_prdata = (apb_rst_n & respond) ? answer_data : 32'd0;
    end

    // ------------------------------------------------------------------------
    // clk side
    // ------------------------------------------------------------------------
    reg         req_seen;
    wire        req_sync;
    wire        request;
    wire        access_clk;
    wire        result_clk;

    fdic_sync2 u_req_sync (
        .clk   (clk),
        .rst_n (bridge_rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    assign request = (req_sync != req_seen);

    fdic_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (request),
        .test_enable (scan_en),
        .gclk        (access_clk)
    );

    // The held access is stable for two clk cycles before the toggle is seen.
    always @(posedge access_clk) begin
        acc_write <= hold_write;
        acc_addr <= hold_addr;
        acc_wdata <= hold_wdata;
    end

    always @(posedge clk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            req_seen <= 1'b0;
            acc_valid <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            req_seen <= req_sync;
            acc_valid <= request;
            if (acc_valid) begin
                ack_toggle <= ~ack_toggle;
            end
        end
    end

    fdic_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (acc_valid),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge result_clk) begin
        core_rdata <= acc_rdata;
        core_err <= acc_err;
    end

endmodule
