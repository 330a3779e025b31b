// ----------------------------------------------------------------------------
// fdic_framer.v
// Antenna sample framing into the circular sample memory
// ----------------------------------------------------------------------------
module fdic_framer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [23:0] sample_data,
    input  wire        sample_valid,
    input  wire        frame,

    output wire        window_ok,
    output wire [14:0] window_peak,

    input  wire        rd_en,
    input  wire [7:0]  rd_index,
    output wire [23:0] rd_data
);

    reg        write_half;
    reg  [7:0] count;
    reg        last_full;
    reg  [1:0] filled;
    reg  [1:0] read_half;

    // ------------------------------------------------------------------------
    // Frame count
    // ------------------------------------------------------------------------
    // The count stops at 129 so that a long frame never reads as 128.
    wire       count_step = sample_valid & (count != 8'd129);
    wire [7:0] count_next = count + {7'd0, count_step};
    wire       frame_full = (count_next == 8'd128);
    wire       write_en   = sample_valid & ~count[7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_half <= 1'b0;
            count      <= 8'd0;
            last_full  <= 1'b0;
        end else if (frame) begin
            write_half <= ~write_half;
            count      <= 8'd0;
            last_full  <= frame_full;
        end else begin
            count <= count_next;
        end
    end

    assign window_ok = frame_full & last_full;

    // A half reads as zero until it has been written whole once
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= 2'b00;
        end else if (write_en & (count[6:0] == 7'd127)) begin
            filled[write_half] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Peak of each half
    // ------------------------------------------------------------------------
    wire [14:0] mag_re = sample_data[23] ? {~sample_data[22:12], 4'hf} : {sample_data[22:12], 4'h0};
    wire [14:0] mag_im = sample_data[11] ? {~sample_data[10:0], 4'hf} : {sample_data[10:0], 4'h0};
    wire [14:0] sample_mag = (mag_re | mag_im) & {15{write_en}};

    wire clear_low  = frame & write_half;
    wire clear_high = frame & ~write_half;
    wire load_low   = clear_low | (write_en & ~write_half);
    wire load_high  = clear_high | (write_en & write_half);

    wire low_clk;
    wire high_clk;
    reg  [14:0] peak_low;
    reg  [14:0] peak_high;

    fdic_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (load_low),
        .test_enable (scan_en),
        .gclk        (low_clk)
    );

    fdic_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (load_high),
        .test_enable (scan_en),
        .gclk        (high_clk)
    );

    always @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_low <= 15'd0;
        end else if (clear_low) begin
            peak_low <= 15'd0;
        end else begin
            peak_low <= peak_low | sample_mag;
        end
    end

    always @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_high <= 15'd0;
        end else if (clear_high) begin
            peak_high <= 15'd0;
        end else begin
            peak_high <= peak_high | sample_mag;
        end
    end

    assign window_peak = peak_low | peak_high | sample_mag;

    // ------------------------------------------------------------------------
    // Sample memory
    // ------------------------------------------------------------------------
    // After a frame the write half is the older half of the window.
    wire        memory_rd_half = write_half ^ rd_index[7];
    wire [31:0] memory_rd_data;

    fdic_sram_2p_256x32 u_sample_memory (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (write_en),
        .wr_addr ({write_half, count[6:0]}),
        .wr_data ({8'd0, sample_data}),
        .rd_en   (rd_en),
        .rd_addr ({memory_rd_half, rd_index[6:0]}),
        .rd_data (memory_rd_data)
    );

    // Half of each read, aligned with the read data
    always @(posedge clk) begin
        read_half <= {read_half[0], memory_rd_half};
    end

    wire [7:0] unused_rd_bits = memory_rd_data[31:24];

    assign rd_data = memory_rd_data[23:0] & {24{filled[read_half[1]]}};

endmodule
