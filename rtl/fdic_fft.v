// ----------------------------------------------------------------------------
// fdic_fft.v
// 256-point radix-4 FFT engine, in place, block exponent
// ----------------------------------------------------------------------------
module fdic_fft #(
    parameter INVERSE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [14:0] in_peak,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]  in_exp,
    output reg         busy,
    output reg         done,
    output reg  [3:0]  exponent,
    output reg         rd_en,
    output reg  [7:0]  rd_addr,
    output reg         rd_stage0,
    input  wire [31:0] rd_data,
    output reg         wr_en,
    output reg  [7:0]  wr_addr,
    output wire [31:0] wr_data
);

    reg  [1:0]  stage;
    reg  [1:0]  shift;
    reg  [14:0] peak;
    reg         rd_last;
    reg         wr_last;
    reg  [8:1]  pipe;

    // ------------------------------------------------------------------------
    // Stage sequencing and block exponent
    // ------------------------------------------------------------------------
    wire start_accept = start & ~busy;
    wire stage_end    = wr_en & wr_last;
    wire next_stage   = stage_end & (stage != 2'd3);

    wire [14:0] wr_mag_re = wr_data[31] ? ~wr_data[30:16] : wr_data[30:16];
    wire [14:0] wr_mag_im = wr_data[15] ? ~wr_data[14:0] : wr_data[14:0];
    wire [14:0] peak_all  = peak | wr_mag_re | wr_mag_im;

    wire [1:0] in_shift   = (in_peak[14] | in_peak[13]) ? 2'd2 : (in_peak[12] ? 2'd1 : 2'd0);
    wire [1:0] next_shift = (peak_all[14] | peak_all[13]) ? 2'd2 : (peak_all[12] ? 2'd1 : 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            done     <= 1'b0;
            stage    <= 2'd0;
            shift    <= 2'd0;
            exponent <= 4'd0;
        end else begin
            done <= stage_end & (stage == 2'd3);
            if (start_accept) begin
                busy     <= 1'b1;
                stage    <= 2'd0;
                shift    <= in_shift;
                exponent <= in_exp + {2'b00, in_shift};
            end else if (next_stage) begin
                stage    <= stage + 2'd1;
                shift    <= next_shift;
                exponent <= exponent + {2'b00, next_shift};
            end else if (stage_end) begin
                busy  <= 1'b0;
                stage <= 2'd0;
            end
        end
    end

    // Peak of the outputs written so far in this stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak <= 15'd0;
        end else if (start_accept | stage_end) begin
            peak <= 15'd0;
        end else if (wr_en) begin
            peak <= peak_all;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    wire       issue = start_accept | next_stage | (rd_en & ~rd_last);
    wire [7:0] read_addr;
    wire       read_last;
    wire [5:0] rotation;
    wire [1:0] twiddle_leg;
    wire [7:0] write_addr;
    wire       write_last;

    fdic_fft_agu u_agu (
        .clk          (clk),
        .rst_n        (rst_n),
        .stage        (stage),
        .read_step    (issue),
        .twiddle_step (pipe[5]),
        .write_step   (pipe[8]),
        .read_addr    (read_addr),
        .read_last    (read_last),
        .rotation     (rotation),
        .twiddle_leg  (twiddle_leg),
        .write_addr   (write_addr),
        .write_last   (write_last)
    );

    // A stage's first address is 0 whatever the stage, so the old stage
    // number may still drive the counter at the turn.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en     <= 1'b0;
            rd_addr   <= 8'd0;
            rd_stage0 <= 1'b0;
            rd_last   <= 1'b0;
        end else begin
            rd_en     <= issue;
            rd_stage0 <= issue & (start_accept | (~next_stage & (stage == 2'd0)));
            if (issue) begin
                rd_addr <= read_addr;
                rd_last <= read_last;
            end
        end
    end

    // Valid flags by cycles after the read: 2 capture, 5 angle and input
    // load, 6 twiddle and combine, 7 multiply, 8 round, 9 write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe <= 8'd0;
        end else begin
            pipe <= {pipe[7:1], rd_en};
        end
    end

    // ------------------------------------------------------------------------
    // Twiddle angle, then ROM and quadrant
    // ------------------------------------------------------------------------
    wire [7:0] angle = ({2'b00, rotation} & {8{twiddle_leg[0]}})
                     + ({1'b0, rotation, 1'b0} & {8{twiddle_leg[1]}});

    wire angle_clk;
    reg  [7:0] angle_q;
    reg  [1:0] angle_leg;

    fdic_clock_gate u_angle_gate (
        .clk         (clk),
        .enable      (pipe[5]),
        .test_enable (scan_en),
        .gclk        (angle_clk)
    );

    always @(posedge angle_clk) begin
        angle_q   <= angle;
        angle_leg <= twiddle_leg;
    end

    wire [14:0] rom_cos;
    wire [14:0] rom_sin;

    fdic_fft_twiddle u_twiddle (
        .index  (angle_q[5:0]),
        .cosine (rom_cos),
        .sine   (rom_sin)
    );

    wire [15:0] cos_pos = {1'b0, rom_cos};
    wire [15:0] sin_pos = {1'b0, rom_sin};
    wire [15:0] cos_neg = 16'd0 - cos_pos;
    wire [15:0] sin_neg = 16'd0 - sin_pos;

    // Quarter turns folded into the twiddle, exact at full precision
    reg [15:0] w_re;
    reg [15:0] w_im;

    always @(*) begin
        case (angle_q[7:6])
            2'd0: begin
                w_re = cos_pos;
                w_im = (INVERSE != 0) ? sin_pos : sin_neg;
            end
            2'd1: begin
                w_re = sin_neg;
                w_im = (INVERSE != 0) ? cos_pos : cos_neg;
            end
            default: begin
                w_re = cos_neg;
                w_im = (INVERSE != 0) ? sin_neg : sin_pos;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Butterfly datapath
    // ------------------------------------------------------------------------
    fdic_fft_butterfly #(
        .INVERSE (INVERSE)
    ) u_butterfly (
        .clk        (clk),
        .scan_en    (scan_en),
        .capture    (pipe[2]),
        .rd_data    (rd_data),
        .load       (pipe[5] & (twiddle_leg == 2'd0)),
        .combine    (pipe[6]),
        .leg        (angle_leg),
        .twiddle_re (w_re),
        .twiddle_im (w_im),
        .multiply   (pipe[7]),
        .shift      (shift),
        .round      (pipe[8]),
        .result     (wr_data)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en   <= 1'b0;
            wr_addr <= 8'd0;
            wr_last <= 1'b0;
        end else begin
            wr_en <= pipe[8];
            if (pipe[8]) begin
                wr_addr <= write_addr;
                wr_last <= write_last;
            end
        end
    end

endmodule
