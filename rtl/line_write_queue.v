// ============================================================================
// line_write_queue.v       Two-word write queue of one line store
// ============================================================================

module line_write_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        push,
    input  wire [10:0] push_word,
    input  wire [53:0] push_data,
    input  wire        pop,
    output wire        ready,
    output wire [10:0] head_word,
    output wire [53:0] head_data
);

    reg  [1:0]  count;
    reg  [64:0] entry0;
    reg  [64:0] entry1;

    wire        load_head_new    = push & ((count == 2'd0) | ((count == 2'd1) & pop));
    wire        load_head_second = pop & (count == 2'd2);
    wire        load_second_new  = push & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

    assign ready     = count != 2'd0;
    assign head_word = entry0[64:54];
    assign head_data = entry0[53:0];

    // Occupancy
    always @(posedge clk) begin
        if (rst)
            count <= 2'd0;
        else if (push & ~pop)
            count <= count + 2'd1;
        else if (pop & ~push)
            count <= count - 2'd1;
    end

    // Entries
    always @(posedge clk) begin
        if (load_head_new)
            entry0 <= {push_word, push_data};
        else if (load_head_second)
            entry0 <= entry1;
        if (load_second_new)
            entry1 <= {push_word, push_data};
    end

endmodule
