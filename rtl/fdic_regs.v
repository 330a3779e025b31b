// ----------------------------------------------------------------------------
// fdic_regs.v
// Control, status and event counter registers
// ----------------------------------------------------------------------------
module fdic_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        acc_valid,
    input  wire        acc_write,
    input  wire [9:0]  acc_addr,
    input  wire [31:0] acc_wdata,
    output reg  [31:0] acc_rdata,
    output reg         acc_err,

    output reg         enable,
    output reg  [3:0]  antenna_off,
    output reg  [3:0]  user_off,
    output wire [3:0]  user_off_next,

    input  wire [3:0]  last_mask,
    input  wire [3:0]  users_taken,
    input  wire [3:0]  last_frame_ok,
    input  wire [3:0]  coef_ok,
    input  wire        last_deadline,
    input  wire [15:0] last_fft_exp,
    input  wire [3:0]  last_ifft_exp,

    input  wire        block_inc,
    input  wire        usr_drop_inc,
    input  wire [2:0]  usr_late_inc,
    input  wire        coef_drop_inc,
    input  wire [3:0]  exclude_inc,
    input  wire        zero_inc,
    input  wire        lost_inc
);

    localparam ID_VALUE = 32'h46444943;

    // Register addresses, as word indices
    localparam A_ID        = 10'd0;
    localparam A_CTRL      = 10'd1;
    localparam A_STATUS    = 10'd2;
    localparam A_EXPONENT  = 10'd3;
    localparam A_BLOCKS    = 10'd4;
    localparam A_USR_DROP  = 10'd5;
    localparam A_USR_LATE  = 10'd6;
    localparam A_COEF_DROP = 10'd7;
    localparam A_EXCLUDE   = 10'd8;
    localparam A_OUT_DROP  = 10'd9;
    localparam A_USER_CTRL = 10'd10;
    localparam A_SCRATCH   = 10'd11;

    wire        write = acc_valid & acc_write;
    wire        user_write = write & (acc_addr == A_USER_CTRL);
    wire        scratch_write = write & (acc_addr == A_SCRATCH);

    // Counter clears, decoded in the access cycle, so that an event of the
    // same cycle is counted after the clear.
    wire [5:0]  clear;

    assign clear[0] = write & (acc_addr == A_BLOCKS);
    assign clear[1] = write & (acc_addr == A_USR_DROP);
    assign clear[2] = write & (acc_addr == A_USR_LATE);
    assign clear[3] = write & (acc_addr == A_COEF_DROP);
    assign clear[4] = write & (acc_addr == A_EXCLUDE);
    assign clear[5] = write & (acc_addr == A_OUT_DROP);

    // Control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            antenna_off <= 4'd0;
        end else if (write && acc_addr == A_CTRL) begin
            enable <= acc_wdata[0];
            antenna_off <= acc_wdata[7:4];
        end
    end

    // User control
    // The spectrum buffer reads user_off's next value, so that the MAC-start
    // prediction one cycle ahead sees a write of this cycle.
    assign user_off_next = user_write ? acc_wdata[7:4] : user_off;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            user_off <= 4'd0;
        end else if (user_write) begin
            user_off <= acc_wdata[7:4];
        end
    end

    // Scratch
    wire        scratch_clk;
    reg  [31:0] scratch;

    fdic_clock_gate u_scratch_gate (
        .clk         (clk),
        .enable      (scratch_write),
        .test_enable (scan_en),
        .gclk        (scratch_clk)
    );

    always @(posedge scratch_clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch <= 32'd0;
        end else begin
            scratch <= acc_wdata;
        end
    end

    // Event counters, cleared by any write
    wire [15:0] blocks;
    wire [15:0] usr_drops;
    wire [15:0] usr_lates;
    wire [15:0] coef_drops;
    wire [31:0] excludes;
    wire [15:0] zero_blocks;
    wire [15:0] lost_blocks;

    fdic_counter #(.WIDTH(16)) u_blocks (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (clear[0]),
        .inc     ({2'd0, block_inc}),
        .count   (blocks)
    );

    fdic_counter #(.WIDTH(16)) u_usr_drops (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (clear[1]),
        .inc     ({2'd0, usr_drop_inc}),
        .count   (usr_drops)
    );

    fdic_counter #(.WIDTH(16)) u_usr_lates (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (clear[2]),
        .inc     (usr_late_inc),
        .count   (usr_lates)
    );

    fdic_counter #(.WIDTH(16)) u_coef_drops (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (clear[3]),
        .inc     ({2'd0, coef_drop_inc}),
        .count   (coef_drops)
    );

    genvar a;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_exclude
            fdic_counter #(.WIDTH(8)) u_excludes (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .clear   (clear[4]),
                .inc     ({2'd0, exclude_inc[a]}),
                .count   (excludes[8*a +: 8])
            );
        end
    endgenerate

    fdic_counter #(.WIDTH(16)) u_zero_blocks (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (clear[5]),
        .inc     ({2'd0, zero_inc}),
        .count   (zero_blocks)
    );

    fdic_counter #(.WIDTH(16)) u_lost_blocks (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (clear[5]),
        .inc     ({2'd0, lost_inc}),
        .count   (lost_blocks)
    );

    // Read decode
    always @* begin
        acc_err = 1'b0;
        case (acc_addr)
            A_ID:        acc_rdata = ID_VALUE;
            A_CTRL:      acc_rdata = {24'd0, antenna_off, 3'd0, enable};
            A_STATUS:    acc_rdata = {15'd0, last_deadline, coef_ok, last_frame_ok, users_taken, last_mask};
            A_EXPONENT:  acc_rdata = {12'd0, last_ifft_exp, last_fft_exp};
            A_BLOCKS:    acc_rdata = {16'd0, blocks};
            A_USR_DROP:  acc_rdata = {16'd0, usr_drops};
            A_USR_LATE:  acc_rdata = {16'd0, usr_lates};
            A_COEF_DROP: acc_rdata = {16'd0, coef_drops};
            A_EXCLUDE:   acc_rdata = excludes;
            A_OUT_DROP:  acc_rdata = {lost_blocks, zero_blocks};
            A_USER_CTRL: acc_rdata = {24'd0, user_off, 4'd0};
            A_SCRATCH:   acc_rdata = scratch;
            default: begin
                acc_rdata = 32'd0;
                acc_err = 1'b1;
            end
        endcase
    end

endmodule
