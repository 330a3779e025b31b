// ----------------------------------------------------------------------------
// fdic_input.v
// Antenna port registers, frame counter and partition feed
// ----------------------------------------------------------------------------
module fdic_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        restart_hold,

    input  wire [23:0] ant0_data,
    input  wire        ant0_valid,
    input  wire [23:0] ant1_data,
    input  wire        ant1_valid,
    input  wire [23:0] ant2_data,
    input  wire        ant2_valid,
    input  wire [23:0] ant3_data,
    input  wire        ant3_valid,

    output reg  [95:0] part_data,
    output reg  [3:0]  part_valid,
    output reg  [3:0]  part_frame,
    output reg         frame_next,
    output reg         restart_next
);

    // Port registers
    reg  [95:0] port_data;
    reg  [3:0]  port_valid;

    always @(posedge clk) begin
        port_data <= {ant3_data, ant2_data, ant1_data, ant0_data};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 4'd0;
        end else begin
            port_valid <= {ant3_valid, ant2_valid, ant1_valid, ant0_valid};
        end
    end

    // Frame counter
    // The enabling cycle forwards no sample, so that the restart strobe
    // stands alone at the partitions.
    reg         enable_seen;
    reg  [6:0]  count;
    reg  [95:0] count_data;
    reg  [3:0]  count_valid;

    wire        running = enable & enable_seen;
    wire [3:0]  forward_valid = port_valid & {4{running}};
    wire        any_valid = |forward_valid;
    wire        restart = enable & ~enable_seen & ~restart_hold;
    wire        frame_end = any_valid & (count == 7'd127);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen <= 1'b0;
            count <= 7'd0;
            count_valid <= 4'd0;
            frame_next <= 1'b0;
            restart_next <= 1'b0;
        end else begin
            enable_seen <= enable & (enable_seen | ~restart_hold);
            count_valid <= forward_valid;
            frame_next <= restart | frame_end;
            restart_next <= restart;
            if (restart | ~running) begin
                count <= 7'd0;
            end else if (any_valid) begin
                count <= count + 7'd1;
            end
        end
    end

    // Sample registers load only with a sample
    wire count_clk;
    wire part_clk;

    fdic_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (any_valid),
        .test_enable (scan_en),
        .gclk        (count_clk)
    );

    always @(posedge count_clk) begin
        count_data <= port_data;
    end

    fdic_clock_gate u_part_gate (
        .clk         (clk),
        .enable      (|count_valid),
        .test_enable (scan_en),
        .gclk        (part_clk)
    );

    always @(posedge part_clk) begin
        part_data <= count_data;
    end

    // Partition pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 4'd0;
            part_frame <= 4'd0;
        end else begin
            part_valid <= count_valid;
            part_frame <= {4{frame_next}};
        end
    end

endmodule
