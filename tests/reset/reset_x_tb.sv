// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_HALF = 4.0064;
    localparam real FAB_HALF = 6.5104;
    localparam logic [31:0] ID_VALUE = 32'h4E424953;

    logic        core_clk;
    logic        fab_clk;
    logic        clocks_on = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fab_rst_n = 1'b0;
    logic [63:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic        adc_sym = 1'b0;
    logic        cor_tap_ready = 1'b1;
    logic        cor_hunt = 1'b0;
    logic        cor_acq = 1'b0;
    logic        cor_sfd = 1'b0;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [2:0]  ahb_hburst = '0;
    logic [3:0]  ahb_hprot = 4'b0011;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready = 1'b1;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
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

    initial begin
        core_clk = 1'b0;
        fab_clk = 1'b0;
    end

    always #(CORE_HALF) if (clocks_on) core_clk = ~core_clk;
    always #(FAB_HALF) if (clocks_on) fab_clk = ~fab_clk;

    int failures = 0;
    int checks = 0;

    // Check the control outputs for unknown bits
    task automatic check_controls(input string when);
        logic [6:0] controls;
        controls = {cor_smp_valid, cor_smp_sym, cor_tap_valid, cor_tap_last,
                    ahb_hreadyout, ahb_hresp, irq};
        checks++;
        if ($isunknown(controls)) begin
            failures++;
            if (failures <= 10) begin
                $display("FAIL %s at %0.1f ns: cor_smp_valid %b cor_smp_sym %b cor_tap_valid %b cor_tap_last %b ahb_hreadyout %b ahb_hresp %b irq %b",
                         when, $realtime, cor_smp_valid, cor_smp_sym, cor_tap_valid, cor_tap_last,
                         ahb_hreadyout, ahb_hresp, irq);
            end
        end
    endtask

    // Read one register in a single AHB transfer
    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data,
                            output logic ready, output logic response);
        @(negedge fab_clk);
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        @(negedge fab_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        data = ahb_hrdata;
        ready = ahb_hreadyout;
        response = ahb_hresp;
    endtask

    // Watch the controls at every core edge once the check is armed
    logic watching = 1'b0;
    always @(negedge core_clk) if (watching) check_controls("core cycle");
    always @(negedge fab_clk) if (watching) check_controls("fabric cycle");

    initial begin
        logic [31:0] data;
        logic ready;
        logic response;
        int release_cycles;

        if (!$value$plusargs("release_cycles=%d", release_cycles)) release_cycles = 200;

        // Assert both resets before the clocks start
        $display("reset: both resets asserted, clocks stopped");
        #2;
        check_controls("reset, clocks stopped");

        // Run the clocks in reset
        clocks_on = 1'b1;
        watching = 1'b1;
        repeat (16) @(posedge core_clk);
        $display("reset: 16 core cycles in reset with the clocks running");

        // Release the core reset, then the fabric reset on a fabric edge
        #1 core_rst_n = 1'b1;
        @(negedge fab_clk);
        @(posedge fab_clk);
        #1 fab_rst_n = 1'b1;
        $display("reset: both resets released at %0.1f ns", $realtime);

        // Read ID in the first transfer after the fabric reset
        ahb_read(12'h000, data, ready, response);
        checks++;
        if (data !== ID_VALUE || ready !== 1'b1 || response !== 1'b0) begin
            failures++;
            $display("FAIL ID read after release: data %h ready %b response %b, expected %h OKAY",
                     data, ready, response, ID_VALUE);
        end else begin
            $display("reset: ID reads %h", data);
        end

        // Let the configuration cross and read ID again
        repeat (release_cycles) @(posedge core_clk);
        ahb_read(12'h000, data, ready, response);
        checks++;
        if (data !== ID_VALUE || ready !== 1'b1 || response !== 1'b0) begin
            failures++;
            $display("FAIL ID read after %0d core cycles: data %h ready %b response %b",
                     release_cycles, data, ready, response);
        end else begin
            $display("reset: ID reads %h after %0d core cycles", data, release_cycles);
        end
        ahb_read(12'h00C, data, ready, response);
        $display("reset: STATUS reads %h", data);
        watching = 1'b0;

        $display("reset: %0d checks, %0d failed", checks, failures);
        if (failures == 0) begin
            $display("RESET PASS");
        end else begin
            $error("RESET FAIL");
        end
        $finish;
    end

endmodule
