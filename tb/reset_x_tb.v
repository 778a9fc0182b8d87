// Four-state reset check: no control output of pcs_rx (or pcs_lane with RESET_X_LANE) is X or Z after reset
`timescale 1ns/1ps

module reset_x_tb;

    localparam CORE_HALF = 0.47059;
    localparam LANE_HALF = 0.75294;
    localparam RING_HALF = 5.0;
    localparam RESET_NS = 200;
    localparam CHECK_FROM_NS = 100;
    localparam CYCLES_AFTER = 400;

    // Clocks
    // The lane clocks run at one nominal rate with a phase of their own.
    reg       core_clk = 1'b0;
    reg       ring_clk = 1'b0;
    reg [7:0] lane_clk = 8'd0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : lane_clocks
            initial begin
                #(0.19 * g + 0.05);
                forever #(LANE_HALF) lane_clk[g] = ~lane_clk[g];
            end
        end
    endgenerate

    // Inputs
    // Every input has a known value from time 0. The SerDes and FEC data are
    // pseudo-random, both flows deliver the same number of blocks, and the
    // ring carries idle flits.
    integer seed = 32'h0e5e_7001;

    reg  [1279:0] serdes_data;
    reg  [1027:0] fec_data;
    reg  [3:0]    fec_valid = 4'd0;
    reg  [7:0]    ring_in = 8'd0;
    integer       word;
    integer       blocks;

    initial begin
        for (word = 0; word < 40; word = word + 1)
            serdes_data[32 * word +: 32] = $random(seed);
        for (word = 0; word < 33; word = word + 1)
            fec_data[32 * word +: 32] = $random(seed);
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : serdes_lanes
            always @(posedge lane_clk[g])
                serdes_data[160 * g +: 160] <= {$random(seed), $random(seed), $random(seed),
                                                 $random(seed), $random(seed)};
        end
    endgenerate

    always @(posedge core_clk) begin
        for (word = 0; word < 33; word = word + 1)
            fec_data[32 * word +: 32] <= $random(seed);
        blocks = $unsigned($random(seed)) % 3;
        fec_valid <= {2{blocks == 2, blocks != 0}};
    end

    // Resets
    // The pins are asserted at time 0 and released together after RESET_NS.
    reg       core_rst_n = 1'b0;
    reg       ring_rst_n = 1'b0;
    reg [7:0] lane_rst_n = 8'd0;
    reg       core_rst = 1'b1;
    reg       ring_rst = 1'b1;

    initial begin
        #(RESET_NS);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        lane_rst_n = 8'hff;
    end

    // The partition's core and ring resets come from the top's synchronisers,
    // so they fall just after a clock edge of their own domain.
    initial begin
        #(RESET_NS);
        @(posedge core_clk) #0.05 core_rst = 1'b0;
    end

    initial begin
        #(RESET_NS);
        @(posedge ring_clk) #0.05 ring_rst = 1'b0;
    end

    // Design
`ifdef RESET_X_LANE
    wire [7:0]   ring_out;
    wire [163:0] lane_data;
    wire [3:0]   lane_valid;
    wire [3:0]   lane_up;
    wire [7:0]   scan_out;

    pcs_lane dut (
        .lane_clk(lane_clk[0]),
        .lane_rst_n(lane_rst_n[0]),
        .serdes_data(serdes_data[159:0]),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in(ring_in),
        .ring_out(ring_out),
        .ring_node(4'd1),
        .lane_data(lane_data),
        .lane_valid(lane_valid),
        .lane_up(lane_up),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    localparam OUTPUTS = 5;
    wire [OUTPUTS-1:0] unknown = {
        ^ring_out === 1'bx,
        ^lane_valid === 1'bx,
        ^lane_up === 1'bx,
        ^scan_out === 1'bx,
        // A marker flag must be known whenever its word is valid
        ^(lane_valid & {lane_data[163], lane_data[122], lane_data[81], lane_data[40]}) === 1'bx
    };
    reg [8*40-1:0] names [0:OUTPUTS-1];
    initial begin
        names[4] = "ring_out";
        names[3] = "lane_valid";
        names[2] = "lane_up";
        names[1] = "scan_out";
        names[0] = "lane_data marker flag of a valid word";
    end
`else
    wire [7:0]    ring_out;
    wire [1279:0] cw_data;
    wire          cw_valid;
    wire          cw_start;
    wire          cw_am;
    wire [1055:0] mac_data;
    wire [15:0]   mac_valid;
    wire [89:0]   scan_out;

    pcs_rx dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .lane_clk_0(lane_clk[0]), .lane_clk_1(lane_clk[1]), .lane_clk_2(lane_clk[2]), .lane_clk_3(lane_clk[3]),
        .lane_clk_4(lane_clk[4]), .lane_clk_5(lane_clk[5]), .lane_clk_6(lane_clk[6]), .lane_clk_7(lane_clk[7]),
        .lane_rst_n_0(lane_rst_n[0]), .lane_rst_n_1(lane_rst_n[1]), .lane_rst_n_2(lane_rst_n[2]),
        .lane_rst_n_3(lane_rst_n[3]), .lane_rst_n_4(lane_rst_n[4]), .lane_rst_n_5(lane_rst_n[5]),
        .lane_rst_n_6(lane_rst_n[6]), .lane_rst_n_7(lane_rst_n[7]),
        .serdes_data_0(serdes_data[159:0]),
        .serdes_data_1(serdes_data[319:160]),
        .serdes_data_2(serdes_data[479:320]),
        .serdes_data_3(serdes_data[639:480]),
        .serdes_data_4(serdes_data[799:640]),
        .serdes_data_5(serdes_data[959:800]),
        .serdes_data_6(serdes_data[1119:960]),
        .serdes_data_7(serdes_data[1279:1120]),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in(ring_in),
        .ring_out(ring_out),
        .cw_data(cw_data),
        .cw_valid(cw_valid),
        .cw_start(cw_start),
        .cw_am(cw_am),
        .fec_data(fec_data),
        .fec_valid(fec_valid),
        .fec_am(4'd0),
        .mac_data(mac_data),
        .mac_valid(mac_valid),
        .scan_en(1'b0),
        .scan_in(90'd0),
        .scan_out(scan_out)
    );

    localparam OUTPUTS = 6;
    wire [OUTPUTS-1:0] unknown = {
        ^ring_out === 1'bx,
        cw_valid !== 1'b0 && cw_valid !== 1'b1,
        cw_start !== 1'b0 && cw_start !== 1'b1,
        cw_am !== 1'b0 && cw_am !== 1'b1,
        ^mac_valid === 1'bx,
        ^scan_out === 1'bx
    };
    reg [8*40-1:0] names [0:OUTPUTS-1];
    initial begin
        names[5] = "ring_out";
        names[4] = "cw_valid";
        names[3] = "cw_start";
        names[2] = "cw_am";
        names[1] = "mac_valid";
        names[0] = "scan_out";
    end
`endif

    // Check
    // Control outputs are sampled on every falling core edge, from half-way
    // through the reset to CYCLES_AFTER core cycles after its release.
    reg [OUTPUTS-1:0] reported = {OUTPUTS{1'b0}};
    integer samples = 0;
    integer cycles_after = 0;
    integer failures = 0;
    integer i;

    always @(negedge core_clk) begin
        if ($realtime >= CHECK_FROM_NS) begin
            samples = samples + 1;
            for (i = 0; i < OUTPUTS; i = i + 1)
                if (unknown[i] && !reported[i]) begin
                    $display("FAIL %0s is X or Z at %0.3f ns, %0s the reset release",
                             names[i], $realtime, $realtime < RESET_NS ? "before" : "after");
                    reported[i] = 1'b1;
                    failures = failures + 1;
                end
        end
        if ($realtime > RESET_NS)
            cycles_after = cycles_after + 1;
        if (cycles_after == CYCLES_AFTER) begin
            if (failures != 0)
                $fatal(1, "reset X: %0d of %0d control outputs X or Z", failures, OUTPUTS);
            $display("reset X: every control output known in %0d samples, %0d ns to %0.3f ns",
                     samples, CHECK_FROM_NS, $realtime);
            $finish;
        end
    end

endmodule
