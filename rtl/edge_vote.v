module edge_vote (
    input            clk,
    input            rst_n,
    input            clear,
    input     [70:0] window,
    output reg [4:0] vote0,
    output reg [4:0] vote1,
    output reg [4:0] vote2,
    output reg [4:0] vote3
);

    reg        word_parity;
    reg        partial_parity;
    reg [35:0] partial_count;

    function [1:0] count_three;
        input [2:0] value;
        begin
            count_three = {1'b0, value[0]} + {1'b0, value[1]} + {1'b0, value[2]};
        end
    endfunction

    function [2:0] count_six;
        input [5:0] value;
        begin
            count_six = {1'b0, count_three(value[2:0])} + {1'b0, count_three(value[5:3])};
        end
    endfunction

    // edges by sample residue
    // window bit 0 is the last sample of the previous word, so edge i lies
    // between window bits i and i + 1, and residues 2 and 3 (17 edges each)
    // are padded with one zero edge
    wire [69:0] edges = window[70:1] ^ window[69:0];
    wire [71:0] edges_padded = {2'b00, edges};
    wire [71:0] edges_by_residue;

    genvar residue;
    genvar position;
    generate
        for (residue = 0; residue < 4; residue = residue + 1) begin : gather
            for (position = 0; position < 18; position = position + 1) begin : pick
                assign edges_by_residue[18 * residue + position] = edges_padded[4 * position + residue];
            end
        end
    endgenerate

    // partial counts, six edges each
    wire [35:0] partial_next;

    genvar third;
    generate
        for (residue = 0; residue < 4; residue = residue + 1) begin : count
            for (third = 0; third < 3; third = third + 1) begin : part
                assign partial_next[9 * residue + 3 * third +: 3] = count_six(edges_by_residue[18 * residue + 6 * third +: 6]);
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_parity <= 1'b0;
            partial_parity <= 1'b0;
            partial_count <= 36'd0;
        end else if (clear) begin
            word_parity <= 1'b0;
            partial_parity <= 1'b0;
            partial_count <= 36'd0;
        end else begin
            word_parity <= ~word_parity;
            partial_parity <= word_parity;
            partial_count <= partial_next;
        end
    end

    // residue totals
    wire [4:0] residue0 = {2'b00, partial_count[2:0]} + {2'b00, partial_count[5:3]} + {2'b00, partial_count[8:6]};
    wire [4:0] residue1 = {2'b00, partial_count[11:9]} + {2'b00, partial_count[14:12]} + {2'b00, partial_count[17:15]};
    wire [4:0] residue2 = {2'b00, partial_count[20:18]} + {2'b00, partial_count[23:21]} + {2'b00, partial_count[26:24]};
    wire [4:0] residue3 = {2'b00, partial_count[29:27]} + {2'b00, partial_count[32:30]} + {2'b00, partial_count[35:33]};

    // residues to classes
    // a word of odd parity starts two samples into the class sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vote0 <= 5'd0;
            vote1 <= 5'd0;
            vote2 <= 5'd0;
            vote3 <= 5'd0;
        end else if (clear) begin
            vote0 <= 5'd0;
            vote1 <= 5'd0;
            vote2 <= 5'd0;
            vote3 <= 5'd0;
        end else if (partial_parity) begin
            vote0 <= residue2;
            vote1 <= residue3;
            vote2 <= residue0;
            vote3 <= residue1;
        end else begin
            vote0 <= residue0;
            vote1 <= residue1;
            vote2 <= residue2;
            vote3 <= residue3;
        end
    end

endmodule
