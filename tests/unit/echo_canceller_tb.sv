`timescale 1ns/1ps

module echo_canceller_tb #(
    parameter int ECHO_TAPS = 8
);

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       clear = 1'b0;
    logic       fsync_pulse = 1'b0;
    logic [7:0] tx_byte = 8'd0;
    logic       tx_write = 1'b0;
    logic       adapt = 1'b1;
    logic       cancel = 1'b1;
    logic [1:0] step = 2'd2;
    logic       error = 1'b0;
    logic       random_mode = 1'b0;
    logic       random_line = 1'b0;
    wire        busy;
    wire        framer_line;
    wire        line = random_mode ? random_line : framer_line;
    wire [7:0]  dac;

    backchannel_framer u_framer (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .fsync_pulse (fsync_pulse),
        .tx_byte     (tx_byte),
        .tx_write    (tx_write),
        .busy        (busy),
        .line        (framer_line)
    );

    echo_canceller #(
        .ECHO_TAPS (ECHO_TAPS)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .scan_enable (1'b0),
        .line        (line),
        .error       (error),
        .adapt       (adapt),
        .cancel      (cancel),
        .step        (step),
        .dac         (dac)
    );

    always #5 clk = ~clk;

    // behavioural front end: at edge m it captures b(m) and d(m), and hands
    // over the word of edge m with r(m) = E(m) - d(m - 1)
    int echo_taps[16] = '{40, -31, 24, -18, 13, -9, 6, -4, 3, -2, 2, -1, 1, -1, 1, 0};
    int chip_history[64];
    int dac_previous = 0;
    int residual = 0;
    int edge_count = 0;

    always @(posedge clk) begin
        int echo;
        for (int j = 63; j > 0; j--) begin
            chip_history[j] = chip_history[j-1];
        end
        chip_history[0] = line ? 1 : -1;
        echo = 0;
        for (int k = 0; k < ECHO_TAPS; k++) begin
            echo += echo_taps[k] * chip_history[2 + 2*k];
        end
        residual = echo - dac_previous;
        error <= (residual > 0);
        dac_previous = int'($signed(dac));
        edge_count++;
    end

    // a line that may change on every cycle tells the alignments apart,
    // because the framer's chips last two cycles
    always @(posedge clk) begin
        random_line <= 1'($urandom_range(0, 1));
    end

    // keep the back-channel carrying random control bytes
    always @(negedge clk) begin
        tx_write <= 1'b0;
        if (rst_n && !busy && !tx_write && ($urandom_range(0, 3) == 0)) begin
            tx_byte <= 8'($urandom_range(0, 255));
            tx_write <= 1'b1;
        end
    end

    int errors = 0;

    task automatic measure(string name, int cycles, int limit, output int worst);
        worst = 0;
        repeat (cycles) begin
            @(negedge clk);
            if (residual > worst) worst = residual;
            if (-residual > worst) worst = -residual;
        end
        $display("%s: worst residual %0d over %0d cycles", name, worst, cycles);
        if (worst > limit) begin
            $display("FAIL %s: residual %0d above %0d", name, worst, limit);
            errors++;
        end
    endtask

    initial begin
        int worst;
        int uncancelled;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // uncancelled echo
        cancel = 1'b0;
        adapt = 1'b0;
        measure("cancel off", 2000, 1000, uncancelled);
        if (dac != 8'd0) begin
            $display("FAIL cancel off: dac %0d", dac);
            errors++;
        end

        // weights stay at zero without adapt
        cancel = 1'b1;
        repeat (2000) begin
            @(negedge clk);
            if (dac != 8'd0) begin
                $display("FAIL adapt off: dac %0d", dac);
                errors++;
                break;
            end
        end

        // adapt from zero weights at the default step
        adapt = 1'b1;
        repeat (12000) @(negedge clk);
        measure("converged", 10000, 64, worst);
        if (worst * 4 > uncancelled) begin
            $display("FAIL converged: residual %0d not well below %0d", worst, uncancelled);
            errors++;
        end

        // frozen weights keep cancelling
        adapt = 1'b0;
        measure("frozen", 5000, 64, worst);

        // cancel off drives code 0
        cancel = 1'b0;
        repeat (3) @(negedge clk);
        if (dac != 8'd0) begin
            $display("FAIL cancel cleared: dac %0d", dac);
            errors++;
        end

        // clear empties the weights
        cancel = 1'b1;
        clear = 1'b1;
        repeat (4) @(negedge clk);
        clear = 1'b0;
        repeat (3) @(negedge clk);
        if (dac != 8'd0) begin
            $display("FAIL clear: dac %0d", dac);
            errors++;
        end

        // random line at every cycle
        random_mode = 1'b1;
        adapt = 1'b1;
        clear = 1'b1;
        repeat (2) @(negedge clk);
        clear = 1'b0;
        repeat (20000) @(negedge clk);
        measure("random line", 10000, 64, worst);

        // largest step converges again
        random_mode = 1'b0;
        clear = 1'b1;
        repeat (2) @(negedge clk);
        clear = 1'b0;
        step = 2'd3;
        repeat (12000) @(negedge clk);
        measure("step 3", 5000, 64, worst);

        if (errors == 0) begin
            $display("PASS echo_canceller_tb ECHO_TAPS=%0d", ECHO_TAPS);
            $finish;
        end else begin
            $display("FAIL echo_canceller_tb ECHO_TAPS=%0d: %0d errors", ECHO_TAPS, errors);
            $fatal(1);
        end
    end

endmodule
