module ring_reset_control (
    input      clk,
    input      rst_n,
    input      link_reset_request,
    input      output_reset_request,
    input      hold_acknowledge,
    output reg hold_request,
    output reg link_clear,
    output reg ring_hold,
    output reg link_reset_done,
    output reg output_reset_done
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] REQUEST = 3'd1;
    localparam [2:0] HOLD = 3'd2;
    localparam [2:0] RELEASE = 3'd3;
    localparam [2:0] SETTLE = 3'd4;
    localparam [2:0] DONE = 3'd5;

    wire acknowledge_sync;

    synchronizer #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (hold_acknowledge),
        .q     (acknowledge_sync)
    );

    reg [2:0] state;
    reg [1:0] wait_count;
    reg       serve_link;
    reg       serve_output;

    // the writer's committed count reaches zero one cycle into HOLD, and the
    // request falls two cycles later so that the zero crosses ahead of it.
    // SETTLE gives the arbiter's zeroed read pointer the same lead over the release.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= 2'd0;
            serve_link <= 1'b0;
            serve_output <= 1'b0;
            hold_request <= 1'b0;
            link_clear <= 1'b0;
            ring_hold <= 1'b0;
            link_reset_done <= 1'b0;
            output_reset_done <= 1'b0;
        end else begin
            link_reset_done <= 1'b0;
            output_reset_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (link_reset_request | output_reset_request) begin
                        serve_link <= link_reset_request;
                        serve_output <= output_reset_request;
                        hold_request <= 1'b1;
                        link_clear <= link_reset_request;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    // requests that arrive before the ring is emptied join this handshake
                    if (link_reset_request) begin
                        serve_link <= 1'b1;
                        link_clear <= 1'b1;
                    end
                    if (output_reset_request) begin
                        serve_output <= 1'b1;
                    end
                    if (acknowledge_sync) begin
                        ring_hold <= 1'b1;
                        wait_count <= 2'd0;
                        state <= HOLD;
                    end
                end
                HOLD: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        hold_request <= 1'b0;
                        state <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!acknowledge_sync) begin
                        wait_count <= 2'd0;
                        state <= SETTLE;
                    end
                end
                SETTLE: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        ring_hold <= 1'b0;
                        link_clear <= 1'b0;
                        link_reset_done <= serve_link;
                        output_reset_done <= serve_output;
                        state <= DONE;
                    end
                end
                default: begin
                    // a request stays high until the register file has taken its done pulse
                    if (!link_reset_request) begin
                        serve_link <= 1'b0;
                    end
                    if (!output_reset_request) begin
                        serve_output <= 1'b0;
                    end
                    if ((!serve_link | !link_reset_request) & (!serve_output | !output_reset_request)) begin
                        serve_link <= 1'b0;
                        serve_output <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
