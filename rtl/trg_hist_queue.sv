// Two-entry queue of one pixel's ToT bins

module trg_hist_queue (
    input  logic       clk,
    input  logic       reset,
    input  logic       flush,
    input  logic       push,
    input  logic [4:0] push_bin,
    input  logic       pop,
    output logic [4:0] head_bin,
    output logic       empty,
    output logic       full
);

    logic       first_valid;
    logic       second_valid;
    logic [4:0] first_bin;
    logic [4:0] second_bin;

    // A push into a full queue is taken only when the head leaves on the same edge.
    logic push_taken;
    assign push_taken = push && (!second_valid || pop);

    // occupancy
    always_ff @(posedge clk) begin
        if (reset || flush) begin
            first_valid <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            first_valid <= push_taken || second_valid || (first_valid && !pop);
            second_valid <= (push_taken && first_valid && !pop) || (push_taken && second_valid) || (second_valid && !pop);
        end
    end

    // entries
    always_ff @(posedge clk) begin
        if (pop && second_valid) begin
            first_bin <= second_bin;
        end else if (push_taken && (pop || !first_valid)) begin
            first_bin <= push_bin;
        end

        if (push_taken && first_valid) begin
            second_bin <= push_bin;
        end
    end

    assign head_bin = first_bin;
    assign empty = !first_valid;
    assign full = second_valid;

    assert property (@(posedge clk) disable iff (reset) !pop || first_valid);
    assert property (@(posedge clk) disable iff (reset) !second_valid || first_valid);

endmodule
