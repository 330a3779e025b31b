// ----------------------------------------------------------------------------
// tb_schedule.sv
// Antenna feed, frame strobe and MAC scheduling
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_schedule;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         enable = 1'b0;
    reg  [95:0] ant_data = 96'd0;
    reg  [3:0]  ant_valid = 4'd0;
    reg  [3:0]  fft_done = 4'd0;
    reg  [3:0]  frame_ok = 4'd0;
    reg  [3:0]  coef_ok = 4'hf;
    reg  [3:0]  users_ready = 4'd0;
    wire [95:0] part_data;
    wire [3:0]  part_valid;
    wire [3:0]  part_frame;
    wire        frame_next;
    wire        restart_next;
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

    fdic_input u_input (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .enable       (enable),
        .ant0_data    (ant_data[23:0]),
        .ant0_valid   (ant_valid[0]),
        .ant1_data    (ant_data[47:24]),
        .ant1_valid   (ant_valid[1]),
        .ant2_data    (ant_data[71:48]),
        .ant2_valid   (ant_valid[2]),
        .ant3_data    (ant_data[95:72]),
        .ant3_valid   (ant_valid[3]),
        .part_data    (part_data),
        .part_valid   (part_valid),
        .part_frame   (part_frame),
        .frame_next   (frame_next),
        .restart_next (restart_next)
    );

    fdic_scheduler u_scheduler (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .enable        (enable),
        .frame_next    (frame_next),
        .restart_next  (restart_next),
        .fft_done      (fft_done),
        .frame_ok      (frame_ok),
        .fft_exp       (16'h2345),
        .coef_ok       (coef_ok),
        .users_ready   (users_ready),
        .mac_go        (mac_go),
        .mac_start     (mac_start),
        .include_mask  (include_mask),
        .coef_hold     (coef_hold),
        .bus_block     (bus_block),
        .admit_late    (admit_late),
        .usr_hold      (usr_hold),
        .last_mask     (last_mask),
        .last_frame_ok (last_frame_ok),
        .last_deadline (last_deadline),
        .last_fft_exp  (last_fft_exp)
    );

    always #4.34 clk = ~clk;

    int errors = 0;
    int cycle = 0;
    int frame_cycle = -1;
    int restart_cycle = -1;
    int frames = 0;
    int restarts = 0;
    int mac_cycle = -1;
    int mac_phase [$];
    int macs_in_frame = 0;
    int sent [$];
    int sent_data [$];
    int samples_at_pins = 0;
    int done_phase = 2000;
    bit all_users = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Partition stand-in: flags change four cycles after the strobe, and
    // fft_done rises at done_phase
    int count_frame = 0;
    always @(posedge clk) begin
        if (part_frame[0]) begin
            frame_cycle = cycle;
        end
        if (frame_cycle >= 0 && cycle == frame_cycle + 4) begin
            fft_done <= 4'd0;
            frame_ok <= (frames >= 2) ? 4'b1011 : 4'd0;
        end
        if (frame_cycle >= 0 && cycle == frame_cycle + done_phase) begin
            fft_done <= 4'hf;
        end
        users_ready <= all_users ? 4'hf : 4'd0;
    end

    // Checks at the partition pins
    always @(posedge clk) begin
        if (part_valid != 4'd0) begin
            samples_at_pins++;
            if (part_valid != 4'hf) begin
                $error("valids split");
                errors++;
            end
            if (sent.size() == 0 || cycle != sent[0] + 3 || part_data[31:0] != sent_data[0]) begin
                $error("cycle %0d: sample at the pins out of step", cycle);
                errors++;
            end
            if (sent.size() > 0) begin
                void'(sent.pop_front());
                void'(sent_data.pop_front());
            end
            if (part_frame[0] != (samples_at_pins % 128 == 0)) begin
                $error("cycle %0d: frame strobe %b at sample %0d", cycle, part_frame[0], samples_at_pins);
                errors++;
            end
        end else if (part_frame[0]) begin
            restarts++;
            restart_cycle = cycle;
            if (samples_at_pins != 0) begin
                $error("restart strobe after samples");
                errors++;
            end
        end
        if (part_frame[0] && part_valid != 4'd0) begin
            frames++;
            macs_in_frame = 0;
        end
        if (mac_start != 4'd0) begin
            if (mac_start != 4'hf) begin
                $error("mac_start split");
                errors++;
            end
            mac_cycle = cycle;
            mac_phase.push_back(cycle - frame_cycle);
            macs_in_frame++;
            if (macs_in_frame > 1 || frame_cycle == restart_cycle) begin
                $error("cycle %0d: extra MAC", cycle);
                errors++;
            end
            if (include_mask != (frame_ok & fft_done & coef_ok)) begin
                $error("include mask %b", include_mask);
                errors++;
            end
        end
        // MAC window for the coefficient path, from m - 1 to m + 659
        if (mac_cycle >= 0) begin
            if (((cycle >= mac_cycle && cycle <= mac_cycle + 659) || mac_go) != coef_hold) begin
                $error("cycle %0d: coef_hold %b at m + %0d", cycle, coef_hold, cycle - mac_cycle);
                errors++;
            end
            if ((cycle >= mac_cycle + 3 && cycle <= mac_cycle + 659) != bus_block) begin
                $error("cycle %0d: bus_block %b at m + %0d", cycle, bus_block, cycle - mac_cycle);
                errors++;
            end
        end
        // Hold releases at phase 539 of the frame after the MAC's
        if (frame_cycle > mac_cycle && mac_cycle > 0) begin
            if (cycle - frame_cycle == 538 && !usr_hold) begin
                $error("hold released early");
                errors++;
            end
            if (cycle - frame_cycle == 539 && usr_hold) begin
                $error("hold not released at phase 539");
                errors++;
            end
        end
        if (mac_cycle > 0 && cycle == mac_cycle && !usr_hold) begin
            $error("no hold at the MAC start");
            errors++;
        end
        // Late admission from phase 331 until the MAC
        if (frame_cycle > 0 && frame_cycle > mac_cycle && enable) begin
            if (cycle - frame_cycle == 330 && admit_late) begin
                $error("admission closed before phase 331");
                errors++;
            end
            if (cycle - frame_cycle == 331 && !admit_late && frame_cycle != restart_cycle) begin
                $error("admission open at phase 331");
                errors++;
            end
        end
    end

    // Port samples as the port registers take them
    always @(posedge clk) begin
        if (ant_valid[0] && enable) begin
            sent.push_back(cycle);
            sent_data.push_back(ant_data[31:0]);
        end
    end

    // Antenna samples every 15 cycles from the port
    task automatic samples(int count);
        repeat (count) begin
            int value;
            value = $urandom;
            ant_valid <= 4'hf;
            ant_data <= {value, value, value};
            @(posedge clk);
            #1;
            ant_valid <= 4'd0;
            repeat (14) @(posedge clk);
            #1;
        end
    endtask

    initial begin
        repeat (5) @(posedge clk);
        #1;
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);
        #1;

        // Disabled: nothing forwarded
        repeat (5) begin
            ant_valid <= 4'hf;
            @(posedge clk);
            #1;
            ant_valid <= 4'd0;
            repeat (14) @(posedge clk);
            #1;
        end
        if (samples_at_pins != 0 || frames != 0) begin
            $error("samples forwarded while disabled");
            errors++;
        end

        enable <= 1'b1;
        repeat (20) @(posedge clk);
        #1;
        if (restarts != 1) begin
            $error("no restart strobe");
            errors++;
        end

        // Frames 0 to 3 with the FFT never done: MACs at the deadline
        samples(128 * 4);
        // Frames 4 to 7 with the FFT done at phase 1,000, users ready
        done_phase = 1000;
        all_users = 1;
        samples(128 * 4);
        // Users late: deadline again
        all_users = 0;
        samples(128 * 2);
        repeat (2000) @(posedge clk);
        #1;

        $display("frames %0d, MAC phases %p", frames, mac_phase);
        if (mac_phase.size() != 10) begin
            $error("%0d MACs, expected 10", mac_phase.size());
            errors++;
        end else begin
            for (int i = 0; i < 10; i++) begin
                int want;
                // fft_done reaches the pins one cycle after done_phase, and
                // mac_start follows it by three cycles
                want = (i >= 3 && i < 7) ? 1004 : 1260;
                if (mac_phase[i] != want) begin
                    $error("MAC %0d at phase %0d, expected %0d", i, mac_phase[i], want);
                    errors++;
                end
            end
        end
        if (errors == 0) begin
            $display("PASS tb_schedule");
        end else begin
            $display("FAIL tb_schedule (%0d errors)", errors);
        end
        $finish;
    end

endmodule
