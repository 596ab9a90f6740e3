// Clock gate activity monitor

module gate_monitor (
    input logic clock,
    input logic enable,
    input logic test_enable,
    input logic gated_clock,
    input logic running
);

    string  path;
    logic   latched_enable;
    logic   latched_test;
    logic   last_gated;
    longint open_edges;
    longint test_edges;
    longint closed_edges;
    longint reset_edges;
    longint unknown_edges;
    longint gated_edges;
    longint stray_edges;

    // name the gate, the monitor's parent
    initial begin
        string own;
        own = $sformatf("%m");
        path = own;
        for (int i = own.len() - 1; i > 0; i--) begin
            if (own[i] == ".") begin
                path = own.substr(0, i - 1);
                break;
            end
        end
    end

    // follow the cell's latch, open while the clock is low
    always @(clock or enable or test_enable) begin
        if (clock === 1'b0) begin
            latched_enable = enable;
            latched_test = test_enable;
        end
    end

    // classify every rising clock edge
    always @(posedge clock) begin
        if (clock === 1'b1) begin
            if (latched_enable === 1'b1) begin
                open_edges++;
            end else if (latched_test === 1'b1) begin
                test_edges++;
            end else if (latched_enable === 1'b0 && latched_test === 1'b0) begin
                if (running === 1'b1) begin
                    closed_edges++;
                end else begin
                    reset_edges++;
                end
            end else begin
                unknown_edges++;
            end
        end
    end

    // count the edges that reach the registers
    always @(gated_clock) begin
        if (last_gated === 1'b0 && gated_clock === 1'b1) begin
            gated_edges++;
            if (!(clock === 1'b1 && (latched_enable === 1'b1 || latched_test === 1'b1))) begin
                stray_edges++;
            end
        end
        last_gated = gated_clock;
    end

    final begin
        $display("GATE %s open %0d test %0d closed %0d reset %0d unknown %0d gated %0d stray %0d",
                 path, open_edges, test_edges, closed_edges, reset_edges, unknown_edges,
                 gated_edges, stray_edges);
    end

endmodule
