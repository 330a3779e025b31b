// ----------------------------------------------------------------------------
// fdic_part_ctrl.v
// Partition FFT sequencing and transform memory routing
// ----------------------------------------------------------------------------
module fdic_part_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        frame,
    input  wire        window_ok,
    input  wire [14:0] window_peak,

    output reg         fft_start,
    output reg  [14:0] fft_in_peak,
    input  wire        fft_busy,
    input  wire        fft_done_pulse,
    input  wire [3:0]  fft_exponent,
    input  wire        fft_rd_en,
    input  wire [7:0]  fft_rd_addr,
    input  wire        fft_rd_stage0,
    output wire [31:0] fft_rd_data,
    input  wire        fft_wr_en,
    input  wire [7:0]  fft_wr_addr,
    input  wire [31:0] fft_wr_data,

    output wire        sample_rd_en,
    output wire [7:0]  sample_rd_index,
    input  wire [23:0] sample_rd_data,

    input  wire        y_rd_en,
    input  wire [7:0]  y_rd_addr,
    output wire [31:0] y_rd_data,

    output reg         fft_done,
    output reg         frame_ok,
    output reg  [3:0]  fft_exp
);

    reg       fft_current;
    reg [1:0] stage0_pipe;

    // ------------------------------------------------------------------------
    // Start on the frame strobe
    // ------------------------------------------------------------------------
    wire peak_clk;

    fdic_clock_gate u_peak_gate (
        .clk         (clk),
        .enable      (frame),
        .test_enable (scan_en),
        .gclk        (peak_clk)
    );

    always @(posedge peak_clk) begin
        fft_in_peak <= window_peak;
    end

    // A done only counts for the transform started at the latest frame.
    // A frame that finds the engine busy leaves fft_done low until the next.
    wire done_current = fft_done_pulse & fft_current;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_start   <= 1'b0;
            fft_current <= 1'b0;
            fft_done    <= 1'b0;
            frame_ok    <= 1'b0;
        end else begin
            fft_start <= frame;
            if (frame) begin
                frame_ok <= window_ok;
            end
            if (frame) begin
                fft_current <= 1'b0;
            end else if (fft_start & ~fft_busy) begin
                fft_current <= 1'b1;
            end
            if (frame) begin
                fft_done <= 1'b0;
            end else if (done_current) begin
                fft_done <= 1'b1;
            end
        end
    end

    // Exponent held from one done to the next
    wire exp_clk;

    fdic_clock_gate u_exp_gate (
        .clk         (clk),
        .enable      (done_current),
        .test_enable (scan_en),
        .gclk        (exp_clk)
    );

    always @(posedge exp_clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_exp <= 4'd0;
        end else begin
            fft_exp <= fft_exponent;
        end
    end

    // ------------------------------------------------------------------------
    // Read routing
    // ------------------------------------------------------------------------
    assign sample_rd_en    = fft_rd_en & fft_rd_stage0;
    assign sample_rd_index = fft_rd_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_pipe <= 2'b00;
        end else begin
            stage0_pipe <= {stage0_pipe[0], fft_rd_stage0};
        end
    end

    // Transform memory, shared by the engine and the MAC's Y reads
    wire        transform_rd_en   = (fft_rd_en & ~fft_rd_stage0) | y_rd_en;
    wire [7:0]  transform_rd_addr = y_rd_en ? y_rd_addr : fft_rd_addr;
    wire [31:0] transform_rd_data;

    fdic_sram_2p_256x32 u_transform_memory (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (fft_wr_en),
        .wr_addr (fft_wr_addr),
        .wr_data (fft_wr_data),
        .rd_en   (transform_rd_en),
        .rd_addr (transform_rd_addr),
        .rd_data (transform_rd_data)
    );

    // Stage-0 words are the 12-bit sample placed at the top of 16 bits
    wire [31:0] sample_word = {sample_rd_data[23:12], 4'h0, sample_rd_data[11:0], 4'h0};

    assign fft_rd_data = stage0_pipe[1] ? sample_word : transform_rd_data;
    assign y_rd_data   = transform_rd_data;

endmodule
