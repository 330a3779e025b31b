// ----------------------------------------------------------------------------
// fdic_scheduler.v
// Frame phase, MAC start and partition include mask
// ----------------------------------------------------------------------------
module fdic_scheduler #(
    parameter DEADLINE   = 1260,
    parameter FFT_DONE   = 1064,
    parameter GUARD      = 16,
    parameter HOLD_END   = 540,
    parameter ADMIT_LAST = 280,
    parameter READS_END  = 660,
    parameter MAC_SPAN   = 700
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [3:0]  antenna_off,

    input  wire        frame_next,
    input  wire        restart_next,

    input  wire [3:0]  fft_done,
    input  wire [3:0]  frame_ok,
    input  wire [15:0] fft_exp,
    input  wire [3:0]  coef_ok_next,
    input  wire [3:0]  users_ready,
    input  wire [3:0]  users_ready_next,

    output reg         mac_go,
    output reg  [3:0]  mac_start,
    output reg  [3:0]  include_mask,
    output wire        coef_hold,
    output wire        restart_hold,
    output wire        bus_block,
    output reg         admit_late,
    output reg         usr_hold,

    output reg  [3:0]  last_mask,
    output reg  [3:0]  last_frame_ok,
    output reg         last_deadline,
    output reg  [15:0] last_fft_exp
);

    // Partition flags, registered at the pins
    reg  [3:0]  done_pin;
    reg  [3:0]  ok_pin;
    reg  [15:0] exp_pin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_pin <= 4'd0;
            ok_pin <= 4'd0;
        end else begin
            done_pin <= fft_done;
            ok_pin <= frame_ok;
        end
    end

    always @(posedge clk) begin
        exp_pin <= fft_exp;
    end

    // Frame phase, zero in the cycle the strobe is on the partition pins
    reg  [10:0] phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 11'd2047;
        end else if (frame_next) begin
            phase <= 11'd0;
        end else if (phase != 11'd2047) begin
            phase <= phase + 11'd1;
        end
    end

    // Phase flags, one cycle ahead of their use
    // The decision is two cycles ahead of mac_start at the pins, so the
    // flags are compared against the phase three cycles early.
    reg         late;
    reg         settled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late <= 1'b0;
            settled <= 1'b0;
        end else begin
            late <= ~frame_next & (phase >= DEADLINE - 3);
            settled <= ~frame_next & (phase >= GUARD - 1);
        end
    end

    // MAC start decision
    reg         owed;
    reg         busy;
    reg  [9:0]  timer;

    // Every partition transforms on every strobe, so all four are waited for.
    wire        parts_ready = &done_pin;
    wire        early = settled & parts_ready & (&users_ready);
    wire        go = owed & ~busy & (late | early);
    wire [3:0]  mask = ok_pin & done_pin & coef_ok_next & ~antenna_off;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed <= 1'b0;
        end else if (frame_next) begin
            owed <= ~restart_next;
        end else if (go) begin
            owed <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_go <= 1'b0;
            mac_start <= 4'd0;
        end else begin
            mac_go <= go;
            mac_start <= {4{mac_go}};
        end
    end

    // MAC window, counted from the cycle after mac_go
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            timer <= 10'd0;
        end else if (go) begin
            busy <= 1'b1;
            timer <= 10'd0;
        end else if (mac_go) begin
            timer <= 10'd0;
        end else if (busy) begin
            timer <= timer + 10'd1;
            if (timer == MAC_SPAN - 1) begin
                busy <= 1'b0;
            end
        end
    end

    // Decision of the next cycle
    // The same terms as go, one cycle early. fft_done is not taken from the
    // partition pins, because both sides of the boundary are registered: a
    // partition's FFT ends at phase FFT_DONE, so done_pin is taken as set from
    // then on. A partition that is late only closes admission early.
    wire        owed_next = frame_next ? ~restart_next : (owed & ~go);
    wire        busy_next = go | (busy & (mac_go | (timer != MAC_SPAN - 1)));
    wire        late_next = ~frame_next & (phase >= DEADLINE - 3);
    wire        settled_next = ~frame_next & (phase >= GUARD - 1);
    wire        parts_next = parts_ready | (phase >= FFT_DONE);
    wire        go_next = owed_next & ~busy_next & (late_next | (settled_next & parts_next & (&users_ready_next)));

    // Admission closes in the decision cycle, so the mask sees every word
    // that can reach a memory during the MAC. Words accepted before it drain
    // onto the bus in the four cycles before the first spectrum word. New
    // words wait until the reads end.
    assign coef_hold = go_next | go | mac_go | (busy & (timer < READS_END));

    // Restart strobe
    // The FFT that a strobe starts overwrites the transform memory, so a
    // restart waits for the owed MAC's reads and for the FFT of the last
    // strobe.
    assign restart_hold = owed | (busy & (timer < READS_END)) | (phase < FFT_DONE);
    assign bus_block = busy & (timer >= 10'd3) & (timer < READS_END);

    // Coefficient admission closes late in a frame without its MAC. The flag
    // leads the phase by two, for its register and for coef_ready's.
    reg         mac_this_frame;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_this_frame <= 1'b0;
            admit_late <= 1'b0;
        end else begin
            if (frame_next) begin
                mac_this_frame <= 1'b0;
            end else if (go) begin
                mac_this_frame <= 1'b1;
            end
            admit_late <= enable & ~frame_next & ~mac_this_frame & ~go & (phase >= ADMIT_LAST - 2);
        end
    end

    // Pair-127 hold
    // A block's last word is taken only between phase 540 and the MAC start
    // of a frame that still owes its MAC, which bounds the block latency.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            usr_hold <= 1'b1;
        end else begin
            usr_hold <= ~(owed & ~go & ~frame_next & (phase >= HOLD_END - 2));
        end
    end

    // Include mask and status of the last MAC
    wire        status_clk;

    fdic_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (go),
        .test_enable (scan_en),
        .gclk        (status_clk)
    );

    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            include_mask <= 4'd0;
            last_mask <= 4'd0;
            last_frame_ok <= 4'd0;
            last_deadline <= 1'b0;
            last_fft_exp <= 16'd0;
        end else begin
            include_mask <= mask;
            last_mask <= mask;
            last_frame_ok <= ok_pin;
            last_deadline <= ~early;
            last_fft_exp <= exp_pin;
        end
    end

endmodule
