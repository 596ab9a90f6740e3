// AHB-Lite register file

module regs #(
    parameter int NOTCHES = 2
) (
    input  logic                      clk,
    input  logic                      rst_n,

    // AHB-Lite slave
    input  logic                      ahb_hsel,
    input  logic [11:0]               ahb_haddr,
    input  logic [1:0]                ahb_htrans,
    input  logic                      ahb_hwrite,
    input  logic [2:0]                ahb_hsize,
    input  logic [2:0]                ahb_hburst,
    input  logic [3:0]                ahb_hprot,
    input  logic [31:0]               ahb_hwdata,
    input  logic                      ahb_hready,
    output logic [31:0]               ahb_hrdata,
    output logic                      ahb_hreadyout,
    output logic                      ahb_hresp,
    output logic                      irq,

    // configuration to the crossing
    input  logic                      core_ready,
    output logic                      cfg_send,
    input  logic                      cfg_taken,
    output logic                      hunt_start,
    output logic                      auto_pick,
    output logic [31:0]               threshold,
    output logic [9:0]                cir_symbols,
    output logic                      loop_en,
    output logic [4:0]                loop_step,
    output logic [NOTCHES-1:0]        enable,
    output logic [NOTCHES-1:0]        fixed,
    output logic [NOTCHES-1:0]        adapt,
    output logic [NOTCHES-1:0][4:0]   mu,
    output logic                      cmd_spectrum,
    output logic [NOTCHES-1:0]        freq_wr,
    output logic [NOTCHES-1:0][19:0]  freq_val,
    output logic [NOTCHES-1:0]        amp_wr,
    output logic [NOTCHES-1:0][31:0]  amp_val,

    // status from the crossing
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

    // word addresses
    localparam logic [9:0] ADDR_ID          = 10'h000;
    localparam logic [9:0] ADDR_CTRL        = 10'h001;
    localparam logic [9:0] ADDR_COMMAND     = 10'h002;
    localparam logic [9:0] ADDR_STATUS      = 10'h003;
    localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h004;
    localparam logic [9:0] ADDR_THRESHOLD   = 10'h005;
    localparam logic [9:0] ADDR_CIR_SYMBOLS = 10'h006;
    localparam logic [9:0] ADDR_LOOP        = 10'h007;
    localparam logic [31:0] ID_VALUE        = 32'h4E42_4953;

    // PEAK_BIN(c) at 0x040 + 16c, then PEAK_POWER and PEAK_FREQ
    function automatic logic [9:0] peak_addr(input int peak, input int offset);
        return 10'(16 + 4 * peak + offset);
    endfunction

    // NOTCH_CTRL(k) at 0x100 + 32k, then NOTCH_FREQ, NOTCH_AMP and NOTCH_STATE
    function automatic logic [9:0] notch_addr(input int notch, input int offset);
        return 10'(64 + 8 * notch + offset);
    endfunction

    // decode the address phase
    logic [9:0] addr_word;
    logic       start;
    logic       malformed;
    logic       command_addr;
    logic       refused;

    assign addr_word = ahb_haddr[11:2];
    assign start     = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign malformed = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

    always_comb begin
        command_addr = (addr_word == ADDR_COMMAND);
        for (int k = 0; k < NOTCHES; k++) begin
            command_addr = command_addr | (addr_word == notch_addr(k, 1)) | (addr_word == notch_addr(k, 2));
        end
    end

    // refuse commands while the core cannot take them
    assign refused = malformed | (ahb_hwrite & command_addr & ~core_ready);

    // track the data phase and the two-cycle ERROR response
    logic [9:0] data_addr;
    logic       write_phase;
    logic       error_first;
    logic       error_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_addr    <= '0;
            write_phase  <= 1'b0;
            error_first  <= 1'b0;
            error_second <= 1'b0;
        end else begin
            write_phase  <= start & ahb_hwrite & ~refused;
            error_first  <= start & refused;
            error_second <= error_first;
            if (start) begin
                data_addr <= addr_word;
            end
        end
    end

    assign ahb_hreadyout = ~error_first;
    assign ahb_hresp     = error_first | error_second;

    // decode the write strobes
    logic               write_ctrl;
    logic               write_command;
    logic               write_status;
    logic               write_irq_enable;
    logic               write_threshold;
    logic               write_cir_symbols;
    logic               write_loop;
    logic [NOTCHES-1:0] write_notch_ctrl;
    logic [NOTCHES-1:0] write_notch_freq;
    logic [NOTCHES-1:0] write_notch_amp;

    assign write_ctrl        = write_phase & (data_addr == ADDR_CTRL);
    assign write_command     = write_phase & (data_addr == ADDR_COMMAND);
    assign write_status      = write_phase & (data_addr == ADDR_STATUS);
    assign write_irq_enable  = write_phase & (data_addr == ADDR_IRQ_ENABLE);
    assign write_threshold   = write_phase & (data_addr == ADDR_THRESHOLD);
    assign write_cir_symbols = write_phase & (data_addr == ADDR_CIR_SYMBOLS);
    assign write_loop        = write_phase & (data_addr == ADDR_LOOP);

    always_comb begin
        for (int k = 0; k < NOTCHES; k++) begin
            write_notch_ctrl[k] = write_phase & (data_addr == notch_addr(k, 0));
            write_notch_freq[k] = write_phase & (data_addr == notch_addr(k, 1));
            write_notch_amp[k]  = write_phase & (data_addr == notch_addr(k, 2));
        end
    end

    // store the configuration
    logic irq_enable_done;
    logic irq_enable_overrun;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hunt_start         <= 1'b0;
            auto_pick          <= 1'b0;
            irq_enable_done    <= 1'b0;
            irq_enable_overrun <= 1'b0;
            threshold          <= 32'h0010_0000;
            cir_symbols        <= 10'd63;
            loop_step          <= 5'd4;
            loop_en            <= 1'b0;
            enable             <= '0;
            fixed              <= '0;
            adapt              <= '0;
            mu                 <= {NOTCHES{5'd12}};
            freq_val           <= '0;
            amp_val            <= '0;
        end else begin
            if (write_ctrl) begin
                hunt_start <= ahb_hwdata[0];
                auto_pick  <= ahb_hwdata[1];
            end
            if (write_irq_enable) begin
                irq_enable_done    <= ahb_hwdata[1];
                irq_enable_overrun <= ahb_hwdata[3];
            end
            if (write_threshold) begin
                threshold <= ahb_hwdata;
            end
            if (write_cir_symbols) begin
                cir_symbols <= ahb_hwdata[9:0];
            end
            if (write_loop) begin
                loop_step <= ahb_hwdata[4:0];
                loop_en   <= ahb_hwdata[8];
            end
            for (int k = 0; k < NOTCHES; k++) begin
                if (write_notch_ctrl[k]) begin
                    enable[k] <= ahb_hwdata[0];
                    fixed[k]  <= ahb_hwdata[1];
                    adapt[k]  <= ahb_hwdata[2];
                    mu[k]     <= ahb_hwdata[12:8];
                end
                if (write_notch_freq[k]) begin
                    freq_val[k] <= ahb_hwdata[19:0];
                end
                if (write_notch_amp[k]) begin
                    amp_val[k] <= ahb_hwdata;
                end
            end
        end
    end

    // Commands wait for the crossing to take them. A write in the cycle of
    // the take misses that bundle, so the write wins and goes in the next.
    // Commands still waiting when the core resets are dropped.
    logic config_changed;
    logic config_write;

    assign config_write = write_ctrl | write_threshold | write_cir_symbols | write_loop | (|write_notch_ctrl);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_changed <= 1'b1;
            cmd_spectrum   <= 1'b0;
            freq_wr        <= '0;
            amp_wr         <= '0;
        end else begin
            if (config_write) begin
                config_changed <= 1'b1;
            end else if (cfg_taken) begin
                config_changed <= 1'b0;
            end

            if (!core_ready) begin
                cmd_spectrum <= 1'b0;
            end else if (write_command & ahb_hwdata[0]) begin
                cmd_spectrum <= 1'b1;
            end else if (cfg_taken) begin
                cmd_spectrum <= 1'b0;
            end

            for (int k = 0; k < NOTCHES; k++) begin
                if (!core_ready) begin
                    freq_wr[k] <= 1'b0;
                end else if (write_notch_freq[k]) begin
                    freq_wr[k] <= 1'b1;
                end else if (cfg_taken) begin
                    freq_wr[k] <= 1'b0;
                end

                if (!core_ready) begin
                    amp_wr[k] <= 1'b0;
                end else if (write_notch_amp[k]) begin
                    amp_wr[k] <= 1'b1;
                end else if (cfg_taken) begin
                    amp_wr[k] <= 1'b0;
                end
            end
        end
    end

    // send while anything waits, and keep sending until the core is ready
    assign cfg_send = config_changed | cmd_spectrum | (|freq_wr) | (|amp_wr) | ~core_ready;

    // hold status events, an event wins over a clear in the same cycle
    logic spectrum_done;
    logic overrun;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spectrum_done <= 1'b0;
            overrun       <= 1'b0;
        end else begin
            if (!core_ready) begin
                spectrum_done <= 1'b0;
            end else if (evt_spec_done) begin
                spectrum_done <= 1'b1;
            end else if (write_status & ahb_hwdata[1]) begin
                spectrum_done <= 1'b0;
            end

            if (!core_ready) begin
                overrun <= 1'b0;
            end else if (evt_overrun) begin
                overrun <= 1'b1;
            end else if (write_status & ahb_hwdata[3]) begin
                overrun <= 1'b0;
            end
        end
    end

    // drive the interrupt from a flop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= (spectrum_done & irq_enable_done) | (overrun & irq_enable_overrun);
        end
    end

    // select read data, core values read as zero until the core is ready
    logic [31:0] status_word;

    assign status_word = {26'd0, cfg_send, core_ready, overrun, cir_busy & core_ready, spectrum_done, spec_busy & core_ready};

    always_comb begin
        ahb_hrdata = '0;
        case (data_addr)
            ADDR_ID:          ahb_hrdata = ID_VALUE;
            ADDR_CTRL:        ahb_hrdata = {30'd0, auto_pick, hunt_start};
            ADDR_STATUS:      ahb_hrdata = status_word;
            ADDR_IRQ_ENABLE:  ahb_hrdata = {28'd0, irq_enable_overrun, 1'b0, irq_enable_done, 1'b0};
            ADDR_THRESHOLD:   ahb_hrdata = threshold;
            ADDR_CIR_SYMBOLS: ahb_hrdata = {22'd0, cir_symbols};
            ADDR_LOOP:        ahb_hrdata = {23'd0, loop_en, 3'd0, loop_step};
            default:          ahb_hrdata = '0;
        endcase
        for (int k = 0; k < NOTCHES; k++) begin
            if (data_addr == peak_addr(k, 0)) begin
                ahb_hrdata = {pk_valid[k], 22'd0, pk_bin[k]} & {32{core_ready}};
            end
            if (data_addr == peak_addr(k, 1)) begin
                ahb_hrdata = {7'd0, pk_power[k]} & {32{core_ready}};
            end
            if (data_addr == peak_addr(k, 2)) begin
                ahb_hrdata = {12'd0, pk_freq[k]} & {32{core_ready}};
            end
            if (data_addr == notch_addr(k, 0)) begin
                ahb_hrdata = {19'd0, mu[k], 5'd0, adapt[k], fixed[k], enable[k]};
            end
            if (data_addr == notch_addr(k, 1)) begin
                ahb_hrdata = {12'd0, st_freq[k]} & {32{core_ready}};
            end
            if (data_addr == notch_addr(k, 2)) begin
                ahb_hrdata = st_amp[k] & {32{core_ready}};
            end
            if (data_addr == notch_addr(k, 3)) begin
                ahb_hrdata = {31'd0, st_active[k] & core_ready};
            end
        end
    end

endmodule
