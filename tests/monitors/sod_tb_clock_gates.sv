// ============================================================================
// sod_tb_clock_gates.sv    Clock gate monitor and scan_en windows
// ============================================================================

`timescale 1ns/1fs

module sod_tb_clock_gate (
    input wire clk,
    input wire enable,
    input wire gated_clk
);

    localparam int REPORTED = 3;
    localparam int REGISTER = 0;
    localparam int PIPELINE = 1;
    localparam int SRAM     = 2;

    string gate_name;
    string kind_name = "register";
    int    kind = REGISTER;
    int    pulses = 0;
    int    enable_cycles = 0;
    int    scan_cycles = 0;
    int    faults = 0;
    bit    started = 1'b0;
    bit    risen = 1'b0;
    logic  due = 1'b0;
    logic  scan_only = 1'b0;

    initial begin
        gate_name = $sformatf("%m");
        gate_name = gate_name.substr(0, gate_name.len() - 16);
        if (gate_name.len() > 13 && gate_name.substr(gate_name.len() - 13, gate_name.len() - 1) == ".u_clock_gate") begin
            kind = SRAM;
            kind_name = "sram";
        end else if (gate_name.len() > 12 && gate_name.substr(gate_name.len() - 12, gate_name.len() - 1) == ".u_pipe_gate") begin
            kind = PIPELINE;
            kind_name = "pipeline";
        end
        sod_tb.u_clock_gates.gates[kind]++;
    end

    function automatic void report(input string text);
        faults++;
        if (faults <= REPORTED)
            sod_tb.fail($sformatf("clock gate %s %s", gate_name, text));
        else
            sod_tb.errors++;
    endfunction

    // Checks begin once both resets have been released, since a gate's
    // enable holds its domain's reset and is unknown before it.
    always @(posedge sod_tb.u_clock_gates.both_released)
        started = 1'b1;

    // ------------------------------------------------------------------------
    // Enable of this edge
    // ------------------------------------------------------------------------

    // The cell latches enable or test enable while clk is low, so the value
    // read at the rising edge, before the edge's own updates, is the one
    // that lets the edge through. scan_en is the block's pin, never the
    // gate's own test input, so a gate whose test input is wired wrongly
    // shows here.
    always @(posedge clk) begin
        due = 1'b0;
        scan_only = 1'b0;
        if (started) begin
            if ($isunknown(enable) || $isunknown(sod_tb.dut.scan_en))
                report("has enable or scan_en unknown");
            due = enable === 1'b1 || sod_tb.dut.scan_en === 1'b1;
            scan_only = enable === 1'b0 && sod_tb.dut.scan_en === 1'b1;
            if (enable === 1'b1)
                enable_cycles++;
        end
    end

    always @(posedge gated_clk) begin
        if (risen)
            report("rose twice in one cycle");
        risen = 1'b1;
        if (started)
            pulses++;
    end

    // ------------------------------------------------------------------------
    // Verdict of the cycle
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (started) begin
            if (risen && due !== 1'b1)
                report("rose with enable and scan_en low");
            else if (!risen && due === 1'b1)
                report(scan_only ? "did not rise in a cycle with scan_en high"
                                 : "did not rise in a cycle with enable high");
            else if (risen && scan_only)
                scan_cycles++;
        end
        risen = 1'b0;
    end

    // Printed after the verdict, as the SRAM clock monitor does
    final
        $display("- clock gate %s (%s): %0d pulses, %0d enable cycles, %0d scan_en cycles", gate_name,
                 kind_name, pulses, enable_cycles, scan_cycles);

endmodule

// ============================================================================
// Gate count and scan_en windows
// ============================================================================

// The gates are found by their wrapper's name, so a design that gates a
// clock some other way leaves that gate unchecked. The count guards against
// that. With +scan_windows=N the pin scan_en is held high for 48 core_clk
// cycles every 2,500 cycles, N times, which in the RTL only opens every gate.
// The pin is forced low again after each window rather than released,
// because verilator keeps a released pin at its forced value when its
// driver is a constant.
module sod_tb_clock_gates;

    localparam int REGISTER_GATES = 15;
    localparam int PIPELINE_GATES = 1;
    localparam int SRAM_GATES     = 11;
    localparam int WINDOW         = 48;
    localparam int SPACING        = 2500;

    int gates [3] = '{0, 0, 0};
    bit both_released = 1'b0;
    int windows = 0;

    initial begin
        fork
            @(posedge sod_tb.core_rst_n);
            @(posedge sod_tb.hresetn);
        join
        both_released = 1'b1;
        if (gates[0] != REGISTER_GATES || gates[1] != PIPELINE_GATES || gates[2] != SRAM_GATES)
            sod_tb.fail($sformatf("%0d register, %0d pipeline and %0d SRAM clock gates are monitored, not %0d, %0d and %0d",
                                  gates[0], gates[1], gates[2], REGISTER_GATES, PIPELINE_GATES, SRAM_GATES));
    end

    initial begin
        if ($value$plusargs("scan_windows=%d", windows) && windows > 0) begin
            wait (both_released);
            for (int i = 0; i < windows; i++) begin
                repeat (i == 0 ? 300 : SPACING - WINDOW) @(negedge sod_tb.core_clk);
                force sod_tb.dut.scan_en = 1'b1;
                repeat (WINDOW) @(negedge sod_tb.core_clk);
                force sod_tb.dut.scan_en = 1'b0;
            end
            $display("scan_en held high in %0d windows of %0d core_clk cycles", windows, WINDOW);
        end
    end

endmodule

bind clock_gate sod_tb_clock_gate u_gate_monitor (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (gated_clk)
);

bind sod_tb sod_tb_clock_gates u_clock_gates ();
