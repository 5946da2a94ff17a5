`timescale 1ns/1ps

module backchannel_framer_tb;

    localparam int CELL_ZERO = 0;
    localparam int CELL_ONE = 1;
    localparam int CELL_HIGH = 2;
    localparam int CELL_LOW = 3;
    localparam int CELL_BAD = 4;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       clear = 1'b0;
    logic       fsync_pulse = 1'b0;
    logic [7:0] tx_byte = 8'd0;
    logic       tx_write = 1'b0;
    wire        busy;
    wire        line;

    backchannel_framer dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .fsync_pulse (fsync_pulse),
        .tx_byte     (tx_byte),
        .tx_write    (tx_write),
        .busy        (busy),
        .line        (line)
    );

    always #5 clk = ~clk;

    // line and busy of every cycle since the last release, indexed by cycle
    bit samples[$];
    bit busy_samples[$];
    int errors = 0;

    always @(posedge clk) begin
        if (rst_n && !clear) begin
            samples.push_back(line);
            busy_samples.push_back(busy);
        end
    end

    function automatic int cell_at(int index);
        logic [3:0] bits;
        bits = {samples[4*index], samples[4*index+1], samples[4*index+2], samples[4*index+3]};
        case (bits)
            4'b0011: return CELL_ZERO;
            4'b1100: return CELL_ONE;
            4'b1111: return CELL_HIGH;
            4'b0000: return CELL_LOW;
            default: return CELL_BAD;
        endcase
    endfunction

    // cycle index of the next sample to be recorded
    function automatic int now();
        return samples.size();
    endfunction

    task automatic tick(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic write_byte(logic [7:0] value);
        tx_byte = value;
        tx_write = 1'b1;
        @(negedge clk);
        tx_write = 1'b0;
    endtask

    task automatic pulse_fsync();
        fsync_pulse = 1'b1;
        @(negedge clk);
        fsync_pulse = 1'b0;
    endtask

    task automatic push_control(ref int expected[$], input logic [7:0] value);
        expected.push_back(CELL_HIGH);
        expected.push_back(CELL_LOW);
        for (int b = 0; b < 8; b++) begin
            expected.push_back(value[b] ? CELL_ONE : CELL_ZERO);
        end
        expected.push_back((^value) ? CELL_ONE : CELL_ZERO);
    endtask

    task automatic compare_cells(string name, int first_cell, ref int expected[$]);
        for (int c = 0; c < expected.size(); c++) begin
            int actual;
            actual = cell_at(first_cell + c);
            if (actual != expected[c]) begin
                $display("FAIL %s: cell %0d is %0d, expected %0d", name, first_cell + c, actual, expected[c]);
                errors++;
                return;
            end
        end
    endtask

    // a byte written in cycle s starts at the next cell boundary
    task automatic check_single_byte(logic [7:0] value);
        int start_cycle;
        int first_cell;
        int expected[$];
        start_cycle = now();
        write_byte(value);
        tick(60);
        first_cell = start_cycle / 4 + 1;
        expected.push_back(CELL_ZERO);
        push_control(expected, value);
        expected.push_back(CELL_ZERO);
        expected.push_back(CELL_ZERO);
        compare_cells($sformatf("byte %02h", value), first_cell - 1, expected);
        for (int s = start_cycle + 1; s < 4 * (first_cell + 11); s++) begin
            if (!busy_samples[s]) begin
                $display("FAIL byte %02h: busy low in cycle %0d", value, s);
                errors++;
                break;
            end
        end
        if (busy_samples[4 * (first_cell + 11)] || busy_samples[start_cycle]) begin
            $display("FAIL byte %02h: busy outside the frame", value);
            errors++;
        end
    endtask

    // fsync o cycles after a byte: sent at the next boundary, and the control
    // frame is sent again after it unless it had already finished
    task automatic check_preemption(int offset);
        int byte_cycle;
        int control_cell;
        int fsync_cell;
        int expected[$];
        logic [7:0] value;
        value = 8'h3C ^ offset[7:0];
        tick(4 - (now() % 4) + 1);
        byte_cycle = now();
        write_byte(value);
        tick(offset);
        fsync_cell = now() / 4 + 1;
        pulse_fsync();
        tick(120);
        control_cell = byte_cycle / 4 + 1;
        if (fsync_cell == control_cell) begin
            expected.push_back(CELL_LOW);
            expected.push_back(CELL_HIGH);
            push_control(expected, value);
        end else if (fsync_cell <= control_cell + 10) begin
            int full[$];
            push_control(full, value);
            for (int c = control_cell; c < fsync_cell; c++) begin
                expected.push_back(full[c - control_cell]);
            end
            expected.push_back(CELL_LOW);
            expected.push_back(CELL_HIGH);
            push_control(expected, value);
        end else begin
            push_control(expected, value);
            for (int c = control_cell + 11; c < fsync_cell; c++) begin
                expected.push_back(CELL_ZERO);
            end
            expected.push_back(CELL_LOW);
            expected.push_back(CELL_HIGH);
        end
        expected.push_back(CELL_ZERO);
        compare_cells($sformatf("preemption at offset %0d", offset), control_cell, expected);
    endtask

    initial begin
        int expected[$];
        int first_cell;
        int start_cycle;

        tick(3);
        rst_n = 1'b1;
        tick(40);

        // idle line after reset
        for (int c = 0; c < 10; c++) begin
            expected.push_back(CELL_ZERO);
        end
        compare_cells("idle", 0, expected);

        // control bytes, markers, data and parity
        check_single_byte(8'hA5);
        check_single_byte(8'h00);
        check_single_byte(8'hFF);
        check_single_byte(8'h01);
        for (int n = 0; n < 12; n++) begin
            tick(n % 4);
            check_single_byte(8'($urandom_range(0, 255)));
        end

        // frame sync alone
        tick(2);
        start_cycle = now();
        pulse_fsync();
        tick(20);
        first_cell = start_cycle / 4 + 1;
        expected.delete();
        expected.push_back(CELL_ZERO);
        expected.push_back(CELL_LOW);
        expected.push_back(CELL_HIGH);
        expected.push_back(CELL_ZERO);
        compare_cells("frame sync", first_cell - 1, expected);

        // a byte written while busy is dropped
        start_cycle = now();
        write_byte(8'h5A);
        tick(10);
        write_byte(8'hC3);
        tick(80);
        first_cell = start_cycle / 4 + 1;
        expected.delete();
        push_control(expected, 8'h5A);
        for (int c = 0; c < 6; c++) begin
            expected.push_back(CELL_ZERO);
        end
        compare_cells("write while busy", first_cell, expected);

        // frame sync at every offset across a control frame
        for (int offset = 0; offset < 50; offset++) begin
            check_preemption(offset);
        end

        // clear drops a frame in progress and a pending frame sync
        write_byte(8'h96);
        tick(13);
        fsync_pulse = 1'b1;
        clear = 1'b1;
        tick(1);
        fsync_pulse = 1'b0;
        tick(2);
        samples.delete();
        busy_samples.delete();
        clear = 1'b0;
        tick(41);
        expected.delete();
        for (int c = 0; c < 10; c++) begin
            expected.push_back(CELL_ZERO);
        end
        compare_cells("clear", 0, expected);
        foreach (busy_samples[s]) begin
            if (busy_samples[s]) begin
                $display("FAIL clear: busy in cycle %0d", s);
                errors++;
                break;
            end
        end

        if (errors == 0) begin
            $display("PASS backchannel_framer_tb");
            $finish;
        end else begin
            $display("FAIL backchannel_framer_tb: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
