// ----------------------------------------------------------------------------
// fdic_sum.v
// Antenna sum of partition results into IFFT memory
// ----------------------------------------------------------------------------
module fdic_sum (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   z_valid,
    input  wire [127:0] z_data,

    input  wire         block_arm,
    input  wire         block_mem,
    input  wire [3:0]   include_mask,

    output reg          wr_en,
    output reg          wr_mem,
    output reg  [7:0]   wr_addr,
    output reg  [31:0]  wr_data,

    output reg          sum_done,
    output reg  [14:0]  sum_peak
);

    // Partition results, registered at the pins
    reg  [3:0]   z_valid_pin;
    reg  [127:0] z_data_pin;
    wire         z_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z_valid_pin <= 4'd0;
        end else begin
            z_valid_pin <= z_valid;
        end
    end

    fdic_clock_gate u_z_gate (
        .clk         (clk),
        .enable      (|z_valid),
        .test_enable (scan_en),
        .gclk        (z_clk)
    );

    always @(posedge z_clk) begin
        z_data_pin <= z_data;
    end

    // Block state
    // With no partition included the bins are written as zeros in step with
    // the result streams, which every partition sends after each MAC start,
    // so that such a block keeps its time at the output.
    reg          active;
    reg  [3:0]   mask;
    reg  [7:0]   bin;

    wire         none_included = (mask == 4'd0);
    wire         step = active & ((none_included & (|z_valid_pin)) | (|(z_valid_pin & mask)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            mask <= 4'd0;
            bin <= 8'd0;
            wr_mem <= 1'b0;
        end else if (block_arm) begin
            active <= 1'b1;
            mask <= include_mask;
            bin <= 8'd0;
            wr_mem <= block_mem;
        end else if (step) begin
            bin <= bin + 8'd1;
            if (bin == 8'd255) begin
                active <= 1'b0;
            end
        end
    end

    // Pairwise sums of the included partitions
    function [16:0] pick;
        input        included;
        input [15:0] value;
        begin
            pick = included ? {value[15], value} : 17'd0;
        end
    endfunction

    reg          pair_valid;
    reg  [7:0]   pair_bin;
    reg  [16:0]  pair_i [0:1];
    reg  [16:0]  pair_q [0:1];
    wire         pair_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= step;
        end
    end

    fdic_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gclk        (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_bin <= bin;
        pair_i[0] <= pick(mask[0], z_data_pin[31:16]) + pick(mask[1], z_data_pin[63:48]);
        pair_q[0] <= pick(mask[0], z_data_pin[15:0]) + pick(mask[1], z_data_pin[47:32]);
        pair_i[1] <= pick(mask[2], z_data_pin[95:80]) + pick(mask[3], z_data_pin[127:112]);
        pair_q[1] <= pick(mask[2], z_data_pin[79:64]) + pick(mask[3], z_data_pin[111:96]);
    end

    // Total, quartered, written to the IFFT memory
    wire [17:0]  sum_i = {pair_i[0][16], pair_i[0]} + {pair_i[1][16], pair_i[1]};
    wire [17:0]  sum_q = {pair_q[0][16], pair_q[0]} + {pair_q[1][16], pair_q[1]};
    wire         data_clk;
    wire         unused_fraction = ^{sum_i[1:0], sum_q[1:0]};

    fdic_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    always @(posedge data_clk) begin
        wr_addr <= pair_bin;
        wr_data <= {sum_i[17:2], sum_q[17:2]};
    end

    // Block peak from the written words; done follows the last of them
    wire [14:0]  mag_i = wr_data[31] ? ~wr_data[30:16] : wr_data[30:16];
    wire [14:0]  mag_q = wr_data[15] ? ~wr_data[14:0] : wr_data[14:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            sum_done <= 1'b0;
            sum_peak <= 15'd0;
        end else begin
            wr_en <= pair_valid;
            sum_done <= wr_en & (wr_addr == 8'd255);
            if (block_arm) begin
                sum_peak <= 15'd0;
            end else if (wr_en) begin
                sum_peak <= sum_peak | mag_i | mag_q;
            end
        end
    end

endmodule
