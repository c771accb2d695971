// ============================================================================
// skid_buffer.v            Output register with two-entry skid buffer
// ============================================================================

module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             take,
    input  wire [WIDTH-1:0] in_data,

    input  wire             out_ready,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,

    output wire             nearly_full
);

    reg             head_valid;
    reg [WIDTH-1:0] head_data;
    reg [WIDTH-1:0] skid_data [0:1];
    reg             skid_write_ptr;
    reg             skid_read_ptr;
    reg [1:0]       skid_count;

    wire skid_empty = (skid_count == 2'd0);

    // ------------------------------------------------------------------------
    // Skid entries
    // ------------------------------------------------------------------------

    // Every beat taken is written at the write pointer, and the pointer only
    // moves when the beat stays there. The wide entries then never depend on
    // out_ready, which loads only the output register and a few bits.
    always @(posedge clk) begin
        if (take)
            skid_data[skid_write_ptr] <= in_data;
    end

    wire [WIDTH-1:0] skid_oldest = skid_data[skid_read_ptr];

    // ------------------------------------------------------------------------
    // Next state with and without a transfer
    // ------------------------------------------------------------------------

    wire             transfer_next_moved = head_valid && !skid_empty;
    wire             keep_moved          = take && !skid_empty;
    wire             keep_held           = take && head_valid;

    wire [WIDTH-1:0] head_data_moved  = transfer_next_moved ? skid_oldest : in_data;
    wire [WIDTH-1:0] head_data_held   = head_valid ? head_data : in_data;
    wire             head_valid_moved = head_valid ? (!skid_empty || take) : take;
    wire             head_valid_held  = head_valid || take;

    wire [1:0]       count_moved = !head_valid ? 2'd0 :
                                   skid_empty  ? 2'd0 :
                                   skid_count + {1'b0, take} - 2'd1;
    wire [1:0]       count_held  = skid_count + {1'b0, keep_held};

    wire             write_ptr_moved = (head_valid && keep_moved) ? !skid_write_ptr : skid_write_ptr;
    wire             write_ptr_held  = keep_held ? !skid_write_ptr : skid_write_ptr;
    wire             read_ptr_moved  = transfer_next_moved ? !skid_read_ptr : skid_read_ptr;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            head_valid     <= 1'b0;
            skid_count     <= 2'd0;
            skid_write_ptr <= 1'b0;
            skid_read_ptr  <= 1'b0;
        end else begin
            head_valid     <= out_ready ? head_valid_moved : head_valid_held;
            skid_count     <= out_ready ? count_moved      : count_held;
            skid_write_ptr <= out_ready ? write_ptr_moved  : write_ptr_held;
            skid_read_ptr  <= out_ready ? read_ptr_moved   : skid_read_ptr;
        end
    end

    always @(posedge clk) begin
        head_data <= out_ready ? head_data_moved : head_data_held;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign out_valid   = head_valid;
    assign out_data    = head_data;

    // A beat may arrive in every cycle of low stall, so the stall rises while
    // the next beat could find all three places taken.
    assign nearly_full = head_valid && (skid_count[1] || (skid_count[0] && take));

endmodule
