// ----------------------------------------------------------------------------
// fdic_coef_ctrl.v
// Coefficient set tracking, admission and forwarding queue
// ----------------------------------------------------------------------------
module fdic_coef_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [63:0] coef_data,
    input  wire [9:0]  coef_addr,
    input  wire [1:0]  coef_ant,
    input  wire        coef_valid,
    output reg         coef_ready,

    input  wire        coef_hold,
    input  wire        bus_block,
    input  wire        admit_late,

    output wire        cw_send,
    output wire [1:0]  cw_kind,
    output wire [1:0]  cw_ant,
    output wire [9:0]  cw_addr,
    output wire [63:0] cw_data,

    output reg  [3:0]  coef_ok,
    output reg  [3:0]  coef_ok_next,
    output reg         drop_inc
);

    // Port capture
    wire        accept = coef_valid & coef_ready;
    reg         in_valid;
    reg  [9:0]  in_addr;
    reg  [1:0]  in_ant;
    reg  [63:0] in_data;

    // The port word is taken on every edge, not behind a clock gate, so that
    // a source changing its word on the accepting edge cannot race the gate.
    // The queue always has room for it in the next cycle.
    always @(posedge clk) begin
        in_addr <= coef_addr;
        in_ant <= coef_ant;
        in_data <= coef_data;
    end

    // Queue state
    wire [233:0] queue_flat;
    reg  [1:0]  q_wr;
    reg  [1:0]  q_rd;
    reg  [1:0]  q_count;

    wire        q_pop = (q_count != 2'd0) & ~bus_block;
    wire        in_move = in_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    // Set tracking
    wire [39:0] next_addr;
    reg  [3:0]  in_progress;

    wire [9:0]  expected = next_addr[10*in_ant +: 10];
    wire        set_start = in_move & (in_addr == 10'd0);
    wire        set_next = in_move & ~set_start & in_progress[in_ant] & (in_addr == expected);
    wire        set_last = set_next & (in_addr == 10'd767);
    wire        word_drop = in_move & ~set_start & ~set_next;
    wire        q_push = set_start | set_next;

    // Three entries, so the read pointer never reaches 3
    wire [77:0] head = (q_rd == 2'd2) ? queue_flat[233:156] :
                       (q_rd == 2'd1) ? queue_flat[155:78] :
                                        queue_flat[77:0];

    integer a;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_progress <= 4'd0;
            coef_ok <= 4'd0;
            drop_inc <= 1'b0;
        end else begin
            drop_inc <= word_drop | (set_start & in_progress[in_ant]);
            for (a = 0; a < 4; a = a + 1) begin
                if (in_ant == a[1:0]) begin
                    if (set_start) begin
                        in_progress[a] <= 1'b1;
                    end else if (set_last | word_drop) begin
                        in_progress[a] <= 1'b0;
                    end
                end
            end
            coef_ok <= coef_ok_next;
        end
    end

    // Set state after the word in the capture register
    integer b;

    always @(*) begin
        coef_ok_next = coef_ok;
        for (b = 0; b < 4; b = b + 1) begin
            if (set_start && in_ant == b[1:0]) begin
                coef_ok_next[b] = 1'b0;
            end else if (set_last && in_ant == b[1:0]) begin
                coef_ok_next[b] = 1'b1;
            end
        end
    end

    // Next address of each antenna's set
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_next
            wire        next_clk;
            reg  [9:0]  next;

            fdic_clock_gate u_next_gate (
                .clk         (clk),
                .enable      ((set_start | set_next) & (in_ant == n)),
                .test_enable (scan_en),
                .gclk        (next_clk)
            );

            always @(posedge next_clk or negedge rst_n) begin
                if (!rst_n) begin
                    next <= 10'd0;
                end else begin
                    next <= in_addr + 10'd1;
                end
            end

            assign next_addr[10*n +: 10] = next;
        end
    endgenerate

    // Forwarding queue, three entries
    wire [1:0]  in_kind = in_addr[9] ? 2'd2 : 2'd1;
    wire [77:0] q_in = {in_kind, in_ant, in_addr, in_data};

    genvar e;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_queue
            wire        entry_clk;
            reg  [77:0] entry;

            fdic_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (q_push & (q_wr == e)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= q_in;
            end

            assign queue_flat[78*e +: 78] = entry;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_wr <= 2'd0;
            q_rd <= 2'd0;
            q_count <= 2'd0;
        end else begin
            if (q_push) begin
                q_wr <= (q_wr == 2'd2) ? 2'd0 : q_wr + 2'd1;
            end
            if (q_pop) begin
                q_rd <= (q_rd == 2'd2) ? 2'd0 : q_rd + 2'd1;
            end
            q_count <= q_count + {1'b0, q_push} - {1'b0, q_pop};
        end
    end

    assign cw_send = q_pop;
    assign cw_kind = head[77:76];
    assign cw_ant = head[75:74];
    assign cw_addr = head[73:64];
    assign cw_data = head[63:0];

    // Ready
    // Words held are the capture register and the queue. Ready is raised only
    // when the word accepted now and one more leave the queue room for the
    // capture register's word.
    wire [2:0]  held = {2'd0, in_valid} + {1'b0, q_count};
    wire [2:0]  held_next = held + {2'd0, accept} - {2'd0, q_pop};
    wire        admit = ~coef_hold & ~(admit_late & ~(|in_progress));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_ready <= 1'b0;
        end else begin
            coef_ready <= admit & (held_next <= 3'd2);
        end
    end

endmodule
