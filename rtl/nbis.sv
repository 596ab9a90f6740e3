// Narrowband-interference suppressor

module nbis #(
    parameter int NOTCHES = 1
) (
    // core clock and west sample input
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [63:0] adc_data,
    input  logic        adc_valid,
    input  logic        adc_sym,

    // east correlator links
    output logic [63:0] cor_smp_data,
    output logic        cor_smp_valid,
    output logic        cor_smp_sym,
    output logic [31:0] cor_tap_data,
    output logic        cor_tap_valid,
    output logic        cor_tap_last,
    input  logic        cor_tap_ready,
    input  logic        cor_hunt,
    input  logic        cor_acq,
    input  logic        cor_sfd,

    // north AHB-Lite slave
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        irq,

    // south test ports
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // chains are stitched after placement
    assign scan_out = '0;

    // core reset release
    logic core_rst_sync_n;

    reset_sync u_core_rst (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_sync_n)
    );

    // core configuration from the crossing
    logic                       configured;
    logic                       cfg_hunt_start;
    logic                       cfg_auto_pick;
    logic [31:0]                cfg_threshold;
    logic [9:0]                 cfg_cir_symbols;
    logic                       cfg_loop_en;
    logic [4:0]                 cfg_loop_step;
    logic [NOTCHES-1:0]         cfg_enable;
    logic [NOTCHES-1:0]         cfg_fixed;
    logic [NOTCHES-1:0]         cfg_adapt;
    logic [NOTCHES-1:0][4:0]    cfg_mu;
    logic                       cmd_spectrum;
    logic [NOTCHES-1:0]         freq_wr;
    logic [NOTCHES-1:0][19:0]   freq_val;
    logic [NOTCHES-1:0]         amp_wr;
    logic [NOTCHES-1:0][31:0]   amp_val;

    // core status to the crossing
    logic                       spec_busy;
    logic                       spec_done;
    logic                       cir_busy;
    logic                       evt_overrun;
    logic [NOTCHES-1:0]         pk_valid;
    logic [NOTCHES-1:0][8:0]    pk_bin;
    logic [NOTCHES-1:0][24:0]   pk_power;
    logic [NOTCHES-1:0][19:0]   pk_freq;
    logic [NOTCHES-1:0][19:0]   st_freq;
    logic [NOTCHES-1:0][31:0]   st_amp;
    logic [NOTCHES-1:0]         st_active;
    logic [NOTCHES-1:0]         st_fixed_active;

    // sample input and receiver events
    logic [63:0] in_data;
    logic        in_valid;
    logic        in_sym;
    logic [63:0] raw_data;
    logic        raw_valid;
    logic        raw_sym;
    logic        hunt_evt;
    logic        acq_evt;
    logic        sfd_evt;

    sample_in u_sample_in (
        .clk       (core_clk),
        .rst_n     (core_rst_sync_n),
        .adc_data  (adc_data),
        .adc_valid (adc_valid),
        .adc_sym   (adc_sym),
        .cor_hunt  (cor_hunt),
        .cor_acq   (cor_acq),
        .cor_sfd   (cor_sfd),
        .in_data   (in_data),
        .in_valid  (in_valid),
        .in_sym    (in_sym),
        .raw_data  (raw_data),
        .raw_valid (raw_valid),
        .raw_sym   (raw_sym),
        .hunt_evt  (hunt_evt),
        .acq_evt   (acq_evt),
        .sfd_evt   (sfd_evt)
    );

    // notch bank
    logic [63:0]                nb_data;
    logic                       nb_valid;
    logic                       nb_sym;
    logic                       res_first;
    logic                       res_add;
    logic                       res_word;
    logic                       res_last;
    logic [NOTCHES-1:0][47:0]   res_c;
    logic [NOTCHES-1:0][19:0]   res_freq;
    logic [NOTCHES-1:0]         res_active;

    notch_bank #(
        .NOTCHES (NOTCHES)
    ) u_notch_bank (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .in_data         (in_data),
        .in_valid        (in_valid),
        .in_sym          (in_sym),
        .configured      (configured),
        .cfg_enable      (cfg_enable),
        .cfg_fixed       (cfg_fixed),
        .cfg_adapt       (cfg_adapt),
        .cfg_mu          (cfg_mu),
        .cfg_loop_en     (cfg_loop_en),
        .cfg_loop_step   (cfg_loop_step),
        .cfg_auto_pick   (cfg_auto_pick),
        .freq_wr         (freq_wr),
        .freq_val        (freq_val),
        .amp_wr          (amp_wr),
        .amp_val         (amp_val),
        .cir_busy        (cir_busy),
        .spec_done       (spec_done),
        .pk_valid        (pk_valid),
        .pk_bin          (pk_bin),
        .pk_freq         (pk_freq),
        .res_first       (res_first),
        .res_add         (res_add),
        .res_word        (res_word),
        .res_last        (res_last),
        .nb_data         (nb_data),
        .nb_valid        (nb_valid),
        .nb_sym          (nb_sym),
        .st_freq         (st_freq),
        .st_amp          (st_amp),
        .st_active       (st_active),
        .st_fixed_active (st_fixed_active),
        .res_c           (res_c),
        .res_freq        (res_freq),
        .res_active      (res_active)
    );

    // notched bus to the east edge
    logic [63:0] mid_data;
    logic        mid_valid;
    logic        mid_sym;

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            mid_data      <= '0;
            mid_valid     <= 1'b0;
            mid_sym       <= 1'b0;
            cor_smp_data  <= '0;
            cor_smp_valid <= 1'b0;
            cor_smp_sym   <= 1'b0;
        end else begin
            mid_data      <= nb_data;
            mid_valid     <= nb_valid;
            mid_sym       <= nb_sym;
            cor_smp_data  <= mid_data;
            cor_smp_valid <= mid_valid;
            cor_smp_sym   <= mid_sym;
        end
    end

    // spectrum engine and its memories
    logic        snap_en;
    logic        snap_we;
    logic [8:0]  snap_addr;
    logic [63:0] snap_wdata;
    logic [63:0] snap_rdata;
    logic [1:0]        fft_a_en;
    logic [1:0][7:0]   fft_a_addr;
    logic [1:0][31:0]  fft_a_rdata;
    logic [1:0]        fft_b_en;
    logic [1:0][7:0]   fft_b_addr;
    logic [1:0][31:0]  fft_b_wdata;
    logic        psd_a_en;
    logic        psd_a_we;
    logic [8:0]  psd_a_addr;
    logic [31:0] psd_a_wdata;
    logic [31:0] psd_a_rdata;
    logic        psd_b_en;
    logic        psd_b_we;
    logic [8:0]  psd_b_addr;
    logic [31:0] psd_b_wdata;
    logic [31:0] psd_b_rdata;

    detector #(
        .NOTCHES (NOTCHES)
    ) u_detector (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .raw_data        (raw_data),
        .raw_valid       (raw_valid),
        .raw_sym         (raw_sym),
        .hunt_evt        (hunt_evt),
        .cmd_spectrum    (cmd_spectrum),
        .configured      (configured),
        .cfg_hunt_start  (cfg_hunt_start),
        .cfg_threshold   (cfg_threshold),
        .st_fixed_active (st_fixed_active),
        .st_freq         (st_freq),
        .spec_busy       (spec_busy),
        .spec_done       (spec_done),
        .pk_valid        (pk_valid),
        .pk_bin          (pk_bin),
        .pk_power        (pk_power),
        .pk_freq         (pk_freq),
        .snap_en         (snap_en),
        .snap_we         (snap_we),
        .snap_addr       (snap_addr),
        .snap_wdata      (snap_wdata),
        .snap_rdata      (snap_rdata),
        .fft_a_en        (fft_a_en),
        .fft_a_addr      (fft_a_addr),
        .fft_a_rdata     (fft_a_rdata),
        .fft_b_en        (fft_b_en),
        .fft_b_addr      (fft_b_addr),
        .fft_b_wdata     (fft_b_wdata),
        .psd_a_en        (psd_a_en),
        .psd_a_we        (psd_a_we),
        .psd_a_addr      (psd_a_addr),
        .psd_a_wdata     (psd_a_wdata),
        .psd_a_rdata     (psd_a_rdata),
        .psd_b_en        (psd_b_en),
        .psd_b_we        (psd_b_we),
        .psd_b_addr      (psd_b_addr),
        .psd_b_wdata     (psd_b_wdata),
        .psd_b_rdata     (psd_b_rdata)
    );

    sram_sp512x64 u_snap (
        .clk   (core_clk),
        .en    (snap_en),
        .we    (snap_we),
        .addr  (snap_addr),
        .wdata (snap_wdata),
        .rdata (snap_rdata)
    );

    sram_tp256x32 u_fft0 (
        .clk     (core_clk),
        .a_en    (fft_a_en[0]),
        .a_addr  (fft_a_addr[0]),
        .a_rdata (fft_a_rdata[0]),
        .b_en    (fft_b_en[0]),
        .b_addr  (fft_b_addr[0]),
        .b_wdata (fft_b_wdata[0])
    );

    sram_tp256x32 u_fft1 (
        .clk     (core_clk),
        .a_en    (fft_a_en[1]),
        .a_addr  (fft_a_addr[1]),
        .a_rdata (fft_a_rdata[1]),
        .b_en    (fft_b_en[1]),
        .b_addr  (fft_b_addr[1]),
        .b_wdata (fft_b_wdata[1])
    );

    sram_tp512x32 u_psd (
        .clk     (core_clk),
        .a_en    (psd_a_en),
        .a_we    (psd_a_we),
        .a_addr  (psd_a_addr),
        .a_wdata (psd_a_wdata),
        .a_rdata (psd_a_rdata),
        .b_en    (psd_b_en),
        .b_we    (psd_b_we),
        .b_addr  (psd_b_addr),
        .b_wdata (psd_b_wdata),
        .b_rdata (psd_b_rdata)
    );

    // CIR accumulator, banks and regenerator
    logic [3:0]        cir_a_en;
    logic [3:0][7:0]   cir_a_addr;
    logic [3:0][31:0]  cir_a_rdata;
    logic [3:0]        cir_b_en;
    logic [3:0][7:0]   cir_b_addr;
    logic [3:0][31:0]  cir_b_wdata;
    logic              rg_start;
    logic              rg_abandon;
    logic              rg_done;
    logic              rg_en;
    logic [6:0]        rg_addr;
    logic [127:0]      rg_data;

    cir_accum u_cir_accum (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .nb_data         (nb_data),
        .nb_valid        (nb_valid),
        .nb_sym          (nb_sym),
        .hunt_evt        (hunt_evt),
        .acq_evt         (acq_evt),
        .sfd_evt         (sfd_evt),
        .configured      (configured),
        .cfg_cir_symbols (cfg_cir_symbols),
        .cir_busy        (cir_busy),
        .res_first       (res_first),
        .res_add         (res_add),
        .res_word        (res_word),
        .res_last        (res_last),
        .rg_start        (rg_start),
        .rg_abandon      (rg_abandon),
        .rg_done         (rg_done),
        .rg_en           (rg_en),
        .rg_addr         (rg_addr),
        .rg_data         (rg_data),
        .cir_a_en        (cir_a_en),
        .cir_a_addr      (cir_a_addr),
        .cir_a_rdata     (cir_a_rdata),
        .cir_b_en        (cir_b_en),
        .cir_b_addr      (cir_b_addr),
        .cir_b_wdata     (cir_b_wdata)
    );

    sram_tp256x32 u_cir0 (
        .clk     (core_clk),
        .a_en    (cir_a_en[0]),
        .a_addr  (cir_a_addr[0]),
        .a_rdata (cir_a_rdata[0]),
        .b_en    (cir_b_en[0]),
        .b_addr  (cir_b_addr[0]),
        .b_wdata (cir_b_wdata[0])
    );

    sram_tp256x32 u_cir1 (
        .clk     (core_clk),
        .a_en    (cir_a_en[1]),
        .a_addr  (cir_a_addr[1]),
        .a_rdata (cir_a_rdata[1]),
        .b_en    (cir_b_en[1]),
        .b_addr  (cir_b_addr[1]),
        .b_wdata (cir_b_wdata[1])
    );

    sram_tp256x32 u_cir2 (
        .clk     (core_clk),
        .a_en    (cir_a_en[2]),
        .a_addr  (cir_a_addr[2]),
        .a_rdata (cir_a_rdata[2]),
        .b_en    (cir_b_en[2]),
        .b_addr  (cir_b_addr[2]),
        .b_wdata (cir_b_wdata[2])
    );

    sram_tp256x32 u_cir3 (
        .clk     (core_clk),
        .a_en    (cir_a_en[3]),
        .a_addr  (cir_a_addr[3]),
        .a_rdata (cir_a_rdata[3]),
        .b_en    (cir_b_en[3]),
        .b_addr  (cir_b_addr[3]),
        .b_wdata (cir_b_wdata[3])
    );

    regenerator #(
        .NOTCHES (NOTCHES)
    ) u_regenerator (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .rg_start      (rg_start),
        .rg_abandon    (rg_abandon),
        .rg_done       (rg_done),
        .rg_en         (rg_en),
        .rg_addr       (rg_addr),
        .rg_data       (rg_data),
        .res_c         (res_c),
        .res_freq      (res_freq),
        .res_active    (res_active),
        .evt_overrun   (evt_overrun),
        .cor_tap_data  (cor_tap_data),
        .cor_tap_valid (cor_tap_valid),
        .cor_tap_last  (cor_tap_last),
        .cor_tap_ready (cor_tap_ready)
    );

    // fabric register file
    logic                       f_core_ready;
    logic                       f_cfg_send;
    logic                       f_cfg_taken;
    logic                       f_hunt_start;
    logic                       f_auto_pick;
    logic [31:0]                f_threshold;
    logic [9:0]                 f_cir_symbols;
    logic                       f_loop_en;
    logic [4:0]                 f_loop_step;
    logic [NOTCHES-1:0]         f_enable;
    logic [NOTCHES-1:0]         f_fixed;
    logic [NOTCHES-1:0]         f_adapt;
    logic [NOTCHES-1:0][4:0]    f_mu;
    logic                       f_cmd_spectrum;
    logic [NOTCHES-1:0]         f_freq_wr;
    logic [NOTCHES-1:0][19:0]   f_freq_val;
    logic [NOTCHES-1:0]         f_amp_wr;
    logic [NOTCHES-1:0][31:0]   f_amp_val;
    logic                       f_spec_busy;
    logic                       f_cir_busy;
    logic                       f_evt_spec_done;
    logic                       f_evt_overrun;
    logic [NOTCHES-1:0]         f_pk_valid;
    logic [NOTCHES-1:0][8:0]    f_pk_bin;
    logic [NOTCHES-1:0][24:0]   f_pk_power;
    logic [NOTCHES-1:0][19:0]   f_pk_freq;
    logic [NOTCHES-1:0][19:0]   f_st_freq;
    logic [NOTCHES-1:0][31:0]   f_st_amp;
    logic [NOTCHES-1:0]         f_st_active;

    regs #(
        .NOTCHES (NOTCHES)
    ) u_regs (
        .clk           (fab_clk),
        .rst_n         (fab_rst_n),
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
        .core_ready    (f_core_ready),
        .cfg_send      (f_cfg_send),
        .cfg_taken     (f_cfg_taken),
        .hunt_start    (f_hunt_start),
        .auto_pick     (f_auto_pick),
        .threshold     (f_threshold),
        .cir_symbols   (f_cir_symbols),
        .loop_en       (f_loop_en),
        .loop_step     (f_loop_step),
        .enable        (f_enable),
        .fixed         (f_fixed),
        .adapt         (f_adapt),
        .mu            (f_mu),
        .cmd_spectrum  (f_cmd_spectrum),
        .freq_wr       (f_freq_wr),
        .freq_val      (f_freq_val),
        .amp_wr        (f_amp_wr),
        .amp_val       (f_amp_val),
        .spec_busy     (f_spec_busy),
        .cir_busy      (f_cir_busy),
        .evt_spec_done (f_evt_spec_done),
        .evt_overrun   (f_evt_overrun),
        .pk_valid      (f_pk_valid),
        .pk_bin        (f_pk_bin),
        .pk_power      (f_pk_power),
        .pk_freq       (f_pk_freq),
        .st_freq       (f_st_freq),
        .st_amp        (f_st_amp),
        .st_active     (f_st_active)
    );

    // clock-domain crossings
    cdc #(
        .NOTCHES (NOTCHES)
    ) u_cdc (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .core_rst_raw_n  (core_rst_n),
        .fab_clk         (fab_clk),
        .fab_rst_n       (fab_rst_n),
        .scan_mode       (scan_mode),
        .f_core_ready    (f_core_ready),
        .f_cfg_send      (f_cfg_send),
        .f_cfg_taken     (f_cfg_taken),
        .f_hunt_start    (f_hunt_start),
        .f_auto_pick     (f_auto_pick),
        .f_threshold     (f_threshold),
        .f_cir_symbols   (f_cir_symbols),
        .f_loop_en       (f_loop_en),
        .f_loop_step     (f_loop_step),
        .f_enable        (f_enable),
        .f_fixed         (f_fixed),
        .f_adapt         (f_adapt),
        .f_mu            (f_mu),
        .f_cmd_spectrum  (f_cmd_spectrum),
        .f_freq_wr       (f_freq_wr),
        .f_freq_val      (f_freq_val),
        .f_amp_wr        (f_amp_wr),
        .f_amp_val       (f_amp_val),
        .f_spec_busy     (f_spec_busy),
        .f_cir_busy      (f_cir_busy),
        .f_evt_spec_done (f_evt_spec_done),
        .f_evt_overrun   (f_evt_overrun),
        .f_pk_valid      (f_pk_valid),
        .f_pk_bin        (f_pk_bin),
        .f_pk_power      (f_pk_power),
        .f_pk_freq       (f_pk_freq),
        .f_st_freq       (f_st_freq),
        .f_st_amp        (f_st_amp),
        .f_st_active     (f_st_active),
        .configured      (configured),
        .cfg_hunt_start  (cfg_hunt_start),
        .cfg_auto_pick   (cfg_auto_pick),
        .cfg_threshold   (cfg_threshold),
        .cfg_cir_symbols (cfg_cir_symbols),
        .cfg_loop_en     (cfg_loop_en),
        .cfg_loop_step   (cfg_loop_step),
        .cfg_enable      (cfg_enable),
        .cfg_fixed       (cfg_fixed),
        .cfg_adapt       (cfg_adapt),
        .cfg_mu          (cfg_mu),
        .cmd_spectrum    (cmd_spectrum),
        .freq_wr         (freq_wr),
        .freq_val        (freq_val),
        .amp_wr          (amp_wr),
        .amp_val         (amp_val),
        .spec_busy       (spec_busy),
        .cir_busy        (cir_busy),
        .evt_spec_done   (spec_done),
        .evt_overrun     (evt_overrun),
        .pk_valid        (pk_valid),
        .pk_bin          (pk_bin),
        .pk_power        (pk_power),
        .pk_freq         (pk_freq),
        .st_freq         (st_freq),
        .st_amp          (st_amp),
        .st_active       (st_active)
    );

endmodule
