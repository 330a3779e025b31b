// ----------------------------------------------------------------------------
// prediction.sv
// MAC-start prediction properties of the scheduler
// ----------------------------------------------------------------------------
module scheduler_prediction (
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        enable,
    input wire [3:0]  antenna_off,
    input wire        frame_next,
    input wire        restart_next,
    input wire [3:0]  fft_done,
    input wire [3:0]  frame_ok,
    input wire [15:0] fft_exp,
    input wire [3:0]  coef_ok_next,
    input wire [3:0]  users_ready_next
);

    // ========================================================================
    // Scheduler and the users_ready register
    // ========================================================================

    // The spectrum buffer registers users_ready_next as users_ready, cleared
    // by the core reset, which users_ready.sv proves. users_ready_next stays
    // free.
    reg  [3:0]  users_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            users_ready <= 4'd0;
        end else begin
            users_ready <= users_ready_next;
        end
    end

    wire        go;
    wire        go_next;
    wire [10:0] phase;

    fdic_scheduler u_scheduler (
        .clk              (clk),
        .rst_n            (rst_n),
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
        .mac_go           (),
        .mac_start        (),
        .include_mask     (),
        .coef_hold        (),
        .restart_hold     (),
        .bus_block        (),
        .admit_late       (),
        .usr_hold         (),
        .last_mask        (),
        .last_frame_ok    (),
        .last_deadline    (),
        .last_fft_exp     (),
        .go               (go),
        .go_next          (go_next),
        .phase            (phase)
    );

    // ========================================================================
    // Environment
    // ========================================================================

    // Frame phase at the partition pins, counted here from frame_next and
    // not taken from the scheduler. It holds at 2,047 from a reset until
    // the first strobe, and after 2,047 cycles without one.
    reg  [10:0] pin_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_phase <= 11'd2047;
        end else if (frame_next) begin
            pin_phase <= 11'd0;
        end else if (pin_phase != 11'd2047) begin
            pin_phase <= pin_phase + 11'd1;
        end
    end

    reg  [3:0]  done_before;
    reg         go_next_before;

    always @(posedge clk) begin
        done_before <= fft_done;
        go_next_before <= go_next;
    end

    // Reset in the first cycle, free after it
    always @* begin
        if ($initstate) begin
            assume (!rst_n);
        end
    end

`ifdef SCENARIO
    // Fixed stimulus for the deep traces, which BMC does not reach with free
    // inputs in the time limit. A restart strobe follows the reset, and a
    // frame strobe comes 128 cycles later, as antenna valids that break the
    // sample spacing can cause. No partition finishes its FFT, and SCENARIO
    // gives users_ready_next.
    reg  [11:0] cycle = 12'd0;

    always @(posedge clk) begin
        if (cycle != 12'hfff) begin
            cycle <= cycle + 12'd1;
        end
    end

    always @* begin
        assume (rst_n == (cycle != 12'd0));
        assume (frame_next == (cycle == 12'd1 || cycle == 12'd129));
        assume (restart_next == (cycle == 12'd1));
        assume (fft_done == 4'd0);
        assume (users_ready_next == `SCENARIO);
    end
`endif

    // fft_done falls by phase 4 and rises with the FFT at phase 1,064, so no
    // partition raises it from phase 4 to 1,063. After a reset and before
    // the next strobe it is free.
    wire        done_window = pin_phase >= 11'd4 && pin_phase < 11'd1064;

`ifndef NO_DONE_RULE
    always @* begin
        if (done_window) begin
            assume ((fft_done & ~done_before) == 4'd0);
        end
    end
`endif

    // ========================================================================
    // Properties
    // ========================================================================

    // Strengthening invariant, which makes the claim inductive in two steps
    always @* begin
        phase_counted: assert (phase == pin_phase);
    end

`ifndef CONVERSE
    // Every MAC decision was predicted in the cycle before
    always @* begin
        if (go) begin
            decision_predicted: assert (go_next_before);
        end
    end
`else
    // Every prediction outside reset is followed by a decision. A partition
    // may still be low from phase 1,064 when its frame began less than
    // 1,064 cycles after the strobe before it, as its engine was then still
    // busy and ignored the strobe. Otherwise fft_done is low from phase 4 to
    // 1,063 and high from 1,064.
    reg  [10:0] last_length;
    reg         rst_n_before;

    always @(posedge clk) begin
        rst_n_before <= rst_n;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_length <= 11'd0;
        end else if (frame_next) begin
            last_length <= (pin_phase == 11'd2047) ? 11'd2047 : pin_phase + 11'd1;
        end
    end

    wire        busy_start = last_length < 11'd1064;

    always @* begin
        if (done_window) begin
            assume (fft_done == 4'd0);
        end
        if (pin_phase >= 11'd1064 && pin_phase != 11'd2047 && !busy_start) begin
            assume (fft_done == 4'hf);
        end
        if (go_next_before && rst_n_before && rst_n) begin
            prediction_followed: assert (go);
        end
    end
`endif

endmodule
