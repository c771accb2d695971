// ============================================================================
// sod_tb_ahb.sv            AHB-Lite master for single transfers
// ============================================================================

`timescale 1ns/1fs

module sod_tb_ahb (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

    localparam int SLOTS = 256;

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    logic        request_sel   [SLOTS];
    logic        request_write [SLOTS];
    logic [11:0] request_addr  [SLOTS];
    logic [2:0]  request_size  [SLOTS];
    logic [1:0]  request_trans [SLOTS];
    logic [31:0] request_wdata [SLOTS];
    bit          reply_done    [SLOTS];
    bit          reply_error   [SLOTS];
    logic [31:0] reply_rdata   [SLOTS];

    int  queue_head = 0;
    int  queue_tail = 0;
    bit  address_busy = 0;
    int  address_slot = 0;
    bit  data_busy = 0;
    int  data_slot = 0;
    bit  error_first = 0;
    bit  lock = 0;

    bit  check_idle = 0;
    bit  issue_in_reset = 0;
    int  errors = 0;
    int  writes_done = 0;
    int  completed = 0;

    initial begin
        hsel = 1'b0;
        haddr = '0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = '0;
        for (int i = 0; i < SLOTS; i++)
            reply_done[i] = 1'b0;
    end

    function automatic void complain(input string text);
        errors++;
        if (errors <= 30)
            $display("ERROR %0.3f ns: AHB %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Bus engine
    // ------------------------------------------------------------------------

    always @(posedge hclk) begin
        // idle bus
        if (!data_busy && check_idle && hresetn === 1'b1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
            complain($sformatf("idle bus shows hreadyout %b, hresp %b", hreadyout, hresp));

        // A transfer under way when hresetn falls ends without a checked response.
        if (data_busy && hresetn !== 1'b1) begin
            reply_error[data_slot] = 1'b1;
            reply_rdata[data_slot] = 'x;
            reply_done[data_slot] = 1'b1;
            completed++;
            data_busy = 1'b0;
            error_first = 1'b0;
        end

        // data phase
        if (data_busy) begin
            if (hreadyout !== 1'b1) begin
                if (hreadyout !== 1'b0 || hresp !== 1'b1)
                    complain($sformatf("wait state or unknown response at 0x%03h (hreadyout %b, hresp %b)",
                                       request_addr[data_slot], hreadyout, hresp));
                else if (error_first)
                    complain($sformatf("ERROR response at 0x%03h longer than two cycles", request_addr[data_slot]));
                error_first = 1'b1;
            end else begin
                if (hresp === 1'b1 && !error_first)
                    complain($sformatf("ERROR at 0x%03h without its first cycle", request_addr[data_slot]));
                if (hresp !== 1'b1 && error_first)
                    complain($sformatf("ERROR first cycle at 0x%03h ended with OKAY", request_addr[data_slot]));
                if (hresp !== 1'b0 && hresp !== 1'b1)
                    complain($sformatf("hresp unknown at 0x%03h", request_addr[data_slot]));
                reply_error[data_slot] = hresp === 1'b1;
                reply_rdata[data_slot] = hrdata;
                reply_done[data_slot] = 1'b1;
                if (request_sel[data_slot] && request_write[data_slot] && request_trans[data_slot][1] && hresp !== 1'b1)
                    writes_done++;
                completed++;
                data_busy = 1'b0;
                error_first = 1'b0;
            end
        end

        // address phase taken
        if (address_busy && hreadyout === 1'b1) begin
            data_busy = 1'b1;
            data_slot = address_slot;
            address_busy = 1'b0;
            error_first = 1'b0;
            hwdata <= request_wdata[address_slot];
        end

        // next address phase
        if (!address_busy && queue_head != queue_tail && (hresetn === 1'b1 || issue_in_reset)) begin
            address_slot = queue_head % SLOTS;
            queue_head++;
            address_busy = 1'b1;
            hsel <= request_sel[address_slot];
            haddr <= request_addr[address_slot];
            htrans <= request_trans[address_slot];
            hwrite <= request_write[address_slot];
            hsize <= request_size[address_slot];
        end else if (!address_busy) begin
            hsel <= 1'b0;
            htrans <= IDLE;
            hwrite <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // Requests are queued at the falling edge, so that the address phase
    // starts exactly at the next rising edge.
    task automatic push(input bit sel, input bit write, input logic [11:0] addr, input logic [2:0] size,
                        input logic [1:0] trans, input logic [31:0] wdata, output int slot);
        slot = queue_tail % SLOTS;
        request_sel[slot] = sel;
        request_write[slot] = write;
        request_addr[slot] = addr;
        request_size[slot] = size;
        request_trans[slot] = trans;
        request_wdata[slot] = wdata;
        reply_done[slot] = 1'b0;
        queue_tail++;
    endtask

    task automatic collect(input int slot, output bit error, output logic [31:0] rdata);
        int waited;
        waited = 0;
        while (!reply_done[slot]) begin
            @(posedge hclk);
            waited++;
            if (waited > 2000) begin
                $display("ERROR %0.3f ns: AHB transfer at 0x%03h never completed", $realtime, request_addr[slot]);
                $display("BENCH FAIL");
                $finish;
            end
        end
        error = reply_error[slot];
        rdata = reply_rdata[slot];
    endtask

    task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output bit error, output logic [31:0] rdata);
        int slot;
        @(negedge hclk);
        push(1'b1, write, addr, size, NONSEQ, wdata, slot);
        collect(slot, error, rdata);
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
        logic [31:0] rdata;
        access(1'b1, addr, wdata, 3'd2, error, rdata);
    endtask

    task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
        access(1'b0, addr, 32'h0, 3'd2, error, rdata);
    endtask

    task automatic acquire();
        while (lock)
            @(negedge hclk);
        lock = 1'b1;
    endtask

    task automatic release_lock();
        lock = 1'b0;
    endtask

endmodule
