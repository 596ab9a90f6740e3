// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

    import scan_chain_pkg::*;

    localparam real SHIFT_HALF = 20.0;
    localparam int MARKER_BITS = 8;
    localparam int TAIL = 64;
    localparam int SHIFTS = MAX_LENGTH + TAIL;

    logic        core_clk;
    logic        fab_clk;
    logic        core_rst_n = 1'b0;
    logic        fab_rst_n = 1'b0;
    logic [63:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic        adc_sym = 1'b0;
    logic        cor_tap_ready = 1'b0;
    logic        cor_hunt = 1'b0;
    logic        cor_acq = 1'b0;
    logic        cor_sfd = 1'b0;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [2:0]  ahb_hburst = '0;
    logic [3:0]  ahb_hprot = '0;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready = 1'b1;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b1;
    logic [7:0]  scan_in = '0;

    logic [63:0] cor_smp_data;
    logic        cor_smp_valid;
    logic        cor_smp_sym;
    logic [31:0] cor_tap_data;
    logic        cor_tap_valid;
    logic        cor_tap_last;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        irq;
    logic [7:0]  scan_out;

    nbis dut (.*);

    logic [MAX_LENGTH-1:0] state [CHAINS];

    scan_chain_probe u_probe (.state(state));

    // Drive the tester clock on both clock ports
    initial begin
        core_clk = 1'b0;
        fab_clk = 1'b0;
    end

    always #(SHIFT_HALF) begin
        core_clk = ~core_clk;
        fab_clk = ~fab_clk;
    end

    // Bit k of the stream shifted into a chain
    // A marker that holds the chain number comes first, then 0011 repeated.
    // The marker breaks the period of four, so a latency or order that is off
    // by any amount shows.
    function automatic logic stream_bit(input int chain, input int k);
        logic [MARKER_BITS-1:0] marker;
        logic [3:0] pattern;
        marker = {3'b111, chain[2:0], 2'b10};
        pattern = 4'b0011;
        if (k < MARKER_BITS) return marker[MARKER_BITS-1-k];
        return pattern[3 - (k - MARKER_BITS) % 4];
    endfunction

    int output_errors [CHAINS];
    int order_errors [CHAINS];
    int first_seen [CHAINS];

    initial begin
        int shifts;
        int passed;
        int failed;

        for (int c = 0; c < CHAINS; c++) begin
            output_errors[c] = 0;
            order_errors[c] = 0;
            first_seen[c] = -1;
        end

        // Reset in test mode, then shift
        $display("scan: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns",
                 CHAINS, MAX_LENGTH, SHIFTS, 2 * SHIFT_HALF);
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        @(negedge core_clk);
        scan_en = 1'b1;
        for (int c = 0; c < CHAINS; c++) scan_in[c] = stream_bit(c, 0);

        for (shifts = 1; shifts <= SHIFTS; shifts++) begin
            @(negedge core_clk);

            // Check each scan output and every flop after this edge
            for (int c = 0; c < CHAINS; c++) begin
                if (shifts >= LENGTH[c]) begin
                    if (scan_out[c] !== stream_bit(c, shifts - LENGTH[c])) begin
                        if (output_errors[c] < 3) begin
                            $display("FAIL chain %0d: scan_out is %b after %0d shifts, expected stream bit %0d = %b",
                                     c, scan_out[c], shifts, shifts - LENGTH[c],
                                     stream_bit(c, shifts - LENGTH[c]));
                        end
                        output_errors[c]++;
                    end else if (shifts == LENGTH[c]) begin
                        first_seen[c] = shifts;
                    end
                end
                for (int p = 0; p < LENGTH[c] && p < shifts; p++) begin
                    if (state[c][p] !== stream_bit(c, shifts - 1 - p)) begin
                        if (order_errors[c] < 3) begin
                            $display("FAIL chain %0d: flop %0d holds %b after %0d shifts, expected %b",
                                     c, p, state[c][p], shifts, stream_bit(c, shifts - 1 - p));
                        end
                        order_errors[c]++;
                    end
                end
            end
            for (int c = 0; c < CHAINS; c++) scan_in[c] = stream_bit(c, shifts);
            if (shifts % 256 == 0) $display("scan: %0d of %0d shifts", shifts, SHIFTS);
        end

        // Report each chain
        passed = 0;
        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (output_errors[c] == 0 && order_errors[c] == 0 && first_seen[c] == LENGTH[c]) begin
                passed++;
                $display("scan: chain %0d %-8s %4d flops, marker out after %0d shifts, %0d bits and every flop in order: pass",
                         c, CLOCK[c], LENGTH[c], first_seen[c], SHIFTS - LENGTH[c] + 1);
            end else begin
                failed++;
                $display("scan: chain %0d %-8s %4d flops, %0d output and %0d flop mismatches: fail",
                         c, CLOCK[c], LENGTH[c], output_errors[c], order_errors[c]);
            end
        end
        $display("scan: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $error("SCAN FAIL");
        end
        $finish;
    end

endmodule
