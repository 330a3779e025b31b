// ----------------------------------------------------------------------------
// tb_coef_ctrl.sv
// Coefficient set tracking and admission against a model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_coef_ctrl;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [63:0] coef_data = 64'd0;
    reg  [9:0]  coef_addr = 10'd0;
    reg  [1:0]  coef_ant = 2'd0;
    reg         coef_valid = 1'b0;
    wire        coef_ready;
    reg         mac_go = 1'b0;
    reg         window = 1'b0;
    reg  [9:0]  timer = 10'd0;
    reg         admit_late = 1'b0;
    wire        cw_send;
    wire [1:0]  cw_kind;
    wire [1:0]  cw_ant;
    wire [9:0]  cw_addr;
    wire [63:0] cw_data;
    wire [3:0]  coef_ok;
    wire        drop_inc;

    // MAC window as the scheduler makes it
    wire        coef_hold = mac_go | (window & (timer < 10'd660));
    wire        bus_block = window & (timer >= 10'd3) & (timer < 10'd660);

    fdic_coef_ctrl dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .coef_data  (coef_data),
        .coef_addr  (coef_addr),
        .coef_ant   (coef_ant),
        .coef_valid (coef_valid),
        .coef_ready (coef_ready),
        .coef_hold  (coef_hold),
        .bus_block  (bus_block),
        .admit_late (admit_late),
        .cw_send    (cw_send),
        .cw_kind    (cw_kind),
        .cw_ant     (cw_ant),
        .cw_addr    (cw_addr),
        .cw_data    (cw_data),
        .coef_ok    (coef_ok),
        .drop_inc   (drop_inc)
    );

    always #4.34 clk = ~clk;

    always @(posedge clk) begin
        if (mac_go) begin
            window <= 1'b1;
            timer <= 10'd0;
        end else if (window) begin
            timer <= timer + 10'd1;
            if (timer == 10'd699) begin
                window <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------
    int          next_addr [4];
    bit          in_progress [4];
    logic [3:0]  model_ok = 4'd0;
    int          model_drops = 0;
    int          dut_drops = 0;
    logic [77:0] forward [$];
    int          forwarded = 0;
    int          errors = 0;
    int          cycle = 0;
    bit          pending = 0;
    logic [9:0]  pending_addr;
    logic [1:0]  pending_ant;
    logic [63:0] pending_data;

    task automatic model_word(logic [9:0] addr, logic [1:0] ant, logic [63:0] data);
        logic [1:0] kind;
        kind = addr[9] ? 2'd2 : 2'd1;
        if (addr == 10'd0) begin
            if (in_progress[ant]) begin
                model_drops++;
            end
            in_progress[ant] = 1;
            next_addr[ant] = 1;
            model_ok[ant] = 1'b0;
            forward.push_back({kind, ant, addr, data});
        end else if (in_progress[ant] && addr == next_addr[ant]) begin
            forward.push_back({kind, ant, addr, data});
            if (addr == 10'd767) begin
                in_progress[ant] = 0;
                model_ok[ant] = 1'b1;
            end else begin
                next_addr[ant]++;
            end
        end else begin
            model_drops++;
            in_progress[ant] = 0;
        end
    endtask

    logic hold_q = 1'b0;
    logic late_q = 1'b0;
    logic idle_q = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycle <= cycle + 1;
            if (coef_ok !== model_ok) begin
                $error("cycle %0d: coef_ok %b, model %b", cycle, coef_ok, model_ok);
                errors++;
            end
            if (cw_send) begin
                if (bus_block) begin
                    $error("cycle %0d: coefficient word during the spectrum schedule", cycle);
                    errors++;
                end
                if (forward.size() == 0) begin
                    $error("cycle %0d: unexpected word", cycle);
                    errors++;
                end else if ({cw_kind, cw_ant, cw_addr, cw_data} !== forward[0]) begin
                    $error("cycle %0d: word %h, expected %h", cycle, {cw_kind, cw_ant, cw_addr, cw_data}, forward[0]);
                    errors++;
                    void'(forward.pop_front());
                end else begin
                    void'(forward.pop_front());
                    forwarded++;
                end
            end
            if (coef_ready && (hold_q || (late_q && idle_q))) begin
                $error("cycle %0d: ready while the window is closed", cycle);
                errors++;
            end
            if (pending) begin
                model_word(pending_addr, pending_ant, pending_data);
            end
            pending = coef_valid & coef_ready;
            pending_addr = coef_addr;
            pending_ant = coef_ant;
            pending_data = coef_data;
            dut_drops += drop_inc;
        end
        hold_q <= coef_hold;
        late_q <= admit_late;
        idle_q <= (dut.in_progress == 4'd0);
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    logic ready_seen = 1'b0;

    always @(negedge clk) begin
        ready_seen <= coef_ready;
    end

    task automatic offer(int ant, int addr);
        coef_valid <= 1'b1;
        coef_ant <= ant[1:0];
        coef_addr <= addr[9:0];
        coef_data <= {$urandom, $urandom};
        @(posedge clk);
        #1;
        while (!ready_seen) begin
            @(posedge clk);
            #1;
        end
        coef_valid <= 1'b0;
    endtask

    // A set with an optional fault: 1 gap, 2 repeat, 3 address above 767,
    // 4 restart, 5 pause
    task automatic send_set(int ant, int fault);
        for (int a = 0; a < 768; a++) begin
            if (fault == 1 && a == 300) begin
                continue;
            end
            offer(ant, a);
            if (fault == 2 && a == 100) begin
                offer(ant, a);
            end
            if (fault == 3 && a == 500) begin
                offer(ant, 900);
            end
            if (fault == 4 && a == 200) begin
                offer(ant, 0);
            end
            if (fault == 5 && a == 400) begin
                repeat (1000) @(posedge clk);
                #1;
            end
            if ($urandom_range(0, 7) == 0) begin
                @(posedge clk);
                #1;
            end
        end
    endtask

    initial begin
        int start;
        for (int a = 0; a < 4; a++) begin
            next_addr[a] = 0;
            in_progress[a] = 0;
        end
        repeat (4) @(posedge clk);
        #1;
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        #1;

        // Full rate, no MAC
        start = cycle;
        for (int a = 0; a < 768; a++) begin
            offer(2, a);
        end
        $display("set of 768 words took %0d cycles", cycle - start);
        if (cycle - start > 770) begin
            $error("set not taken at full rate");
            errors++;
        end

        fork
            // MAC windows and late admission, as the scheduler drives them
            begin
                repeat (30) begin
                    repeat ($urandom_range(800, 1800)) @(posedge clk);
                    #1;
                    mac_go <= 1'b1;
                    @(posedge clk);
                    #1;
                    mac_go <= 1'b0;
                end
            end
            begin
                repeat (60) begin
                    repeat ($urandom_range(100, 900)) @(posedge clk);
                    #1;
                    admit_late <= ~admit_late;
                end
                admit_late <= 1'b0;
            end
            // Sets with faults, two antennas interleaved now and then
            begin
                for (int n = 0; n < 36; n++) begin
                    int fault;
                    fault = $urandom_range(0, 9);
                    if (fault > 5) begin
                        fault = 0;
                    end
                    if (n % 5 == 4) begin
                        fork
                            send_set(n % 4, fault);
                            send_set((n + 1) % 4, 0);
                        join
                    end else begin
                        send_set(n % 4, fault);
                    end
                end
            end
        join

        repeat (800) @(posedge clk);
        #1;
        if (dut_drops != model_drops) begin
            $error("drops %0d, model %0d", dut_drops, model_drops);
            errors++;
        end
        if (forward.size() != 0) begin
            $error("%0d words never forwarded", forward.size());
            errors++;
        end
        $display("forwarded %0d, drops %0d, coef_ok %b", forwarded, model_drops, coef_ok);
        if (errors == 0 && forwarded > 15000) begin
            $display("PASS tb_coef_ctrl");
        end else begin
            $display("FAIL tb_coef_ctrl (%0d errors)", errors);
        end
        $finish;
    end

endmodule
