// ----------------------------------------------------------------------------
// fdic_mac.v
// MAC sequencer, memory reads and Z output
// ----------------------------------------------------------------------------
module fdic_mac #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        start,
    input  wire [3:0]  exponent,
    input  wire        spec_valid,
    input  wire [47:0] spec_data,

    output wire        coef_rd_en,
    output wire [8:0]  coef_rd_addr,
    input  wire [63:0] coef_rd_data,

    output wire        weight_rd_en,
    output wire [7:0]  weight_rd_addr,
    input  wire [31:0] weight_rd_data,

    output wire        y_rd_en,
    output wire [7:0]  y_rd_addr,
    input  wire [31:0] y_rd_data,

    output reg         z_valid,
    output reg  [31:0] z_data
);

    // The read schedule below serves exactly two lanes. Any other value
    // names a module that does not exist, so elaboration stops.
    generate
        if (LANES != 2) begin : g_lanes_check
            fdic_mac_lanes_must_be_two u_lanes_check ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read sequencer
    // ------------------------------------------------------------------------
    // Reads run in slots of five per bin pair, from the fourth cycle after
    // start. Slots 0 to 3 read the coefficient words {2p,0}, {2p+1,0},
    // {2p,1}, {2p+1,1}. Slot 3 reads W and Y of bin 2p, slot 0 of the next
    // pair those of bin 2p+1. Slot 4 reads nothing and falls on the idle cycle
    // of the down bus, so a coefficient or weight write there meets no read.
    reg  [2:0] lead;
    reg        active;
    reg  [2:0] slot;
    reg  [7:0] pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead   <= 3'd0;
            active <= 1'b0;
        end else begin
            lead <= {lead[1:0], start};
            if (lead[2]) begin
                active <= 1'b1;
            end else if (pair[7]) begin
                active <= 1'b0;
            end
        end
    end

    wire count_clk;

    fdic_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (lead[2] | active),
        .test_enable (scan_en),
        .gclk        (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 3'd0;
            pair <= 8'd0;
        end else if (lead[2]) begin
            slot <= 3'd0;
            pair <= 8'd0;
        end else if (slot == 3'd4) begin
            slot <= 3'd0;
            pair <= pair + 8'd1;
        end else begin
            slot <= slot + 3'd1;
        end
    end

    wire reading = active & ~pair[7];

    assign coef_rd_en   = reading & (slot != 3'd4);
    assign coef_rd_addr = {pair[6:0], slot[0], slot[1]};

    wire       wy_even  = reading & (slot == 3'd3);
    wire       wy_odd   = active & (slot == 3'd0) & (pair != 8'd0);
    wire [6:0] pair_old = pair[6:0] - 7'd1;
    wire [7:0] wy_bin   = wy_even ? {pair[6:0], 1'b0} : {pair_old, 1'b1};

    assign weight_rd_en   = wy_even | wy_odd;
    assign weight_rd_addr = wy_bin;
    assign y_rd_en        = wy_even | wy_odd;
    assign y_rd_addr      = {wy_bin[1:0], wy_bin[3:2], wy_bin[5:4], wy_bin[7:6]};

    // ------------------------------------------------------------------------
    // Lane timing
    // ------------------------------------------------------------------------
    // Lane 0 runs two cycles behind the read slots, lane 1 three, so the
    // two bins of a pair leave one cycle apart and in order.
    reg       issue_d1;
    reg       issue_d2;
    reg       issue_d3;
    reg [2:0] slot_d1;
    reg [2:0] slot_d2;
    reg [2:0] slot_d3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_d1 <= 1'b0;
            issue_d2 <= 1'b0;
            issue_d3 <= 1'b0;
            slot_d1  <= 3'd0;
            slot_d2  <= 3'd0;
            slot_d3  <= 3'd0;
        end else begin
            issue_d1 <= reading;
            issue_d2 <= issue_d1;
            issue_d3 <= issue_d2;
            slot_d1  <= slot;
            slot_d2  <= slot_d1;
            slot_d3  <= slot_d2;
        end
    end

    // User spectrum words arrive in the read slot of their user number.
    // A slot without a spectrum word counts as X = 0.
    reg [47:0] spec_d1;
    reg [47:0] spec_d2;
    reg [23:0] spec_odd_d3;
    reg [31:0] coef_high;

    always @(posedge clk) begin
        spec_d1     <= spec_data & {48{spec_valid}};
        spec_d2     <= spec_d1;
        spec_odd_d3 <= spec_d2[47:24];
        coef_high   <= coef_rd_data[63:32];
    end

    wire [3:0] wy_shift = 4'd8 - exponent;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    wire        even_valid;
    wire        odd_valid;
    wire [31:0] even_result;
    wire [31:0] odd_result;

    fdic_mac_lane u_lane0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .issue        (issue_d2),
        .slot         (slot_d2),
        .wy_shift     (wy_shift),
        .coef_low     (coef_rd_data[31:0]),
        .coef_high    (coef_high),
        .weight       (weight_rd_data),
        .spectrum     (y_rd_data),
        .user_bin     (spec_d2[23:0]),
        .result_valid (even_valid),
        .result       (even_result)
    );

    fdic_mac_lane u_lane1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .issue        (issue_d3),
        .slot         (slot_d3),
        .wy_shift     (wy_shift),
        .coef_low     (coef_rd_data[31:0]),
        .coef_high    (coef_high),
        .weight       (weight_rd_data),
        .spectrum     (y_rd_data),
        .user_bin     (spec_odd_d3),
        .result_valid (odd_valid),
        .result       (odd_result)
    );

    // ------------------------------------------------------------------------
    // Z output
    // ------------------------------------------------------------------------
    wire z_load = even_valid | odd_valid;
    wire z_clk;

    fdic_clock_gate u_z_gate (
        .clk         (clk),
        .enable      (z_load),
        .test_enable (scan_en),
        .gclk        (z_clk)
    );

    always @(posedge z_clk) begin
        z_data <= even_valid ? even_result : odd_result;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z_valid <= 1'b0;
        end else begin
            z_valid <= z_load;
        end
    end

endmodule
