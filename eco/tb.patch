--- a/tb/nbis_tb.sv
+++ b/tb/nbis_tb.sv
@@ -203,7 +203,10 @@
     endtask
 
     // stop a run that hangs
+    // The saturation test ramps nine windows to the rails, 258 symbols each,
+    // so it runs longer than the other tests.
     initial begin
+        if ($test$plusargs("test=saturation")) watchdog_us = 4000;
         if ($value$plusargs("watchdog_us=%d", watchdog_us)) begin
             note($sformatf("watchdog at %0d us", watchdog_us));
         end
@@ -433,6 +436,7 @@
     localparam int SRC_IDLE = 0;
     localparam int SRC_VECTORS = 1;
     localparam int SRC_SYNTH = 2;
+    localparam int SRC_PATTERN = 3;
 
     int src_mode = SRC_IDLE;
     bit rx_hunt = 1'b0;
@@ -474,6 +478,25 @@
     int          synth_word = 0;
     logic [15:0] tone_table [512];
 
+    // planned pattern of the saturation test
+    localparam int PATTERN_IDLE = 0;
+    localparam int PATTERN_RAMP = 1;
+    localparam int PATTERN_FLAT = 2;
+    localparam int MAX_PERIODS = 1024;
+
+    int  pattern_kind = PATTERN_IDLE;
+    int  pattern_first = 0;
+    int  acq_from = -1;
+    int  hunt_from = -1;
+    int  sfd_from = -1;
+    int  event_offset [MAX_PERIODS];
+    int  event_lane [MAX_PERIODS];
+    int  event_part [MAX_PERIODS];
+    int  event_value [MAX_PERIODS];
+    bit  event_invalid [MAX_PERIODS];
+    bit  event_spread [MAX_PERIODS];
+    real word_time [1024];
+
     // pick the ready of the current cycle
     function automatic logic next_ready(input logic from_source);
         if (!ready_random) begin
@@ -555,6 +578,15 @@
             data = line[71:8];
             flags = line[5:0];
             flags[5] = next_ready(flags[5]) || (hold_state && taps_complete());
