// ----------------------------------------------------------------------------
// fdic.v
// Interference canceller top with four antenna partitions
// ----------------------------------------------------------------------------
module fdic (
    input  wire [23:0] ant0_data,
    input  wire        ant0_valid,
    input  wire [23:0] ant1_data,
    input  wire        ant1_valid,
    input  wire [23:0] ant2_data,
    input  wire        ant2_valid,
    input  wire [23:0] ant3_data,
    input  wire        ant3_valid,

    input  wire [47:0] usr_data,
    input  wire [1:0]  usr_user,
    input  wire [6:0]  usr_pair,
    input  wire        usr_valid,
    output wire        usr_ready,

    input  wire [63:0] coef_data,
    input  wire [9:0]  coef_addr,
    input  wire [1:0]  coef_ant,
    input  wire        coef_valid,
    output wire        coef_ready,

    output wire [23:0] out_data,
    output wire        out_valid,
    input  wire        out_ready,

    input  wire        pclk,
    input  wire        presetn,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire        core_rst_n;
    wire [3:0]  part_rst_n;
    wire        apb_rst_n;
    wire        apb_core_up;

    fdic_reset_ctrl u_reset (
        .clk          (clk),
        .pclk         (pclk),
        .rst_n        (rst_n),
        .presetn      (presetn),
        .test_mode    (test_mode),
        .core_rst_n   (core_rst_n),
        .part_rst_n   (part_rst_n),
        .apb_rst_n    (apb_rst_n),
        .apb_core_up  (apb_core_up)
    );

    // ------------------------------------------------------------------------
    // Antenna feed and frame strobe
    // ------------------------------------------------------------------------
    wire        enable;
    wire [3:0]  antenna_off;
    wire [3:0]  user_off;
    wire [3:0]  user_off_next;
    wire [95:0] part_data;
    wire [3:0]  part_valid;
    wire [3:0]  part_frame;
    wire        frame_next;
    wire        restart_next;
    wire        restart_hold;

    fdic_input u_input (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .enable       (enable),
        .restart_hold (restart_hold),
        .ant0_data    (ant0_data),
        .ant0_valid   (ant0_valid),
        .ant1_data    (ant1_data),
        .ant1_valid   (ant1_valid),
        .ant2_data    (ant2_data),
        .ant2_valid   (ant2_valid),
        .ant3_data    (ant3_data),
        .ant3_valid   (ant3_valid),
        .part_data    (part_data),
        .part_valid   (part_valid),
        .part_frame   (part_frame),
        .frame_next   (frame_next),
        .restart_next (restart_next)
    );

    // ------------------------------------------------------------------------
    // Block scheduler
    // ------------------------------------------------------------------------
    wire [3:0]  fft_done;
    wire [3:0]  frame_ok;
    wire [15:0] fft_exp;
    wire [3:0]  coef_ok;
    wire [3:0]  coef_ok_next;
    wire [3:0]  users_ready;
    wire [3:0]  users_ready_next;
    wire        mac_go;
    wire [3:0]  mac_start;
    wire [3:0]  include_mask;
    wire        coef_hold;
    wire        bus_block;
    wire        admit_late;
    wire        usr_hold;
    wire [3:0]  last_mask;
    wire [3:0]  last_frame_ok;
    wire        last_deadline;
    wire [15:0] last_fft_exp;

    fdic_scheduler u_scheduler (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .enable           (enable),
        .antenna_off      (antenna_off),
        .frame_next       (frame_next),
        .restart_next     (restart_next),
        .fft_done         (fft_done),
        .frame_ok         (frame_ok),
        .fft_exp          (fft_exp),
        .coef_ok_next     (coef_ok_next),
        .users_ready      (users_ready),
        .users_ready_next (users_ready_next),
        .mac_go           (mac_go),
        .mac_start        (mac_start),
        .include_mask     (include_mask),
        .coef_hold        (coef_hold),
        .restart_hold     (restart_hold),
        .bus_block        (bus_block),
        .admit_late       (admit_late),
        .usr_hold         (usr_hold),
        .last_mask        (last_mask),
        .last_frame_ok    (last_frame_ok),
        .last_deadline    (last_deadline),
        .last_fft_exp     (last_fft_exp)
    );

    // ------------------------------------------------------------------------
    // User spectra
    // ------------------------------------------------------------------------
    wire [3:0]  users_taken;
    wire        spec_valid;
    wire [8:0]  spec_addr;
    wire [47:0] spec_data;
    wire        usr_drop_inc;
    wire [2:0]  usr_late_inc;

    fdic_spec_buffer u_spec_buffer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .enable           (enable),
        .usr_data         (usr_data),
        .usr_user         (usr_user),
        .usr_pair         (usr_pair),
        .usr_valid        (usr_valid),
        .usr_ready        (usr_ready),
        .usr_hold         (usr_hold),
        .user_off         (user_off),
        .user_off_next    (user_off_next),
        .mac_go           (mac_go),
        .users_ready      (users_ready),
        .users_ready_next (users_ready_next),
        .users_taken      (users_taken),
        .spec_valid       (spec_valid),
        .spec_addr        (spec_addr),
        .spec_data        (spec_data),
        .drop_inc         (usr_drop_inc),
        .late_inc         (usr_late_inc)
    );

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------
    wire        cw_send;
    wire [1:0]  cw_kind;
    wire [1:0]  cw_ant;
    wire [9:0]  cw_addr;
    wire [63:0] cw_data;
    wire        coef_drop_inc;

    fdic_coef_ctrl u_coef_ctrl (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .coef_data    (coef_data),
        .coef_addr    (coef_addr),
        .coef_ant     (coef_ant),
        .coef_valid   (coef_valid),
        .coef_ready   (coef_ready),
        .coef_hold    (coef_hold),
        .bus_block    (bus_block),
        .admit_late   (admit_late),
        .cw_send      (cw_send),
        .cw_kind      (cw_kind),
        .cw_ant       (cw_ant),
        .cw_addr      (cw_addr),
        .cw_data      (cw_data),
        .coef_ok      (coef_ok),
        .coef_ok_next (coef_ok_next),
        .drop_inc     (coef_drop_inc)
    );

    // ------------------------------------------------------------------------
    // Down bus
    // ------------------------------------------------------------------------
    wire        dn_valid;
    wire [1:0]  dn_kind;
    wire [1:0]  dn_ant;
    wire [9:0]  dn_addr;
    wire [63:0] dn_data;

    fdic_down_bus u_down_bus (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .spec_valid (spec_valid),
        .spec_addr  (spec_addr),
        .spec_data  (spec_data),
        .cw_send    (cw_send),
        .cw_kind    (cw_kind),
        .cw_ant     (cw_ant),
        .cw_addr    (cw_addr),
        .cw_data    (cw_data),
        .dn_valid   (dn_valid),
        .dn_kind    (dn_kind),
        .dn_ant     (dn_ant),
        .dn_addr    (dn_addr),
        .dn_data    (dn_data)
    );

    // ------------------------------------------------------------------------
    // Antenna partitions
    // ------------------------------------------------------------------------
    wire [7:0]   part_scan_out;
    wire [3:0]   z_valid;
    wire [127:0] z_data;

    fdic_part u_part0 (
        .clk       (clk),
        .rst_n     (part_rst_n[0]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[1:0]),
        .scan_out  (part_scan_out[1:0]),
        .part_id   (2'd0),
        .ant_data  (part_data[23:0]),
        .ant_valid (part_valid[0]),
        .dn_valid  (dn_valid),
        .dn_kind   (dn_kind),
        .dn_ant    (dn_ant),
        .dn_addr   (dn_addr),
        .dn_data   (dn_data),
        .frame     (part_frame[0]),
        .mac_start (mac_start[0]),
        .fft_done  (fft_done[0]),
        .frame_ok  (frame_ok[0]),
        .fft_exp   (fft_exp[3:0]),
        .z_valid   (z_valid[0]),
        .z_data    (z_data[31:0])
    );

    fdic_part u_part1 (
        .clk       (clk),
        .rst_n     (part_rst_n[1]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[3:2]),
        .scan_out  (part_scan_out[3:2]),
        .part_id   (2'd1),
        .ant_data  (part_data[47:24]),
        .ant_valid (part_valid[1]),
        .dn_valid  (dn_valid),
        .dn_kind   (dn_kind),
        .dn_ant    (dn_ant),
        .dn_addr   (dn_addr),
        .dn_data   (dn_data),
        .frame     (part_frame[1]),
        .mac_start (mac_start[1]),
        .fft_done  (fft_done[1]),
        .frame_ok  (frame_ok[1]),
        .fft_exp   (fft_exp[7:4]),
        .z_valid   (z_valid[1]),
        .z_data    (z_data[63:32])
    );

    fdic_part u_part2 (
        .clk       (clk),
        .rst_n     (part_rst_n[2]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[5:4]),
        .scan_out  (part_scan_out[5:4]),
        .part_id   (2'd2),
        .ant_data  (part_data[71:48]),
        .ant_valid (part_valid[2]),
        .dn_valid  (dn_valid),
        .dn_kind   (dn_kind),
        .dn_ant    (dn_ant),
        .dn_addr   (dn_addr),
        .dn_data   (dn_data),
        .frame     (part_frame[2]),
        .mac_start (mac_start[2]),
        .fft_done  (fft_done[2]),
        .frame_ok  (frame_ok[2]),
        .fft_exp   (fft_exp[11:8]),
        .z_valid   (z_valid[2]),
        .z_data    (z_data[95:64])
    );

    fdic_part u_part3 (
        .clk       (clk),
        .rst_n     (part_rst_n[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:6]),
        .scan_out  (part_scan_out[7:6]),
        .part_id   (2'd3),
        .ant_data  (part_data[95:72]),
        .ant_valid (part_valid[3]),
        .dn_valid  (dn_valid),
        .dn_kind   (dn_kind),
        .dn_ant    (dn_ant),
        .dn_addr   (dn_addr),
        .dn_data   (dn_data),
        .frame     (part_frame[3]),
        .mac_start (mac_start[3]),
        .fft_done  (fft_done[3]),
        .frame_ok  (frame_ok[3]),
        .fft_exp   (fft_exp[15:12]),
        .z_valid   (z_valid[3]),
        .z_data    (z_data[127:96])
    );

    // ------------------------------------------------------------------------
    // Antenna sum, inverse transform and output
    // ------------------------------------------------------------------------
    wire        block_arm;
    wire        block_mem;
    wire        sum_wr_en;
    wire        sum_wr_mem;
    wire [7:0]  sum_wr_addr;
    wire [31:0] sum_wr_data;
    wire        sum_done;
    wire [14:0] sum_peak;
    wire        out_rd_en;
    wire        out_rd_mem;
    wire [7:0]  out_rd_addr;
    wire [31:0] rd_data0;
    wire [31:0] rd_data1;
    wire        ifft_done;
    wire        ifft_mem;
    wire [3:0]  ifft_exp;
    wire        zero_inc;
    wire        lost_inc;
    wire [3:0]  last_ifft_exp;

    fdic_sum u_sum (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .z_valid      (z_valid),
        .z_data       (z_data),
        .block_arm    (block_arm),
        .block_mem    (block_mem),
        .include_mask (include_mask),
        .wr_en        (sum_wr_en),
        .wr_mem       (sum_wr_mem),
        .wr_addr      (sum_wr_addr),
        .wr_data      (sum_wr_data),
        .sum_done     (sum_done),
        .sum_peak     (sum_peak)
    );

    fdic_ifft u_ifft (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .sum_wr_en   (sum_wr_en),
        .sum_wr_mem  (sum_wr_mem),
        .sum_wr_addr (sum_wr_addr),
        .sum_wr_data (sum_wr_data),
        .sum_done    (sum_done),
        .sum_peak    (sum_peak),
        .out_rd_en   (out_rd_en),
        .out_rd_mem  (out_rd_mem),
        .out_rd_addr (out_rd_addr),
        .rd_data0    (rd_data0),
        .rd_data1    (rd_data1),
        .ifft_done   (ifft_done),
        .ifft_mem    (ifft_mem),
        .ifft_exp    (ifft_exp)
    );

    fdic_output u_output (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .mac_go    (mac_go),
        .block_arm (block_arm),
        .block_mem (block_mem),
        .ifft_done (ifft_done),
        .ifft_mem  (ifft_mem),
        .ifft_exp  (ifft_exp),
        .rd_en     (out_rd_en),
        .rd_mem    (out_rd_mem),
        .rd_addr   (out_rd_addr),
        .rd_data0  (rd_data0),
        .rd_data1  (rd_data1),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .zero_inc  (zero_inc),
        .lost_inc  (lost_inc),
        .last_exp  (last_ifft_exp)
    );

    // ------------------------------------------------------------------------
    // APB bridge and registers
    // ------------------------------------------------------------------------
    wire        acc_valid;
    wire        acc_write;
    wire [9:0]  acc_addr;
    wire [31:0] acc_wdata;
    wire [31:0] acc_rdata;
    wire        acc_err;

    fdic_apb_bridge u_apb_bridge (
        .pclk         (pclk),
        .apb_rst_n    (apb_rst_n),
        .apb_core_up  (apb_core_up),
        .scan_en      (scan_en),
        .apb_paddr    (apb_paddr),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .clk          (clk),
        .bridge_rst_n (core_rst_n),
        .acc_valid    (acc_valid),
        .acc_write    (acc_write),
        .acc_addr     (acc_addr),
        .acc_wdata    (acc_wdata),
        .acc_rdata    (acc_rdata),
        .acc_err      (acc_err)
    );

    fdic_regs u_regs (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .acc_valid     (acc_valid),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .acc_rdata     (acc_rdata),
        .acc_err       (acc_err),
        .enable        (enable),
        .antenna_off   (antenna_off),
        .user_off      (user_off),
        .user_off_next (user_off_next),
        .last_mask     (last_mask),
        .users_taken   (users_taken),
        .last_frame_ok (last_frame_ok),
        .coef_ok       (coef_ok),
        .last_deadline (last_deadline),
        .last_fft_exp  (last_fft_exp),
        .last_ifft_exp (last_ifft_exp),
        .block_inc     (mac_go),
        .usr_drop_inc  (usr_drop_inc),
        .usr_late_inc  (usr_late_inc),
        .coef_drop_inc (coef_drop_inc),
        .exclude_inc   ({4{mac_go}} & ~include_mask),
        .zero_inc      (zero_inc),
        .lost_inc      (lost_inc)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // Chains are stitched in the layout. Until then the outputs are held low,
    // and the partitions' own outputs and the pclk chain input are unused.
    assign scan_out = 9'd0;

    wire unused_scan = ^{scan_in[8], part_scan_out};

endmodule
