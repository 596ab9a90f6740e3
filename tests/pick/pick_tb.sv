// Automatic pick on and off

module pick_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int SYMBOL_WORDS = 127;

    // registers
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_COMMAND = 12'h008;
    localparam logic [11:0] REG_STATUS = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
    localparam logic [11:0] REG_THRESHOLD = 12'h014;
    localparam logic [11:0] REG_PEAK_BIN = 12'h040;
    localparam logic [11:0] REG_PEAK_POWER = 12'h044;
    localparam logic [11:0] REG_PEAK_FREQ = 12'h048;
    localparam logic [11:0] REG_NOTCH_CTRL = 12'h100;
    localparam logic [11:0] REG_NOTCH_FREQ = 12'h104;
    localparam logic [11:0] REG_NOTCH_STATE = 12'h10C;

    // STATUS bits
    localparam int SPECTRUM_BUSY = 0;
    localparam int SPECTRUM_DONE = 1;
    localparam int CORE_READY = 4;
    localparam int CONFIG_PENDING = 5;

    // Interferer at bin 37 plus 600 frequency LSBs, so off the bin grid
    localparam int TONE_BIN = 37;
    localparam int TONE_FREQ = 2048 * TONE_BIN + 600;
    localparam real TONE_AMPLITUDE = 40.0;
    localparam int NOISE = 8;

    // The tone gives about 3.5e5 in its bin and the noise under 100, so the
    // threshold sits well between them.
    localparam logic [31:0] THRESHOLD = 32'h0001_0000;

    // A refined frequency lands within a quarter bin of the tone.
    localparam int FREQ_TOLERANCE = 512;

    // A spectrum publishes 10,624 cycles after its first captured word.
    localparam int SPECTRUM_LIMIT = 14000;

    // Symbols allowed after the done status for a pick to act
    localparam int PICK_SYMBOLS = 4;

    // ports
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic [63:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic        adc_sym = 1'b0;
    logic [63:0] cor_smp_data;
    logic        cor_smp_valid;
    logic        cor_smp_sym;
    logic [31:0] cor_tap_data;
    logic        cor_tap_valid;
    logic        cor_tap_last;
    logic        cor_tap_ready = 1'b1;
    logic        cor_hunt = 1'b0;
    logic        cor_acq = 1'b0;
    logic        cor_sfd = 1'b0;
    logic        fab_clk = 1'b0;
    logic        fab_rst_n = 1'b1;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [2:0]  ahb_hburst = 3'd0;
    logic [3:0]  ahb_hprot = 4'b0011;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        irq;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    assign ahb_hready = ahb_hreadyout;

    nbis dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .adc_data      (adc_data),
        .adc_valid     (adc_valid),
        .adc_sym       (adc_sym),
        .cor_smp_data  (cor_smp_data),
        .cor_smp_valid (cor_smp_valid),
        .cor_smp_sym   (cor_smp_sym),
        .cor_tap_data  (cor_tap_data),
        .cor_tap_valid (cor_tap_valid),
        .cor_tap_last  (cor_tap_last),
        .cor_tap_ready (cor_tap_ready),
        .cor_hunt      (cor_hunt),
        .cor_acq       (cor_acq),
        .cor_sfd       (cor_sfd),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // clocks
    real core_period = 8.0128;
    real fab_period = 13.0208;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        fork
            forever #(core_period / 2.0) core_clk = ~core_clk;
            begin
                #3.7129;
                forever #(fab_period / 2.0) fab_clk = ~fab_clk;
            end
        join_none
    end

    // reporting
    int    failures = 0;
    string first_failure = "";

    function automatic void fail(input string text);
        if (failures == 0) first_failure = text;
        failures++;
        $display("pick: FAIL %s", text);
    endfunction

    function automatic void note(input string text);
        $display("pick: [%0.1f ns] %s", $realtime, text);
    endfunction

    task automatic finish_bench();
        if (failures == 0) $display("PICK PASS");
        else $display("PICK FAIL %s (failures: %0d)", first_failure, failures);
        $finish;
    endtask

    // stop a run that hangs
    initial begin
        #1_000_000;
        fail("watchdog expired");
        finish_bench();
    end

    task automatic core_wait(input int cycles);
        repeat (cycles) @(posedge core_clk);
        #1;
    endtask

    // AHB-Lite master, one single transfer at a time
    // Inputs change 1 ns after a rising edge of fab_clk.
    task automatic bus_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        @(posedge fab_clk);
        #1;
        ahb_hsel = 1'b1;
        ahb_haddr = addr;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = wdata;
        do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
        rdata = ahb_hrdata;
        if (ahb_hresp !== 1'b0) fail($sformatf("ERROR response at %h", addr));
    endtask

    task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bus_access(addr, 1'b1, data, unused);
    endtask

    task automatic bus_read(input logic [11:0] addr, output logic [31:0] data);
        bus_access(addr, 1'b0, 32'h0, data);
    endtask

    // poll STATUS until one bit reads the given value
    task automatic wait_status(input int bit_index, input logic value, input int limit, input string label);
        logic [31:0] status;
        for (int poll = 0; poll < limit; poll++) begin
            bus_read(REG_STATUS, status);
            if (status[bit_index] === value) begin
                note($sformatf("%s (STATUS %h)", label, status));
                return;
            end
            core_wait(8);
        end
        fail($sformatf("%s never seen, STATUS %h", label, status));
    endtask

    // sample source
    // Every word is valid and holds the interferer under uniform noise, with
    // a symbol word every 127 words.
    bit  source_on = 1'b0;
    int  word = 0;
    real tone_phase = 0.0;

    function automatic logic [7:0] sample_byte(input real value);
        int rounded;
        rounded = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5)) + $urandom_range(0, 2 * NOISE) - NOISE;
        if (rounded > 127) rounded = 127;
        if (rounded < -128) rounded = -128;
        return 8'(rounded);
    endfunction

    always @(posedge core_clk) begin
        real angle;
        #1;
        if (source_on) begin
            for (int lane = 0; lane < 4; lane++) begin
                angle = 2.0 * 3.141592653589793 * tone_phase;
                adc_data[16 * lane +: 8] = sample_byte(TONE_AMPLITUDE * $cos(angle));
                adc_data[16 * lane + 8 +: 8] = sample_byte(TONE_AMPLITUDE * $sin(angle));
                tone_phase = tone_phase + TONE_FREQ / 1048576.0;
                if (tone_phase >= 1.0) tone_phase = tone_phase - 1.0;
            end
            adc_valid = 1'b1;
            adc_sym = (word % SYMBOL_WORDS == 0);
            word++;
        end else begin
            adc_data = '0;
            adc_valid = 1'b0;
            adc_sym = 1'b0;
        end
    end

    // reset both domains and wait for the core
    task automatic start_block();
        #0.5;
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        repeat (8) @(posedge fab_clk);
        #1;
        fab_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        wait_status(CORE_READY, 1'b1, 400, "core ready");
    endtask

    task automatic wait_landed();
        wait_status(CONFIG_PENDING, 1'b0, 400, "configuration landed");
    endtask

    // wait for the spectrum's interrupt, then clear the done bit
    task automatic wait_spectrum(input string label);
        logic [31:0] status;
        int cycles;
        cycles = 0;
        while (irq !== 1'b1 && cycles < SPECTRUM_LIMIT) begin
            @(posedge core_clk);
            cycles++;
        end
        if (irq !== 1'b1) begin
            fail($sformatf("%s: no interrupt within %0d cycles", label, SPECTRUM_LIMIT));
            return;
        end
        note($sformatf("%s: interrupt after %0d cycles", label, cycles));

        bus_read(REG_STATUS, status);
        if (status[SPECTRUM_DONE] !== 1'b1 || status[SPECTRUM_BUSY] !== 1'b0) begin
            fail($sformatf("%s: STATUS %h with the interrupt high", label, status));
        end
        bus_write(REG_STATUS, 32'h1 << SPECTRUM_DONE);
        bus_read(REG_STATUS, status);
        if (status[SPECTRUM_DONE] !== 1'b0) fail($sformatf("%s: done bit not cleared, STATUS %h", label, status));
        if (irq !== 1'b0) fail($sformatf("%s: interrupt still high after the clear", label));
    endtask

    // read the first peak and check that it is the tone
    logic [31:0] peak_freq;

    task automatic check_peak(input string label);
        logic [31:0] bin;
        logic [31:0] power;
        int error;
        bus_read(REG_PEAK_BIN, bin);
        bus_read(REG_PEAK_POWER, power);
        bus_read(REG_PEAK_FREQ, peak_freq);
        note($sformatf("%s: peak bin %h, power %0d, frequency %0d", label, bin, power, peak_freq));
        if (bin[31] !== 1'b1 || bin[8:0] !== 9'(TONE_BIN)) begin
            fail($sformatf("%s: peak bin %h, expected bin %0d valid", label, bin, TONE_BIN));
        end
        error = int'(peak_freq[19:0]) - TONE_FREQ;
        if ($isunknown(peak_freq) || error > FREQ_TOLERANCE || error < -FREQ_TOLERANCE) begin
            fail($sformatf("%s: peak frequency %0d, tone at %0d", label, peak_freq, TONE_FREQ));
        end
    endtask

    // read the notch
    task automatic read_notch(output logic [31:0] state, output logic [31:0] frequency, input string label);
        bus_read(REG_NOTCH_STATE, state);
        bus_read(REG_NOTCH_FREQ, frequency);
        note($sformatf("%s: NOTCH_STATE %h, NOTCH_FREQ %0d", label, state, frequency));
    endtask

    // The notch is enabled, adapts and is not fixed, so it is an automatic
    // notch, and it holds no frequency until a pick gives it one.
    task automatic configure();
        logic [31:0] state;
        logic [31:0] frequency;
        bus_write(REG_THRESHOLD, THRESHOLD);
        bus_write(REG_IRQ_ENABLE, 32'h1 << SPECTRUM_DONE);
        bus_write(REG_NOTCH_CTRL, (32'd12 << 8) | 32'h5);
        bus_write(REG_CTRL, 32'h0);
        wait_landed();
        core_wait(4 * SYMBOL_WORDS);
        read_notch(state, frequency, "before any spectrum");
        if (state[0] !== 1'b0) fail("notch active before any spectrum");
    endtask

    // Automatic picking off, spectrum from a COMMAND write
    task automatic pick_off();
        logic [31:0] state;
        logic [31:0] frequency;
        note("auto_pick 0: spectrum from COMMAND");
        bus_write(REG_COMMAND, 32'h1);
        wait_status(SPECTRUM_BUSY, 1'b1, 100, "auto_pick 0: spectrum busy");
        wait_spectrum("auto_pick 0");
        check_peak("auto_pick 0");

        core_wait(PICK_SYMBOLS * SYMBOL_WORDS);
        read_notch(state, frequency, "auto_pick 0");
        if (state[0] !== 1'b0 || frequency !== 32'h0) begin
            fail($sformatf("auto_pick 0: notch took the peak, NOTCH_STATE %h, NOTCH_FREQ %0d", state, frequency));
        end
    endtask

    // Automatic picking on, spectrum from cor_hunt with hunt_start set
    task automatic pick_on();
        logic [31:0] state;
        logic [31:0] frequency;
        note("auto_pick 1: spectrum from cor_hunt");
        bus_write(REG_CTRL, 32'h3);
        wait_landed();
        @(posedge core_clk);
        #1;
        cor_hunt = 1'b1;
        wait_status(SPECTRUM_BUSY, 1'b1, 100, "auto_pick 1: spectrum busy");
        cor_hunt = 1'b0;
        wait_spectrum("auto_pick 1");
        check_peak("auto_pick 1");

        core_wait(PICK_SYMBOLS * SYMBOL_WORDS);
        read_notch(state, frequency, "auto_pick 1");
        if (state[0] !== 1'b1) fail($sformatf("auto_pick 1: notch not active, NOTCH_STATE %h", state));
        if (frequency[19:0] !== peak_freq[19:0]) begin
            fail($sformatf("auto_pick 1: NOTCH_FREQ %0d, peak at %0d", frequency, peak_freq));
        end
    endtask

    initial begin
        start_block();
        source_on = 1'b1;
        configure();
        pick_off();
        pick_on();
        finish_bench();
    end

endmodule
