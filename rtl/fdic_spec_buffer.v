// ----------------------------------------------------------------------------
// fdic_spec_buffer.v
// User spectrum slots, input FIFO and MAC read schedule
// ----------------------------------------------------------------------------
module fdic_spec_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,

    input  wire [47:0] usr_data,
    input  wire [1:0]  usr_user,
    input  wire [6:0]  usr_pair,
    input  wire        usr_valid,
    output reg         usr_ready,
    input  wire        usr_hold,
    input  wire [3:0]  user_off,
    input  wire [3:0]  user_off_next,

    input  wire        mac_go,
    output reg  [3:0]  users_ready,
    output reg  [3:0]  users_ready_next,
    output reg  [3:0]  users_taken,

    output wire        spec_valid,
    output wire [8:0]  spec_addr,
    output wire [47:0] spec_data,

    output reg         drop_inc,
    output reg  [2:0]  late_inc
);

    localparam FREE  = 2'd0;
    localparam FILL  = 2'd1;
    localparam READY = 2'd2;
    localparam USE   = 2'd3;

    // ------------------------------------------------------------------------
    // Port capture
    // ------------------------------------------------------------------------
    wire        accept = usr_valid & usr_ready;
    reg         in_valid;
    reg  [1:0]  in_user;
    reg  [6:0]  in_pair;
    reg         in_first;
    reg         in_last;
    reg  [47:0] in_data;

    // The port word is taken on every edge, not behind a clock gate, so that
    // a source changing its word on the accepting edge cannot race the gate.
    always @(posedge clk) begin
        in_user <= usr_user;
        in_pair <= usr_pair;
        in_first <= (usr_pair == 7'd0);
        in_last <= (usr_pair == 7'd127);
        in_data <= usr_data;
    end

    // A user that is switched off has its words taken and discarded here.
    wire        port_user_off = user_off[usr_user];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept & ~port_user_off;
        end
    end

    // ------------------------------------------------------------------------
    // Slot state, two slots (one per bank) for each user
    // ------------------------------------------------------------------------
    // A MAC start discards at most one slot per user, and a pair 0 one more.
    // The discards are counted a cycle later, off the slot logic's path.
    reg  [4:0]  late_seen;
    wire [2:0]  late_total = {2'd0, late_seen[0]} + {2'd0, late_seen[1]} + {2'd0, late_seen[2]}
                           + {2'd0, late_seen[3]} + {2'd0, late_seen[4]};
    reg  [15:0] slot_state;
    reg  [27:0] expect_pair;
    reg  [3:0]  newest;
    reg  [3:0]  inuse_valid;
    reg  [3:0]  inuse_bank;
    reg         mac_end;

    reg  [15:0] state_next;
    reg  [27:0] expect_next;
    reg  [3:0]  newest_next;
    reg  [3:0]  take_valid;
    reg  [3:0]  take_bank;
    reg  [4:0]  late_bits;
    reg         word_write;
    reg         word_bank;
    reg         word_drop;

    reg  [1:0]  s0;
    reg  [1:0]  s1;
    reg         ready_bank;
    reg         fill_exists;
    reg         fill_bank;
    reg         target;
    reg  [6:0]  expect_user;

    integer u;

    always @* begin
        state_next = slot_state;
        expect_next = expect_pair;
        newest_next = newest;
        take_valid = 4'd0;
        take_bank = 4'd0;
        late_bits = 5'd0;
        word_write = 1'b0;
        word_bank = 1'b0;
        word_drop = 1'b0;
        s0 = FREE;
        s1 = FREE;
        ready_bank = 1'b0;
        fill_exists = 1'b0;
        fill_bank = 1'b0;
        target = 1'b0;
        expect_user = 7'd0;

        for (u = 0; u < 4; u = u + 1) begin
            s0 = slot_state[4*u +: 2];
            s1 = slot_state[4*u+2 +: 2];

            // MAC start: newest complete block is read, the rest discarded
            if (mac_go) begin
                if (slot_state[4*u + 2*newest[u] +: 2] == READY) begin
                    ready_bank = newest[u];
                end else begin
                    ready_bank = (s1 == READY);
                end
                take_valid[u] = (s0 == READY) | (s1 == READY);
                take_bank[u] = ready_bank;
                if (take_valid[u] & ~ready_bank) begin
                    s0 = USE;
                end else if (s0 == READY || s0 == FILL) begin
                    s0 = FREE;
                    late_bits[u] = 1'b1;
                end
                if (take_valid[u] & ready_bank) begin
                    s1 = USE;
                end else if (s1 == READY || s1 == FILL) begin
                    s1 = FREE;
                    late_bits[u] = 1'b1;
                end
            end

            // MAC end frees the slots that were read
            if (mac_end) begin
                if (s0 == USE) begin
                    s0 = FREE;
                end
                if (s1 == USE) begin
                    s1 = FREE;
                end
            end

            // Accepted word of this user
            if (in_valid && in_user == u[1:0]) begin
                fill_exists = (s0 == FILL) | (s1 == FILL);
                fill_bank = (s1 == FILL);
                expect_user = expect_pair[7*u +: 7];
                if (in_first) begin
                    if (fill_exists) begin
                        target = fill_bank;
                    end else if (s0 == FREE) begin
                        target = 1'b0;
                    end else if (s1 == FREE) begin
                        target = 1'b1;
                    end else if (s0 == READY && s1 == READY) begin
                        target = ~newest[u];
                    end else begin
                        target = (s1 == READY);
                    end
                    if ((target ? s1 : s0) != FREE) begin
                        late_bits[4] = 1'b1;
                    end
                    if (target) begin
                        s1 = FILL;
                    end else begin
                        s0 = FILL;
                    end
                    expect_next[7*u +: 7] = 7'd1;
                    word_write = 1'b1;
                    word_bank = target;
                end else if (fill_exists && in_pair == expect_user) begin
                    word_write = 1'b1;
                    word_bank = fill_bank;
                    if (in_last) begin
                        if (fill_bank) begin
                            s1 = READY;
                        end else begin
                            s0 = READY;
                        end
                        newest_next[u] = fill_bank;
                    end else begin
                        expect_next[7*u +: 7] = expect_user + 7'd1;
                    end
                end else begin
                    word_drop = 1'b1;
                end
            end

            state_next[4*u +: 2] = s0;
            state_next[4*u+2 +: 2] = s1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_state <= 16'd0;
            expect_pair <= 28'd0;
            newest <= 4'd0;
            inuse_valid <= 4'd0;
            users_ready <= 4'd0;
            drop_inc <= 1'b0;
            late_seen <= 5'd0;
            late_inc <= 3'd0;
        end else begin
            slot_state <= state_next;
            expect_pair <= expect_next;
            newest <= newest_next;
            drop_inc <= word_drop;
            late_seen <= late_bits;
            late_inc <= late_total;
            if (mac_go) begin
                inuse_valid <= take_valid & ~user_off;
            end else if (mac_end) begin
                inuse_valid <= 4'd0;
            end
            users_ready <= users_ready_next;
        end
    end

    // Users with a READY slot, one cycle ahead of users_ready
    // A user that is switched off counts as ready, so that no MAC waits for
    // it. The next value of user_off keeps users_ready and the MAC-start
    // prediction in step with a USER_CTRL write.
    integer r;

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            users_ready_next[r] = (slot_state[4*r +: 2] == READY) | (slot_state[4*r+2 +: 2] == READY) | user_off_next[r];
        end
    end

    wire        take_clk;

    fdic_clock_gate u_take_gate (
        .clk         (clk),
        .enable      (mac_go),
        .test_enable (scan_en),
        .gclk        (take_clk)
    );

    always @(posedge take_clk or negedge rst_n) begin
        if (!rst_n) begin
            inuse_bank <= 4'd0;
            users_taken <= 4'd0;
        end else begin
            inuse_bank <= take_bank;
            users_taken <= take_valid & ~user_off;
        end
    end

    // ------------------------------------------------------------------------
    // Write FIFO
    // ------------------------------------------------------------------------
    wire [463:0] fifo_flat;
    reg  [2:0]  wr_ptr;
    reg  [2:0]  rd_ptr;
    reg  [3:0]  fifo_count;
    wire        fifo_pop;

    wire [57:0] fifo_in = {word_bank, in_user, in_pair, in_data};
    wire [57:0] head = fifo_flat[58*rd_ptr +: 58];
    wire        head_valid = (fifo_count != 4'd0);
    wire        head_bank = head[57];

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_fifo
            wire        entry_clk;
            reg  [57:0] entry;

            fdic_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (word_write & (wr_ptr == e)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= fifo_in;
            end

            assign fifo_flat[58*e +: 58] = entry;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= 3'd0;
            rd_ptr <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            if (word_write) begin
                wr_ptr <= wr_ptr + 3'd1;
            end
            if (fifo_pop) begin
                rd_ptr <= rd_ptr + 3'd1;
            end
            fifo_count <= fifo_count + {3'd0, word_write} - {3'd0, fifo_pop};
        end
    end

    // Ready
    // Words in flight are the FIFO and the capture register. Keeping them at
    // six or fewer leaves room for the word accepted now and the next one.
    // The hold lets an off user's pair-127 word through by the bit that will
    // judge the word when it is taken in the next cycle.
    wire [3:0]  level = fifo_count + {3'd0, in_valid};
    wire        hold_pass = usr_valid & ~accept & ((usr_pair != 7'd127) | user_off_next[usr_user]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            usr_ready <= 1'b0;
        end else begin
            usr_ready <= enable & (level <= 4'd6) & (~usr_hold | hold_pass);
        end
    end

    // ------------------------------------------------------------------------
    // MAC read schedule, one word per cycle in a five-cycle frame per pair
    // ------------------------------------------------------------------------
    reg         sched_active;
    reg  [2:0]  sched_slot;
    reg  [6:0]  sched_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_active <= 1'b0;
            sched_slot <= 3'd0;
            sched_pair <= 7'd0;
            mac_end <= 1'b0;
        end else begin
            mac_end <= sched_active & (sched_slot == 3'd3) & (sched_pair == 7'd127);
            if (mac_go) begin
                sched_active <= 1'b1;
                sched_slot <= 3'd0;
                sched_pair <= 7'd0;
            end else if (sched_active) begin
                if (sched_slot == 3'd3 && sched_pair == 7'd127) begin
                    sched_active <= 1'b0;
                end
                if (sched_slot == 3'd4) begin
                    sched_slot <= 3'd0;
                    sched_pair <= sched_pair + 7'd1;
                end else begin
                    sched_slot <= sched_slot + 3'd1;
                end
            end
        end
    end

    wire [1:0]  sched_user = sched_slot[1:0];
    wire        sched_word = sched_active & ~sched_slot[2];
    wire        sched_has = inuse_valid[sched_user];
    wire        sched_bank = inuse_bank[sched_user];
    wire        read0 = sched_word & sched_has & ~sched_bank;
    wire        read1 = sched_word & sched_has & sched_bank;

    // Bank ports: MAC reads win, FIFO writes take free cycles
    wire        write0 = head_valid & ~head_bank & ~read0;
    wire        write1 = head_valid & head_bank & ~read1;
    assign fifo_pop = write0 | write1;

    reg         bank0_en;
    reg         bank0_we;
    reg  [8:0]  bank0_addr;
    reg  [47:0] bank0_wdata;
    reg         bank1_en;
    reg         bank1_we;
    reg  [8:0]  bank1_addr;
    reg  [47:0] bank1_wdata;
    wire [63:0] bank0_rdata;
    wire [63:0] bank1_rdata;
    wire        bank0_addr_clk;
    wire        bank1_addr_clk;
    wire        bank0_data_clk;
    wire        bank1_data_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_en <= 1'b0;
            bank0_we <= 1'b0;
            bank1_en <= 1'b0;
            bank1_we <= 1'b0;
        end else begin
            bank0_en <= read0 | write0;
            bank0_we <= write0;
            bank1_en <= read1 | write1;
            bank1_we <= write1;
        end
    end

    fdic_clock_gate u_bank0_addr_gate (
        .clk         (clk),
        .enable      (read0 | write0),
        .test_enable (scan_en),
        .gclk        (bank0_addr_clk)
    );

    fdic_clock_gate u_bank1_addr_gate (
        .clk         (clk),
        .enable      (read1 | write1),
        .test_enable (scan_en),
        .gclk        (bank1_addr_clk)
    );

    fdic_clock_gate u_bank0_data_gate (
        .clk         (clk),
        .enable      (write0),
        .test_enable (scan_en),
        .gclk        (bank0_data_clk)
    );

    fdic_clock_gate u_bank1_data_gate (
        .clk         (clk),
        .enable      (write1),
        .test_enable (scan_en),
        .gclk        (bank1_data_clk)
    );

    always @(posedge bank0_addr_clk) begin
        bank0_addr <= read0 ? {sched_user, sched_pair} : head[56:48];
    end

    always @(posedge bank1_addr_clk) begin
        bank1_addr <= read1 ? {sched_user, sched_pair} : head[56:48];
    end

    always @(posedge bank0_data_clk) begin
        bank0_wdata <= head[47:0];
    end

    always @(posedge bank1_data_clk) begin
        bank1_wdata <= head[47:0];
    end

    fdic_sram_1p_512x64 u_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (bank0_en),
        .we      (bank0_we),
        .addr    (bank0_addr),
        .wdata   ({16'd0, bank0_wdata}),
        .rdata   (bank0_rdata)
    );

    fdic_sram_1p_512x64 u_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (bank1_en),
        .we      (bank1_we),
        .addr    (bank1_addr),
        .wdata   ({16'd0, bank1_wdata}),
        .rdata   (bank1_rdata)
    );

    // ------------------------------------------------------------------------
    // Read word tags, three cycles to the captured data
    // ------------------------------------------------------------------------
    reg  [2:0]  tag_valid;
    reg  [2:0]  tag_zero;
    reg  [2:0]  tag_bank;
    reg  [8:0]  tag_addr [0:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], sched_word};
        end
    end

    always @(posedge clk) begin
        tag_zero <= {tag_zero[1:0], ~sched_has};
        tag_bank <= {tag_bank[1:0], sched_bank};
        tag_addr[0] <= {sched_user, sched_pair};
        tag_addr[1] <= tag_addr[0];
        tag_addr[2] <= tag_addr[1];
    end

    wire [47:0] read_word = tag_bank[2] ? bank1_rdata[47:0] : bank0_rdata[47:0];
    wire        unused_rdata = ^{bank0_rdata[63:48], bank1_rdata[63:48]};

    assign spec_valid = tag_valid[2];
    assign spec_addr = tag_addr[2];
    assign spec_data = tag_zero[2] ? 48'd0 : read_word;

endmodule
