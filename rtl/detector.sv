// Spectrum engine

module detector #(
    parameter int NOTCHES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,

    // raw samples and starts
    input  logic [63:0]              raw_data,
    input  logic                     raw_valid,
    input  logic                     raw_sym,
    input  logic                     hunt_evt,
    input  logic                     cmd_spectrum,
    input  logic                     configured,
    input  logic                     cfg_hunt_start,
    input  logic [31:0]              cfg_threshold,
    input  logic [NOTCHES-1:0]       st_fixed_active,
    input  logic [NOTCHES-1:0][19:0] st_freq,

    // results
    output logic                     spec_busy,
    output logic                     spec_done,
    output logic [NOTCHES-1:0]       pk_valid,
    output logic [NOTCHES-1:0][8:0]  pk_bin,
    output logic [NOTCHES-1:0][24:0] pk_power,
    output logic [NOTCHES-1:0][19:0] pk_freq,

    // snapshot buffer
    output logic                     snap_en,
    output logic                     snap_we,
    output logic [8:0]               snap_addr,
    output logic [63:0]              snap_wdata,
    input  logic [63:0]              snap_rdata,

    // FFT banks
    output logic [1:0]               fft_a_en,
    output logic [1:0][7:0]          fft_a_addr,
    input  logic [1:0][31:0]         fft_a_rdata,
    output logic [1:0]               fft_b_en,
    output logic [1:0][7:0]          fft_b_addr,
    output logic [1:0][31:0]         fft_b_wdata,

    // power spectrum
    output logic                     psd_a_en,
    output logic                     psd_a_we,
    output logic [8:0]               psd_a_addr,
    output logic [31:0]              psd_a_wdata,
    input  logic [31:0]              psd_a_rdata,
    output logic                     psd_b_en,
    output logic                     psd_b_we,
    output logic [8:0]               psd_b_addr,
    output logic [31:0]              psd_b_wdata,
    input  logic [31:0]              psd_b_rdata
);

    // Results are published this many cycles after the first captured word,
    // counted in the raw alignment one cycle behind the input register.
    localparam logic [13:0] PUBLISH = 14'd10622;
    localparam logic [13:0] LAUNCH  = 14'd512;

    // wait for a symbol word at least 8 words after a command
    logic       start_hunt;
    logic       start;
    logic       armed;
    logic [3:0] delay;
    logic       capture_first;
    logic       running;
    logic [13:0] tick;
    logic       capture;
    logic       launch;
    logic       finish;

    assign start_hunt    = hunt_evt & cfg_hunt_start;
    assign start         = configured & ~spec_busy & (start_hunt | cmd_spectrum);
    assign capture_first = armed & (delay == 4'd0) & raw_sym;
    assign running       = spec_busy & ~armed;
    assign capture       = capture_first | (running & (tick < 14'd512));
    assign launch        = running & (tick == LAUNCH);
    assign finish        = running & (tick == PUBLISH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spec_busy <= 1'b0;
            armed     <= 1'b0;
            delay     <= '0;
            tick      <= '0;
            spec_done <= 1'b0;
        end else begin
            spec_done <= finish;
            if (start) begin
                spec_busy <= 1'b1;
                armed     <= 1'b1;
                delay     <= start_hunt ? 4'd0 : 4'd8;
            end else if (armed) begin
                if (delay != 4'd0) begin
                    delay <= delay - 4'd1;
                end
                if (capture_first) begin
                    armed <= 1'b0;
                    tick  <= 14'd1;
                end
            end else if (finish) begin
                spec_busy <= 1'b0;
                tick      <= '0;
            end else if (running) begin
                tick <= tick + 14'd1;
            end
        end
    end

    // transform schedule
    logic       lead;
    logic [1:0] lead_fft;
    logic       bfly_valid;
    logic [2:0] bfly_stage;
    logic [7:0] bfly_index;
    logic [1:0] bfly_fft;
    logic       power_valid;
    logic       power_full;
    logic [8:0] power_count;
    logic       power_last;

    fft_schedule u_schedule (
        .clk         (clk),
        .rst_n       (rst_n),
        .launch      (launch),
        .lead        (lead),
        .lead_fft    (lead_fft),
        .bfly_valid  (bfly_valid),
        .bfly_stage  (bfly_stage),
        .bfly_index  (bfly_index),
        .bfly_fft    (bfly_fft),
        .power_valid (power_valid),
        .power_full  (power_full),
        .power_count (power_count),
        .power_last  (power_last)
    );

    // butterfly for stages 1 to 8
    logic             snap_read;
    logic [8:0]       snap_read_addr;
    logic [1:0]       bfly_read_en;
    logic [1:0][7:0]  bfly_read_addr;
    logic             square_enable;
    logic [11:0]      square_re;
    logic [11:0]      square_im;
    logic [22:0]      square_sum;
    logic             power_read_en;
    logic [7:0]       power_read_addr;

    fft_butterfly u_butterfly (
        .clk           (clk),
        .rst_n         (rst_n),
        .issue_valid   (bfly_valid),
        .issue_stage   (bfly_stage),
        .issue_index   (bfly_index),
        .issue_fft     (bfly_fft),
        .lead          (lead),
        .lead_fft      (lead_fft),
        .snap_read     (snap_read),
        .snap_addr     (snap_read_addr),
        .snap_rdata    (snap_rdata),
        .read_en       (bfly_read_en),
        .read_addr     (bfly_read_addr),
        .read_data     (fft_a_rdata),
        .write_en      (fft_b_en),
        .write_addr    (fft_b_addr),
        .write_data    (fft_b_wdata),
        .square_enable (square_enable),
        .square_re     (square_re),
        .square_im     (square_im),
        .square_sum    (square_sum),
        .other_read    (power_read_en),
        .other_addr    (power_read_addr)
    );

    // stage 9 and power accumulation
    logic        power_a_en;
    logic        power_a_we;
    logic [8:0]  power_a_addr;
    logic        power_b_en;
    logic [8:0]  power_b_addr;
    logic        search_go;

    power_accumulate u_power (
        .clk           (clk),
        .rst_n         (rst_n),
        .issue_valid   (power_valid),
        .issue_full    (power_full),
        .issue_count   (power_count),
        .issue_last    (power_last),
        .read_en       (power_read_en),
        .read_addr     (power_read_addr),
        .read_data     (fft_a_rdata),
        .square_enable (square_enable),
        .square_re     (square_re),
        .square_im     (square_im),
        .square_sum    (square_sum),
        .psd_a_en      (power_a_en),
        .psd_a_we      (power_a_we),
        .psd_a_addr    (power_a_addr),
        .psd_a_wdata   (psd_a_wdata),
        .psd_a_rdata   (psd_a_rdata[24:0]),
        .psd_b_en      (power_b_en),
        .psd_b_addr    (power_b_addr),
        .psd_b_wdata   (psd_b_wdata),
        .search_go     (search_go)
    );

    // peak search and refinement
    logic                     search_read;
    logic [7:0]               search_pair;
    logic                     search_done;
    logic [NOTCHES-1:0]       entry_valid;
    logic [NOTCHES-1:0][8:0]  entry_bin;
    logic [NOTCHES-1:0][24:0] entry_power;
    logic [NOTCHES-1:0][24:0] entry_neighbour;
    logic [NOTCHES-1:0]       entry_upper;
    logic                     refine_busy;
    logic [NOTCHES-1:0][19:0] refine_freq;

    peak_search #(
        .NOTCHES (NOTCHES)
    ) u_search (
        .clk             (clk),
        .rst_n           (rst_n),
        .go              (search_go),
        .threshold       (cfg_threshold),
        .fixed_active    (st_fixed_active),
        .fixed_freq      (st_freq),
        .read_en         (search_read),
        .read_pair       (search_pair),
        .psd_a_rdata     (psd_a_rdata[24:0]),
        .psd_b_rdata     (psd_b_rdata[24:0]),
        .done            (search_done),
        .entry_valid     (entry_valid),
        .entry_bin       (entry_bin),
        .entry_power     (entry_power),
        .entry_neighbour (entry_neighbour),
        .entry_upper     (entry_upper)
    );

    peak_refine #(
        .NOTCHES (NOTCHES)
    ) u_refine (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (search_done),
        .entry_valid     (entry_valid),
        .entry_bin       (entry_bin),
        .entry_power     (entry_power),
        .entry_neighbour (entry_neighbour),
        .entry_upper     (entry_upper),
        .busy            (refine_busy),
        .freq            (refine_freq)
    );

    // publish at the fixed cycle; peaks not found read as zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pk_valid <= '0;
            pk_bin   <= '0;
            pk_power <= '0;
            pk_freq  <= '0;
        end else if (finish) begin
            pk_valid <= entry_valid;
            for (int i = 0; i < NOTCHES; i++) begin
                pk_bin[i]   <= entry_valid[i] ? entry_bin[i] : 9'd0;
                pk_power[i] <= entry_valid[i] ? entry_power[i] : 25'd0;
                pk_freq[i]  <= entry_valid[i] ? refine_freq[i] : 20'd0;
            end
        end
    end

    // the search and refinement end before the results are published
    always_ff @(posedge clk) begin
        assert (!(finish & (refine_busy | search_read)));
    end

    // memory ports
    assign snap_en    = capture | snap_read;
    assign snap_we    = capture;
    assign snap_addr  = capture ? tick[8:0] : snap_read_addr;
    assign snap_wdata = raw_data;

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            fft_a_en[k]   = bfly_read_en[k] | power_read_en;
            fft_a_addr[k] = power_read_en ? power_read_addr : bfly_read_addr[k];
        end
    end

    assign psd_a_en   = power_a_en | search_read;
    assign psd_a_we   = power_a_we;
    assign psd_a_addr = search_read ? {search_pair, 1'b0} : power_a_addr;
    assign psd_b_en   = power_b_en | search_read;
    assign psd_b_we   = power_b_en;
    assign psd_b_addr = search_read ? {search_pair, 1'b1} : power_b_addr;

endmodule
