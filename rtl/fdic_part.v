// ----------------------------------------------------------------------------
// fdic_part.v
// Antenna partition: framer, FFT, MAC lanes, store
// ----------------------------------------------------------------------------
module fdic_part #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire [1:0]  part_id,

    input  wire [23:0] ant_data,
    input  wire        ant_valid,

    input  wire        dn_valid,
    input  wire [1:0]  dn_kind,
    input  wire [1:0]  dn_ant,
    input  wire [9:0]  dn_addr,
    input  wire [63:0] dn_data,

    input  wire        frame,
    input  wire        mac_start,
    output wire        fft_done,
    output wire        frame_ok,
    output wire [3:0]  fft_exp,

    output wire        z_valid,
    output wire [31:0] z_data
);

    // ------------------------------------------------------------------------
    // Input registers at the pins
    // ------------------------------------------------------------------------
    reg        ant_valid_q;
    reg        dn_valid_q;
    reg        frame_q;
    reg        mac_start_q;
    reg [23:0] ant_data_q;
    reg [1:0]  dn_kind_q;
    reg [1:0]  dn_ant_q;
    reg [8:0]  dn_addr_q;
    reg [63:0] dn_data_q;
    reg [1:0]  part_id_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ant_valid_q <= 1'b0;
            dn_valid_q  <= 1'b0;
            frame_q     <= 1'b0;
            mac_start_q <= 1'b0;
        end else begin
            ant_valid_q <= ant_valid;
            dn_valid_q  <= dn_valid;
            frame_q     <= frame;
            mac_start_q <= mac_start;
        end
    end

    always @(posedge clk) begin
        ant_data_q <= ant_data;
        dn_kind_q  <= dn_kind;
        dn_ant_q   <= dn_ant;
        dn_addr_q  <= dn_addr[8:0];
        dn_data_q  <= dn_data;
        part_id_q  <= part_id;
    end

    // Scan is stitched in the layout flow. The spectrum word's user and pair
    // fields are not needed because the bus schedule fixes them.
    wire [3:0] unused_inputs = {dn_addr[9], scan_in, test_mode};

    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Framer
    // ------------------------------------------------------------------------
    wire        window_ok;
    wire [14:0] window_peak;
    wire        sample_rd_en;
    wire [7:0]  sample_rd_index;
    wire [23:0] sample_rd_data;

    fdic_framer u_framer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sample_data  (ant_data_q),
        .sample_valid (ant_valid_q),
        .frame        (frame_q),
        .window_ok    (window_ok),
        .window_peak  (window_peak),
        .rd_en        (sample_rd_en),
        .rd_index     (sample_rd_index),
        .rd_data      (sample_rd_data)
    );

    // ------------------------------------------------------------------------
    // FFT engine and its control
    // ------------------------------------------------------------------------
    wire        fft_start;
    wire [14:0] fft_in_peak;
    wire        fft_busy;
    wire        fft_done_pulse;
    wire [3:0]  fft_exponent;
    wire        fft_rd_en;
    wire [7:0]  fft_rd_addr;
    wire        fft_rd_stage0;
    wire [31:0] fft_rd_data;
    wire        fft_wr_en;
    wire [7:0]  fft_wr_addr;
    wire [31:0] fft_wr_data;
    wire        y_rd_en;
    wire [7:0]  y_rd_addr;
    wire [31:0] y_rd_data;

    fdic_fft #(
        .INVERSE (0)
    ) u_fft (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (fft_start),
        .in_peak   (fft_in_peak),
        .in_exp    (4'd0),
        .busy      (fft_busy),
        .done      (fft_done_pulse),
        .exponent  (fft_exponent),
        .rd_en     (fft_rd_en),
        .rd_addr   (fft_rd_addr),
        .rd_stage0 (fft_rd_stage0),
        .rd_data   (fft_rd_data),
        .wr_en     (fft_wr_en),
        .wr_addr   (fft_wr_addr),
        .wr_data   (fft_wr_data)
    );

    fdic_part_ctrl u_ctrl (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .frame           (frame_q),
        .window_ok       (window_ok),
        .window_peak     (window_peak),
        .fft_start       (fft_start),
        .fft_in_peak     (fft_in_peak),
        .fft_busy        (fft_busy),
        .fft_done_pulse  (fft_done_pulse),
        .fft_exponent    (fft_exponent),
        .fft_rd_en       (fft_rd_en),
        .fft_rd_addr     (fft_rd_addr),
        .fft_rd_stage0   (fft_rd_stage0),
        .fft_rd_data     (fft_rd_data),
        .fft_wr_en       (fft_wr_en),
        .fft_wr_addr     (fft_wr_addr),
        .fft_wr_data     (fft_wr_data),
        .sample_rd_en    (sample_rd_en),
        .sample_rd_index (sample_rd_index),
        .sample_rd_data  (sample_rd_data),
        .y_rd_en         (y_rd_en),
        .y_rd_addr       (y_rd_addr),
        .y_rd_data       (y_rd_data),
        .fft_done        (fft_done),
        .frame_ok        (frame_ok),
        .fft_exp         (fft_exp)
    );

    // ------------------------------------------------------------------------
    // Coefficient and weight store
    // ------------------------------------------------------------------------
    wire        coef_rd_en;
    wire [8:0]  coef_rd_addr;
    wire [63:0] coef_rd_data;
    wire        weight_rd_en;
    wire [7:0]  weight_rd_addr;
    wire [31:0] weight_rd_data;

    fdic_store u_store (
        .clk            (clk),
        .scan_en        (scan_en),
        .part_id        (part_id_q),
        .dn_valid       (dn_valid_q),
        .dn_kind        (dn_kind_q),
        .dn_ant         (dn_ant_q),
        .dn_addr        (dn_addr_q),
        .dn_data        (dn_data_q),
        .coef_rd_en     (coef_rd_en),
        .coef_rd_addr   (coef_rd_addr),
        .coef_rd_data   (coef_rd_data),
        .weight_rd_en   (weight_rd_en),
        .weight_rd_addr (weight_rd_addr),
        .weight_rd_data (weight_rd_data)
    );

    // ------------------------------------------------------------------------
    // MAC
    // ------------------------------------------------------------------------
    fdic_mac #(
        .LANES (LANES)
    ) u_mac (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (mac_start_q),
        .exponent       (fft_exp),
        .spec_valid     (dn_valid_q & (dn_kind_q == 2'd0)),
        .spec_data      (dn_data_q[47:0]),
        .coef_rd_en     (coef_rd_en),
        .coef_rd_addr   (coef_rd_addr),
        .coef_rd_data   (coef_rd_data),
        .weight_rd_en   (weight_rd_en),
        .weight_rd_addr (weight_rd_addr),
        .weight_rd_data (weight_rd_data),
        .y_rd_en        (y_rd_en),
        .y_rd_addr      (y_rd_addr),
        .y_rd_data      (y_rd_data),
        .z_valid        (z_valid),
        .z_data         (z_data)
    );

endmodule
