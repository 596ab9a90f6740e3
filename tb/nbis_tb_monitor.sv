// Port protocol checks of the suppressor

module nbis_tb_monitor (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [63:0] cor_smp_data,
    input  logic        cor_smp_valid,
    input  logic        cor_smp_sym,
    input  logic [31:0] cor_tap_data,
    input  logic        cor_tap_valid,
    input  logic        cor_tap_last,
    input  logic        cor_tap_ready,
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        ahb_hreadyout,
    input  logic        ahb_hresp,
    input  logic        irq,
    output int          violations
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int STREAM_BEATS = 508;

    bit          core_reset_seen = 1'b0;
    bit          fab_reset_seen = 1'b0;
    bit          held_valid = 1'b0;
    logic [32:0] held_beat = '0;
    int          stream_beats = 0;
    bit          fab_wait_seen = 1'b0;

    initial violations = 0;

    function automatic void flag(input string text);
        violations++;
        if (violations <= 20) begin
            $display("MISS %0.1f ns: monitor: %s", $realtime, text);
        end
    endfunction

    // core outputs: reset state, unknowns, tap link rules
    // The reset state is judged from the second edge in reset, as the
    // asynchronous reset of the first one may not have acted at time zero.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            if (core_reset_seen && (cor_smp_data !== '0 || cor_smp_valid !== 1'b0 || cor_smp_sym !== 1'b0)) begin
                flag("notched output not zero during core reset");
            end
            if (core_reset_seen && (cor_tap_valid !== 1'b0 || cor_tap_last !== 1'b0)) begin
                flag("tap valid or last not low during core reset");
            end
            core_reset_seen = 1'b1;
            held_valid = 1'b0;
            stream_beats = 0;
        end else if (core_reset_seen) begin
            if ($isunknown({cor_smp_valid, cor_smp_sym, cor_tap_valid, cor_tap_last})) begin
                flag("unknown control output in the core domain");
            end
            if (cor_smp_valid === 1'b1 && $isunknown(cor_smp_data)) begin
                flag("unknown notched data while valid");
            end
            if (cor_tap_valid === 1'b1 && $isunknown(cor_tap_data)) begin
                flag("unknown tap data while valid");
            end
            if (cor_tap_valid === 1'b0 && cor_tap_last === 1'b1) begin
                flag("cor_tap_last high while cor_tap_valid is low");
            end

            // check that a waiting beat holds
            if (held_valid) begin
                if (cor_tap_valid !== 1'b1) begin
                    flag("tap valid dropped before the beat was taken");
                end else if ({cor_tap_last, cor_tap_data} !== held_beat) begin
                    flag($sformatf("tap beat changed while waiting: %h to %h", held_beat,
                                   {cor_tap_last, cor_tap_data}));
                end
            end

            // count beats of the current stream
            if (cor_tap_valid === 1'b1 && cor_tap_ready === 1'b1) begin
                stream_beats++;
                if (cor_tap_last === 1'b1) begin
                    stream_beats = 0;
                end else if (stream_beats >= STREAM_BEATS) begin
                    flag("tap stream of 508 beats without cor_tap_last");
                    stream_beats = 0;
                end
            end

            held_valid = (cor_tap_valid === 1'b1 && cor_tap_ready !== 1'b1);
            held_beat = {cor_tap_last, cor_tap_data};
        end
    end

    // AHB-Lite response rules
    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            if (fab_reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
                flag("HREADYOUT low or HRESP high during fabric reset");
            end
            if (fab_reset_seen && irq !== 1'b0) begin
                flag("irq high during fabric reset");
            end
            fab_reset_seen = 1'b1;
            fab_wait_seen = 1'b0;
        end else if (fab_reset_seen) begin
            if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
                flag("unknown control output in the fabric domain");
            end
            if (fab_wait_seen) begin
                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
                    flag("ERROR response not completed in its second cycle");
                end
            end else if (ahb_hreadyout === 1'b0 && ahb_hresp !== 1'b1) begin
                flag("wait state on an OKAY response");
            end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
                flag("ERROR response without its first cycle");
            end
            fab_wait_seen = (ahb_hreadyout === 1'b0);
        end
    end

endmodule
