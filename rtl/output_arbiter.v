module output_arbiter (
    input              clk,
    input              rst_n,
    input       [43:0] commit_gray,
    output      [43:0] read_gray,
    output       [3:0] ram_read,
    output      [39:0] ram_address,
    input      [255:0] ram_data,
    input        [3:0] hold_request,
    output reg   [3:0] hold_acknowledge,
    input              output_reset_request,
    output reg  [31:0] bus_data,
    output reg         bus_valid
);

    // requests from word_clk
    wire [3:0] hold_sync;
    wire       output_reset_sync;

    synchronizer #(.WIDTH(4), .STAGES(2)) u_hold_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (hold_request),
        .q     (hold_sync)
    );

    synchronizer #(.WIDTH(1), .STAGES(2)) u_output_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (output_reset_request),
        .q     (output_reset_sync)
    );

    // line readers
    wire   [3:0] entry_ready;
    wire   [3:0] sending;
    wire   [3:0] slot_valid;
    wire   [3:0] slot_tag;
    wire [127:0] read_data;
    wire   [3:0] start;
    wire   [3:0] stop;
    wire   [3:0] clear_pointers;
    reg    [3:0] releasing;

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : reader
            line_reader u_line_reader (
                .clk            (clk),
                .rst_n          (rst_n),
                .commit_gray    (commit_gray[11*link +: 11]),
                .hold           (hold_sync[link] | hold_acknowledge[link]),
                .clear_pointers (clear_pointers[link]),
                .start          (start[link]),
                .stop           (stop[link]),
                .ram_data_low   (ram_data[64*link +: 32]),
                .ram_data_high  (ram_data[64*link + 32 +: 32]),
                .entry_ready    (entry_ready[link]),
                .sending        (sending[link]),
                .slot_valid     (slot_valid[link]),
                .slot_tag       (slot_tag[link]),
                .read_data      (read_data[32*link +: 32]),
                .ram_read       (ram_read[link]),
                .ram_address    (ram_address[10*link +: 10]),
                .read_gray      (read_gray[11*link +: 11])
            );
        end
    endgenerate

    // round robin
    // a new entry is granted in the cycle after the last slot of the previous one,
    // so its tag follows that slot without a gap
    reg  [1:0] last_served;
    reg  [1:0] chosen;
    reg  [1:0] candidate_link;
    reg        chosen_valid;
    integer    offset;

    wire       busy = |sending;
    wire [3:0] candidate = entry_ready & ~hold_sync & ~hold_acknowledge & {4{~output_reset_sync & ~busy}};

    always @* begin
        chosen = last_served;
        chosen_valid = 1'b0;
        for (offset = 4; offset >= 1; offset = offset - 1) begin
            candidate_link = last_served + offset[1:0];
            if (candidate[candidate_link]) begin
                chosen = candidate_link;
                chosen_valid = 1'b1;
            end
        end
    end

    assign start = {4{chosen_valid}} & (4'b0001 << chosen);

    // an output-path reset cuts the line being sent
    assign stop = sending & {4{output_reset_sync}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_served <= 2'd3;
        end else if (output_reset_sync) begin
            last_served <= 2'd3;
        end else if (chosen_valid) begin
            last_served <= chosen;
        end
    end

    // ring hold handshake
    // the read pointer is zeroed only after the request falls, when the writer is
    // already held, and the acknowledge falls one cycle behind it
    assign clear_pointers = hold_acknowledge & ~hold_sync & ~releasing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_acknowledge <= 4'd0;
            releasing <= 4'd0;
        end else begin
            releasing <= clear_pointers;
            hold_acknowledge <= (hold_acknowledge & ~releasing) | (hold_sync & ~sending & ~hold_acknowledge);
        end
    end

    // slot pipeline
    // stage 0 is the slot registered in a reader, stage 2 meets that reader's data register
    reg       cut_slot;
    reg [1:0] cut_link;
    reg [1:0] slot_link;

    always @* begin
        slot_link = 2'd0;
        if (slot_valid[1]) begin
            slot_link = 2'd1;
        end
        if (slot_valid[2]) begin
            slot_link = 2'd2;
        end
        if (slot_valid[3]) begin
            slot_link = 2'd3;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_slot <= 1'b0;
            cut_link <= 2'd0;
        end else begin
            cut_slot <= |stop;
            if (stop[1]) begin
                cut_link <= 2'd1;
            end else if (stop[2]) begin
                cut_link <= 2'd2;
            end else if (stop[3]) begin
                cut_link <= 2'd3;
            end else begin
                cut_link <= 2'd0;
            end
        end
    end

    reg       stage1_valid;
    reg       stage1_tag;
    reg       stage1_cut;
    reg [1:0] stage1_link;
    reg       stage2_valid;
    reg       stage2_tag;
    reg       stage2_cut;
    reg [1:0] stage2_link;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_tag <= 1'b0;
            stage1_cut <= 1'b0;
            stage1_link <= 2'd0;
            stage2_valid <= 1'b0;
            stage2_tag <= 1'b0;
            stage2_cut <= 1'b0;
            stage2_link <= 2'd0;
        end else begin
            stage1_valid <= (|slot_valid) | cut_slot;
            stage1_tag <= |slot_tag;
            stage1_cut <= cut_slot;
            stage1_link <= cut_slot ? cut_link : slot_link;
            stage2_valid <= stage1_valid;
            stage2_tag <= stage1_tag;
            stage2_cut <= stage1_cut;
            stage2_link <= stage1_link;
        end
    end

    // bus registers
    wire [31:0] slot_data = read_data[32*stage2_link +: 32];
    reg         cut_frame_start;
    reg  [11:0] cut_line_number;

    wire [31:0] cut_tag = {1'b1, 2'd2, stage2_link, cut_frame_start, 1'b1, 1'b0, cut_line_number, 12'd0};
    wire [31:0] line_tag = {slot_data[31:29], stage2_link, slot_data[26:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_valid <= 1'b0;
            bus_data <= 32'd0;
            cut_frame_start <= 1'b0;
            cut_line_number <= 12'd0;
        end else begin
            bus_valid <= stage2_valid;
            if (stage2_valid) begin
                if (stage2_cut) begin
                    bus_data <= cut_tag;
                end else if (stage2_tag) begin
                    bus_data <= line_tag;
                end else begin
                    bus_data <= slot_data;
                end
            end
            if (stage2_valid & stage2_tag) begin
                cut_frame_start <= slot_data[26];
                cut_line_number <= slot_data[23:12];
            end
        end
    end

endmodule
