// Top-level testbench of the suppressor

module nbis_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // sizes and constants of the specification
    // NOTCHES is the built value: the bench can't read the design's parameter.
    localparam int NOTCHES = 1;
    localparam int MAX_WORDS = 1 << 20;
    localparam int MAX_BEATS = 1 << 14;
    localparam int MAX_LINES = 1024;
    localparam int MAX_SYMBOLS = 2048;
    localparam int MAX_XFERS = 16;
    localparam int MAX_PACKETS = 16;
    localparam int SYMBOL_WORDS = 127;
    localparam int STREAM_BEATS = 508;
    localparam int N_SPEC = 10624;
    localparam int UPDATE_LIMIT = 8;
    localparam int LOAD_WORDS = 4;
    localparam real RESIDUE_LIMIT = 0.05;

    // register map
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_COMMAND = 12'h008;
    localparam logic [11:0] REG_STATUS = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
    localparam logic [11:0] REG_THRESHOLD = 12'h014;
    localparam logic [11:0] REG_CIR_SYMBOLS = 12'h018;
    localparam logic [11:0] REG_LOOP = 12'h01C;
    localparam logic [11:0] REG_PEAK_BIN = 12'h040;
    localparam logic [11:0] REG_PEAK_POWER = 12'h044;
    localparam logic [11:0] REG_PEAK_FREQ = 12'h048;
    localparam logic [11:0] REG_NOTCH_CTRL = 12'h100;
    localparam logic [11:0] REG_NOTCH_FREQ = 12'h104;
    localparam logic [11:0] REG_NOTCH_AMP = 12'h108;
    localparam logic [11:0] REG_NOTCH_STATE = 12'h10C;
    localparam logic [31:0] ID_VALUE = 32'h4E424953;

    // AHB transfer codes
    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;
    localparam logic [2:0] SINGLE = 3'b000;
    localparam logic [2:0] INCR4 = 3'b011;
    localparam logic [2:0] WORD = 3'd2;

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
    logic [1:0]  ahb_htrans = IDLE;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = WORD;
    logic [2:0]  ahb_hburst = SINGLE;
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

    // single slave on the bus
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

    int monitor_violations;

    nbis_tb_monitor u_monitor (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .cor_smp_data  (cor_smp_data),
        .cor_smp_valid (cor_smp_valid),
        .cor_smp_sym   (cor_smp_sym),
        .cor_tap_data  (cor_tap_data),
        .cor_tap_valid (cor_tap_valid),
        .cor_tap_last  (cor_tap_last),
        .cor_tap_ready (cor_tap_ready),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .violations    (monitor_violations)
    );

    // clocks and reporting

    real core_period = 8.0128;
    real fab_period = 13.0208;
    int  core_cycle = 0;
    int  misses = 0;
    int  watchdog_us = 2000;
    int  seed = 1;

    // Assert both resets just after time zero, so that their falling
    // edges reach every asynchronous reset in both simulators.
    initial begin
        #0.5;
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
    end

    // start both clocks, fab_clk at an unrelated offset
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.0128;
        end
        fork
            forever #(core_period / 2.0) core_clk = ~core_clk;
            begin
                #3.7129;
                forever #(fab_period / 2.0) fab_clk = ~fab_clk;
            end
        join_none
    end

    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    function automatic void miss(input string text);
        misses++;
        if (misses <= 40) begin
            $display("MISS %0.1f ns: %s", $realtime, text);
        end
    endfunction

    function automatic void note(input string text);
        $display("[%0.1f ns] %s", $realtime, text);
    endfunction

    task automatic finish_bench();
        int total;
        total = misses + monitor_violations;
        $display("FIGURE cycles %0d", core_cycle);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d misses, %0d monitor violations", misses, monitor_violations);
            $display("BENCH FAIL");
            $error("testbench found %0d misses", total);
        end
        $finish;
    endtask

    // stop a run that hangs
    initial begin
        if ($value$plusargs("watchdog_us=%d", watchdog_us)) begin
            note($sformatf("watchdog at %0d us", watchdog_us));
        end
        #(watchdog_us * 1000.0);
        miss("watchdog expired");
        finish_bench();
    end

    task automatic core_wait(input int cycles);
        repeat (cycles) @(posedge core_clk);
        #1;
    endtask

    task automatic fab_wait(input int cycles);
        repeat (cycles) @(posedge fab_clk);
        #1;
    endtask

    // AHB-Lite master

    bit          bus_busy = 1'b0;
    logic        xfer_sel [MAX_XFERS];
    logic [11:0] xfer_addr [MAX_XFERS];
    logic [1:0]  xfer_trans [MAX_XFERS];
    logic        xfer_write [MAX_XFERS];
    logic [2:0]  xfer_size [MAX_XFERS];
    logic [2:0]  xfer_burst [MAX_XFERS];
    logic [31:0] xfer_wdata [MAX_XFERS];
    logic [31:0] xfer_rdata [MAX_XFERS];
    logic        xfer_resp [MAX_XFERS];
    int          xfer_waits [MAX_XFERS];

    // Inputs change 1 ns after a rising edge and outputs are sampled at the
    // edge: drives made at the edge itself race with the design in Verilator.
    task automatic fab_step();
        @(posedge fab_clk);
        #1;
    endtask

    // take the bus at a drive point, 1 ns after a rising edge of fab_clk
    task automatic bus_acquire(input bit aligned);
        if (!aligned) begin
            fab_step();
        end
        while (bus_busy || !fab_rst_n) begin
            fab_step();
        end
        bus_busy = 1'b1;
    endtask

    task automatic drive_address(input int i);
        ahb_hsel = xfer_sel[i];
        ahb_haddr = xfer_addr[i];
        ahb_htrans = xfer_trans[i];
        ahb_hwrite = xfer_write[i];
        ahb_hsize = xfer_size[i];
        ahb_hburst = xfer_burst[i];
        ahb_hprot = 4'($urandom_range(0, 15));
    endtask

    task automatic drive_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
        ahb_hburst = SINGLE;
    endtask

    // run transfers 0 to count-1 back to back, pipelined as AHB-Lite allows
    task automatic bus_run(input int count);
        int          addr_index;
        int          data_index;
        logic        ready;
        logic        resp;
        logic [31:0] rdata;
        addr_index = 0;
        data_index = -1;
        drive_address(0);
        forever begin
            @(posedge fab_clk);
            ready = ahb_hreadyout;
            resp = ahb_hresp;
            rdata = ahb_hrdata;
            #1;
            if (data_index >= 0 && ready !== 1'b1) begin
                xfer_waits[data_index]++;
            end
            if (ready === 1'b1) begin
                if (data_index >= 0) begin
                    xfer_rdata[data_index] = rdata;
                    xfer_resp[data_index] = resp;
                    if (!xfer_write[data_index] && xfer_trans[data_index][1] && xfer_sel[data_index]
                        && resp === 1'b0 && $isunknown(rdata)) begin
                        miss($sformatf("unknown read data from %h", xfer_addr[data_index]));
                    end
                end
                if (addr_index >= count) begin
                    break;
                end
                data_index = addr_index;
                addr_index++;
                xfer_waits[data_index] = 0;
                ahb_hwdata = xfer_write[data_index] ? xfer_wdata[data_index] : $urandom();
                if (addr_index < count) begin
                    drive_address(addr_index);
                end else begin
                    drive_idle();
                end
            end
        end
    endtask

    task automatic bus_release();
        bus_busy = 1'b0;
    endtask

    task automatic set_xfer(input int i, input logic [11:0] addr, input logic write,
                            input logic [31:0] wdata, input logic [2:0] size = WORD,
                            input logic [1:0] trans = NONSEQ, input logic [2:0] burst = SINGLE,
                            input logic sel = 1'b1);
        xfer_sel[i] = sel;
        xfer_addr[i] = addr;
        xfer_trans[i] = trans;
        xfer_write[i] = write;
        xfer_size[i] = size;
        xfer_burst[i] = burst;
        xfer_wdata[i] = wdata;
    endtask

    task automatic ahb_access(input bit aligned, input logic [11:0] addr, input logic write,
                              input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output logic resp);
        bus_acquire(aligned);
        set_xfer(0, addr, write, wdata, size);
        bus_run(1);
        rdata = xfer_rdata[0];
        resp = xfer_resp[0];
        bus_release();
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data,
                             input bit expect_error = 1'b0, input bit aligned = 1'b0);
        logic [31:0] rdata;
        logic        resp;
        ahb_access(aligned, addr, 1'b1, data, WORD, rdata, resp);
        if (resp !== expect_error) begin
            miss($sformatf("write %h to %h: response %s, expected %s", data, addr,
                           resp ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
        end
    endtask

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data,
                            input bit aligned = 1'b0);
        logic resp;
        ahb_access(aligned, addr, 1'b0, 32'h0, WORD, data, resp);
        if (resp !== 1'b0) begin
            miss($sformatf("read of %h: ERROR response", addr));
        end
    endtask

    task automatic check_read(input logic [11:0] addr, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF, input string label = "");
        logic [31:0] data;
        ahb_read(addr, data);
        if ((data & mask) !== (expected & mask)) begin
            miss($sformatf("read %s at %h: %h, expected %h (mask %h)", label, addr, data,
                           expected, mask));
        end
    endtask

    // poll STATUS until (STATUS & mask) == value
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                               input int limit, input string label);
        logic [31:0] data;
        int polls;
        polls = 0;
        forever begin
            ahb_read(REG_STATUS, data);
            if ((data & mask) === value) begin
                break;
            end
            polls++;
            if (polls > limit) begin
                miss($sformatf("STATUS %h never showed %s", data, label));
                break;
            end
            fab_wait(2);
        end
    endtask

    // resets

    task automatic assert_core_reset();
        @(negedge core_clk);
        #0.9;
        core_rst_n = 1'b0;
    endtask

    // release between edges, so that the third rising edge after it is well defined
    task automatic release_core_reset();
        @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic reset_both();
        core_rst_n = 1'b0;
        fab_step();
        fab_rst_n = 1'b0;
        drive_idle();
        bus_busy = 1'b0;
        fab_wait(6);
        fab_rst_n = 1'b1;
        core_wait(3);
        release_core_reset();
        core_wait(2);
    endtask

    task automatic wait_core_ready();
        wait_status(32'h10, 32'h10, 400, "core_ready");
    endtask

    task automatic wait_config_landed();
        wait_status(32'h20, 32'h00, 400, "config_pending clear");
    endtask

    // sample and receiver state source

    localparam int SRC_IDLE = 0;
    localparam int SRC_VECTORS = 1;
    localparam int SRC_SYNTH = 2;

    int src_mode = SRC_IDLE;
    bit rx_hunt = 1'b0;
    bit rx_acq = 1'b0;
    bit rx_sfd = 1'b0;
    bit rx_ready = 1'b1;
    bit ready_random = 1'b0;
    int ready_percent = 60;
    int stall_left = 0;

    // vectors of one case
    logic [71:0] stim [MAX_WORDS];
    logic [71:0] exp_smp [MAX_WORDS];
    logic [71:0] got_smp [MAX_WORDS];
    logic [35:0] exp_taps [MAX_BEATS];
    logic [43:0] cfg_lines [MAX_LINES];
    logic [67:0] write_lines [MAX_LINES];
    logic [75:0] reg_lines [MAX_LINES];
    string       case_root = "tests/cases";
    string       case_name = "";
    int          stim_count = 0;
    int          tap_count = 0;
    int          cfg_count = 0;
    int          write_count = 0;
    int          reg_count = 0;

    // replay state
    bit stream_start = 1'b0;
    bit stream_run = 1'b0;
    int stream_edge = -1;
    int smp_misses = 0;
    int valid_words_out = 0;
    int first_valid_edge = -1;
    int last_valid_edge = -1;
    int hunt_word = -1;
    int hunt_edge_cycle = -1;

    // synthetic source
    int          synth_word = 0;
    logic [15:0] tone_table [512];

    // pick the ready of the current cycle
    function automatic logic next_ready(input logic from_source);
        if (!ready_random) begin
            return from_source;
        end
        if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
        end
        if ($urandom_range(0, 199) == 0) begin
            stall_left = $urandom_range(8, 40);
            return 1'b0;
        end
        return ($urandom_range(0, 99) < ready_percent);
    endfunction

    function automatic logic [63:0] synth_data(input int word);
        logic [63:0] data;
        for (int lane = 0; lane < 4; lane++) begin
            data[16 * lane +: 16] = tone_table[(4 * word + lane) % 512];
        end
        return data;
    endfunction

    // Outputs are read at the edge and inputs change 1 ns after it, which
    // keeps the drive clear of clock buffers in a netlist.
    always @(posedge core_clk) begin
        logic [71:0] line;
        logic [5:0]  flags;
        logic [63:0] data;
        bit          hold_state;
        int          word;
        line = '0;
        hold_state = 1'b0;
        if (src_mode == SRC_VECTORS) begin
            if (stream_start) begin
                stream_start = 1'b0;
                stream_run = 1'b1;
                stream_edge = -1;
                line = stim[0];
            end else if (stream_run) begin
                stream_edge++;

                // compare the notched word that left after edge w+3
                word = stream_edge - 4;
                if (word >= 0 && word < stim_count) begin
                    got_smp[word] = {cor_smp_data, 6'b0, cor_smp_sym, cor_smp_valid};
                    if (got_smp[word] !== exp_smp[word]) begin
                        smp_misses++;
                        if (smp_misses <= 8) begin
                            miss($sformatf("notched word %0d: %h, expected %h", word,
                                           got_smp[word], exp_smp[word]));
                        end
                    end
                    if (cor_smp_valid === 1'b1) begin
                        valid_words_out++;
                        if (first_valid_edge < 0) begin
                            first_valid_edge = stream_edge;
                        end
                        last_valid_edge = stream_edge;
                    end
                end

                // note the edge that samples the first cor_hunt rise
                if (stream_edge == hunt_word) begin
                    hunt_edge_cycle = core_cycle;
                end

                // present the next line, then hold the tail
                if (stream_edge + 1 < stim_count) begin
                    line = stim[stream_edge + 1];
                end else begin
                    line[5] = 1'b1;
                    hold_state = 1'b1;
                end
            end else begin
                line[5] = 1'b1;
            end
            data = line[71:8];
            flags = line[5:0];
            flags[5] = next_ready(flags[5]) || (hold_state && taps_complete());
        end else if (src_mode == SRC_SYNTH) begin
            data = synth_data(synth_word);
            flags = {next_ready(rx_ready), rx_sfd, rx_acq, rx_hunt,
                     1'(synth_word % SYMBOL_WORDS == 0), 1'b1};
            synth_word++;
        end else begin
            data = '0;
            flags = {rx_ready, rx_sfd, rx_acq, rx_hunt, 2'b00};
        end

        #1;
        adc_data = data;
        adc_valid = flags[0];
        adc_sym = flags[1];
        if (!hold_state) begin
            cor_hunt = flags[2];
            cor_acq = flags[3];
            cor_sfd = flags[4];
        end
        cor_tap_ready = flags[5];
    end

    // pass-through check while no notch is active

    // The four stages stand for the input, notch, middle and output
    // registers. The input register loads on the third edge after
    // core_rst_n rises, the two edges before clear the synchronizer.
    bit          pass_check = 1'b0;
    logic [65:0] pass_stage [4];
    int          rise_edges = 0;
    int          pass_misses = 0;

    initial begin
        for (int i = 0; i < 4; i++) begin
            pass_stage[i] = '0;
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int i = 0; i < 4; i++) begin
                pass_stage[i] <= '0;
            end
            rise_edges <= 0;
        end else begin
            if (pass_check && {cor_smp_data, cor_smp_sym, cor_smp_valid} !== pass_stage[3]) begin
                pass_misses++;
                if (pass_misses <= 8) begin
                    miss($sformatf("notched output %h %b%b, expected the input word %h %b",
                                   cor_smp_data, cor_smp_sym, cor_smp_valid,
                                   pass_stage[3][65:2], pass_stage[3][1:0]));
                end
            end
            if (rise_edges < 2) begin
                rise_edges <= rise_edges + 1;
            end else begin
                pass_stage[0] <= {adc_valid ? adc_data : 64'h0, adc_sym, adc_valid};
                pass_stage[1] <= pass_stage[0];
                pass_stage[2] <= pass_stage[1];
                pass_stage[3] <= pass_stage[2];
            end
        end
    end

    // tone left in the regenerated window

    // The case gives the clean window (the stimulus without its tone) for
    // every beat, because the tone left can only be told from the beats
    // against it.
    logic [127:0] tone_lines [MAX_PACKETS + 1];
    logic [67:0]  clean_lines [MAX_PACKETS * STREAM_BEATS + 1];
    bit           window_check = 1'b0;
    int           window_packets = 0;
    int           windows_judged = 0;
    real          window_re = 0.0;
    real          window_im = 0.0;

    // project one beat less its clean tap on the tone
    function automatic void window_beat(input int index, input logic [31:0] data);
        int    packet;
        int    beat;
        int    tap;
        real   re;
        real   im;
        real   angle;
        longint phase;
        packet = index / STREAM_BEATS;
        beat = index % STREAM_BEATS;
        if (packet >= window_packets) return;
        tap = (beat + STREAM_BEATS - 4 * LOAD_WORDS) % STREAM_BEATS;
        re = real'($signed(data[15:0])) - real'($signed(clean_lines[index][31:0])) / 256.0;
        im = real'($signed(data[31:16])) - real'($signed(clean_lines[index][63:32])) / 256.0;
        phase = (longint'(tone_lines[packet][95:64]) * longint'(tap)) & 64'hFFFF_FFFF;
        angle = 2.0 * 3.141592653589793 * real'(phase) / 4294967296.0;
        if (beat == 0) begin
            window_re = 0.0;
            window_im = 0.0;
        end
        window_re += re * $cos(angle) + im * $sin(angle);
        window_im += im * $cos(angle) - re * $sin(angle);
        if (beat == STREAM_BEATS - 1) begin
            judge_window(packet);
        end
    endfunction

    // judge one packet's window
    function automatic void judge_window(input int packet);
        real offset;
        real tone_sum;
        real tone_before;
        real tone_after;
        offset = real'(tone_lines[packet][127:96]) / 16.0;
        tone_sum = real'(tone_lines[packet][63:32]) / 256.0;
        tone_before = real'(tone_lines[packet][31:0]) / 256.0;
        tone_after = $sqrt(window_re * window_re + window_im * window_im) / real'(STREAM_BEATS);
        windows_judged++;
        note($sformatf("%s: offset %0.1f LSB: %0.2f%% of the tone's sum, before the subtraction %0.1f%%",
                       case_name, offset, 100.0 * tone_after / tone_sum, 100.0 * tone_before / tone_sum));
        note($sformatf("%s: offset %0.1f LSB: tone %0.2f LSB per tap, tone's sum %0.1f, before the subtraction %0.1f",
                       case_name, offset, tone_after, tone_sum, tone_before));
        if (!(tone_after <= RESIDUE_LIMIT * tone_sum)) begin
            miss($sformatf("%s: offset %0.1f LSB: the window keeps %0.2f%% of the tone's sum, limit %0.0f%%",
                           case_name, offset, 100.0 * tone_after / tone_sum, 100.0 * RESIDUE_LIMIT));
        end
        if (!(tone_after < tone_before)) begin
            miss($sformatf("%s: offset %0.1f LSB: the window keeps %0.2f LSB per tap of tone, %0.2f before the subtraction",
                           case_name, offset, tone_after, tone_before));
        end
    endfunction

    // tap link checks and throughput

    bit tap_compare = 1'b0;
    int beats_taken = 0;
    int beats_in_stream = 0;
    int streams_ended = 0;
    int streams_cut = 0;
    int last_stream_beats = 0;
    int tap_misses = 0;
    int stream_first_cycle = 0;
    bit stream_ready_high = 1'b0;
    real taps_per_cycle = -1.0;
    int stall_cycles = 0;

    function automatic bit taps_complete();
        return beats_taken >= tap_count;
    endfunction

    always @(posedge core_clk) begin
        logic [35:0] beat;
        if (!core_rst_n) begin
            if (beats_in_stream > 0) begin
                streams_cut++;
                last_stream_beats = beats_in_stream;
                note($sformatf("tap stream cut by core reset after %0d beats", beats_in_stream));
            end
            beats_in_stream = 0;
        end else begin
            if (beats_in_stream > 0 && cor_tap_ready !== 1'b1) begin
                stream_ready_high = 1'b0;
            end
            if (cor_tap_valid === 1'b1 && cor_tap_ready !== 1'b1) begin
                stall_cycles++;
            end
            if (cor_tap_valid === 1'b1 && cor_tap_ready === 1'b1) begin
                beat = {3'b000, cor_tap_last, cor_tap_data};
                if (beats_in_stream == 0) begin
                    stream_first_cycle = core_cycle;
                    stream_ready_high = 1'b1;
                end
                if (tap_compare) begin
                    if (beats_taken >= tap_count) begin
                        tap_misses++;
                        if (tap_misses <= 8) begin
                            miss($sformatf("tap beat %0d not expected: %h", beats_taken, beat));
                        end
                    end else if (beat !== exp_taps[beats_taken]) begin
                        tap_misses++;
                        if (tap_misses <= 8) begin
                            miss($sformatf("tap beat %0d: %h, expected %h", beats_taken, beat,
                                           exp_taps[beats_taken]));
                        end
                    end
                end
                if (tap_compare && window_check) begin
                    window_beat(beats_taken, cor_tap_data);
                end
                beats_taken++;
                beats_in_stream++;
                if (cor_tap_last === 1'b1) begin
                    streams_ended++;
                    last_stream_beats = beats_in_stream;
                    if (beats_in_stream == STREAM_BEATS && stream_ready_high && taps_per_cycle < 0.0) begin
                        taps_per_cycle = real'(STREAM_BEATS)
                                         / real'(core_cycle - stream_first_cycle + 1);
                    end
                    beats_in_stream = 0;
                end
            end
        end
    end

    // canceller model for the update measurement

    int quarter_sine [256];

    initial begin
        for (int j = 0; j < 256; j++) begin
            quarter_sine[j] = int'($floor(511.0 * $sin(2.0 * 3.141592653589793 * (real'(j) + 0.5)
                                                   / 1024.0) + 0.5));
        end
    end

    function automatic int sine10(input int index);
        int quadrant;
        int j;
        quadrant = (index >> 8) & 3;
        j = index & 255;
        case (quadrant)
            0: return quarter_sine[j];
            1: return quarter_sine[255 - j];
            2: return -quarter_sine[j];
            default: return -quarter_sine[255 - j];
        endcase
    endfunction

    function automatic int rshr16(input longint value);
        return int'((value + 64'sd32768) >>> 16);
    endfunction

    function automatic int sat8(input int value);
        if (value > 127) return 127;
        if (value < -128) return -128;
        return value;
    endfunction

    // Notch state is read before the stream (index 0) and in every symbol j
    // (index j + 1). A load decided at symbol word S restarts the phase at
    // word S + LOAD_WORDS, which the bench model takes from the specification.
    int          sym_words [MAX_SYMBOLS];
    int          sym_count = 0;
    bit          snap_taken [MAX_SYMBOLS];
    logic        snap_active [MAX_SYMBOLS][NOTCHES];
    logic [19:0] snap_freq [MAX_SYMBOLS][NOTCHES];
    logic [31:0] snap_amp [MAX_SYMBOLS][NOTCHES];
    int          load_word [NOTCHES];

    // notched word m with the amplitudes of snapshot s
    function automatic logic [63:0] predict_word(input int m, input int s);
        logic [63:0] x;
        logic [63:0] y;
        x = stim[m][0] ? stim[m][71:8] : 64'h0;
        for (int lane = 0; lane < 4; lane++) begin
            int re;
            int im;
            re = int'($signed(x[16 * lane +: 8]));
            im = int'($signed(x[16 * lane + 8 +: 8]));
            for (int k = 0; k < NOTCHES; k++) begin
                if (snap_active[s][k]) begin
                    longint phase;
                    int index;
                    int p_re;
                    int p_im;
                    int w_re;
                    int w_im;
                    phase = (4 * longint'(snap_freq[s][k]) * longint'(m - load_word[k])
                             + longint'(lane) * longint'(snap_freq[s][k])) & 64'hF_FFFF;
                    index = int'(phase >> 10);
                    p_im = sine10(index);
                    p_re = sine10((index + 256) % 1024);
                    w_re = int'($signed(snap_amp[s][k][15:0]));
                    w_im = int'($signed(snap_amp[s][k][31:16]));
                    re -= rshr16(longint'(w_re) * p_re - longint'(w_im) * p_im);
                    im -= rshr16(longint'(w_re) * p_im + longint'(w_im) * p_re);
                end
            end
            y[16 * lane +: 8] = 8'(sat8(re));
            y[16 * lane + 8 +: 8] = 8'(sat8(im));
        end
        return y;
    endfunction

    // vector replay

    bit  case_active = 1'b0;
    bit  hunt_start_set = 1'b0;
    bit  measure_update = 1'b0;
    bit  print_figures = 1'b0;
    int  spectrum_done_cycle = -1;
    int  spectrum_first_poll = -1;
    int  update_cycles = -1;

    task automatic load_case(input string name, output bit ok);
        string base;
        int    file;
        int    clean_count;
        base = {case_root, "/", name, "/"};
        ok = 1'b1;
        foreach (stim[i]) begin
            stim[i] = '1;
            exp_smp[i] = '1;
            got_smp[i] = '0;
        end
        foreach (exp_taps[i]) exp_taps[i] = '1;
        foreach (cfg_lines[i]) cfg_lines[i] = '1;
        foreach (write_lines[i]) write_lines[i] = '1;
        foreach (reg_lines[i]) reg_lines[i] = '1;
        foreach (snap_taken[i]) snap_taken[i] = 1'b0;
        $readmemh({base, "stim.mem"}, stim);
        $readmemh({base, "expect_smp.mem"}, exp_smp);
        $readmemh({base, "expect_taps.mem"}, exp_taps);
        $readmemh({base, "config.mem"}, cfg_lines);
        $readmemh({base, "writes.mem"}, write_lines);
        $readmemh({base, "expect_regs.mem"}, reg_lines);

        // read the window files where the case has them
        window_check = 1'b0;
        window_packets = 0;
        windows_judged = 0;
        file = $fopen({base, "tone.mem"}, "r");
        if (file != 0) begin
            $fclose(file);
            foreach (tone_lines[i]) tone_lines[i] = '1;
            foreach (clean_lines[i]) clean_lines[i] = '1;
            $readmemh({base, "tone.mem"}, tone_lines);
            $readmemh({base, "clean.mem"}, clean_lines);
            while (window_packets < MAX_PACKETS && tone_lines[window_packets][127:96] != 32'hFFFF_FFFF) begin
                window_packets++;
            end
            clean_count = 0;
            while (clean_count < MAX_PACKETS * STREAM_BEATS && clean_lines[clean_count][67:64] == 4'h0) begin
                clean_count++;
            end
            window_check = 1'b1;
            if (window_packets == 0 || clean_count != window_packets * STREAM_BEATS) begin
                miss($sformatf("case %s: tone.mem and clean.mem do not hold whole packets", name));
                ok = 1'b0;
            end
        end else if (name.substr(0, 6) == "offgrid") begin
            miss($sformatf("case %s: no tone.mem under %s", name, base));
            ok = 1'b0;
        end

        // count lines up to the sentinels
        stim_count = 0;
        while (stim_count < MAX_WORDS && stim[stim_count][7:6] == 2'b00) stim_count++;
        if (stim_count == 0) begin
            miss($sformatf("case %s: no vectors under %s", name, base));
            ok = 1'b0;
            return;
        end
        tap_count = 0;
        while (tap_count < MAX_BEATS && exp_taps[tap_count][35:32] != 4'hF) tap_count++;
        cfg_count = 0;
        while (cfg_count < MAX_LINES && cfg_lines[cfg_count][43:32] != 12'hFFF) cfg_count++;
        write_count = 0;
        while (write_count < MAX_LINES && write_lines[write_count][67:44] != 24'hFFFFFF) write_count++;
        reg_count = 0;
        while (reg_count < MAX_LINES && reg_lines[reg_count][75:64] != 12'hFFF) reg_count++;
        for (int i = 0; i < stim_count; i++) begin
            if (exp_smp[i][7:2] != 6'b0) begin
                miss($sformatf("case %s: expect_smp.mem ends at line %0d of %0d", name, i,
                               stim_count));
                ok = 1'b0;
                break;
            end
        end

        // symbol words and the first cor_hunt rise
        sym_count = 0;
        hunt_word = -1;
        for (int m = 0; m < stim_count; m++) begin
            if (stim[m][1] && sym_count < MAX_SYMBOLS - 1) begin
                sym_words[sym_count] = m;
                sym_count++;
            end
            if (hunt_word < 0 && stim[m][2] && (m == 0 || !stim[m - 1][2])) begin
                hunt_word = m;
            end
        end
        note($sformatf("case %s: %0d words, %0d symbols, %0d beats, %0d config writes, %0d stream writes, %0d register checks",
                       name, stim_count, sym_count, tap_count, cfg_count, write_count, reg_count));
    endtask

    // note the settings that decide what can be measured
    function automatic void track_write(input logic [11:0] addr, input logic [31:0] data);
        if (addr == REG_CTRL) hunt_start_set = data[0];
    endfunction

    // start each stream write on the first fab_clk edge after its cycle began
    task automatic stream_writer();
        for (int i = 0; i < write_count; i++) begin
            int trigger;
            trigger = int'(write_lines[i][67:44]);
            do fab_step(); while (case_active && !(stream_run && stream_edge >= trigger));
            if (!case_active) begin
                miss($sformatf("stream write %0d at cycle %0d never started", i, trigger));
                break;
            end
            track_write(write_lines[i][43:32], write_lines[i][31:0]);
            ahb_write(write_lines[i][43:32], write_lines[i][31:0], 1'b0, 1'b1);
        end
    endtask

    // poll STATUS from the first cor_hunt rise until spectrum_done shows
    task automatic spectrum_watch();
        logic [31:0] status;
        if (hunt_word < 0 || !hunt_start_set) begin
            return;
        end
        do fab_step(); while (case_active && hunt_edge_cycle < 0);
        while (case_active) begin
            ahb_read(REG_STATUS, status);
            if (spectrum_first_poll < 0) begin
                spectrum_first_poll = status[1];
            end
            if (status[1] === 1'b1) begin
                spectrum_done_cycle = core_cycle;
                break;
            end
            if (core_cycle - hunt_edge_cycle < N_SPEC - 200) begin
                fab_wait(60);
            end
        end
    endtask

    // read the notch state in the middle of every symbol
    task automatic notch_snapshots();
        for (int j = 0; j < sym_count; j++) begin
            do fab_step(); while (case_active && !(stream_run && stream_edge >= sym_words[j] + 64));
            if (!case_active) break;
            read_notches(j + 1);
        end
    endtask

    task automatic read_notches(input int s);
        logic [31:0] data;
        for (int k = 0; k < NOTCHES; k++) begin
            ahb_read(REG_NOTCH_STATE + 12'(32 * k), data);
            snap_active[s][k] = data[0];
            ahb_read(REG_NOTCH_FREQ + 12'(32 * k), data);
            snap_freq[s][k] = data[19:0];
            ahb_read(REG_NOTCH_AMP + 12'(32 * k), data);
            snap_amp[s][k] = data;
        end
        snap_taken[s] = 1'b1;
    endtask

    // Count from the output the cycles from the edge that loads a symbol's
    // last word to the edge from which every lane has the new amplitude.
    task automatic measure_notch_update();
        int measured;
        int exact;
        int skipped;
        int bound;
        measured = 0;
        exact = 0;
        skipped = 0;
        bound = -1;
        for (int k = 0; k < NOTCHES; k++) load_word[k] = 0;
        for (int j = 0; j < sym_count; j++) begin
            int s_word;
            bit load;
            bit changed;
            bit usable;
            int first_new;
            int last_old;
            s_word = sym_words[j];
            if (!snap_taken[j] || !snap_taken[j + 1]) continue;
            load = 1'b0;
            changed = 1'b0;
            for (int k = 0; k < NOTCHES; k++) begin
                if (snap_active[j + 1][k] != snap_active[j][k] || snap_freq[j + 1][k] != snap_freq[j][k]) begin
                    load = 1'b1;
                    load_word[k] = s_word + LOAD_WORDS;
                end else if (snap_active[j + 1][k] && snap_amp[j + 1][k] != snap_amp[j][k]) begin
                    changed = 1'b1;
                end
            end
            if (load || !changed || j == 0 || s_word < 16 || s_word + 16 >= stim_count) continue;

            // the bench model must reproduce the words before the switch
            usable = 1'b1;
            for (int m = s_word - 12; m < s_word; m++) begin
                if (stim[m][0] && got_smp[m][71:8] !== predict_word(m, j)) usable = 1'b0;
            end
            if (!usable) begin
                skipped++;
                continue;
            end
            // The first word that differs from the old amplitude shows the
            // update. It pins the switch exactly only when the word before
            // it still differs from the new amplitude.
            first_new = -1;
            last_old = s_word - 1;
            for (int m = s_word; m < s_word + 16; m++) begin
                logic [63:0] old_word;
                logic [63:0] new_word;
                if (!stim[m][0]) continue;
                old_word = predict_word(m, j);
                new_word = predict_word(m, j + 1);
                if (got_smp[m][71:8] !== old_word && got_smp[m][71:8] !== new_word) begin
                    miss($sformatf("word %0d near the update at symbol word %0d matches neither amplitude",
                                   m, s_word));
                    break;
                end
                if (first_new < 0 && got_smp[m][71:8] !== old_word) begin
                    first_new = m;
                end
                if (first_new < 0 && old_word !== new_word) begin
                    last_old = m;
                end
                if (first_new >= 0 && got_smp[m][71:8] !== new_word) begin
                    miss($sformatf("word %0d after the update at symbol word %0d is not cancelled with the new amplitude",
                                   m, s_word));
                    break;
                end
            end
            if (first_new < 0) continue;
            if (first_new == last_old + 1) begin
                exact++;
                if (update_cycles < 0) begin
                    update_cycles = first_new - s_word + 1;
                    note($sformatf("update at symbol word %0d first shows at word %0d", s_word, first_new));
                end else if (first_new - s_word + 1 != update_cycles) begin
                    miss($sformatf("update at symbol word %0d takes %0d cycles, earlier %0d", s_word,
                                   first_new - s_word + 1, update_cycles));
                end
            end else if (bound < 0 || first_new - s_word + 1 < bound) begin
                bound = first_new - s_word + 1;
            end
            measured++;
        end
        if (update_cycles >= 0 && bound >= 0 && bound < update_cycles) begin
            miss($sformatf("an update showed after %0d cycles, earlier than %0d", bound, update_cycles));
        end
        note($sformatf("notch update seen at %0d symbols, %0d of them exactly (%0d skipped where the bench model did not hold)",
                       measured, exact, skipped));
        if (update_cycles < 0) begin
            miss("no amplitude update could be measured at the notched output");
        end else begin
            $display("FIGURE notch_update_cycles %0d", update_cycles);
            if (update_cycles > UPDATE_LIMIT) begin
                miss($sformatf("notch update takes %0d cycles, limit %0d", update_cycles, UPDATE_LIMIT));
            end
        end
    endtask

    task automatic run_case(input string name);
        bit ok;
        logic [31:0] status;
        logic [31:0] enable;
        int wait_cycles;
        int case_misses;
        case_misses = misses;
        case_name = name;
        load_case(name, ok);
        if (!ok) return;
        measure_update = (name == "update" || name == "workload");
        print_figures = (name == "workload");
        hunt_start_set = 1'b0;
        spectrum_done_cycle = -1;
        spectrum_first_poll = -1;
        update_cycles = -1;

        // reset, configure, settle
        src_mode = SRC_VECTORS;
        stream_run = 1'b0;
        tap_compare = 1'b1;
        beats_taken = 0;
        stall_cycles = 0;
        smp_misses = 0;
        tap_misses = 0;
        valid_words_out = 0;
        first_valid_edge = -1;
        last_valid_edge = -1;
        hunt_edge_cycle = -1;
        taps_per_cycle = -1.0;
        reset_both();
        wait_core_ready();
        for (int i = 0; i < cfg_count; i++) begin
            track_write(cfg_lines[i][43:32], cfg_lines[i][31:0]);
            ahb_write(cfg_lines[i][43:32], cfg_lines[i][31:0]);
        end
        wait_config_landed();
        core_wait(64);
        if (measure_update) begin
            read_notches(0);
        end

        // replay the stream with its writes and watchers
        note($sformatf("case %s: stream starts", name));
        case_active = 1'b1;
        stream_start = 1'b1;
        fork
            stream_writer();
            spectrum_watch();
            if (measure_update) notch_snapshots();
        join_none
        wait (stream_run);
        $display("FIGURE %s_stream_start_ns %0.1f", name, $realtime);
        wait_cycles = 0;
        while (stream_edge < stim_count + 4 || !taps_complete()) begin
            core_wait(1);
            wait_cycles++;
            if (wait_cycles % 5000 == 0) begin
                note($sformatf("case %s: cycle %0d of %0d, %0d of %0d beats", name, stream_edge,
                               stim_count, beats_taken, tap_count));
            end
            if (stream_edge >= stim_count + 4 && wait_cycles > stim_count + 40000) begin
                miss($sformatf("case %s: %0d of %0d tap beats arrived", name, beats_taken, tap_count));
                break;
            end
        end
        $display("FIGURE %s_stream_end_ns %0.1f", name, $realtime);
        case_active = 1'b0;

        // let the writers drain, then check registers
        bus_acquire(1'b0);
        bus_release();
        fab_wait(200);
        for (int i = 0; i < reg_count; i++) begin
            check_read(reg_lines[i][75:64], reg_lines[i][63:32], reg_lines[i][31:0], name);
        end
        ahb_read(REG_STATUS, status);
        ahb_read(REG_IRQ_ENABLE, enable);
        if (irq !== |(status & enable & 32'hA)) begin
            miss($sformatf("case %s: irq %b with STATUS %h and IRQ_ENABLE %h", name, irq, status, enable));
        end
        if (beats_taken != tap_count) begin
            miss($sformatf("case %s: %0d tap beats, expected %0d", name, beats_taken, tap_count));
        end
        if (window_check && windows_judged != window_packets) begin
            miss($sformatf("case %s: %0d of %0d windows judged", name, windows_judged, window_packets));
        end
        window_check = 1'b0;
        tap_compare = 1'b0;
        stream_run = 1'b0;

        // figures
        if (ready_random) begin
            note($sformatf("case %s: %0d beats waited %0d cycles in all", name, beats_taken, stall_cycles));
        end
        if (smp_misses > 0) begin
            note($sformatf("case %s: %0d notched words differ", name, smp_misses));
        end
        if (print_figures) begin
            if (last_valid_edge >= first_valid_edge && first_valid_edge >= 0) begin
                $display("FIGURE notched_samples_per_cycle %0.3f",
                         4.0 * real'(valid_words_out) / real'(last_valid_edge - first_valid_edge + 1));
            end
            if (taps_per_cycle > 0.0) begin
                $display("FIGURE taps_per_cycle %0.3f", taps_per_cycle);
            end else begin
                note("no full tap stream with cor_tap_ready held high");
            end
        end
        if (spectrum_done_cycle >= 0) begin
            int capture_word;
            capture_word = -1;
            for (int j = 0; j < sym_count; j++) begin
                if (sym_words[j] >= hunt_word + 8) begin
                    capture_word = sym_words[j];
                    break;
                end
            end
            if (spectrum_first_poll == 1) begin
                note("spectrum_done was already set at the cor_hunt rise, not measured");
            end else begin
                int from_capture;
                from_capture = spectrum_done_cycle - hunt_edge_cycle - (capture_word - hunt_word);
                note($sformatf("spectrum done seen %0d cycles after its first captured word (published at %0d)",
                               from_capture, N_SPEC));
                if (print_figures) begin
                    $display("FIGURE spectrum_cycles %0d", spectrum_done_cycle - hunt_edge_cycle);
                end
                if (capture_word >= 0 && (from_capture < N_SPEC || from_capture > N_SPEC + 120)) begin
                    miss($sformatf("spectrum done seen %0d cycles after capture, expected %0d plus the status crossing",
                                   from_capture, N_SPEC));
                end
            end
        end else if (hunt_word >= 0 && hunt_start_set && print_figures) begin
            note("spectrum_done not seen before the stream ended");
        end
        if (measure_update) begin
            measure_notch_update();
        end
        note($sformatf("case %s: %0d misses", name, misses - case_misses));
    endtask

    // synthetic traffic

    // two tones exactly on bins, at amplitudes below the reset threshold
    localparam int TONE_A_BIN = 40;
    localparam int TONE_B_BIN = 100;
    localparam real TONE_A_AMP = 60.0;
    localparam real TONE_B_AMP = 50.0;
    localparam int LOW_THRESHOLD = 300000;

    initial begin
        for (int n = 0; n < 512; n++) begin
            real angle_a;
            real angle_b;
            int re;
            int im;
            angle_a = 2.0 * 3.141592653589793 * real'(TONE_A_BIN * n) / 512.0;
            angle_b = 2.0 * 3.141592653589793 * real'(TONE_B_BIN * n) / 512.0;
            re = int'($floor(TONE_A_AMP * $cos(angle_a) + TONE_B_AMP * $cos(angle_b) + 0.5));
            im = int'($floor(TONE_A_AMP * $sin(angle_a) + TONE_B_AMP * $sin(angle_b) + 0.5));
            tone_table[n] = {8'(im), 8'(re)};
        end
    end

    task automatic start_synth();
        rx_hunt = 1'b0;
        rx_acq = 1'b0;
        rx_sfd = 1'b0;
        rx_ready = 1'b1;
        synth_word = 0;
        src_mode = SRC_SYNTH;
        core_wait(8);
    endtask

    // raise cor_hunt for 40 cycles
    task automatic pulse_hunt();
        rx_hunt = 1'b1;
        core_wait(40);
        rx_hunt = 1'b0;
    endtask

    // wait for spectrum_done, then check the peaks of the two tones
    task automatic check_spectrum(input bit expect_peaks, input string label);
        logic [31:0] data;
        int cycles;
        cycles = core_cycle;
        wait_status(32'h2, 32'h2, 2000, {label, " spectrum_done"});
        note($sformatf("%s: spectrum done after %0d cycles", label, core_cycle - cycles));
        if (expect_peaks) begin
            check_read(REG_PEAK_BIN, 32'h8000_0000 | TONE_A_BIN, 32'h8000_01FF, {label, " peak 0 bin"});
            if (NOTCHES > 1) begin
                check_read(REG_PEAK_BIN + 12'h10, 32'h8000_0000 | TONE_B_BIN, 32'h8000_01FF,
                           {label, " peak 1 bin"});
            end
            ahb_read(REG_PEAK_POWER, data);
            if (data[24:0] < 25'd850000 || data[24:0] > 25'd1000000) begin
                miss($sformatf("%s: peak 0 power %0d, expected about 921600", label, data[24:0]));
            end
            ahb_read(REG_PEAK_FREQ, data);
            if (data[19:0] < 20'(2048 * TONE_A_BIN - 64) || data[19:0] > 20'(2048 * TONE_A_BIN + 64)) begin
                miss($sformatf("%s: peak 0 frequency %h, expected about %h", label, data[19:0],
                               2048 * TONE_A_BIN));
            end
        end else begin
            for (int c = 0; c < NOTCHES; c++) begin
                check_read(REG_PEAK_BIN + 12'(16 * c), 32'h0, 32'h8000_0000, {label, " peak not found"});
            end
        end
    endtask

    // start a packet and return once its tap stream has run some beats
    task automatic start_packet(input int beats, input string label);
        int limit;
        rx_acq = 1'b1;
        core_wait(5 * SYMBOL_WORDS);
        rx_sfd = 1'b1;
        limit = 0;
        while (beats_in_stream < beats && limit < 3000) begin
            core_wait(1);
            limit++;
        end
        if (beats_in_stream < beats) begin
            miss($sformatf("%s: tap stream did not reach %0d beats", label, beats));
        end
    endtask

    task automatic end_packet();
        rx_acq = 1'b0;
        rx_sfd = 1'b0;
    endtask

    // background reads that must keep working through a core reset
    bit background_run = 1'b0;
    int background_reads = 0;

    task automatic background_traffic();
        logic [31:0] data;
        while (background_run) begin
            ahb_read(REG_ID, data);
            background_reads++;
            if (data !== ID_VALUE) begin
                miss($sformatf("background read of ID gave %h", data));
            end
            fab_wait(3);
        end
    endtask

    // reset test

    task automatic test_resets();
        logic        resp;
        int          ended;

        note("resets: bring-up");
        src_mode = SRC_IDLE;
        reset_both();
        wait_core_ready();
        ahb_write(REG_CTRL, 32'h1);
        ahb_write(REG_IRQ_ENABLE, 32'h2);
        ahb_write(REG_CIR_SYMBOLS, 32'd2);
        wait_config_landed();
        start_synth();
        pass_check = 1'b1;

        // spectrum with the reset threshold finds no tone
        note("resets: spectrum with the reset threshold");
        pulse_hunt();
        check_spectrum(1'b0, "reset threshold");
        fab_wait(4);
        if (irq !== 1'b1) miss("irq low with spectrum_done enabled and set");

        // core reset in the middle of a tap stream and of AHB traffic
        note("resets: core reset during a tap stream");
        background_run = 1'b1;
        fork
            background_traffic();
        join_none
        start_packet(100, "packet before core reset");
        ended = streams_ended;
        assert_core_reset();
        end_packet();
        fab_wait(4);
        check_read(REG_STATUS, 32'h0, 32'h1F, "status during core reset");
        check_read(REG_PEAK_BIN, 32'h0, 32'hFFFF_FFFF, "peak during core reset");
        check_read(REG_NOTCH_AMP, 32'h0, 32'hFFFF_FFFF, "amplitude during core reset");
        fab_wait(2);
        if (irq !== 1'b0) miss("irq high while core status reads zero");
        ahb_write(REG_COMMAND, 32'h1, 1'b1);
        for (int k = 0; k < NOTCHES; k++) begin
            ahb_write(REG_NOTCH_FREQ + 12'(32 * k), 32'h14000, 1'b1);
            ahb_write(REG_NOTCH_AMP + 12'(32 * k), 32'h0010_0010, 1'b1);
        end
        ahb_write(REG_THRESHOLD, LOW_THRESHOLD);
        check_read(REG_THRESHOLD, LOW_THRESHOLD, 32'hFFFF_FFFF, "threshold stored during core reset");
        check_read(REG_STATUS, 32'h20, 32'h3F, "config pending during core reset");
        core_wait(10);
        release_core_reset();
        note("resets: core reset released");
        if (streams_ended != ended || streams_cut != 1) begin
            miss($sformatf("stream cut by the core reset: %0d ended, %0d cut", streams_ended - ended,
                           streams_cut));
        end
        wait_core_ready();
        wait_config_landed();
        background_run = 1'b0;
        note($sformatf("resets: %0d background reads", background_reads));
        check_read(REG_STATUS, 32'h10, 32'h1F, "status after core reset");
        if (irq !== 1'b0) miss("irq high after the core reset cleared spectrum_done");

        // spectrum with the threshold written during the reset finds the tones
        note("resets: spectrum with the threshold written during the core reset");
        core_wait(200);
        pulse_hunt();
        check_spectrum(1'b1, "programmed threshold");

        // fabric reset in the middle of a tap stream, the core goes on
        note("resets: fabric reset during a tap stream");
        ahb_write(REG_STATUS, 32'h2);
        ended = streams_ended;
        start_packet(100, "packet across fabric reset");
        bus_acquire(1'b0);
        fab_rst_n = 1'b0;
        drive_idle();
        fab_wait(20);

        // the first transfer after the release is taken
        fab_rst_n = 1'b1;
        set_xfer(0, REG_THRESHOLD, 1'b1, 32'h00AB_CDEF);
        bus_run(1);
        resp = xfer_resp[0];
        bus_release();
        if (resp !== 1'b0) miss("write in the first cycle after fab_rst_n rose: ERROR");
        check_read(REG_THRESHOLD, 32'h00AB_CDEF, 32'hFFFF_FFFF, "write in the first fabric cycle");
        check_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "control after fabric reset");
        wait_config_landed();
        while (beats_in_stream > 0) core_wait(1);
        end_packet();
        if (streams_ended != ended + 1 || last_stream_beats != STREAM_BEATS) begin
            miss($sformatf("stream across the fabric reset: %0d ended, last %0d beats",
                           streams_ended - ended, last_stream_beats));
        end

        // hunt_start went back to its reset value in the core, so no spectrum
        pulse_hunt();
        core_wait(100);
        check_read(REG_STATUS, 32'h10, 32'h13, "no spectrum after the fabric reset cleared hunt_start");

        // a read in the first cycle after a second fabric reset
        note("resets: read in the first cycle after a fabric reset");
        bus_acquire(1'b0);
        fab_rst_n = 1'b0;
        drive_idle();
        fab_wait(5);
        fab_rst_n = 1'b1;
        set_xfer(0, REG_THRESHOLD, 1'b0, 32'h0);
        set_xfer(1, REG_ID, 1'b0, 32'h0);
        bus_run(2);
        bus_release();
        if (xfer_resp[0] !== 1'b0 || xfer_rdata[0] !== 32'h0010_0000) begin
            miss($sformatf("read in the first fabric cycle: %h, expected the reset threshold",
                           xfer_rdata[0]));
        end
        if (xfer_rdata[1] !== ID_VALUE) miss("ID after fabric reset");
        core_wait(50);
        pass_check = 1'b0;

        // In test mode the core reset bypasses the synchronizer, so a pulse
        // between two edges resets the core without any clock edge. The
        // stream it cuts must stay ended. Test mode is held only around the
        // pulse, until the synchronizer has released again.
        note("resets: core reset between two edges in test mode during a tap stream");
        ahb_write(REG_CIR_SYMBOLS, 32'd2);
        wait_config_landed();
        start_packet(100, "packet before the test-mode reset");
        scan_mode = 1'b1;
        @(posedge core_clk);
        #(core_period * 0.25);
        core_rst_n = 1'b0;
        #(core_period * 0.4);
        core_rst_n = 1'b1;
        end_packet();
        for (int i = 0; i < 64; i++) begin
            core_wait(1);
            if (i == 8) scan_mode = 1'b0;
            if (cor_tap_valid !== 1'b0) begin
                miss("tap beat offered after a test-mode core reset ended the stream");
                break;
            end
        end

        // end with a full core reset, which also clears the stream counts
        assert_core_reset();
        core_wait(4);
        release_core_reset();
        wait_core_ready();
        wait_config_landed();
    endtask

    // register and bus test

    task automatic check_rw(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] reset_value, input string label);
        ahb_write(addr, 32'hFFFF_FFFF);
        check_read(addr, mask, 32'hFFFF_FFFF, {label, " all ones"});
        ahb_write(addr, 32'h5A5A_A5A5);
        check_read(addr, 32'h5A5A_A5A5 & mask, 32'hFFFF_FFFF, {label, " pattern"});
        ahb_write(addr, 32'h0);
        check_read(addr, 32'h0, 32'hFFFF_FFFF, {label, " zero"});
        ahb_write(addr, reset_value);
    endtask

    task automatic test_ahb();
        logic [31:0] data;
        logic        resp;
        logic [11:0] unmapped [9];

        note("ahb: bring-up");
        src_mode = SRC_IDLE;
        reset_both();
        start_synth();
        pass_check = 1'b1;
        wait_core_ready();
        wait_config_landed();

        note("ahb: reset values");
        check_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        check_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
        check_read(REG_STATUS, 32'h10, 32'hFFFF_FFFF, "STATUS");
        check_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
        check_read(REG_THRESHOLD, 32'h0010_0000, 32'hFFFF_FFFF, "THRESHOLD");
        check_read(REG_CIR_SYMBOLS, 32'd63, 32'hFFFF_FFFF, "CIR_SYMBOLS");
        check_read(REG_LOOP, 32'h4, 32'hFFFF_FFFF, "LOOP");
        for (int c = 0; c < NOTCHES; c++) begin
            check_read(REG_PEAK_BIN + 12'(16 * c), 32'h0, 32'hFFFF_FFFF, "PEAK_BIN");
            check_read(REG_PEAK_POWER + 12'(16 * c), 32'h0, 32'hFFFF_FFFF, "PEAK_POWER");
            check_read(REG_PEAK_FREQ + 12'(16 * c), 32'h0, 32'hFFFF_FFFF, "PEAK_FREQ");
        end
        for (int k = 0; k < NOTCHES; k++) begin
            check_read(REG_NOTCH_CTRL + 12'(32 * k), 32'h0000_0C00, 32'hFFFF_FFFF, "NOTCH_CTRL");
            check_read(REG_NOTCH_FREQ + 12'(32 * k), 32'h0, 32'hFFFF_FFFF, "NOTCH_FREQ");
            check_read(REG_NOTCH_AMP + 12'(32 * k), 32'h0, 32'hFFFF_FFFF, "NOTCH_AMP");
            check_read(REG_NOTCH_STATE + 12'(32 * k), 32'h0, 32'hFFFF_FFFF, "NOTCH_STATE");
        end
        if (irq !== 1'b0) miss("irq high after reset");

        // unmapped addresses read zero and ignore writes
        note("ahb: unmapped addresses");
        unmapped = '{12'h020, 12'h03C, 12'h04C, 12'h0FC, 12'h110, 12'h800, 12'hFFC,
                     REG_PEAK_BIN + 12'(16 * NOTCHES), REG_NOTCH_CTRL + 12'(32 * NOTCHES)};
        foreach (unmapped[i]) begin
            ahb_write(unmapped[i], 32'hFFFF_FFFF);
            check_read(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped");
        end

        // read-write registers keep their fields only
        note("ahb: read-write registers");
        pass_check = 1'b0;
        check_rw(REG_CTRL, 32'h3, 32'h0, "CTRL");
        check_rw(REG_IRQ_ENABLE, 32'hA, 32'h0, "IRQ_ENABLE");
        check_rw(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h0010_0000, "THRESHOLD");
        check_rw(REG_CIR_SYMBOLS, 32'h3FF, 32'd63, "CIR_SYMBOLS");
        check_rw(REG_LOOP, 32'h11F, 32'h4, "LOOP");
        for (int k = 0; k < NOTCHES; k++) begin
            check_rw(REG_NOTCH_CTRL + 12'(32 * k), 32'h1F07, 32'h0C00, "NOTCH_CTRL");
        end

        // read-only registers ignore writes
        ahb_write(REG_ID, 32'h0);
        check_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
        ahb_write(REG_PEAK_BIN, 32'hFFFF_FFFF);
        check_read(REG_PEAK_BIN, 32'h0, 32'hFFFF_FFFF, "PEAK_BIN after write");
        ahb_write(REG_NOTCH_STATE, 32'h1);
        check_read(REG_NOTCH_STATE, 32'h0, 32'hFFFF_FFFF, "NOTCH_STATE after write");
        ahb_write(REG_STATUS, 32'hFFFF_FFFF);
        check_read(REG_STATUS, 32'h10, 32'hFFFF_FFFF, "STATUS after writing ones");
        core_wait(3 * SYMBOL_WORDS);
        pass_check = 1'b1;

        // ERROR for sizes other than a word and for misaligned addresses
        note("ahb: ERROR responses");
        ahb_write(REG_THRESHOLD, 32'h0000_1234);
        for (int size = 0; size < 8; size++) begin
            if (size == 2) continue;
            ahb_access(1'b0, REG_THRESHOLD, 1'b1, 32'hFFFF_FFFF, 3'(size), data, resp);
            if (resp !== 1'b1 || xfer_waits[0] != 1) begin
                miss($sformatf("write of size %0d: response %b after %0d wait cycles", size, resp,
                               xfer_waits[0]));
            end
            ahb_access(1'b0, REG_THRESHOLD, 1'b0, 32'h0, 3'(size), data, resp);
            if (resp !== 1'b1 || xfer_waits[0] != 1) begin
                miss($sformatf("read of size %0d: response %b", size, resp));
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            ahb_access(1'b0, REG_THRESHOLD + 12'(offset), 1'b1, 32'hFFFF_FFFF, WORD, data, resp);
            if (resp !== 1'b1 || xfer_waits[0] != 1) miss("misaligned write not answered with ERROR");
            ahb_access(1'b0, REG_CTRL + 12'(offset), 1'b0, 32'h0, WORD, data, resp);
            if (resp !== 1'b1) miss("misaligned read not answered with ERROR");
        end
        ahb_access(1'b0, 12'h802, 1'b1, 32'hFFFF_FFFF, WORD, data, resp);
        if (resp !== 1'b1) miss("misaligned unmapped write not answered with ERROR");
        check_read(REG_THRESHOLD, 32'h0000_1234, 32'hFFFF_FFFF, "THRESHOLD after refused writes");

        // pipelined transfers, an ERROR among them
        note("ahb: pipelined transfers");
        bus_acquire(1'b0);
        set_xfer(0, REG_THRESHOLD, 1'b1, 32'h0000_5678);
        set_xfer(1, REG_THRESHOLD, 1'b0, 32'h0);
        set_xfer(2, REG_THRESHOLD, 1'b1, 32'hFFFF_FFFF, 3'd0);
        set_xfer(3, REG_THRESHOLD, 1'b0, 32'h0);
        set_xfer(4, REG_CIR_SYMBOLS, 1'b1, 32'h0000_0005);
        set_xfer(5, REG_CIR_SYMBOLS, 1'b0, 32'h0);
        set_xfer(6, REG_ID, 1'b0, 32'h0, WORD, IDLE);
        set_xfer(7, REG_ID, 1'b0, 32'h0);
        set_xfer(8, REG_THRESHOLD, 1'b1, 32'hFFFF_0000, WORD, NONSEQ, SINGLE, 1'b0);
        set_xfer(9, REG_THRESHOLD, 1'b0, 32'h0);
        bus_run(10);
        bus_release();
        if (xfer_resp[0] || xfer_resp[1] || xfer_rdata[1] !== 32'h0000_5678) miss("write then read back to back");
        if (xfer_resp[2] !== 1'b1) miss("byte write in a pipeline not answered with ERROR");
        if (xfer_resp[3] || xfer_rdata[3] !== 32'h0000_5678) miss("read after a refused write in a pipeline");
        if (xfer_resp[5] || xfer_rdata[5] !== 32'h5) miss("CIR_SYMBOLS read back in a pipeline");
        if (xfer_resp[6] || xfer_waits[6] != 0) miss("IDLE transfer not answered at once with OKAY");
        if (xfer_rdata[7] !== ID_VALUE) miss("ID read after an IDLE transfer");
        if (xfer_resp[8] || xfer_rdata[9] !== 32'h0000_5678) miss("write with ahb_hsel low was taken");

        // bursts are taken as single transfers, BUSY is ignored
        note("ahb: bursts");
        bus_acquire(1'b0);
        set_xfer(0, REG_THRESHOLD, 1'b1, 32'h0000_00A0, WORD, NONSEQ, INCR4);
        set_xfer(1, REG_CIR_SYMBOLS, 1'b1, 32'h0000_00A1, WORD, SEQ, INCR4);
        set_xfer(2, REG_LOOP, 1'b1, 32'h0000_0000, WORD, BUSY, INCR4);
        set_xfer(3, REG_LOOP, 1'b1, 32'h0000_01A2, WORD, SEQ, INCR4);
        set_xfer(4, 12'h020, 1'b1, 32'hFFFF_FFFF, WORD, SEQ, INCR4);
        set_xfer(5, REG_THRESHOLD, 1'b0, 32'h0, WORD, NONSEQ, INCR4);
        set_xfer(6, REG_CIR_SYMBOLS, 1'b0, 32'h0, WORD, SEQ, INCR4);
        set_xfer(7, REG_LOOP, 1'b0, 32'h0, WORD, SEQ, INCR4);
        set_xfer(8, 12'h020, 1'b0, 32'h0, WORD, SEQ, INCR4);
        bus_run(9);
        bus_release();
        for (int i = 0; i < 9; i++) begin
            if (xfer_resp[i] !== 1'b0 || xfer_waits[i] != 0) miss($sformatf("burst transfer %0d not OKAY at once", i));
        end
        if (xfer_rdata[5] !== 32'hA0 || xfer_rdata[6] !== 32'hA1 || xfer_rdata[7] !== 32'h102
            || xfer_rdata[8] !== 32'h0) begin
            miss($sformatf("burst read back %h %h %h %h", xfer_rdata[5], xfer_rdata[6],
                           xfer_rdata[7], xfer_rdata[8]));
        end
        ahb_write(REG_CIR_SYMBOLS, 32'd63);
        ahb_write(REG_LOOP, 32'h4);

        // notch frequency and amplitude in force
        note("ahb: notch registers");
        pass_check = 1'b0;
        ahb_write(REG_NOTCH_CTRL, 32'h0C01);
        ahb_write(REG_NOTCH_FREQ, 32'h1_4000);
        core_wait(2 * SYMBOL_WORDS);
        check_read(REG_NOTCH_STATE, 32'h1, 32'hFFFF_FFFF, "notch active");
        check_read(REG_NOTCH_FREQ, 32'h1_4000, 32'hFFFF_FFFF, "notch frequency in force");

        // write the amplitude once the load has acted, so no load meets it
        ahb_write(REG_NOTCH_AMP, 32'h0040_0020);
        core_wait(2 * SYMBOL_WORDS);
        check_read(REG_NOTCH_AMP, 32'h0040_0020, 32'hFFFF_FFFF, "notch amplitude in force");
        if (NOTCHES > 1) begin
            check_read(REG_NOTCH_STATE + 12'h20, 32'h0, 32'hFFFF_FFFF, "second notch idle");
        end
        ahb_write(REG_NOTCH_CTRL, 32'h0C00);
        core_wait(3 * SYMBOL_WORDS);
        check_read(REG_NOTCH_STATE, 32'h0, 32'hFFFF_FFFF, "notch released");
        pass_check = 1'b1;

        // spectrum by command, W1C and irq
        note("ahb: spectrum_done, W1C and irq");
        ahb_write(REG_THRESHOLD, LOW_THRESHOLD);
        ahb_write(REG_IRQ_ENABLE, 32'h2);
        wait_config_landed();
        ahb_write(REG_COMMAND, 32'h1);
        wait_status(32'h1, 32'h1, 100, "spectrum_busy");
        if (irq !== 1'b0) miss("irq high before spectrum_done");
        check_spectrum(1'b1, "command");
        fab_wait(3);
        if (irq !== 1'b1) miss("irq low with spectrum_done set and enabled");
        ahb_write(REG_IRQ_ENABLE, 32'h8);
        fab_wait(3);
        if (irq !== 1'b0) miss("irq high with spectrum_done masked");
        ahb_write(REG_IRQ_ENABLE, 32'h2);
        fab_wait(3);
        if (irq !== 1'b1) miss("irq low after unmasking spectrum_done");
        ahb_write(REG_STATUS, 32'h3D);
        check_read(REG_STATUS, 32'h12, 32'h3F, "STATUS after writing ones to other bits");
        ahb_write(REG_STATUS, 32'h2);
        check_read(REG_STATUS, 32'h10, 32'h3F, "STATUS after clearing spectrum_done");
        fab_wait(3);
        if (irq !== 1'b0) miss("irq high after spectrum_done was cleared");
        pass_check = 1'b0;
    endtask

    // run selection

    initial begin
        string test_name;
        string case_arg;
        string cases [$];
        string current;
        if (!$value$plusargs("test=%s", test_name)) test_name = "vectors";
        if (!$value$plusargs("case=%s", case_arg)) case_arg = "workload";
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if ($value$plusargs("case_root=%s", case_root)) begin
            note($sformatf("cases from %s", case_root));
        end
        if ($value$plusargs("ready_percent=%d", ready_percent)) begin
            note($sformatf("cor_tap_ready high in %0d%% of cycles", ready_percent));
        end

        // split the case list at commas
        current = "";
        for (int i = 0; i < case_arg.len(); i++) begin
            if (case_arg[i] == ",") begin
                cases.push_back(current);
                current = "";
            end else begin
                current = {current, case_arg.substr(i, i)};
            end
        end
        if (current != "") cases.push_back(current);

        note($sformatf("test %s, core clock %0.4f ns, fabric clock %0.4f ns", test_name,
                       core_period, fab_period));
        case (test_name)
            "vectors": begin
                foreach (cases[i]) run_case(cases[i]);
            end
            "stalls": begin
                ready_random = 1'b1;
                foreach (cases[i]) run_case(cases[i]);
            end
            "resets": test_resets();
            "ahb": test_ahb();
            default: miss($sformatf("unknown test %s", test_name));
        endcase
        core_wait(20);
        finish_bench();
    end

endmodule