+        end else if (src_mode == SRC_PATTERN) begin
+            logic [64:0] planned;
+            planned = pattern_word(synth_word);
+            data = planned[63:0];
+            flags = {next_ready(rx_ready), pattern_strobe(sfd_from, synth_word),
+                     pattern_strobe(acq_from, synth_word), pattern_strobe(hunt_from, synth_word),
+                     1'(synth_word % SYMBOL_WORDS == 0), planned[64]};
+            word_time[synth_word % 1024] = $realtime;
+            synth_word++;
         end else if (src_mode == SRC_SYNTH) begin
             data = synth_data(synth_word);
             flags = {next_ready(rx_ready), rx_sfd, rx_acq, rx_hunt,
@@ -1181,7 +1213,7 @@
         end
         ahb_read(REG_STATUS, status);
         ahb_read(REG_IRQ_ENABLE, enable);
-        if (irq !== |(status & enable & 32'hA)) begin
+        if (irq !== |(status & enable & 32'h4A)) begin
             miss($sformatf("case %s: irq %b with STATUS %h and IRQ_ENABLE %h", name, irq, status, enable));
         end
         if (beats_taken != tap_count) begin
@@ -1386,7 +1418,7 @@
         assert_core_reset();
         end_packet();
         fab_wait(4);
-        check_read(REG_STATUS, 32'h0, 32'h1F, "status during core reset");
+        check_read(REG_STATUS, 32'h0, 32'h5F, "status during core reset");
         check_read(REG_PEAK_BIN, 32'h0, 32'hFFFF_FFFF, "peak during core reset");
         check_read(REG_NOTCH_AMP, 32'h0, 32'hFFFF_FFFF, "amplitude during core reset");
         fab_wait(2);
@@ -1398,7 +1430,7 @@
         end
         ahb_write(REG_THRESHOLD, LOW_THRESHOLD);
         check_read(REG_THRESHOLD, LOW_THRESHOLD, 32'hFFFF_FFFF, "threshold stored during core reset");
-        check_read(REG_STATUS, 32'h20, 32'h3F, "config pending during core reset");
+        check_read(REG_STATUS, 32'h20, 32'h7F, "config pending during core reset");
         core_wait(10);
         release_core_reset();
         note("resets: core reset released");
@@ -1410,7 +1442,7 @@
         wait_config_landed();
         background_run = 1'b0;
         note($sformatf("resets: %0d background reads", background_reads));
-        check_read(REG_STATUS, 32'h10, 32'h1F, "status after core reset");
+        check_read(REG_STATUS, 32'h10, 32'h5F, "status after core reset");
         if (irq !== 1'b0) miss("irq high after the core reset cleared spectrum_done");
 
         // spectrum with the threshold written during the reset finds the tones
@@ -1449,7 +1481,7 @@
         // hunt_start went back to its reset value in the core, so no spectrum
         pulse_hunt();
         core_wait(100);
-        check_read(REG_STATUS, 32'h10, 32'h13, "no spectrum after the fabric reset cleared hunt_start");
+        check_read(REG_STATUS, 32'h10, 32'h53, "no spectrum after the fabric reset cleared hunt_start");
 
         // a read in the first cycle after a second fabric reset
         note("resets: read in the first cycle after a fabric reset");
@@ -1562,7 +1594,7 @@
         note("ahb: read-write registers");
         pass_check = 1'b0;
         check_rw(REG_CTRL, 32'h3, 32'h0, "CTRL");
-        check_rw(REG_IRQ_ENABLE, 32'hA, 32'h0, "IRQ_ENABLE");
+        check_rw(REG_IRQ_ENABLE, 32'h4A, 32'h0, "IRQ_ENABLE");
         check_rw(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h0010_0000, "THRESHOLD");
         check_rw(REG_CIR_SYMBOLS, 32'h3FF, 32'd63, "CIR_SYMBOLS");
         check_rw(REG_LOOP, 32'h11F, 32'h4, "LOOP");
@@ -1694,14 +1726,897 @@
         fab_wait(3);
         if (irq !== 1'b1) miss("irq low after unmasking spectrum_done");
         ahb_write(REG_STATUS, 32'h3D);
-        check_read(REG_STATUS, 32'h12, 32'h3F, "STATUS after writing ones to other bits");
+        check_read(REG_STATUS, 32'h12, 32'h7F, "STATUS after writing ones to other bits");
         ahb_write(REG_STATUS, 32'h2);
-        check_read(REG_STATUS, 32'h10, 32'h3F, "STATUS after clearing spectrum_done");
+        check_read(REG_STATUS, 32'h10, 32'h7F, "STATUS after clearing spectrum_done");
         fab_wait(3);
         if (irq !== 1'b0) miss("irq high after spectrum_done was cleared");
         pass_check = 1'b0;
     endtask
 
+    // saturation flag test
+
+    localparam int RAMP_PERIODS = 258;
+    localparam int HALF_WORDS = 64;
+    localparam int POLL_MAX = 64;
+    localparam int POLL_READS = 32;
+    localparam int FAB_LOG = 512;
+    localparam int FAB_IDLE_CYCLES = 7;
+    localparam int MAX_ATTEMPTS = 48;
+    localparam int RESET_PHASES = 4;
+    localparam int TRANSFER_CYCLES = 10;
+    localparam logic [31:0] SATURATED = 32'h40;
+    localparam logic [31:0] IRQ_FIELDS = 32'h4A;
+
+    function automatic logic [63:0] pattern_fill(input int value);
+        logic [63:0] data;
+        for (int lane = 0; lane < 4; lane++) begin
+            data[16 * lane +: 16] = {8'(value), 8'(value)};
+        end
+        return data;
+    endfunction
+
+    function automatic logic pattern_strobe(input int from, input int word);
+        return from >= 0 && word >= from && word < from + 16;
+    endfunction
+
+    // one word of the planned pattern, with its valid in bit 64
+    function automatic logic [64:0] pattern_word(input int word);
+        int          period;
+        int          offset;
+        logic [63:0] data;
+        data = '0;
+        if (pattern_kind == PATTERN_IDLE || word < pattern_first) return {1'b1, data};
+        period = (word - pattern_first) / SYMBOL_WORDS;
+        offset = (word - pattern_first) % SYMBOL_WORDS;
+        if (period >= MAX_PERIODS) return {1'b1, data};
+
+        // full scale in every period of a flat window
+        if (pattern_kind == PATTERN_FLAT) begin
+            return {1'b1, pattern_fill(offset < HALF_WORDS ? 127 : -128)};
+        end
+
+        // ramp the upper half of the taps to 32766 and the lower half to -32768
+        if (period < RAMP_PERIODS) begin
+            if (offset < HALF_WORDS) return {1'b1, pattern_fill(127)};
+            return {1'b1, pattern_fill(period < 256 ? -128 : 0)};
+        end
+
+        // then add 1 to the upper half, once to reach 32767 and again where spread
+        if (period == RAMP_PERIODS || event_spread[period]) begin
+            return {1'b1, pattern_fill(offset < HALF_WORDS ? 1 : 0)};
+        end
+
+        // one planned word per period after that
+        if (event_offset[period] == offset) begin
+            if (event_invalid[period]) return {1'b0, pattern_fill(1)};
+            data[16 * event_lane[period] + 8 * event_part[period] +: 8] = 8'(event_value[period]);
+        end
+        return {1'b1, data};
+    endfunction
+
+    function automatic void clear_events();
+        for (int period = 0; period < MAX_PERIODS; period++) begin
+            event_offset[period] = -1;
+            event_lane[period] = 0;
+            event_part[period] = 0;
+            event_value[period] = 0;
+            event_invalid[period] = 1'b0;
+            event_spread[period] = 1'b0;
+        end
+    endfunction
+
+    // the period after the one being presented
+    function automatic int next_period();
+        return (synth_word - pattern_first) / SYMBOL_WORDS + 1;
+    endfunction
+
+    function automatic int plan_event(input int period, input int offset, input int lane,
+                                      input int part, input int value);
+        event_offset[period] = offset;
+        event_lane[period] = lane;
+        event_part[period] = part;
+        event_value[period] = value;
+        return pattern_first + period * SYMBOL_WORDS + offset;
+    endfunction
+
+    // raise cor_acq ahead of the source and place period 0 at S + 4
+    task automatic plan_window(input int kind);
+        int acq;
+        int symbol;
+        acq = synth_word + 10;
+        symbol = (acq + 8 + SYMBOL_WORDS - 1) / SYMBOL_WORDS * SYMBOL_WORDS;
+        pattern_first = symbol + LOAD_WORDS;
+        pattern_kind = kind;
+        hunt_from = -1;
+        sfd_from = -1;
+        acq_from = acq;
+        note($sformatf("saturation: cor_acq with word %0d, period 0 from word %0d", acq, pattern_first));
+    endtask
+
+    task automatic wait_word(input int word);
+        while (synth_word <= word) core_wait(1);
+    endtask
+
+    // fabric edges with irq as sampled there
+    int   fab_edges = 0;
+    logic fab_irq [FAB_LOG];
+    real  fab_time [FAB_LOG];
+
+    always @(posedge fab_clk) begin
+        fab_irq[fab_edges % FAB_LOG] = irq;
+        fab_time[fab_edges % FAB_LOG] = $realtime;
+        fab_edges++;
+    end
+
+    // first edge from the given one on at which irq was sampled high
+    function automatic int irq_rise(input int from);
+        for (int fab_edge = from; fab_edge < fab_edges; fab_edge++) begin
+            if (fab_irq[fab_edge % FAB_LOG] === 1'b1) return fab_edge;
+        end
+        return -1;
+    endfunction
+
+    function automatic bit irq_low_between(input int from, input int to);
+        for (int fab_edge = from; fab_edge <= to && fab_edge < fab_edges; fab_edge++) begin
+            if (fab_irq[fab_edge % FAB_LOG] !== 1'b0) return 1'b0;
+        end
+        return 1'b1;
+    endfunction
+
+    function automatic bit irq_high_between(input int from, input int to);
+        for (int fab_edge = from; fab_edge <= to && fab_edge < fab_edges; fab_edge++) begin
+            if (fab_irq[fab_edge % FAB_LOG] !== 1'b1) return 1'b0;
+        end
+        return 1'b1;
+    endfunction
+
+    real         poll_time [POLL_MAX];
+    logic [31:0] poll_data [POLL_MAX];
+    int          poll_edge [POLL_MAX];
+
+    // read STATUS back to back, one read per fabric cycle
+    task automatic poll_status(input int count);
+        bus_acquire(1'b0);
+        ahb_hsel = 1'b1;
+        ahb_haddr = REG_STATUS;
+        ahb_htrans = NONSEQ;
+        ahb_hwrite = 1'b0;
+        ahb_hsize = WORD;
+        ahb_hburst = SINGLE;
+        for (int fab_edge = 0; fab_edge <= count; fab_edge++) begin
+            @(posedge fab_clk);
+            if (fab_edge > 0) begin
+                poll_time[fab_edge - 1] = $realtime;
+                poll_data[fab_edge - 1] = ahb_hrdata;
+                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+                    miss("STATUS read while polling not answered at once with OKAY");
+                end
+            end
+            #1;
+            if (fab_edge > 0) poll_edge[fab_edge - 1] = fab_edges - 1;
+            if (fab_edge == count - 1) drive_idle();
+        end
+        bus_release();
+    endtask
+
+    real core_step = 8.0128;
+    real fab_step_ns = 13.0208;
+    real delay_bound = 0.0;
+    int  adds_measured = 0;
+    real seen_min = 1.0e9;
+    real seen_max = -1.0;
+    int  irq_lag_min = 99;
+    int  irq_lag_max = -99;
+    int  irq_measured = 0;
+    real irq_seen_max = -1.0;
+    real abort_gap_max = -1.0e9;
+    real fabric_reset_seen = -1.0;
+
+    // core_clk edge that samples a word on adc_data
+    function automatic real sample_time(input int word);
+        return word_time[word % 1024] + core_step;
+    endfunction
+
+    function automatic void record_irq(input string label, input real seen);
+        irq_measured++;
+        if (seen > irq_seen_max) irq_seen_max = seen;
+        if (seen > delay_bound + fab_step_ns) begin
+            miss($sformatf("%s: irq high %0.1f ns after the sampling edge, bound %0.1f ns plus one fabric cycle",
+                           label, seen, delay_bound));
+        end
+    endfunction
+
+    // judge the reads polled around one saturating add
+    task automatic judge_add(input string label, input int word, input bit enabled);
+        real sample;
+        real seen;
+        int  first;
+        int  read_edge;
+        bit  late;
+        sample = sample_time(word);
+        first = -1;
+        late = 1'b0;
+        if (poll_time[0] >= sample) begin
+            miss($sformatf("%s: polling started %0.1f ns after the sampling edge", label,
+                           poll_time[0] - sample));
+        end
+        if (poll_time[POLL_READS - 1] <= sample + delay_bound) begin
+            miss($sformatf("%s: polling ended before the bound", label));
+        end
+        for (int i = 0; i < POLL_READS; i++) begin
+            if ($isunknown(poll_data[i])) begin
+                miss($sformatf("%s: STATUS read %h", label, poll_data[i]));
+            end
+            if (first < 0 && poll_data[i][6] === 1'b1) first = i;
+            if (first < 0 && !late && poll_time[i] > sample + delay_bound) begin
+                late = 1'b1;
+                miss($sformatf("%s: STATUS bit 6 still 0 %0.1f ns after the sampling edge, bound %0.1f ns",
+                               label, poll_time[i] - sample, delay_bound));
+            end
+            if (first >= 0 && poll_data[i][6] !== 1'b1) begin
+                miss($sformatf("%s: STATUS bit 6 fell back to 0 without a clear", label));
+                break;
+            end
+        end
+        if (first < 0) begin
+            miss($sformatf("%s: STATUS bit 6 never read 1 in %0d reads", label, POLL_READS));
+            return;
+        end
+        if (poll_time[first] < sample) begin
+            miss($sformatf("%s: STATUS bit 6 read 1 before the word was sampled", label));
+        end
+        seen = poll_time[first] - sample;
+        adds_measured++;
+        if (seen < seen_min) seen_min = seen;
+        if (seen > seen_max) seen_max = seen;
+
+        // irq against the first read of the bit
+        read_edge = poll_edge[first];
+        if (enabled) begin
+            int rise;
+            if (first + 1 >= POLL_READS || first == 0) begin
+                miss($sformatf("%s: polling does not frame the first read of the bit", label));
+                return;
+            end
+            rise = irq_rise(poll_edge[0]);
+            if (fab_irq[(read_edge - 1) % FAB_LOG] !== 1'b0) begin
+                miss($sformatf("%s: irq high before STATUS bit 6 read 1", label));
+            end
+            if (fab_irq[read_edge % FAB_LOG] !== 1'b0) begin
+                miss($sformatf("%s: irq high in the cycle in which STATUS bit 6 first read 1", label));
+            end
+            if (fab_irq[(read_edge + 1) % FAB_LOG] !== 1'b1) begin
+                miss($sformatf("%s: irq not high one fabric cycle after STATUS bit 6 read 1", label));
+            end
+            if (rise >= 0) begin
+                if (rise - read_edge < irq_lag_min) irq_lag_min = rise - read_edge;
+                if (rise - read_edge > irq_lag_max) irq_lag_max = rise - read_edge;
+                record_irq(label, fab_time[rise % FAB_LOG] - sample);
+            end
+            note($sformatf("%s: STATUS bit 6 read 1 %0.1f ns after the sampling edge (bound %0.1f), irq sampled high %0d fabric cycles after that read",
+                           label, seen, delay_bound, rise - read_edge));
+        end else begin
+            if (!irq_low_between(poll_edge[0], poll_edge[POLL_READS - 1])) begin
+                miss($sformatf("%s: irq high with IRQ_ENABLE bit 6 clear", label));
+            end
+            note($sformatf("%s: STATUS bit 6 read 1 %0.1f ns after the sampling edge (bound %0.1f), irq stayed low",
+                           label, seen, delay_bound));
+        end
+    endtask
+
+    // poll around one planned saturating add
+    task automatic saturate_once(input string label, input int word, input bit enabled);
+        if (synth_word > word - 7) begin
+            miss($sformatf("%s: word %0d was presented before polling could start", label, word));
+            return;
+        end
+        wait_word(word - 7);
+        poll_status(POLL_READS);
+        judge_add(label, word, enabled);
+    endtask
+
+    // poll around a planned add that must not set the bit
+    task automatic expect_no_saturation(input string label, input int word);
+        wait_word(word - 7);
+        poll_status(POLL_READS);
+        if (poll_time[POLL_READS - 1] <= sample_time(word) + delay_bound) begin
+            miss($sformatf("%s: polling ended before the bound", label));
+        end
+        for (int i = 0; i < POLL_READS; i++) begin
+            if (poll_data[i][6] !== 1'b0) begin
+                miss($sformatf("%s: STATUS read %h", label, poll_data[i]));
+                return;
+            end
+        end
+        note($sformatf("%s: STATUS bit 6 0 in all %0d reads, up to %0.1f ns after the sampling edge", label,
+                       POLL_READS, poll_time[POLL_READS - 1] - sample_time(word)));
+    endtask
+
+    task automatic clear_saturated(input string label);
+        logic [31:0] data;
+        ahb_write(REG_STATUS, SATURATED);
+        ahb_read(REG_STATUS, data);
+        if (data[6] !== 1'b0) miss($sformatf("%s: STATUS %h after writing 1 to bit 6", label, data));
+    endtask
+
+    function automatic void measure_clocks();
+        core_step = word_time[(synth_word - 1) % 1024] - word_time[(synth_word - 2) % 1024];
+        fab_step_ns = fab_time[(fab_edges - 1) % FAB_LOG] - fab_time[(fab_edges - 2) % FAB_LOG];
+        delay_bound = 12.0 * core_step + 11.0 * fab_step_ns;
+        note($sformatf("saturation: core cycle %0.3f ns, fabric cycle %0.3f ns, bound from the sampling edge to STATUS bit 6 12 core plus 11 fabric cycles %0.1f ns",
+                       core_step, fab_step_ns, delay_bound));
+    endfunction
+
+    // ramp a window to the rails and check that reaching them sets nothing
+    task automatic ramp_window(input string label);
+        logic [31:0] data;
+        clear_events();
+        plan_window(PATTERN_RAMP);
+        note($sformatf("saturation: %s: 258 periods of 127 and 256 of -128, then one of +1, take every tap of every lane, I and Q, to exactly 32767 or -32768; bit 6 must stay 0",
+                       label));
+        wait_word(pattern_first + (RAMP_PERIODS + 1) * SYMBOL_WORDS);
+        core_wait(int'(delay_bound / core_step) + 8);
+        ahb_read(REG_STATUS, data);
+        if (data[2] !== 1'b1) miss($sformatf("%s: STATUS %h, the window does not accumulate", label, data));
+        if (data[6] !== 1'b0) miss($sformatf("%s: STATUS %h, bit 6 set with taps at the rails only", label, data));
+    endtask
+
+    // a window of full-scale words that never saturates, regenerated and compared
+    task automatic flat_window(input int periods);
+        logic [31:0] data;
+        int          limit;
+        int          value;
+        int          tap;
+        note($sformatf("saturation: window of %0d period(s) of 127 and -128 over the taps of the aborted window: period 0 writes without reading, so every beat must be %0d or %0d and bit 6 must stay 0",
+                       periods, 127 * periods, -128 * periods));
+        ahb_write(REG_CIR_SYMBOLS, periods - 1);
+        wait_config_landed();
+        for (int beat = 0; beat < STREAM_BEATS; beat++) begin
+            tap = (beat + STREAM_BEATS - 4 * LOAD_WORDS) % STREAM_BEATS;
+            value = periods * (tap / 4 < HALF_WORDS ? 127 : -128);
+            exp_taps[beat] = {3'b000, 1'(beat == STREAM_BEATS - 1), 16'(value), 16'(value)};
+        end
+        tap_count = STREAM_BEATS;
+        beats_taken = 0;
+        tap_misses = 0;
+        tap_compare = 1'b1;
+        plan_window(PATTERN_FLAT);
+        sfd_from = pattern_first + periods * SYMBOL_WORDS + 20;
+        limit = 0;
+        while (beats_taken < STREAM_BEATS && limit < (periods + 2) * SYMBOL_WORDS + 3000) begin
+            core_wait(1);
+            limit++;
+        end
+        core_wait(int'(delay_bound / core_step) + 40);
+        tap_compare = 1'b0;
+        if (beats_taken != STREAM_BEATS) begin
+            miss($sformatf("window of %0d periods: %0d beats, expected %0d", periods, beats_taken, STREAM_BEATS));
+        end
+        ahb_read(REG_STATUS, data);
+        if (data[6] !== 1'b0) miss($sformatf("window of %0d periods: STATUS %h, bit 6 set", periods, data));
+        pattern_kind = PATTERN_IDLE;
+        acq_from = -1;
+        sfd_from = -1;
+    endtask
+
+    // cir_busy low to bit 6 in the reads polled around an abort
+    task automatic judge_abort_gap(input string label);
+        int  busy_low;
+        int  first;
+        real gap;
+        busy_low = -1;
+        first = -1;
+        if (poll_data[0][2] !== 1'b1) begin
+            miss($sformatf("%s: STATUS %h in the first polled read, cir_busy not 1", label, poll_data[0]));
+        end
+        for (int i = 0; i < POLL_READS; i++) begin
+            if (busy_low < 0 && poll_data[i][2] === 1'b0) busy_low = i;
+            if (busy_low >= 0 && poll_data[i][2] !== 1'b0) begin
+                miss($sformatf("%s: cir_busy read 1 again after the abort", label));
+                break;
+            end
+            if (first < 0 && poll_data[i][6] === 1'b1) first = i;
+        end
+        if (busy_low < 0) begin
+            miss($sformatf("%s: cir_busy never read 0 in %0d reads", label, POLL_READS));
+            return;
+        end
+        if (first < 0) return;
+        gap = poll_time[first] - poll_time[busy_low];
+        if (gap > abort_gap_max) abort_gap_max = gap;
+        note($sformatf("%s: cir_busy read 0 %0.1f ns after the sampling edge of the last word added, STATUS bit 6 read 1 %0.1f ns after that (limit %0d fabric cycles, %0.1f ns)",
+                       label, poll_time[busy_low] - sample_time(hunt_from + 8), gap, TRANSFER_CYCLES,
+                       TRANSFER_CYCLES * fab_step_ns));
+        if (gap > TRANSFER_CYCLES * fab_step_ns) begin
+            miss($sformatf("%s: STATUS bit 6 read 1 %0.1f ns after cir_busy read 0, more than one status transfer",
+                           label, gap));
+        end
+    endtask
+
+    // read STATUS until the core is ready and its configuration has landed
+    task automatic watch_until_ready(input string label);
+        logic [31:0] data;
+        int          reads;
+        bit          reported;
+        reads = 0;
+        reported = 1'b0;
+        forever begin
+            ahb_read(REG_STATUS, data);
+            reads++;
+            if (data[6] !== 1'b0 && !reported) begin
+                reported = 1'b1;
+                miss($sformatf("%s: STATUS %h while the core comes out of reset", label, data));
+            end
+            if ((data & 32'h30) === 32'h10) break;
+            if (reads > 400) begin
+                miss($sformatf("%s: STATUS %h, the core never became ready", label, data));
+                break;
+            end
+        end
+        note($sformatf("saturation: %s: %0d reads until core_ready with the configuration landed, bit 6 0 in all",
+                       label, reads));
+    endtask
+
+    // Reset the core while STATUS is read back to back. The reset falls a
+    // chosen time after a fabric edge, so that the phases of the sweep reach
+    // core_ready at different points of the fabric cycle.
+    task automatic core_reset_phase(input int phase, input int word);
+        real offset;
+        real reset_time;
+        real edge_time;
+        int  first_low;
+        int  low_reads;
+        int  fall_edge;
+        int  irq_low;
+        offset = 0.5 + phase * fab_step_ns / RESET_PHASES;
+        wait_word(word - 7);
+        fork
+            poll_status(POLL_READS);
+            begin
+                wait_word(word);
+                @(posedge core_clk);
+                repeat (3 * phase + 1) @(posedge fab_clk);
+                edge_time = $realtime;
+                #(offset);
+                core_rst_n = 1'b0;
+                reset_time = $realtime;
+            end
+        join
+
+        // bit 6 set up to core_ready falling, then 0
+        first_low = -1;
+        low_reads = 0;
+        for (int i = 0; i < POLL_READS; i++) begin
+            if ($isunknown(poll_data[i])) miss($sformatf("phase %0d: STATUS read %h", phase, poll_data[i]));
+            if (first_low < 0 && poll_data[i][4] === 1'b0) first_low = i;
+            if (poll_data[i][4] !== 1'b1) begin
+                low_reads++;
+                if (poll_data[i][6] !== 1'b0) begin
+                    miss($sformatf("phase %0d: STATUS %h %0.1f ns after core_rst_n fell, bit 6 set with core_ready 0",
+                                   phase, poll_data[i], poll_time[i] - reset_time));
+                end
+            end else if (first_low >= 0) begin
+                miss($sformatf("phase %0d: core_ready read 1 again during the core reset", phase));
+            end else if (poll_data[i][6] !== 1'b1) begin
+                miss($sformatf("phase %0d: STATUS %h, bit 6 lost before core_ready fell", phase, poll_data[i]));
+            end
+        end
+        if (first_low <= 0) begin
+            miss($sformatf("phase %0d: the polled reads do not frame core_ready falling", phase));
+            return;
+        end
+
+        // irq follows STATUS one fabric cycle later
+        fall_edge = poll_edge[first_low];
+        irq_low = -1;
+        for (int fab_edge = fall_edge; fab_edge < fab_edges && irq_low < 0; fab_edge++) begin
+            if (fab_irq[fab_edge % FAB_LOG] === 1'b0) irq_low = fab_edge;
+        end
+        if (!irq_high_between(poll_edge[0], fall_edge)) begin
+            miss($sformatf("phase %0d: irq low before STATUS bit 6 read 0", phase));
+        end
+        if (irq_low != fall_edge + 1 || !irq_low_between(fall_edge + 1, poll_edge[POLL_READS - 1])) begin
+            miss($sformatf("phase %0d: irq sampled low %0d fabric cycles after STATUS bit 6 first read 0, expected 1",
+                           phase, irq_low - fall_edge));
+        end
+        note($sformatf("saturation: phase %0d: core_rst_n fell %0.1f ns after a fabric edge and %0.1f ns after the sampling edge of the add in flight; core_ready read 0 %0.1f ns later, bit 6 0 in all %0d reads with core_ready 0, irq low %0d fabric cycles after the first of them",
+                       phase, reset_time - edge_time, reset_time - sample_time(word),
+                       poll_time[first_low] - reset_time, low_reads, irq_low - fall_edge));
+    endtask
+
+    // misses counted by step of the saturation test
+    localparam int MAX_STEPS = 12;
+    string step_names [MAX_STEPS];
+    int    step_start [MAX_STEPS];
+    int    step_count = 0;
+
+    function automatic void step_begin(input string name);
+        step_names[step_count] = name;
+        step_start[step_count] = misses;
+        step_count++;
+    endfunction
+
+    function automatic void step_summary();
+        int found;
+        for (int step = 0; step < step_count; step++) begin
+            found = (step + 1 < step_count ? step_start[step + 1] : misses) - step_start[step];
+            if (found == 0) begin
+                note($sformatf("saturation: step %s: passed", step_names[step]));
+            end else begin
+                note($sformatf("saturation: step %s: %0d misses", step_names[step], found));
+            end
+        end
+    endfunction
+
+    task automatic test_saturation();
+        logic [31:0] data;
+        string       label;
+        int          word;
+        int          period;
+        int          lane;
+        int          part;
+        bit          upper;
+        bit          enabled;
+        bit          irq_on;
+        int          first_offset;
+        int          attempts;
+        int          attempt;
+        int          span;
+        int          start_edge;
+        int          write_edge;
+        int          rise;
+        int          lag;
+        int          cleared_before;
+        int          kept_on_edge;
+        int          reset_word;
+        real         release_time;
+        int          beats;
+        int          first;
+
+        step_begin("bring-up");
+        note("saturation: bring-up, IRQ_ENABLE bit 6 reads back, STATUS bit 6 is 0");
+        src_mode = SRC_IDLE;
+        reset_both();
+        wait_core_ready();
+        ahb_write(REG_CIR_SYMBOLS, 32'd1023);
+        ahb_write(REG_IRQ_ENABLE, SATURATED);
+        check_read(REG_IRQ_ENABLE, SATURATED, 32'hFFFF_FFFF, "IRQ_ENABLE bit 6");
+        irq_on = 1'b1;
+        wait_config_landed();
+        check_read(REG_STATUS, 32'h10, 32'hFFFF_FFFF, "STATUS before any window");
+        pattern_kind = PATTERN_IDLE;
+        synth_word = 0;
+        src_mode = SRC_PATTERN;
+        core_wait(8);
+        measure_clocks();
+
+        // taps at the rails
+        step_begin("rails");
+        ramp_window("window 1");
+
+        // one add past the rail in each lane, I and Q, each way
+        step_begin("lanes");
+        for (int k = 0; k < 16; k++) begin
+            lane = k % 4;
+            part = (k / 4) % 2;
+            upper = (k < 8);
+            enabled = ((k + k / 4) % 2 == 0);
+            label = $sformatf("lane %0d %s %s", lane, part ? "Q" : "I",
+                              upper ? "32767 + 1" : "-32768 - 1");
+            note($sformatf("saturation: %s, IRQ_ENABLE bit 6 %0d: bit 6 must read 1 within the bound and irq %s",
+                           label, enabled, enabled ? "rise one fabric cycle after it" : "stay low"));
+            if (enabled != irq_on) begin
+                ahb_write(REG_IRQ_ENABLE, enabled ? SATURATED : 32'h0);
+                irq_on = enabled;
+            end
+            word = plan_event(next_period(), upper ? 8 + (k * 11) % 48 : HALF_WORDS + 8 + (k * 11) % 48,
+                              lane, part, upper ? 1 : -1);
+            saturate_once(label, word, enabled);
+            if (k == 0) begin
+                note("saturation: writes of 0 and of 1 to every other STATUS bit must leave bit 6 set");
+                ahb_write(REG_STATUS, 32'hFFFF_FFBF);
+                ahb_write(REG_STATUS, 32'h0);
+                check_read(REG_STATUS, SATURATED, SATURATED, "bit 6 after writes to other bits");
+            end
+            note($sformatf("saturation: %s: a write of 1 to bit 6 must clear it%s", label,
+                           enabled ? " and take irq low" : ""));
+            clear_saturated(label);
+            fab_wait(3);
+            if (irq !== 1'b0) miss($sformatf("%s: irq high after bit 6 was cleared", label));
+        end
+
+        // all ones written to IRQ_ENABLE
+        step_begin("enable all ones");
+        note("saturation: all ones written to IRQ_ENABLE must read back 0x4A; after a saturation irq must stay high through a W1C of bits 1 and 3 alone, until bit 6 is cleared");
+        ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+        check_read(REG_IRQ_ENABLE, IRQ_FIELDS, 32'hFFFF_FFFF, "IRQ_ENABLE after writing all ones");
+        irq_on = 1'b1;
+        check_read(REG_STATUS, 32'h10, IRQ_FIELDS | 32'h10, "STATUS with no interrupt source set");
+        word = plan_event(next_period(), 33, 1, 1, 1);
+        saturate_once("IRQ_ENABLE all ones", word, 1'b1);
+        rise = irq_rise(poll_edge[0]);
+        ahb_write(REG_STATUS, 32'hA);
+        check_read(REG_STATUS, SATURATED, SATURATED, "bit 6 after a W1C of bits 1 and 3");
+        fab_wait(4);
+        if (rise < 0 || !irq_high_between(rise, fab_edges - 1)) begin
+            miss("irq fell after a W1C of bits 1 and 3 with bit 6 still set");
+        end
+        ahb_write(REG_STATUS, SATURATED);
+        write_edge = fab_edges - 1;
+        check_read(REG_STATUS, 32'h0, SATURATED, "bit 6 after its W1C with IRQ_ENABLE all ones");
+        fab_wait(3);
+        if (irq !== 1'b0) miss("irq high after bit 6 was cleared with IRQ_ENABLE all ones");
+
+        // the first read of 0 ends one edge after the write, and irq falls one edge later
+        if (fab_irq[(write_edge + 1) % FAB_LOG] !== 1'b1 || fab_irq[(write_edge + 2) % FAB_LOG] !== 1'b0) begin
+            miss($sformatf("irq sampled %b %b in the two fabric cycles after the W1C of bit 6, expected 1 0",
+                           fab_irq[(write_edge + 1) % FAB_LOG], fab_irq[(write_edge + 2) % FAB_LOG]));
+        end
+        ahb_write(REG_IRQ_ENABLE, SATURATED);
+
+        // invalid words are not added
+        step_begin("invalid word");
+        note("saturation: an invalid word carrying +1 in every lane over taps at 32767: bit 6 must stay 0");
+        period = next_period();
+        word = plan_event(period, 30, 0, 0, 1);
+        event_invalid[period] = 1'b1;
+        expect_no_saturation("invalid word", word);
+
+        // W1C writes swept across the landing of a saturation
+        step_begin("W1C race");
+        if (adds_measured == 0) begin
+            miss("no add was measured, the W1C writes are swept over the whole bound");
+            seen_min = 0.0;
+            seen_max = delay_bound;
+        end
+        note("saturation: W1C writes of bit 6 swept across the landing of a new saturation: irq must show every saturation, a write on the edge that sets the bit must leave it set and an earlier write must clear it");
+        if (!irq_on) ahb_write(REG_IRQ_ENABLE, SATURATED);
+        irq_on = 1'b1;
+        first_offset = int'($floor((seen_min - 6.5 * fab_step_ns) / core_step)) + 1;
+        if (first_offset < -4) first_offset = -4;
+        span = int'($ceil((seen_max - fab_step_ns) / core_step)) + 1 - first_offset + 1;
+        if (span > MAX_ATTEMPTS || span < 1) span = MAX_ATTEMPTS;
+        cleared_before = 0;
+        kept_on_edge = 0;
+        attempts = 0;
+        while (attempts < MAX_ATTEMPTS && (attempts < span || kept_on_edge < 2 || cleared_before < 2)) begin
+            attempt = attempts;
+            attempts++;
+            word = plan_event(next_period(), 40, attempt % 4, attempt % 2, 1);
+            start_edge = fab_edges;
+            wait_word(word + first_offset + attempt % span);
+            ahb_write(REG_STATUS, SATURATED);
+            write_edge = fab_edges - 1;
+            wait_word(word + 2);
+            while ($realtime < sample_time(word) + delay_bound + 4.0 * fab_step_ns) fab_step();
+            ahb_read(REG_STATUS, data);
+            rise = irq_rise(start_edge);
+            if (rise < 0) begin
+                miss($sformatf("W1C attempt %0d: write ended %0.1f ns after the sampling edge, the saturation never showed on irq, STATUS %h",
+                               attempt, fab_time[write_edge % FAB_LOG] - sample_time(word), data));
+            end else begin
+                // irq is sampled high two edges after the edge that sets the bit
+                lag = rise - write_edge;
+                note($sformatf("saturation: W1C attempt %0d: write ended %0.1f ns after the sampling edge, bit set %0d fabric edges after it, bit 6 %b after the write",
+                               attempt, fab_time[write_edge % FAB_LOG] - sample_time(word), lag - 2, data[6]));
+
+                // the bit was readable one edge before irq was sampled high
+                if (fab_time[(rise - 1) % FAB_LOG] - sample_time(word) > delay_bound) begin
+                    miss($sformatf("W1C attempt %0d: STATUS bit 6 set %0.1f ns after the sampling edge, bound %0.1f ns",
+                                   attempt, fab_time[(rise - 1) % FAB_LOG] - sample_time(word), delay_bound));
+                end
+                record_irq($sformatf("W1C attempt %0d", attempt), fab_time[rise % FAB_LOG] - sample_time(word));
+                if (lag == 2 && data[6] === 1'b1) kept_on_edge++;
+                if (lag == 1 && data[6] === 1'b0) cleared_before++;
+                if (lag >= 2 && data[6] !== 1'b1) begin
+                    miss($sformatf("W1C attempt %0d: saturation set on or after the write's edge, bit 6 cleared", attempt));
+                end
+                if (lag <= 1 && data[6] !== 1'b0) begin
+                    miss($sformatf("W1C attempt %0d: saturation set before the write's edge, bit 6 not cleared", attempt));
+                end
+            end
+            if (data[6] === 1'b1) clear_saturated("W1C attempt");
+            fab_wait(3);
+            if (irq !== 1'b0) miss($sformatf("W1C attempt %0d: irq high after the clear", attempt));
+        end
+        note($sformatf("saturation: %0d W1C attempts, %0d with the saturation set on the write's edge (bit kept), %0d one edge before it (bit cleared)",
+                       attempts, kept_on_edge, cleared_before));
+        if (kept_on_edge == 0) miss("no W1C write met a saturation on its own edge");
+        if (cleared_before == 0) miss("no W1C write ended one edge after a saturation");
+
+        // fabric reset alone in the middle of the window
+        step_begin("fabric reset");
+        note("saturation: fabric reset alone while the window runs: irq low during it, bit 6 and its enable 0 in the first transfer after it, and a saturation added during the reset must read 1 within 7 fabric cycles plus the bound after the release");
+        word = plan_event(next_period(), 20, 1, 0, 1);
+        saturate_once("set before the fabric reset", word, 1'b1);
+        fab_wait(2);
+        if (irq !== 1'b1) miss("irq low with bit 6 set and enabled before the fabric reset");
+        period = next_period();
+        reset_word = pattern_first + period * SYMBOL_WORDS;
+        word = plan_event(period, 50, 2, 0, 1);
+        wait_word(reset_word);
+        bus_acquire(1'b0);
+        fab_rst_n = 1'b0;
+        drive_idle();
+        while (synth_word <= reset_word + SYMBOL_WORDS + 20) fab_step();
+        fab_rst_n = 1'b1;
+        release_time = $realtime;
+        set_xfer(0, REG_STATUS, 1'b0, 32'h0);
+        set_xfer(1, REG_IRQ_ENABLE, 1'b0, 32'h0);
+        bus_run(2);
+        bus_release();
+        irq_on = 1'b0;
+        start_edge = fab_edges;
+        note($sformatf("saturation: fabric reset from word %0d, add at word %0d, release %0.1f ns after its sampling edge, first reads STATUS %h IRQ_ENABLE %h",
+                       reset_word, word, release_time - sample_time(word), xfer_rdata[0], xfer_rdata[1]));
+        if (xfer_resp[0] !== 1'b0 || $isunknown(xfer_rdata[0]) || xfer_rdata[0][6] !== 1'b0) begin
+            miss($sformatf("STATUS %h in the first transfer after the fabric reset, bit 6 must be 0", xfer_rdata[0]));
+        end
+        if (xfer_resp[1] !== 1'b0 || xfer_rdata[1] !== 32'h0) begin
+            miss($sformatf("IRQ_ENABLE %h right after the fabric reset, expected 0", xfer_rdata[1]));
+        end
+        poll_status(POLL_READS);
+        first = -1;
+        for (int i = 0; i < POLL_READS; i++) begin
+            if (first < 0 && poll_data[i][6] === 1'b1) first = i;
+            if (first >= 0 && poll_data[i][6] !== 1'b1) begin
+                miss("the saturation added during the fabric reset fell back to 0 without a clear");
+                break;
+            end
+        end
+        if (poll_time[POLL_READS - 1] <= release_time + FAB_IDLE_CYCLES * fab_step_ns + delay_bound) begin
+            miss("polling after the fabric reset ended before its limit");
+        end
+        if (first < 0) begin
+            miss("the saturation added during the fabric reset never read 1 after it");
+        end else begin
+            fabric_reset_seen = poll_time[first] - release_time;
+            note($sformatf("saturation: the add during the fabric reset read 1 %0.1f ns after the release (limit 7 fabric cycles plus the bound, %0.1f ns)",
+                           fabric_reset_seen, FAB_IDLE_CYCLES * fab_step_ns + delay_bound));
+            if (poll_time[first] - release_time > FAB_IDLE_CYCLES * fab_step_ns + delay_bound) begin
+                miss($sformatf("the add during the fabric reset read 1 %0.1f ns after the release, limit %0.1f",
+                               poll_time[first] - release_time, FAB_IDLE_CYCLES * fab_step_ns + delay_bound));
+            end
+        end
+        if (!irq_low_between(start_edge, fab_edges - 1)) miss("irq high after the fabric reset cleared the enable");
+        ahb_write(REG_IRQ_ENABLE, SATURATED);
+        irq_on = 1'b1;
+        fab_wait(3);
+        if (irq !== 1'b1) miss("irq low after bit 6 was enabled again");
+        clear_saturated("after the fabric reset");
+
+        // cor_hunt aborts the window just after an add that saturates
+        step_begin("abort");
+        note("saturation: cor_hunt acts 10 words after a saturating add: bit 6 must read 1, the window be dropped, no beat follow, and the words after the abort add nothing");
+        period = next_period();
+        word = plan_event(period, 40, 2, 1, 1);
+        event_spread[period + 1] = 1'b1;
+        event_spread[period + 2] = 1'b1;
+        hunt_from = word + 2;
+        beats = beats_taken;
+        saturate_once("add before the abort", word, 1'b1);
+        judge_abort_gap("add before the abort");
+        core_wait(40);
+        ahb_read(REG_STATUS, data);
+        if (data[2] !== 1'b0) miss($sformatf("STATUS %h after the abort, the CIR is not idle", data));
+        clear_saturated("after the abort");
+        wait_word(pattern_first + (period + 3) * SYMBOL_WORDS);
+        core_wait(int'(delay_bound / core_step) + 8);
+        ahb_read(REG_STATUS, data);
+        if (data[6] !== 1'b0) miss($sformatf("STATUS %h, words after the abort set bit 6", data));
+        if (beats_taken != beats) miss($sformatf("%0d tap beats after the abort", beats_taken - beats));
+        pattern_kind = PATTERN_IDLE;
+        hunt_from = -1;
+        acq_from = -1;
+
+        // period 0 writes the samples
+        step_begin("period 0");
+        flat_window(1);
+        flat_window(4);
+
+        // cor_hunt acts on the last word added
+        step_begin("abort boundary");
+        note("saturation: cor_hunt rising with word H acts 8 cycles later, while the input register holds word H + 8, the last word added; a saturation in word H + 8 must set bit 6 within the bound and no later than one status transfer after cir_busy reads 0, in three windows that meet the fabric clock at different phases");
+        ahb_write(REG_CIR_SYMBOLS, 32'd1023);
+        wait_config_landed();
+        for (int window = 4; window < 7; window++) begin
+            ramp_window($sformatf("window %0d", window));
+            word = plan_event(next_period(), 40, window % 4, 0, 1);
+            hunt_from = word - 8;
+            beats = beats_taken;
+            label = $sformatf("window %0d: saturation in word H + 8", window);
+            saturate_once(label, word, irq_on);
+            judge_abort_gap(label);
+            clear_saturated(label);
+            if (beats_taken != beats) miss($sformatf("%s: %0d tap beats after the abort", label, beats_taken - beats));
+            pattern_kind = PATTERN_IDLE;
+            hunt_from = -1;
+            acq_from = -1;
+        end
+
+        // one word after the abort
+        note("saturation: a saturation in word H + 9, the first word after the abort, must not set bit 6");
+        ramp_window("window 7");
+        word = plan_event(next_period(), 40, 1, 0, 1);
+        hunt_from = word - 9;
+        beats = beats_taken;
+        expect_no_saturation("saturation in word H + 9", word);
+        ahb_read(REG_STATUS, data);
+        if (data[2] !== 1'b0) miss($sformatf("STATUS %h after the abort at word H + 8, the CIR is not idle", data));
+        core_wait(int'(delay_bound / core_step));
+        ahb_read(REG_STATUS, data);
+        if (data[6] !== 1'b0) miss($sformatf("STATUS %h, the word after the abort set bit 6", data));
+        if (beats_taken != beats) miss($sformatf("%0d tap beats after the abort at word H + 8", beats_taken - beats));
+        pattern_kind = PATTERN_IDLE;
+        hunt_from = -1;
+        acq_from = -1;
+
+        // core reset alone, swept over a fabric period
+        step_begin("core reset");
+        note($sformatf("saturation: core reset alone with bit 6 set and enabled, in %0d phases over a fabric period: every STATUS read with core_ready 0 must give bit 6 0, irq must follow one fabric cycle later, IRQ_ENABLE must keep bit 6, the add in flight must be lost and bit 6 stay 0 until a later saturation crosses",
+                       RESET_PHASES));
+        for (int phase = 0; phase < RESET_PHASES; phase++) begin
+            ramp_window($sformatf("window %0d", 8 + phase));
+            word = plan_event(next_period(), 30, 3, 1, 1);
+            saturate_once($sformatf("phase %0d: set before the core reset", phase), word, 1'b1);
+            word = plan_event(next_period(), 20, 0, 1, 1);
+            core_reset_phase(phase, word);
+
+            // status and enable while the core is held in reset
+            background_run = 1'b1;
+            fork
+                background_traffic();
+            join_none
+            check_read(REG_STATUS, 32'h0, 32'h5F, "STATUS during the core reset");
+            check_read(REG_IRQ_ENABLE, SATURATED, 32'hFFFF_FFFF, "IRQ_ENABLE during the core reset");
+            fab_wait(2);
+            if (irq !== 1'b0) miss("irq high during the core reset");
+            core_wait(16);
+            background_run = 1'b0;
+
+            // first transfer after the release
+            bus_acquire(1'b0);
+            core_rst_n = 1'b1;
+            set_xfer(0, REG_STATUS, 1'b0, 32'h0);
+            set_xfer(1, REG_IRQ_ENABLE, 1'b0, 32'h0);
+            bus_run(2);
+            bus_release();
+            note($sformatf("saturation: phase %0d: first reads after the core reset: STATUS %h IRQ_ENABLE %h",
+                           phase, xfer_rdata[0], xfer_rdata[1]));
+            if (xfer_resp[0] !== 1'b0 || $isunknown(xfer_rdata[0]) || (xfer_rdata[0] & 32'h50) !== 32'h0) begin
+                miss($sformatf("STATUS %h in the first transfer after the core reset, bits 6 and 4 must be 0", xfer_rdata[0]));
+            end
+            if (xfer_resp[1] !== 1'b0 || xfer_rdata[1] !== SATURATED) begin
+                miss($sformatf("IRQ_ENABLE %h right after the core reset, expected %h", xfer_rdata[1], SATURATED));
+            end
+
+            // nothing from before the reset shows
+            watch_until_ready($sformatf("phase %0d", phase));
+            check_read(REG_STATUS, 32'h0, SATURATED, "bit 6 once the core is ready");
+            core_wait(3 * int'(delay_bound / core_step));
+            check_read(REG_STATUS, 32'h0, SATURATED, "bit 6 after the core reset, the add in flight lost");
+            if (irq !== 1'b0) miss("irq high after the core reset");
+            pattern_kind = PATTERN_IDLE;
+            acq_from = -1;
+        end
+
+        note($sformatf("saturation: %0d adds polled, STATUS bit 6 read 1 from %0.1f to %0.1f ns after the sampling edge, bound %0.1f ns",
+                       adds_measured, seen_min, seen_max, delay_bound));
+        note($sformatf("saturation: irq sampled high %0d to %0d fabric cycles after the first read of the bit",
+                       irq_lag_min, irq_lag_max));
+        note($sformatf("saturation: %0d adds with irq enabled, irq sampled high at most %0.1f ns after the sampling edge, bound %0.1f ns",
+                       irq_measured, irq_seen_max, delay_bound + fab_step_ns));
+        note($sformatf("saturation: after an abort, bit 6 read 1 at most %0.1f ns after cir_busy read 0",
+                       abort_gap_max));
+        note($sformatf("saturation: after the fabric reset, bit 6 read 1 %0.1f ns after the release", fabric_reset_seen));
+        $display("FIGURE saturation_status_ns %0.1f", seen_max);
+        $display("FIGURE saturation_irq_ns %0.1f", irq_seen_max);
+        $display("FIGURE saturation_abort_gap_ns %0.1f", abort_gap_max);
+        $display("FIGURE saturation_fabric_reset_ns %0.1f", fabric_reset_seen);
+        step_summary();
+    endtask
+
     // run selection
 
     initial begin
@@ -1745,6 +2660,7 @@
             end
             "resets": test_resets();
             "ahb": test_ahb();
+            "saturation": test_saturation();
             default: miss($sformatf("unknown test %s", test_name));
         endcase
         core_wait(20);
