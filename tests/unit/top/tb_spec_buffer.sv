// ----------------------------------------------------------------------------
// tb_spec_buffer.sv
// Spectrum buffer against a cycle-ordered slot model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_spec_buffer;

    localparam FREE  = 0;
    localparam FILL  = 1;
    localparam READY = 2;
    localparam USE   = 3;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         enable = 1'b0;
    reg  [47:0] usr_data = 48'd0;
    reg  [1:0]  usr_user = 2'd0;
    reg  [6:0]  usr_pair = 7'd0;
    reg         usr_valid = 1'b0;
    wire        usr_ready;
    reg         usr_hold = 1'b0;
    reg         mac_go = 1'b0;
    wire [3:0]  users_ready;
    wire [3:0]  users_taken;
    wire        spec_valid;
    wire [8:0]  spec_addr;
    wire [47:0] spec_data;
    wire        drop_inc;
    wire [2:0]  late_inc;

    fdic_spec_buffer dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .enable      (enable),
        .usr_data    (usr_data),
        .usr_user    (usr_user),
        .usr_pair    (usr_pair),
        .usr_valid   (usr_valid),
        .usr_ready   (usr_ready),
        .usr_hold    (usr_hold),
        .mac_go      (mac_go),
        .users_ready (users_ready),
        .users_taken (users_taken),
        .spec_valid  (spec_valid),
        .spec_addr   (spec_addr),
        .spec_data   (spec_data),
        .drop_inc    (drop_inc),
        .late_inc    (late_inc)
    );

    always #4.34 clk = ~clk;

    // ------------------------------------------------------------------------
    // Reference model, updated in the order the buffer handles events
    // ------------------------------------------------------------------------
    int         state [4][2];
    int         expect_pair [4];
    int         newest [4];
    logic [47:0] mem [2][4][128];
    int         model_drops = 0;
    int         model_lates = 0;
    int         dut_drops = 0;
    int         dut_lates = 0;
    int         errors = 0;
    int         cycle = 0;
    int         mac_cycle = -100000;
    int         macs = 0;
    int         words_checked = 0;
    int         zero_words = 0;
    logic [47:0] expected [4][128];
    logic [3:0] expected_taken;

    bit         pending = 0;
    int         pending_user;
    int         pending_pair;
    logic [47:0] pending_data;

    task automatic model_mac_start();
        expected_taken = 4'd0;
        for (int u = 0; u < 4; u++) begin
            int take;
            take = -1;
            if (state[u][newest[u]] == READY) begin
                take = newest[u];
            end else if (state[u][0] == READY) begin
                take = 0;
            end else if (state[u][1] == READY) begin
                take = 1;
            end
            for (int b = 0; b < 2; b++) begin
                if (b == take) begin
                    state[u][b] = USE;
                end else if (state[u][b] == READY || state[u][b] == FILL) begin
                    state[u][b] = FREE;
                    model_lates++;
                end
            end
            expected_taken[u] = (take >= 0);
            for (int p = 0; p < 128; p++) begin
                expected[u][p] = (take >= 0) ? mem[take][u][p] : 48'd0;
            end
        end
    endtask

    task automatic model_mac_end();
        for (int u = 0; u < 4; u++) begin
            for (int b = 0; b < 2; b++) begin
                if (state[u][b] == USE) begin
                    state[u][b] = FREE;
                end
            end
        end
    endtask

    task automatic model_word(int u, int p, logic [47:0] d);
        int fill;
        fill = (state[u][0] == FILL) ? 0 : (state[u][1] == FILL) ? 1 : -1;
        if (p == 0) begin
            int target;
            if (fill >= 0) begin
                target = fill;
            end else if (state[u][0] == FREE) begin
                target = 0;
            end else if (state[u][1] == FREE) begin
                target = 1;
            end else if (state[u][0] == READY && state[u][1] == READY) begin
                target = 1 - newest[u];
            end else begin
                target = (state[u][1] == READY) ? 1 : 0;
            end
            if (state[u][target] == USE) begin
                $error("model picked an IN_USE slot");
            end
            if (state[u][target] != FREE) begin
                model_lates++;
            end
            state[u][target] = FILL;
            expect_pair[u] = 1;
            mem[target][u][0] = d;
        end else if (fill >= 0 && p == expect_pair[u]) begin
            mem[fill][u][p] = d;
            if (p == 127) begin
                state[u][fill] = READY;
                newest[u] = fill;
            end else begin
                expect_pair[u] = p + 1;
            end
        end else begin
            model_drops++;
        end
    endtask

    // Events of cycle c: MAC start, MAC end, then the word accepted in c - 1
    always @(posedge clk) begin
        if (rst_n) begin
            cycle <= cycle + 1;
            if (mac_go) begin
                model_mac_start();
                mac_cycle = cycle;
                macs++;
            end
            if (cycle == mac_cycle + 640) begin
                model_mac_end();
            end
            if (pending) begin
                model_word(pending_user, pending_pair, pending_data);
            end
            pending = usr_valid & usr_ready;
            pending_user = usr_user;
            pending_pair = usr_pair;
            pending_data = usr_data;
            dut_drops += drop_inc;
            dut_lates += late_inc;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // Spectrum words leave in the fourth cycle after mac_go, four per pair
    // in five cycles.
    always @(posedge clk) begin
        if (rst_n) begin
            int offset;
            int p;
            int u;
            offset = cycle - mac_cycle - 4;
            p = offset / 5;
            u = offset % 5;
            if (offset >= 0 && offset < 640 && u < 4) begin
                if (!spec_valid) begin
                    $error("cycle %0d: no spectrum word for user %0d pair %0d", cycle, u, p);
                    errors++;
                end else if (spec_addr != {u[1:0], p[6:0]}) begin
                    $error("cycle %0d: address %h, expected user %0d pair %0d", cycle, spec_addr, u, p);
                    errors++;
                end else if (spec_data !== expected[u][p]) begin
                    $error("cycle %0d: user %0d pair %0d data %h, expected %h", cycle, u, p, spec_data, expected[u][p]);
                    errors++;
                end
                words_checked++;
                zero_words += (expected[u][p] == 48'd0);
            end else if (spec_valid) begin
                $error("cycle %0d: spectrum word out of schedule", cycle);
                errors++;
            end
            if (cycle == mac_cycle + 2 && users_taken != expected_taken) begin
                $error("users taken %b, expected %b", users_taken, expected_taken);
                errors++;
            end
        end
    end

    // Hold: a pair-127 word is never taken when the hold was set a cycle
    // earlier, and a taken word during the hold was judged the cycle before.
    logic hold_q = 1'b0;
    logic seen_valid_q = 1'b0;
    logic [6:0] seen_pair_q = 7'd0;
    logic took_q = 1'b0;

    always @(posedge clk) begin
        if (rst_n && usr_ready && hold_q) begin
            if (!seen_valid_q || seen_pair_q == 7'd127 || took_q) begin
                $error("cycle %0d: ready during hold without a judged word", cycle);
                errors++;
            end
        end
        if (dut.fifo_count > 4'd8) begin
            $error("FIFO overflow");
            errors++;
        end
        hold_q <= usr_hold;
        seen_valid_q <= usr_valid;
        seen_pair_q <= usr_pair;
        took_q <= usr_valid & usr_ready;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    int block_id [4];
    int plan_user [$];
    int plan_pair [$];
    logic [47:0] plan_data [$];

    function automatic logic [47:0] word_of(int u, int p, int blk);
        return {blk[7:0], 2'd0, u[1:0], p[6:0], 3'd5, 28'(blk * 977 + u * 131 + p * 7)};
    endfunction

    // Ready as it stands before the next edge
    logic ready_seen = 1'b0;

    always @(negedge clk) begin
        ready_seen <= usr_ready;
    end

    task automatic offer(int u, int p, logic [47:0] d);
        usr_valid <= 1'b1;
        usr_user <= u[1:0];
        usr_pair <= p[6:0];
        usr_data <= d;
        @(posedge clk);
        #1;
        while (!ready_seen) begin
            @(posedge clk);
            #1;
        end
        usr_valid <= 1'b0;
    endtask

    task automatic mac_pulse();
        mac_go <= 1'b1;
        @(posedge clk);
        #1;
        mac_go <= 1'b0;
    endtask

    // One user's words for a round: a whole block, or a block with a fault
    task automatic plan_block(int u, int fault, ref int seq [$]);
        int blk;
        blk = block_id[u];
        block_id[u]++;
        for (int p = 0; p < 128; p++) begin
            if (fault == 1 && p == 50) begin
                continue;
            end
            seq.push_back(p);
            if (fault == 2 && p == 17) begin
                seq.push_back(p);
            end
        end
        if (fault == 3) begin
            for (int p = 0; p < 128; p++) begin
                seq.push_back(p);
            end
        end
        if (fault == 4) begin
            seq = seq[0:63];
        end
        if (fault == 5) begin
            seq.delete();
        end
        for (int i = 0; i < seq.size(); i++) begin
            plan_user.push_back(u);
            plan_pair.push_back(seq[i]);
            plan_data.push_back(word_of(u, seq[i], i < 128 ? blk : blk + 1000));
        end
    endtask

    // Interleave the users' words at random, keeping each user's order
    task automatic play_round(int gap);
        int queue_user [4][$];
        int queue_pair [4][$];
        logic [47:0] queue_data [4][$];
        for (int i = 0; i < plan_user.size(); i++) begin
            queue_user[plan_user[i]].push_back(plan_user[i]);
            queue_pair[plan_user[i]].push_back(plan_pair[i]);
            queue_data[plan_user[i]].push_back(plan_data[i]);
        end
        plan_user.delete();
        plan_pair.delete();
        plan_data.delete();
        while (queue_pair[0].size() + queue_pair[1].size() + queue_pair[2].size() + queue_pair[3].size() > 0) begin
            int u;
            u = $urandom_range(0, 3);
            if (queue_pair[u].size() > 0) begin
                offer(u, queue_pair[u].pop_front(), queue_data[u].pop_front());
                repeat ($urandom_range(0, gap)) @(posedge clk);
                #1;
            end
        end
    endtask

    initial begin
        int start;
        int burst_cycles;
        for (int u = 0; u < 4; u++) begin
            state[u][0] = FREE;
            state[u][1] = FREE;
            expect_pair[u] = 0;
            newest[u] = 0;
            block_id[u] = 1;
            for (int p = 0; p < 128; p++) begin
                expected[u][p] = 48'd0;
            end
        end
        expected_taken = 4'd0;
        repeat (5) @(posedge clk);
        #1;
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        #1;
        if (usr_ready) begin
            $error("ready while disabled");
            errors++;
        end
        enable <= 1'b1;
        repeat (2) @(posedge clk);
        #1;

        // Throughput: one block per user, back to back, no MAC, no hold
        start = cycle;
        for (int p = 0; p < 128; p++) begin
            for (int u = 0; u < 4; u++) begin
                offer(u, p, word_of(u, p, block_id[u]));
            end
        end
        burst_cycles = cycle - start;
        for (int u = 0; u < 4; u++) begin
            block_id[u]++;
        end
        $display("burst of 512 words took %0d cycles", burst_cycles);
        if (burst_cycles > 515) begin
            $error("port did not take a word every cycle");
            errors++;
        end
        repeat (4) @(posedge clk);
        #1;
        if (users_ready != 4'hf) begin
            $error("users ready %b after complete blocks", users_ready);
            errors++;
        end

        // Rounds: a MAC, then the next blocks during and after it, some with
        // faults (skipped pair, repeated pair, block sent twice, half a
        // block, nothing), under random hold windows
        for (int n = 0; n < 24; n++) begin
            int round_start;
            round_start = cycle;
            mac_pulse();
            repeat ($urandom_range(0, 40)) @(posedge clk);
            #1;
            for (int u = 0; u < 4; u++) begin
                int seq [$];
                int fault;
                fault = (n < 2) ? 0 : $urandom_range(0, 9);
                if (fault > 5) begin
                    fault = 0;
                end
                plan_block(u, fault, seq);
            end
            fork
                play_round($urandom_range(0, 2));
                if (n % 3 == 2) begin
                    usr_hold <= 1'b1;
                    repeat ($urandom_range(200, 900)) @(posedge clk);
                    #1;
                    usr_hold <= 1'b0;
                end
            join
            usr_hold <= 1'b0;
            while (cycle < round_start + 720) begin
                @(posedge clk);
                #1;
            end
            repeat ($urandom_range(0, 200)) @(posedge clk);
            #1;
        end
        mac_pulse();
        repeat (700) @(posedge clk);
        #1;

        if (dut_drops != model_drops) begin
            $error("drops %0d, model %0d", dut_drops, model_drops);
            errors++;
        end
        if (dut_lates != model_lates) begin
            $error("late blocks %0d, model %0d", dut_lates, model_lates);
            errors++;
        end
        $display("macs %0d, words checked %0d (%0d zero), drops %0d, late %0d", macs, words_checked, zero_words, model_drops, model_lates);
        if (errors == 0 && words_checked == macs * 512 && zero_words < words_checked / 2) begin
            $display("PASS tb_spec_buffer");
        end else begin
            $display("FAIL tb_spec_buffer (%0d errors)", errors);
        end
        $finish;
    end

endmodule
