// Configuration and status crossings

module cdc #(
    parameter int NOTCHES = 2
) (
    input  logic                      core_clk,
    input  logic                      core_rst_n,
    input  logic                      core_rst_raw_n,
    input  logic                      fab_clk,
    input  logic                      fab_rst_n,
    input  logic                      scan_mode,

    // fabric side
    output logic                      f_core_ready,
    input  logic                      f_cfg_send,
    output logic                      f_cfg_taken,
    input  logic                      f_hunt_start,
    input  logic                      f_auto_pick,
    input  logic [31:0]               f_threshold,
    input  logic [9:0]                f_cir_symbols,
    input  logic                      f_loop_en,
    input  logic [4:0]                f_loop_step,
    input  logic [NOTCHES-1:0]        f_enable,
    input  logic [NOTCHES-1:0]        f_fixed,
    input  logic [NOTCHES-1:0]        f_adapt,
    input  logic [NOTCHES-1:0][4:0]   f_mu,
    input  logic                      f_cmd_spectrum,
    input  logic [NOTCHES-1:0]        f_freq_wr,
    input  logic [NOTCHES-1:0][19:0]  f_freq_val,
    input  logic [NOTCHES-1:0]        f_amp_wr,
    input  logic [NOTCHES-1:0][31:0]  f_amp_val,
    output logic                      f_spec_busy,
    output logic                      f_cir_busy,
    output logic                      f_evt_spec_done,
    output logic                      f_evt_overrun,
    output logic [NOTCHES-1:0]        f_pk_valid,
    output logic [NOTCHES-1:0][8:0]   f_pk_bin,
    output logic [NOTCHES-1:0][24:0]  f_pk_power,
    output logic [NOTCHES-1:0][19:0]  f_pk_freq,
    output logic [NOTCHES-1:0][19:0]  f_st_freq,
    output logic [NOTCHES-1:0][31:0]  f_st_amp,
    output logic [NOTCHES-1:0]        f_st_active,

    // core side
    output logic                      configured,
    output logic                      cfg_hunt_start,
    output logic                      cfg_auto_pick,
    output logic [31:0]               cfg_threshold,
    output logic [9:0]                cfg_cir_symbols,
    output logic                      cfg_loop_en,
    output logic [4:0]                cfg_loop_step,
    output logic [NOTCHES-1:0]        cfg_enable,
    output logic [NOTCHES-1:0]        cfg_fixed,
    output logic [NOTCHES-1:0]        cfg_adapt,
    output logic [NOTCHES-1:0][4:0]   cfg_mu,
    output logic                      cmd_spectrum,
    output logic [NOTCHES-1:0]        freq_wr,
    output logic [NOTCHES-1:0][19:0]  freq_val,
    output logic [NOTCHES-1:0]        amp_wr,
    output logic [NOTCHES-1:0][31:0]  amp_val,
    input  logic                      spec_busy,
    input  logic                      cir_busy,
    input  logic                      evt_spec_done,
    input  logic                      evt_overrun,
    input  logic [NOTCHES-1:0]        pk_valid,
    input  logic [NOTCHES-1:0][8:0]   pk_bin,
    input  logic [NOTCHES-1:0][24:0]  pk_power,
    input  logic [NOTCHES-1:0][19:0]  pk_freq,
    input  logic [NOTCHES-1:0][19:0]  st_freq,
    input  logic [NOTCHES-1:0][31:0]  st_amp,
    input  logic [NOTCHES-1:0]        st_active
);

    typedef struct packed {
        logic                     hunt_start;
        logic                     auto_pick;
        logic [31:0]              threshold;
        logic [9:0]               cir_symbols;
        logic                     loop_en;
        logic [4:0]               loop_step;
        logic [NOTCHES-1:0]       enable;
        logic [NOTCHES-1:0]       fixed;
        logic [NOTCHES-1:0]       adapt;
        logic [NOTCHES-1:0][4:0]  mu;
        logic                     cmd_spectrum;
        logic [NOTCHES-1:0]       freq_wr;
        logic [NOTCHES-1:0][19:0] freq_val;
        logic [NOTCHES-1:0]       amp_wr;
        logic [NOTCHES-1:0][31:0] amp_val;
    } config_t;

    typedef struct packed {
        logic                     spec_busy;
        logic                     cir_busy;
        logic                     spec_done;
        logic                     overrun;
        logic [NOTCHES-1:0]       pk_valid;
        logic [NOTCHES-1:0][8:0]  pk_bin;
        logic [NOTCHES-1:0][24:0] pk_power;
        logic [NOTCHES-1:0][19:0] pk_freq;
        logic [NOTCHES-1:0][19:0] st_freq;
        logic [NOTCHES-1:0][31:0] st_amp;
        logic [NOTCHES-1:0]       st_active;
    } status_t;

    // synchronize the core reset to the fabric clock
    logic fab_core_rst_n;

    reset_sync u_core_rst_fab (
        .clk       (fab_clk),
        .rst_in_n  (core_rst_raw_n),
        .scan_mode (scan_mode),
        .rst_out_n (fab_core_rst_n)
    );

    // After a reset on one side, the other side can still act on the old
    // request or acknowledge for a few of its own cycles. Each side keeps its
    // handshakes idle for 7 fabric or 15 core cycles after its own reset,
    // which covers that round trip with margin.
    logic [2:0] fab_settle;
    logic [3:0] core_settle;
    logic       fab_settled;
    logic       core_settled;

    assign fab_settled  = &fab_settle;
    assign core_settled = &core_settle;

    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            fab_settle <= '0;
        end else if (!fab_settled) begin
            fab_settle <= fab_settle + 3'd1;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_settle <= '0;
        end else if (!core_settled) begin
            core_settle <= core_settle + 4'd1;
        end
    end

    // send the configuration to the core
    config_t cfg_bundle;
    config_t cfg_held;
    logic    cfg_req;
    logic    cfg_ack;
    logic    cfg_done;
    logic    cfg_land;

    assign cfg_bundle.hunt_start   = f_hunt_start;
    assign cfg_bundle.auto_pick    = f_auto_pick;
    assign cfg_bundle.threshold    = f_threshold;
    assign cfg_bundle.cir_symbols  = f_cir_symbols;
    assign cfg_bundle.loop_en      = f_loop_en;
    assign cfg_bundle.loop_step    = f_loop_step;
    assign cfg_bundle.enable       = f_enable;
    assign cfg_bundle.fixed        = f_fixed;
    assign cfg_bundle.adapt        = f_adapt;
    assign cfg_bundle.mu           = f_mu;
    assign cfg_bundle.cmd_spectrum = f_cmd_spectrum;
    assign cfg_bundle.freq_wr      = f_freq_wr;
    assign cfg_bundle.freq_val     = f_freq_val;
    assign cfg_bundle.amp_wr       = f_amp_wr;
    assign cfg_bundle.amp_val      = f_amp_val;

    handshake_send #(
        .WIDTH ($bits(config_t))
    ) u_cfg_send (
        .clk     (fab_clk),
        .rst_n   (fab_rst_n),
        .settled (fab_settled),
        .send    (f_cfg_send & fab_core_rst_n),
        .data    (cfg_bundle),
        .ack     (cfg_ack),
        .taken   (f_cfg_taken),
        .done    (cfg_done),
        .req     (cfg_req),
        .held    (cfg_held)
    );

    handshake_receive u_cfg_receive (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .settled (core_settled),
        .req     (cfg_req),
        .land    (cfg_land),
        .ack     (cfg_ack)
    );

    // apply a landed bundle
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            configured      <= 1'b0;
            cfg_hunt_start  <= 1'b0;
            cfg_auto_pick   <= 1'b0;
            cfg_threshold   <= 32'h0010_0000;
            cfg_cir_symbols <= 10'd63;
            cfg_loop_en     <= 1'b0;
            cfg_loop_step   <= 5'd4;
            cfg_enable      <= '0;
            cfg_fixed       <= '0;
            cfg_adapt       <= '0;
            cfg_mu          <= {NOTCHES{5'd12}};
            freq_val        <= '0;
            amp_val         <= '0;
        end else if (cfg_land) begin
            configured      <= 1'b1;
            cfg_hunt_start  <= cfg_held.hunt_start;
            cfg_auto_pick   <= cfg_held.auto_pick;
            cfg_threshold   <= cfg_held.threshold;
            cfg_cir_symbols <= cfg_held.cir_symbols;
            cfg_loop_en     <= cfg_held.loop_en;
            cfg_loop_step   <= cfg_held.loop_step;
            cfg_enable      <= cfg_held.enable;
            cfg_fixed       <= cfg_held.fixed;
            cfg_adapt       <= cfg_held.adapt;
            cfg_mu          <= cfg_held.mu;
            freq_val        <= cfg_held.freq_val;
            amp_val         <= cfg_held.amp_val;
        end
    end

    // pulse the commands for one cycle
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cmd_spectrum <= 1'b0;
            freq_wr      <= '0;
            amp_wr       <= '0;
        end else begin
            cmd_spectrum <= cfg_land & cfg_held.cmd_spectrum;
            freq_wr      <= cfg_held.freq_wr & {NOTCHES{cfg_land}};
            amp_wr       <= cfg_held.amp_wr & {NOTCHES{cfg_land}};
        end
    end

    // The core is ready once a bundle taken after its reset has been
    // acknowledged. These flops follow the core reset, not the fabric reset,
    // so a fabric reset alone leaves the core ready.
    logic cfg_fresh;

    always_ff @(posedge fab_clk or negedge fab_core_rst_n) begin
        if (!fab_core_rst_n) begin
            cfg_fresh    <= 1'b0;
            f_core_ready <= 1'b0;
        end else begin
            if (f_cfg_taken) begin
                cfg_fresh <= 1'b1;
            end
            if (cfg_done & cfg_fresh) begin
                f_core_ready <= 1'b1;
            end
        end
    end

    // return status to the fabric
    status_t status_bundle;
    status_t status_held;
    logic    status_taken;
    logic    status_req;
    logic    status_ack;
    logic    status_land;
    logic    spec_done_pending;
    logic    overrun_pending;

    // hold events until a status transfer takes them
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spec_done_pending <= 1'b0;
            overrun_pending   <= 1'b0;
        end else begin
            spec_done_pending <= ~status_taken & (spec_done_pending | evt_spec_done);
            overrun_pending   <= ~status_taken & (overrun_pending | evt_overrun);
        end
    end

    assign status_bundle.spec_busy = spec_busy;
    assign status_bundle.cir_busy  = cir_busy;
    assign status_bundle.spec_done = spec_done_pending | evt_spec_done;
    assign status_bundle.overrun   = overrun_pending | evt_overrun;
    assign status_bundle.pk_valid  = pk_valid;
    assign status_bundle.pk_bin    = pk_bin;
    assign status_bundle.pk_power  = pk_power;
    assign status_bundle.pk_freq   = pk_freq;
    assign status_bundle.st_freq   = st_freq;
    assign status_bundle.st_amp    = st_amp;
    assign status_bundle.st_active = st_active;

    handshake_send #(
        .WIDTH ($bits(status_t))
    ) u_status_send (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .settled (core_settled),
        .send    (1'b1),
        .data    (status_bundle),
        .ack     (status_ack),
        .taken   (status_taken),
        .done    (),
        .req     (status_req),
        .held    (status_held)
    );

    handshake_receive u_status_receive (
        .clk     (fab_clk),
        .rst_n   (fab_rst_n),
        .settled (fab_settled),
        .req     (status_req),
        .land    (status_land),
        .ack     (status_ack)
    );

    // Keep the fabric copy of core status through a fabric reset, and clear
    // it with the core.
    always_ff @(posedge fab_clk or negedge fab_core_rst_n) begin
        if (!fab_core_rst_n) begin
            f_spec_busy <= 1'b0;
            f_cir_busy  <= 1'b0;
            f_pk_valid  <= '0;
            f_pk_bin    <= '0;
            f_pk_power  <= '0;
            f_pk_freq   <= '0;
            f_st_freq   <= '0;
            f_st_amp    <= '0;
            f_st_active <= '0;
        end else if (status_land) begin
            f_spec_busy <= status_held.spec_busy;
            f_cir_busy  <= status_held.cir_busy;
            f_pk_valid  <= status_held.pk_valid;
            f_pk_bin    <= status_held.pk_bin;
            f_pk_power  <= status_held.pk_power;
            f_pk_freq   <= status_held.pk_freq;
            f_st_freq   <= status_held.st_freq;
            f_st_amp    <= status_held.st_amp;
            f_st_active <= status_held.st_active;
        end
    end

    // deliver each event once
    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            f_evt_spec_done <= 1'b0;
            f_evt_overrun   <= 1'b0;
        end else begin
            f_evt_spec_done <= status_land & status_held.spec_done;
            f_evt_overrun   <= status_land & status_held.overrun;
        end
    end

endmodule
