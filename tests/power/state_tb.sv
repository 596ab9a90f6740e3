// Operating states for power analysis

module state_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int SYMBOL_WORDS = 127;
    localparam int STREAM_BEATS = 508;

    // registers
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h00C;
    localparam logic [11:0] REG_CIR_SYMBOLS = 12'h018;
    localparam logic [11:0] REG_NOTCH_CTRL = 12'h100;
    localparam logic [11:0] REG_NOTCH_FREQ = 12'h104;
    localparam logic [11:0] REG_NOTCH_AMP = 12'h108;
    localparam logic [11:0] REG_NOTCH_STATE = 12'h10C;

    // STATUS bits
    localparam int SPECTRUM_BUSY = 0;
    localparam int CIR_BUSY = 2;
    localparam int CORE_READY = 4;
    localparam int CONFIG_PENDING = 5;

    // Interferer at bin 37 plus 600 frequency LSBs, so off the bin grid
    localparam int TONE_FREQ = 2048 * 37 + 600;
    localparam real TONE_AMPLITUDE = 30.0;
    localparam real PULSE_AMPLITUDE = 24.0;
    localparam int NOISE = 8;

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
    int failures = 0;

    function automatic void fail(input string text);
        failures++;
        $display("state: FAIL %s", text);
    endfunction

    function automatic void note(input string text);
        $display("state: [%0.1f ns] %s", $realtime, text);
    endfunction

    task automatic finish_bench();
        if (failures == 0) begin
            $display("STATE PASS");
        end else begin
            $display("STATE FAIL");
            $error("%0d checks failed", failures);
        end
        $finish;
    endtask

    // stop a run that hangs
    initial begin
        #2_000_000;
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

    task automatic expect_status(input int bit_index, input logic value, input string label);
        logic [31:0] status;
        bus_read(REG_STATUS, status);
        if (status[bit_index] !== value) fail($sformatf("%s: STATUS %h", label, status));
        else note($sformatf("%s (STATUS %h)", label, status));
    endtask

    // sample source
    // Each symbol repeats one ternary pulse pattern, a pulse every 16 samples,
    // under the interferer and uniform noise.
    bit          source_on = 1'b0;
    int          word = 0;
    real         pulse [SYMBOL_WORDS * 4];
    real         tone_phase = 0.0;

    initial begin
        for (int n = 0; n < SYMBOL_WORDS * 4; n++) begin
            pulse[n] = (n % 16 == 0) ? (($urandom_range(0, 1) == 1) ? PULSE_AMPLITUDE : -PULSE_AMPLITUDE) : 0.0;
        end
    end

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
                adc_data[16 * lane +: 8] = sample_byte(TONE_AMPLITUDE * $cos(angle) + pulse[4 * (word % SYMBOL_WORDS) + lane]);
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

    // window counters
    bit in_window = 1'b0;
    int window_cycles = 0;
    int window_valid_words = 0;
    int window_beats = 0;
    int window_lasts = 0;

    always @(posedge core_clk) begin
        if (in_window) begin
            window_cycles++;
            if (cor_smp_valid === 1'b1) window_valid_words++;
            if (cor_tap_valid === 1'b1 && cor_tap_ready === 1'b1) window_beats++;
            if (cor_tap_valid === 1'b1 && cor_tap_ready === 1'b1 && cor_tap_last === 1'b1) window_lasts++;
        end
    end

    // Open and close the window just after a clock edge, so that the counters
    // take whole cycles. The dump starts at the window and runs on to the end
    // of the run, and the power analysis reads the window's part alone.
    string vcd_file = "";
    real   window_start;

    task automatic open_window();
        #0.5;
        window_start = $realtime;
        if (vcd_file != "") begin
            $dumpfile(vcd_file);
            $dumpvars(1, dut);
        end
        in_window = 1'b1;
        note("window opens");
    endtask

    task automatic close_window();
        #0.5;
        in_window = 1'b0;
        if (vcd_file != "") $dumpflush;
        $display("state: window %0.3f ns to %0.3f ns, %0d core cycles", window_start, $realtime, window_cycles);
        $display("state: window_ps %0d %0d", longint'(window_start * 1000.0), longint'($realtime * 1000.0));
        $display("state: window valid words out %0d, tap beats %0d, last beats %0d",
                 window_valid_words, window_beats, window_lasts);
    endtask

    task automatic hold_window(input int cycles);
        @(posedge core_clk);
        open_window();
        repeat (cycles) @(posedge core_clk);
        close_window();
    endtask

    // reset both domains and wait for the configuration copy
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

    // states
    int window_length = 2000;

    task automatic state_idle();
        logic [31:0] value;
        wait_landed();
        core_wait(64);
        hold_window(window_length);
        expect_status(SPECTRUM_BUSY, 1'b0, "no spectrum");
        expect_status(CIR_BUSY, 1'b0, "CIR idle");
        bus_read(REG_NOTCH_STATE, value);
        if (value[0] !== 1'b0) fail("notch active");
        if (window_valid_words != 0) fail("valid words left the block");
    endtask

    // The hunt starts a spectrum through CTRL.hunt_start, and the window
    // opens past the capture of 512 words, in the transforms.
    task automatic state_hunt();
        bus_write(REG_CTRL, 32'h1);
        wait_landed();
        source_on = 1'b1;
        core_wait(3 * SYMBOL_WORDS);
        cor_hunt = 1'b1;
        note("cor_hunt raised");
        wait_status(SPECTRUM_BUSY, 1'b1, 100, "spectrum busy");
        core_wait(1000);
        hold_window(window_length);
        expect_status(SPECTRUM_BUSY, 1'b1, "spectrum still busy");
        expect_status(CIR_BUSY, 1'b0, "CIR idle");
    endtask

    // A fixed adaptive notch on the interferer
    task automatic state_notch();
        logic [31:0] value;
        source_on = 1'b1;
        bus_write(REG_NOTCH_FREQ, TONE_FREQ);
        bus_write(REG_NOTCH_CTRL, (32'd8 << 8) | 32'h7);
        wait_landed();
        for (int poll = 0; poll < 100; poll++) begin
            bus_read(REG_NOTCH_STATE, value);
            if (value[0] === 1'b1) break;
            core_wait(16);
        end
        if (value[0] !== 1'b1) fail("notch never active");
        else note("notch active");
        core_wait(8 * SYMBOL_WORDS);
        hold_window(window_length);
        bus_read(REG_NOTCH_STATE, value);
        if (value[0] !== 1'b1) fail("notch inactive after the window");
        bus_read(REG_NOTCH_AMP, value);
        note($sformatf("notch amplitude %h", value));
        if (value == 32'h0 || $isunknown(value)) fail("notch amplitude did not adapt");
        expect_status(SPECTRUM_BUSY, 1'b0, "no spectrum");
        expect_status(CIR_BUSY, 1'b0, "CIR idle");
        if (window_valid_words != window_cycles) fail("not every word left valid");
    endtask

    // 64 periods, and the window opens from period 2, where every word is read and added
    task automatic state_accumulate();
        bus_write(REG_CIR_SYMBOLS, 32'd63);
        wait_landed();
        source_on = 1'b1;
        core_wait(3 * SYMBOL_WORDS);
        cor_acq = 1'b1;
        note("cor_acq raised");
        wait_status(CIR_BUSY, 1'b1, 100, "CIR busy");
        core_wait(2 * SYMBOL_WORDS);
        hold_window(window_length);
        expect_status(CIR_BUSY, 1'b1, "CIR still accumulating");
        expect_status(SPECTRUM_BUSY, 1'b0, "no spectrum");
        if (window_beats != 0) fail("tap beats during accumulation");
    endtask

    // Four periods, then cor_sfd. The window is one whole stream, from its
    // first beat offered to its last beat taken.
    task automatic state_sfd();
        bus_write(REG_CIR_SYMBOLS, 32'd3);
        wait_landed();
        source_on = 1'b1;
        core_wait(3 * SYMBOL_WORDS);
        cor_acq = 1'b1;
        note("cor_acq raised");
        wait_status(CIR_BUSY, 1'b1, 100, "CIR busy");
        core_wait(5 * SYMBOL_WORDS);
        cor_sfd = 1'b1;
        note("cor_sfd raised");
        fork
            begin
                wait (cor_tap_valid === 1'b1);
                open_window();
                do @(posedge core_clk);
                while (!(cor_tap_valid === 1'b1 && cor_tap_ready === 1'b1 && cor_tap_last === 1'b1));
                close_window();
            end
            begin
                core_wait(4000);
                fail("no whole stream");
            end
        join_any
        disable fork;
        if (window_beats != STREAM_BEATS) fail($sformatf("%0d beats, expected %0d", window_beats, STREAM_BEATS));
        if (window_lasts != 1) fail("no last beat");
        expect_status(SPECTRUM_BUSY, 1'b0, "no spectrum");
    endtask

    initial begin
        string state;
        if (!$value$plusargs("state=%s", state)) state = "idle";
        void'($value$plusargs("vcd=%s", vcd_file));
        void'($value$plusargs("window=%d", window_length));
        note($sformatf("state %s", state));
        start_block();
        case (state)
            "idle": state_idle();
            "hunt": state_hunt();
            "notch": state_notch();
            "accumulate": state_accumulate();
            "sfd": state_sfd();
            default: fail($sformatf("unknown state %s", state));
        endcase
        finish_bench();
    end

endmodule
