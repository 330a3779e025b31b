// ----------------------------------------------------------------------------
// fdic_scheduler_checks.sv
// Scheduler prediction and restart hold checks
// ----------------------------------------------------------------------------
module fdic_scheduler_checks (
    input wire clk,
    input wire rst_n,
    input wire go,
    input wire go_next,
    input wire frame_next,
    input wire restart_next
);

    // The restart strobe is at the partition pins one cycle after
    // frame_next, and none may reach them from m - 1 to m + 661, with the
    // MAC decided in m - 2.
    localparam int QUIET = 662;

    int unsigned cycles;
    int unsigned decisions;
    int unsigned restarts;
    int unsigned errors;
    int unsigned since_go;
    bit          was_in_reset;
    bit          predicted;

    initial begin
        cycles = 0;
        decisions = 0;
        restarts = 0;
        errors = 0;
        since_go = QUIET + 1;
        was_in_reset = 1'b1;
        predicted = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            was_in_reset <= 1'b1;
            since_go <= QUIET + 1;
        end else begin
            cycles <= cycles + 1;
            was_in_reset <= 1'b0;

            // go_next one cycle ahead of go
            if (go) begin
                decisions <= decisions + 1;
                if (!was_in_reset && !predicted) begin
                    errors <= errors + 1;
                    $error("scheduler check: go at %0t without go_next in the cycle before", $time);
                end
            end

            // restart strobe after the MAC's reads
            if (go) begin
                since_go <= 0;
            end else if (since_go <= QUIET) begin
                since_go <= since_go + 1;
            end
            if (frame_next && restart_next) begin
                restarts <= restarts + 1;
                if (since_go <= QUIET - 1 || go) begin
                    errors <= errors + 1;
                    $error("scheduler check: restart strobe at %0t, %0d cycles after the MAC decision", $time, go ? 0 : since_go + 1);
                end
            end
        end
        predicted <= rst_n & go_next;
    end

    final begin
        $display("CHECK scheduler: %0d cycles, %0d decisions, %0d restarts, %0d errors", cycles, decisions, restarts, errors);
    end

endmodule

bind fdic_scheduler fdic_scheduler_checks u_checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .go           (go),
    .go_next      (go_next),
    .frame_next   (frame_next),
    .restart_next (restart_next)
);
